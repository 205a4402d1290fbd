module register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic [31:0] cfg_word,
  output logic [2:0]  k_norm,
  output logic [2:0]  k_mon,
  output logic [2:0]  k_fair,
  output logic [11:0] wm_high,
  output logic [11:0] wm_low,
  output logic [4:0]  d_low,
  output logic [8:0]  q_head,
  output logic [13:0] busy_on,
  output logic [13:0] busy_off,
  output logic [31:0] quantum,
  output logic [1:0]  count_sel,
  input  logic [63:0] port_count,
  input  logic [63:0] drop_count,
  output logic        status_valid,
  output logic [31:0] status_word,
  input  logic        status_taken
);

  localparam int SETTLE_CYCLES = 4;

  logic [2:0]  k_norm_q;
  logic [2:0]  k_mon_q;
  logic [2:0]  k_fair_q;
  logic [11:0] wm_high_q;
  logic [11:0] wm_low_q;
  logic [4:0]  d_low_q;
  logic [8:0]  q_head_q;
  logic [13:0] busy_on_q;
  logic [13:0] busy_off_q;
  logic [7:0]  quantum_q [4];
  logic [1:0]  count_sel_q;
  logic        read_busy_q;
  logic [7:0]  read_address_q;
  logic [2:0]  settle_q;
  logic        status_valid_q;
  logic [31:0] status_word_q;

  logic [7:0]  address;
  logic [15:0] value;
  logic        write_request;
  logic        read_request;
  logic [15:0] register_value;
  logic [15:0] read_value;

  assign address = cfg_word[31:24];
  assign value = cfg_word[15:0];
  assign write_request = cfg_valid && !address[7];
  assign read_request = cfg_valid && address[7];

  // register writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k_norm_q <= evb_pkg::K_NORM_RESET;
      k_mon_q <= evb_pkg::K_MON_RESET;
      k_fair_q <= evb_pkg::K_FAIR_RESET;
      wm_high_q <= evb_pkg::WM_HIGH_RESET;
      wm_low_q <= evb_pkg::WM_LOW_RESET;
      d_low_q <= 5'(evb_pkg::D_LOW_RESET);
      q_head_q <= evb_pkg::Q_HEAD_RESET;
      busy_on_q <= evb_pkg::BUSY_ON_RESET;
      busy_off_q <= evb_pkg::BUSY_OFF_RESET;
      for (int i = 0; i < 4; i++) begin
        quantum_q[i] <= evb_pkg::QUANTUM_RESET;
      end
    end else if (write_request) begin
      case (address)
        evb_pkg::ADDR_K_NORM: k_norm_q <= value[2:0];
        evb_pkg::ADDR_K_MON: k_mon_q <= value[2:0];
        evb_pkg::ADDR_K_FAIR: k_fair_q <= value[2:0];
        evb_pkg::ADDR_WM_HIGH: wm_high_q <= value[11:0];
        evb_pkg::ADDR_WM_LOW: wm_low_q <= value[11:0];
        evb_pkg::ADDR_D_LOW: d_low_q <= value[4:0];
        evb_pkg::ADDR_Q_HEAD: q_head_q <= value[8:0];
        evb_pkg::ADDR_BUSY_ON: busy_on_q <= value[13:0];
        evb_pkg::ADDR_BUSY_OFF: busy_off_q <= value[13:0];
        evb_pkg::ADDR_QUANTUM_0: quantum_q[0] <= value[7:0];
        evb_pkg::ADDR_QUANTUM_0 + 8'd1: quantum_q[1] <= value[7:0];
        evb_pkg::ADDR_QUANTUM_0 + 8'd2: quantum_q[2] <= value[7:0];
        evb_pkg::ADDR_QUANTUM_0 + 8'd3: quantum_q[3] <= value[7:0];
        default: ;
      endcase
    end
  end

  // read value
  always_comb begin
    case (read_address_q[5:0])
      6'h00: register_value = 16'(k_norm_q);
      6'h01: register_value = 16'(k_mon_q);
      6'h02: register_value = 16'(k_fair_q);
      6'h03: register_value = 16'(wm_high_q);
      6'h04: register_value = 16'(wm_low_q);
      6'h05: register_value = 16'(d_low_q);
      6'h06: register_value = 16'(q_head_q);
      6'h07: register_value = 16'(busy_on_q);
      6'h08: register_value = 16'(busy_off_q);
      6'h10: register_value = 16'(quantum_q[0]);
      6'h11: register_value = 16'(quantum_q[1]);
      6'h12: register_value = 16'(quantum_q[2]);
      6'h13: register_value = 16'(quantum_q[3]);
      default: register_value = 16'd0;
    endcase
  end

  always_comb begin
    if (read_address_q[7:6] == 2'b10) begin
      read_value = register_value;
    end else if (read_address_q[7:4] == evb_pkg::ADDR_READ_COUNTER[7:4]) begin
      read_value = port_count[read_address_q[3:2]*16 +: 16];
    end else if (read_address_q[7:2] == evb_pkg::ADDR_READ_TX_DROP[7:2]) begin
      read_value = drop_count[read_address_q[1:0]*16 +: 16];
    end else begin
      read_value = 16'd0;
    end
  end

  // One read at a time. The counter select is a static input of the partitions, so it is
  // changed first and the selected counter is sampled only after SETTLE_CYCLES.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_sel_q <= 2'd0;
      read_busy_q <= 1'b0;
      read_address_q <= 8'h00;
      settle_q <= 3'd0;
      status_valid_q <= 1'b0;
      status_word_q <= 32'd0;
    end else begin
      if (read_request && !read_busy_q) begin
        read_busy_q <= 1'b1;
        read_address_q <= address;
        count_sel_q <= address[1:0];
        settle_q <= 3'(SETTLE_CYCLES);
      end else if (settle_q != 3'd0) begin
        settle_q <= settle_q - 3'd1;
      end

      if (settle_q == 3'd1) begin
        status_valid_q <= 1'b1;
        status_word_q <= {read_address_q, 8'h00, read_value};
      end else if (status_taken) begin
        status_valid_q <= 1'b0;
        read_busy_q <= 1'b0;
      end
    end
  end

  assign k_norm = k_norm_q;
  assign k_mon = k_mon_q;
  assign k_fair = k_fair_q;
  assign wm_high = wm_high_q;
  assign wm_low = wm_low_q;
  assign d_low = d_low_q;
  assign q_head = q_head_q;
  assign busy_on = busy_on_q;
  assign busy_off = busy_off_q;
  assign quantum = {quantum_q[3], quantum_q[2], quantum_q[1], quantum_q[0]};
  assign count_sel = count_sel_q;
  assign status_valid = status_valid_q;
  assign status_word = status_word_q;

endmodule
