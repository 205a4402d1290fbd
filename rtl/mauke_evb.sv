module mauke_evb (
  input  logic       in0_clk,
  input  logic       in0_rst_n,
  input  logic [7:0] in0_data,
  input  logic       in0_ctrl,
  output logic       in0_throttle,
  input  logic       in1_clk,
  input  logic       in1_rst_n,
  input  logic [7:0] in1_data,
  input  logic       in1_ctrl,
  output logic       in1_throttle,
  input  logic       in2_clk,
  input  logic       in2_rst_n,
  input  logic [7:0] in2_data,
  input  logic       in2_ctrl,
  output logic       in2_throttle,
  input  logic       in3_clk,
  input  logic       in3_rst_n,
  input  logic [7:0] in3_data,
  input  logic       in3_ctrl,
  output logic       in3_throttle,
  output logic       out0_clk,
  output logic [7:0] out0_data,
  output logic       out0_ctrl,
  output logic       out1_clk,
  output logic [7:0] out1_data,
  output logic       out1_ctrl,
  output logic       out2_clk,
  output logic [7:0] out2_data,
  output logic       out2_ctrl,
  output logic       out3_clk,
  output logic [7:0] out3_data,
  output logic       out3_ctrl,
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       tx_clk,
  input  logic       tx_rst_n,
  output logic       busy,
  input  logic       scan_en,
  input  logic       test_mode
);

  wire  [3:0]      lane_clk_pin;
  wire  [3:0]      lane_rst_n_pin;
  wire  [3:0]      lane_ctrl_pin;
  wire  [3:0][7:0] lane_data_pin;
  wire  [3:0]      throttle_pin;
  wire  [3:0]      out_clk_pin;
  wire  [3:0]      out_ctrl_pin;
  wire  [3:0][7:0] out_data_pin;

  logic [3:0]   lane_clk;
  logic [3:0]   lane_rst_n;
  logic [3:0]   lane_ctrl;
  logic [7:0]   lane_data [4];
  logic         core_clock;
  logic         core_reset_n;
  logic         tx_clock;
  logic         tx_reset_n;
  logic         scan_enable;
  logic         test_enable;
  logic         core_rst_sync_n;
  logic         tx_rst_sync_n;

  logic [3:0]   port_throttle;
  logic [3:0]   port_ready [4];
  logic [27:0]  port_len [4];
  logic [3:0]   port_pop [4];
  logic [3:0]   port_valid [4];
  logic [127:0] port_data [4];
  logic [11:0]  port_held [4];
  logic [3:0]   port_aligned;
  logic [3:0]   port_marker;
  logic [15:0]  port_count [4];
  logic [3:0]   port_scan_out;
  logic         cfg_valid;
  logic [31:0]  cfg_word;

  logic [3:0]   path_ready [4];
  logic [27:0]  path_len [4];
  logic [3:0]   path_pop [4];
  logic [3:0]   path_valid [4];
  logic [127:0] path_data [4];
  logic [7:0]   path_out_data [4];
  logic [3:0]   path_out_ctrl;
  logic [15:0]  path_drop_count [4];
  logic [3:0]   path_status_taken;
  logic [3:0]   out_clock;
  logic [7:0]   out_data [4];

  logic [13:0]  fs_free;
  logic         busy_level;
  logic [3:0]   dsk_live;
  logic [3:0]   dsk_release;
  logic [3:0]   dsk_drop;
  logic [2:0]   cfg_k_norm;
  logic [2:0]   cfg_k_mon;
  logic [2:0]   cfg_k_fair;
  logic [11:0]  cfg_wm_high;
  logic [11:0]  cfg_wm_low;
  logic [4:0]   cfg_d_low;
  logic [8:0]   cfg_q_head;
  logic [13:0]  cfg_busy_on;
  logic [13:0]  cfg_busy_off;
  logic [31:0]  cfg_quantum;
  logic [1:0]   cfg_count_sel;
  logic         status_valid;
  logic [31:0]  status_word;
  logic         status_taken;
  logic         top_scan_out;

  // pins by lane and output
  assign lane_clk_pin = {in3_clk, in2_clk, in1_clk, in0_clk};
  assign lane_rst_n_pin = {in3_rst_n, in2_rst_n, in1_rst_n, in0_rst_n};
  assign lane_ctrl_pin = {in3_ctrl, in2_ctrl, in1_ctrl, in0_ctrl};
  assign lane_data_pin[0] = in0_data;
  assign lane_data_pin[1] = in1_data;
  assign lane_data_pin[2] = in2_data;
  assign lane_data_pin[3] = in3_data;
  assign in0_throttle = throttle_pin[0];
  assign in1_throttle = throttle_pin[1];
  assign in2_throttle = throttle_pin[2];
  assign in3_throttle = throttle_pin[3];
  assign out0_clk = out_clk_pin[0];
  assign out1_clk = out_clk_pin[1];
  assign out2_clk = out_clk_pin[2];
  assign out3_clk = out_clk_pin[3];
  assign out0_data = out_data_pin[0];
  assign out1_data = out_data_pin[1];
  assign out2_data = out_data_pin[2];
  assign out3_data = out_data_pin[3];
  assign out0_ctrl = out_ctrl_pin[0];
  assign out1_ctrl = out_ctrl_pin[1];
  assign out2_ctrl = out_ctrl_pin[2];
  assign out3_ctrl = out_ctrl_pin[3];

  // pads
  for (genvar i = 0; i < 4; i++) begin : g_lane_pad
    pad_in u_clk (
      .pad(lane_clk_pin[i]),
      .to_core(lane_clk[i])
    );

    pad_in u_rst_n (
      .pad(lane_rst_n_pin[i]),
      .to_core(lane_rst_n[i])
    );

    pad_in u_ctrl (
      .pad(lane_ctrl_pin[i]),
      .to_core(lane_ctrl[i])
    );

    for (genvar b = 0; b < 8; b++) begin : g_data
      pad_in u_data (
        .pad(lane_data_pin[i][b]),
        .to_core(lane_data[i][b])
      );
    end

    pad_out u_throttle (
      .from_core(port_throttle[i]),
      .pad(throttle_pin[i])
    );
  end

  for (genvar d = 0; d < 4; d++) begin : g_out_pad
    pad_out u_clk (
      .from_core(out_clock[d]),
      .pad(out_clk_pin[d])
    );

    pad_out u_ctrl (
      .from_core(path_out_ctrl[d]),
      .pad(out_ctrl_pin[d])
    );

    for (genvar b = 0; b < 8; b++) begin : g_data
      pad_out u_data (
        .from_core(out_data[d][b]),
        .pad(out_data_pin[d][b])
      );
    end
  end

  pad_in u_core_clk_pad (
    .pad(core_clk),
    .to_core(core_clock)
  );

  pad_in u_core_rst_n_pad (
    .pad(core_rst_n),
    .to_core(core_reset_n)
  );

  pad_in u_tx_clk_pad (
    .pad(tx_clk),
    .to_core(tx_clock)
  );

  pad_in u_tx_rst_n_pad (
    .pad(tx_rst_n),
    .to_core(tx_reset_n)
  );

  pad_in u_scan_en_pad (
    .pad(scan_en),
    .to_core(scan_enable)
  );

  pad_in u_test_mode_pad (
    .pad(test_mode),
    .to_core(test_enable)
  );

  pad_out u_busy_pad (
    .from_core(busy_level),
    .pad(busy)
  );

  // top resets
  reset_sync u_core_reset (
    .clk(core_clock),
    .rst_n_raw(core_reset_n),
    .test_mode(test_enable),
    .rst_n(core_rst_sync_n)
  );

  reset_sync u_tx_reset (
    .clk(tx_clock),
    .rst_n_raw(tx_reset_n),
    .test_mode(test_enable),
    .rst_n(tx_rst_sync_n)
  );

  evb_port u_port0 (
    .lane_clk(lane_clk[0]),
    .lane_rst_n(lane_rst_n[0]),
    .lane_data(lane_data[0]),
    .lane_ctrl(lane_ctrl[0]),
    .core_clk(core_clock),
    .core_rst_n(core_reset_n),
    .throttle(port_throttle[0]),
    .xbar_ready(port_ready[0]),
    .xbar_len(port_len[0]),
    .xbar_pop(port_pop[0]),
    .xbar_valid(port_valid[0]),
    .xbar_data(port_data[0]),
    .fs_held(port_held[0]),
    .fs_free(fs_free),
    .dsk_aligned(port_aligned[0]),
    .dsk_marker(port_marker[0]),
    .dsk_live(dsk_live[0]),
    .dsk_release(dsk_release[0]),
    .dsk_drop(dsk_drop[0]),
    .cfg_k_norm(cfg_k_norm),
    .cfg_k_mon(cfg_k_mon),
    .cfg_k_fair(cfg_k_fair),
    .cfg_wm_high(cfg_wm_high),
    .cfg_wm_low(cfg_wm_low),
    .cfg_d_low(cfg_d_low),
    .cfg_q_head(cfg_q_head),
    .cfg_count_sel(cfg_count_sel),
    .cfg_valid(cfg_valid),
    .cfg_word(cfg_word),
    .cfg_count(port_count[0]),
    .scan_en(scan_enable),
    .scan_in(lane_data[0][0]),
    .scan_out(port_scan_out[0]),
    .test_mode(test_enable)
  );

  evb_port u_port1 (
    .lane_clk(lane_clk[1]),
    .lane_rst_n(lane_rst_n[1]),
    .lane_data(lane_data[1]),
    .lane_ctrl(lane_ctrl[1]),
    .core_clk(core_clock),
    .core_rst_n(core_reset_n),
    .throttle(port_throttle[1]),
    .xbar_ready(port_ready[1]),
    .xbar_len(port_len[1]),
    .xbar_pop(port_pop[1]),
    .xbar_valid(port_valid[1]),
    .xbar_data(port_data[1]),
    .fs_held(port_held[1]),
    .fs_free(fs_free),
    .dsk_aligned(port_aligned[1]),
    .dsk_marker(port_marker[1]),
    .dsk_live(dsk_live[1]),
    .dsk_release(dsk_release[1]),
    .dsk_drop(dsk_drop[1]),
    .cfg_k_norm(cfg_k_norm),
    .cfg_k_mon(cfg_k_mon),
    .cfg_k_fair(cfg_k_fair),
    .cfg_wm_high(cfg_wm_high),
    .cfg_wm_low(cfg_wm_low),
    .cfg_d_low(cfg_d_low),
    .cfg_q_head(cfg_q_head),
    .cfg_count_sel(cfg_count_sel),
    .cfg_valid(),
    .cfg_word(),
    .cfg_count(port_count[1]),
    .scan_en(scan_enable),
    .scan_in(lane_data[1][0]),
    .scan_out(port_scan_out[1]),
    .test_mode(test_enable)
  );

  evb_port u_port2 (
    .lane_clk(lane_clk[2]),
    .lane_rst_n(lane_rst_n[2]),
    .lane_data(lane_data[2]),
    .lane_ctrl(lane_ctrl[2]),
    .core_clk(core_clock),
    .core_rst_n(core_reset_n),
    .throttle(port_throttle[2]),
    .xbar_ready(port_ready[2]),
    .xbar_len(port_len[2]),
    .xbar_pop(port_pop[2]),
    .xbar_valid(port_valid[2]),
    .xbar_data(port_data[2]),
    .fs_held(port_held[2]),
    .fs_free(fs_free),
    .dsk_aligned(port_aligned[2]),
    .dsk_marker(port_marker[2]),
    .dsk_live(dsk_live[2]),
    .dsk_release(dsk_release[2]),
    .dsk_drop(dsk_drop[2]),
    .cfg_k_norm(cfg_k_norm),
    .cfg_k_mon(cfg_k_mon),
    .cfg_k_fair(cfg_k_fair),
    .cfg_wm_high(cfg_wm_high),
    .cfg_wm_low(cfg_wm_low),
    .cfg_d_low(cfg_d_low),
    .cfg_q_head(cfg_q_head),
    .cfg_count_sel(cfg_count_sel),
    .cfg_valid(),
    .cfg_word(),
    .cfg_count(port_count[2]),
    .scan_en(scan_enable),
    .scan_in(lane_data[2][0]),
    .scan_out(port_scan_out[2]),
    .test_mode(test_enable)
  );

  evb_port u_port3 (
    .lane_clk(lane_clk[3]),
    .lane_rst_n(lane_rst_n[3]),
    .lane_data(lane_data[3]),
    .lane_ctrl(lane_ctrl[3]),
    .core_clk(core_clock),
    .core_rst_n(core_reset_n),
    .throttle(port_throttle[3]),
    .xbar_ready(port_ready[3]),
    .xbar_len(port_len[3]),
    .xbar_pop(port_pop[3]),
    .xbar_valid(port_valid[3]),
    .xbar_data(port_data[3]),
    .fs_held(port_held[3]),
    .fs_free(fs_free),
    .dsk_aligned(port_aligned[3]),
    .dsk_marker(port_marker[3]),
    .dsk_live(dsk_live[3]),
    .dsk_release(dsk_release[3]),
    .dsk_drop(dsk_drop[3]),
    .cfg_k_norm(cfg_k_norm),
    .cfg_k_mon(cfg_k_mon),
    .cfg_k_fair(cfg_k_fair),
    .cfg_wm_high(cfg_wm_high),
    .cfg_wm_low(cfg_wm_low),
    .cfg_d_low(cfg_d_low),
    .cfg_q_head(cfg_q_head),
    .cfg_count_sel(cfg_count_sel),
    .cfg_valid(),
    .cfg_word(),
    .cfg_count(port_count[3]),
    .scan_en(scan_enable),
    .scan_in(lane_data[3][0]),
    .scan_out(port_scan_out[3]),
    .test_mode(test_enable)
  );

  // free space, deskew and registers
  free_space u_free_space (
    .clk(core_clock),
    .rst_n(core_rst_sync_n),
    .held({port_held[3], port_held[2], port_held[1], port_held[0]}),
    .busy_on(cfg_busy_on),
    .busy_off(cfg_busy_off),
    .free(fs_free),
    .busy(busy_level)
  );

  deskew_release u_deskew_release (
    .clk(core_clock),
    .rst_n(core_rst_sync_n),
    .aligned(port_aligned),
    .marker(port_marker),
    .live(dsk_live),
    .release_pulse(dsk_release),
    .drop_pulse(dsk_drop)
  );

  register_file u_register_file (
    .clk(core_clock),
    .rst_n(core_rst_sync_n),
    .cfg_valid(cfg_valid),
    .cfg_word(cfg_word),
    .k_norm(cfg_k_norm),
    .k_mon(cfg_k_mon),
    .k_fair(cfg_k_fair),
    .wm_high(cfg_wm_high),
    .wm_low(cfg_wm_low),
    .d_low(cfg_d_low),
    .q_head(cfg_q_head),
    .busy_on(cfg_busy_on),
    .busy_off(cfg_busy_off),
    .quantum(cfg_quantum),
    .count_sel(cfg_count_sel),
    .port_count({port_count[3], port_count[2], port_count[1], port_count[0]}),
    .drop_count({path_drop_count[3], path_drop_count[2], path_drop_count[1], path_drop_count[0]}),
    .status_valid(status_valid),
    .status_word(status_word),
    .status_taken(status_taken)
  );

  // crossbar wiring, source i of output d
  for (genvar d = 0; d < 4; d++) begin : g_cross
    for (genvar i = 0; i < 4; i++) begin : g_source
      assign path_ready[d][i] = port_ready[i][d];
      assign path_len[d][i*7 +: 7] = port_len[i][d*7 +: 7];
      assign path_valid[d][i] = port_valid[i][d];
      assign path_data[d][i*32 +: 32] = port_data[i][d*32 +: 32];
      assign port_pop[i][d] = path_pop[d][i];
    end
  end

  // outputs
  for (genvar d = 0; d < 4; d++) begin : g_output
    output_path #(
      .STATUS(d == 0)
    ) u_path (
      .core_clk(core_clock),
      .core_rst_n(core_rst_sync_n),
      .tx_clk(tx_clock),
      .tx_rst_n(tx_rst_sync_n),
      .test_mode(test_enable),
      .ready(path_ready[d]),
      .length(path_len[d]),
      .pop(path_pop[d]),
      .valid(path_valid[d]),
      .data(path_data[d]),
      .quantum(cfg_quantum),
      .status_valid(d == 0 ? status_valid : 1'b0),
      .status_word(status_word),
      .status_taken(path_status_taken[d]),
      .drop_count(path_drop_count[d]),
      .out_data(path_out_data[d]),
      .out_ctrl(path_out_ctrl[d])
    );

    clock_forward u_clock_forward (
      .clk(tx_clock),
      .clk_delayed(out_clock[d])
    );

    // scan outputs share the output data pads in test mode
    scan_out_mux u_scan_out_mux (
      .test_mode(test_enable),
      .functional(path_out_data[d][0]),
      .scan(port_scan_out[d]),
      .to_pad(out_data[d][0])
    );

    if (d == 0) begin : g_top_scan
      scan_out_mux u_scan_out_mux (
        .test_mode(test_enable),
        .functional(path_out_data[d][1]),
        .scan(top_scan_out),
        .to_pad(out_data[d][1])
      );

      assign out_data[d][7:2] = path_out_data[d][7:2];
    end else begin : g_data
      assign out_data[d][7:1] = path_out_data[d][7:1];
    end
  end

  assign status_taken = |path_status_taken;

  // The top chain is empty until it is stitched after synthesis, so its scan output
  // follows its scan input (the in0_data[1] pad) and the mux keeps a live pin to rewire.
  assign top_scan_out = lane_data[0][1];

  // fair share check on the partition pins
  logic [13:0] held_total;
  logic [13:0] free_now;
  logic [3:0]  fair_exceeded;

  assign held_total = 14'(port_held[0]) + 14'(port_held[1]) + 14'(port_held[2]) + 14'(port_held[3]);
  assign free_now = 14'(evb_pkg::B) - held_total;

  // The term is checked only while the held words do not fall, because draining
  // may legally clear it before the throttle register samples it.
  for (genvar i = 0; i < 4; i++) begin : g_fair_check
    assign fair_exceeded[i] = 14'(port_held[i]) > (free_now >> cfg_k_fair);

    fair_share_throttle: assert property (@(posedge core_clock) disable iff (!core_rst_sync_n)
      ($past(fair_exceeded[i], 3) && port_held[i] >= $past(port_held[i], 3) && cfg_k_fair == $past(cfg_k_fair, 3))
      |=> port_throttle[i]);
  end

endmodule
