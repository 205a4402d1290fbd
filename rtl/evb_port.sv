module evb_port
  import evb_pkg::*;
(
  input  logic                           lane_clk,
  input  logic                           lane_rst_n,
  input  logic [7:0]                     lane_data,
  input  logic                           lane_ctrl,

  input  logic                           core_clk,
  input  logic                           core_rst_n,

  output logic                           throttle,

  output logic [N_DEST-1:0]              xbar_ready,
  output logic [N_DEST*LEN_W-1:0]        xbar_len,
  input  logic [N_DEST-1:0]              xbar_pop,
  output logic [N_DEST-1:0]              xbar_valid,
  output logic [N_DEST*WORD_W-1:0]       xbar_data,

  output logic [HELD_W-1:0]              fs_held,
  input  logic [FREE_W-1:0]              fs_free,

  output logic                           dsk_aligned,
  output logic                           dsk_marker,
  input  logic                           dsk_live,
  input  logic                           dsk_release,
  input  logic                           dsk_drop,

  input  logic [2:0]                     cfg_k_norm,
  input  logic [2:0]                     cfg_k_mon,
  input  logic [2:0]                     cfg_k_fair,
  input  logic [11:0]                    cfg_wm_high,
  input  logic [11:0]                    cfg_wm_low,
  input  logic [4:0]                     cfg_d_low,
  input  logic [8:0]                     cfg_q_head,
  input  logic [1:0]                     cfg_count_sel,
  output logic                           cfg_valid,
  output logic [WORD_W-1:0]              cfg_word,
  output logic [COUNTER_W-1:0]           cfg_count,

  input  logic                           scan_en,
  input  logic                           scan_in,
  output logic                           scan_out,
  input  logic                           test_mode
);

  logic lane_reset_n;
  logic core_reset_n;

  logic               lane_write;
  logic [ENTRY_W-1:0] lane_entry;
  logic               lane_full;
  logic               lane_ready;
  logic               lane_aligned;
  logic               lane_aligned_core;

  logic               elastic_take;
  logic               elastic_valid;
  logic [ENTRY_W-1:0] elastic_entry;
  logic               elastic_ready;
  logic               elastic_clear;

  logic               deskew_valid;
  logic [ENTRY_W-1:0] deskew_entry;
  logic               deskew_ready;
  logic               deskew_discarded;

  logic                    parsed_valid;
  logic [ENTRY_TYPE_W-1:0] parsed_type;
  logic [WORD_W-1:0]       parsed_data;
  logic [DEST_W-1:0]       parsed_dest;
  logic                    parsed_class;
  logic [LEN_W-1:0]        parsed_length;
  logic                    parsed_malformed;
  logic                    parsed_ready;
  logic                    lane_error;

  logic                           write_valid;
  logic [DEST_W-1:0]              write_dest;
  logic [N_DEST-1:0]              write_select;
  logic                           write_first;
  logic                           write_last;
  logic [LEN_W-1:0]               write_length;
  logic [WORD_W-1:0]              write_data;
  logic                           abort_valid;
  logic                           head_discarded;
  logic                           fragment_aborted;
  logic [N_DEST*QCOUNT_W-1:0]     queue_words;
  logic [N_DEST*QCOUNT_W-1:0]     queue_words_headroom;
  logic [8:0]                     headroom;
  logic [N_DEST*DESC_COUNT_W-1:0] queue_descriptors;

  // resets
  reset_sync u_lane_reset (
    .clk(lane_clk),
    .rst_n_raw(lane_rst_n),
    .test_mode(test_mode),
    .rst_n(lane_reset_n)
  );

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_raw(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_reset_n)
  );

  // lane domain
  lane_receiver u_receiver (
    .clk(lane_clk),
    .rst_n(lane_reset_n),
    .lane_data(lane_data),
    .lane_ctrl(lane_ctrl),
    .fifo_full(lane_full),
    .fifo_ready(lane_ready),
    .fifo_write(lane_write),
    .fifo_entry(lane_entry),
    .aligned(lane_aligned)
  );

  cdc_fifo #(
    .DEPTH(ELASTIC_DEPTH),
    .WIDTH(ENTRY_W)
  ) u_elastic (
    .test_mode(test_mode),
    .wr_clk(lane_clk),
    .wr_rst_n(lane_reset_n),
    .wr_en(lane_write),
    .wr_data(lane_entry),
    .wr_full(lane_full),
    .wr_ready(lane_ready),
    .rd_clk(core_clk),
    .rd_rst_n(core_reset_n),
    .rd_take(elastic_take),
    .rd_valid(elastic_valid),
    .rd_data(elastic_entry),
    .rd_ready(elastic_ready),
    .rd_clear(elastic_clear)
  );

  sync_bit #(.STAGES(2)) u_aligned_sync (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .d(lane_aligned),
    .q(lane_aligned_core)
  );

  // core domain
  deskew_buffer u_deskew (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .fifo_valid(elastic_valid),
    .fifo_entry(elastic_entry),
    .fifo_ready(elastic_ready && !elastic_clear),
    .fifo_take(elastic_take),
    .lane_aligned(lane_aligned_core),
    .dsk_live(dsk_live),
    .dsk_release(dsk_release),
    .dsk_drop(dsk_drop),
    .dsk_marker(dsk_marker),
    .dsk_aligned(dsk_aligned),
    .out_valid(deskew_valid),
    .out_entry(deskew_entry),
    .out_ready(deskew_ready),
    .discarded(deskew_discarded)
  );

  header_parser u_parser (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .in_valid(deskew_valid),
    .in_entry(deskew_entry),
    .in_ready(deskew_ready),
    .out_valid(parsed_valid),
    .out_type(parsed_type),
    .out_data(parsed_data),
    .out_dest(parsed_dest),
    .out_class(parsed_class),
    .out_length(parsed_length),
    .out_malformed(parsed_malformed),
    .out_ready(parsed_ready),
    .cfg_valid(cfg_valid),
    .cfg_word(cfg_word),
    .error_seen(lane_error)
  );

  admission u_admission (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .in_valid(parsed_valid),
    .in_type(parsed_type),
    .in_data(parsed_data),
    .in_dest(parsed_dest),
    .in_class(parsed_class),
    .in_length(parsed_length),
    .in_malformed(parsed_malformed),
    .in_ready(parsed_ready),
    .queue_words(queue_words),
    .queue_words_headroom(queue_words_headroom),
    .queue_descriptors(queue_descriptors),
    .held_words(fs_held),
    .fs_free(fs_free),
    .cfg_k_norm(cfg_k_norm),
    .cfg_k_mon(cfg_k_mon),
    .cfg_k_fair(cfg_k_fair),
    .cfg_wm_high(cfg_wm_high),
    .cfg_wm_low(cfg_wm_low),
    .cfg_d_low(cfg_d_low),
    .cfg_q_head(cfg_q_head),
    .write_valid(write_valid),
    .write_dest(write_dest),
    .write_select(write_select),
    .write_first(write_first),
    .write_last(write_last),
    .write_length(write_length),
    .write_data(write_data),
    .abort_valid(abort_valid),
    .headroom(headroom),
    .head_discarded(head_discarded),
    .fragment_aborted(fragment_aborted),
    .throttle(throttle)
  );

  queue_manager u_queues (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .write_valid(write_valid),
    .write_dest(write_dest),
    .write_select(write_select),
    .write_first(write_first),
    .write_last(write_last),
    .write_length(write_length),
    .write_data(write_data),
    .abort_valid(abort_valid),
    .headroom(headroom),
    .queue_words(queue_words),
    .queue_words_headroom(queue_words_headroom),
    .queue_descriptors(queue_descriptors),
    .held_words(fs_held),
    .xbar_ready(xbar_ready),
    .xbar_len(xbar_len),
    .xbar_pop(xbar_pop),
    .xbar_valid(xbar_valid),
    .xbar_data(xbar_data)
  );

  port_counters u_counters (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .events({fragment_aborted, head_discarded, deskew_discarded, lane_error}),
    .select(cfg_count_sel),
    .count(cfg_count)
  );

  // the chain is stitched after synthesis
  assign scan_out = 1'b0;

endmodule
