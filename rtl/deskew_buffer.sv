module deskew_buffer
  import evb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               fifo_valid,
  input  logic [ENTRY_W-1:0] fifo_entry,
  input  logic               fifo_ready,
  output logic               fifo_take,
  input  logic               lane_aligned,

  input  logic               dsk_live,
  input  logic               dsk_release,
  input  logic               dsk_drop,
  output logic               dsk_marker,
  output logic               dsk_aligned,

  output logic               out_valid,
  output logic [ENTRY_W-1:0] out_entry,
  input  logic               out_ready,

  output logic               discarded
);

  localparam int AW = $clog2(DESKEW_DEPTH);

  logic               live_in_q;
  logic               release_q;
  logic               drop_q;
  logic               live_seen_q;
  logic               live_q;
  logic               down_pending_q;
  logic               marker_q;
  logic               aligned_q;
  logic               discarded_q;

  logic [AW:0]        write_pointer_q;
  logic [AW:0]        read_pointer_q;
  logic [DESKEW_DEPTH-1:0] row_clk;
  logic [ENTRY_W-1:0] row_data [DESKEW_DEPTH];

  logic               out_valid_q;
  logic [ENTRY_W-1:0] out_entry_q;

  logic               flush;
  logic               full;
  logic               empty;
  logic               store;
  logic [ENTRY_W-1:0] head_entry;
  logic [2:0]         head_type;
  logic               head_marker;
  logic               head_error;
  logic               head_word;
  logic               out_free;
  logic               pass;
  logic               discard;
  logic               marker_pop;
  logic               pop;
  logic               live_next;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_in_q <= 1'b0;
      release_q <= 1'b0;
      drop_q <= 1'b0;
      live_seen_q <= 1'b0;
    end else begin
      live_in_q <= dsk_live;
      release_q <= dsk_release;
      drop_q <= dsk_drop;
      live_seen_q <= live_in_q;
    end
  end

  // a lane reset empties the buffer
  assign flush = !fifo_ready;
  assign full = (write_pointer_q[AW] != read_pointer_q[AW]) && (write_pointer_q[AW-1:0] == read_pointer_q[AW-1:0]);
  assign empty = (write_pointer_q == read_pointer_q);
  assign store = fifo_valid && !full && !flush;
  assign fifo_take = store;

  for (genvar row = 0; row < DESKEW_DEPTH; row++) begin : g_row
    clock_gate u_gate (
      .clk(clk),
      .enable(store && (write_pointer_q[AW-1:0] == AW'(row))),
      .test_enable(test_mode),
      .gated_clk(row_clk[row])
    );

    logic [ENTRY_W-1:0] mem_q;

    always_ff @(posedge row_clk[row]) begin
      mem_q <= fifo_entry;
    end

    assign row_data[row] = mem_q;
  end

  // head of the buffer
  assign head_entry = row_data[read_pointer_q[AW-1:0]];
  assign head_type = head_entry[ENTRY_W-1 -: ENTRY_TYPE_W];
  assign head_marker = !empty && (head_type == ENTRY_MARKER);
  assign head_error = !empty && ((head_type == ENTRY_CODE_ERROR) || (head_type == ENTRY_OVERFLOW));
  assign head_word = !empty && !head_marker && !head_error;
  assign out_free = !out_valid_q || out_ready;

  // a marker waits for the release or the drop; a lane out of the live set
  // discards its words, while error entries always go on to be counted
  assign marker_pop = head_marker && (release_q || drop_q);
  assign pass = out_free && !down_pending_q && (head_error || (head_word && live_q));
  assign discard = head_word && !live_q;
  assign pop = !flush && (marker_pop || pass || discard);

  always_comb begin
    live_next = live_q;
    if (head_marker && release_q) begin
      live_next = 1'b1;
    end
    if (flush || (head_marker && drop_q) || (live_seen_q && !live_in_q)) begin
      live_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      live_q <= 1'b0;
      down_pending_q <= 1'b0;
      marker_q <= 1'b0;
      aligned_q <= 1'b0;
      discarded_q <= 1'b0;
    end else begin
      if (flush) begin
        write_pointer_q <= '0;
        read_pointer_q <= '0;
      end else begin
        if (store) begin
          write_pointer_q <= write_pointer_q + 1'b1;
        end
        if (pop) begin
          read_pointer_q <= read_pointer_q + 1'b1;
        end
      end

      live_q <= live_next;
      if (live_q && !live_next) begin
        down_pending_q <= 1'b1;
      end else if (out_free) begin
        down_pending_q <= 1'b0;
      end

      marker_q <= head_marker && !marker_pop && !flush;
      aligned_q <= fifo_ready && lane_aligned;
      discarded_q <= !flush && discard;
    end
  end

  // output register; the down event goes out ahead of later words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_entry_q <= '0;
    end else if (out_free) begin
      out_valid_q <= down_pending_q || pass;
      if (down_pending_q) begin
        out_entry_q <= {ENTRY_DOWN, 32'd0};
      end else if (pass) begin
        out_entry_q <= head_entry;
      end
    end
  end

  assign out_valid = out_valid_q;
  assign out_entry = out_entry_q;
  assign dsk_marker = marker_q;
  assign dsk_aligned = aligned_q;
  assign discarded = discarded_q;

endmodule
