// Word alignment of the lane receiver on every legal stream, proved unbounded.
//
// The stream: fragments of a head, any number of body words and a tail, with idle words, frame
// markers and configuration words anywhere between their words, data free where the code table
// leaves it free, and no two frame markers in a row (the interface asks for a period of at least
// 32 words, which this includes). The lane reset may be asserted and released in any cycle.
//
// Proved:
//   correct  every word the receiver writes starts on the true word boundary and is no code error,
//            so the boundary is never false and no code error is ever counted on a legal stream;
//   join     every frame marker on the true boundary is written once the true boundary has been
//            a candidate, that is, after an idle word or frame marker received whole since the
//            reset: the lane takes its boundary at the first marker after that word.
module lane_receiver_align
  import evb_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic [2:0]  pick,
  input logic [31:0] pick_data
);

  localparam logic [2:0] K_HEAD = 3'd0;
  localparam logic [2:0] K_BODY = 3'd1;
  localparam logic [2:0] K_TAIL = 3'd2;
  localparam logic [2:0] K_CONFIG = 3'd3;
  localparam logic [2:0] K_IDLE = 3'd4;
  localparam logic [2:0] K_MARKER = 3'd5;

  logic        first = 1'b1;
  logic [1:0]  index = 2'd0;
  logic        open = 1'b0;
  logic        last_marker = 1'b0;
  logic [2:0]  kind_q = K_IDLE;
  logic [31:0] data_q = IDLE_WORD;
  logic [2:0]  kind;
  logic [31:0] data;
  logic [3:0]  code;
  logic [7:0]  lane_data;
  logic        lane_ctrl;

  always_ff @(posedge clk) first <= 1'b0;

  // the reset is asserted in the first cycle and free after it
  always_comb if (first) assume (!rst_n);

  // a new word at byte index 0, held for its other three bytes
  always_comb begin
    if (index == 2'd0) begin
      assume (pick <= K_MARKER);
      if (pick == K_HEAD) assume (!open);
      if (pick == K_BODY || pick == K_TAIL) assume (open);
      if (pick == K_MARKER) assume (!last_marker);
      if (pick == K_CONFIG) assume (pick_data[23:16] == 8'h00);
      if (pick == K_IDLE) assume (pick_data == IDLE_WORD);
      if (pick == K_MARKER) assume (pick_data == MARKER_WORD);
    end
  end

  assign kind = index == 2'd0 ? pick : kind_q;
  assign data = index == 2'd0 ? pick_data : data_q;

  always_comb begin
    case (kind)
      K_HEAD: code = CODE_HEAD;
      K_BODY: code = CODE_BODY;
      K_TAIL: code = CODE_TAIL;
      K_CONFIG: code = CODE_CONFIG;
      default: code = CODE_SYNC;
    endcase
  end

  assign lane_data = data[8 * (3 - index) +: 8];
  assign lane_ctrl = code[3 - index];

  always_ff @(posedge clk) begin
    index <= index + 2'd1;
    if (index == 2'd0) begin
      kind_q <= pick;
      data_q <= pick_data;
      if (pick == K_HEAD) open <= 1'b1;
      if (pick == K_TAIL) open <= 1'b0;
      if (pick != K_CONFIG && pick != K_IDLE) last_marker <= pick == K_MARKER;
      if (pick == K_IDLE || pick == K_CONFIG) last_marker <= 1'b0;
    end
  end

  logic                fifo_write;
  logic [ENTRY_W-1:0]  fifo_entry;
  logic                aligned;

  lane_receiver u_receiver (
    .clk(clk),
    .rst_n(rst_n),
    .lane_data(lane_data),
    .lane_ctrl(lane_ctrl),
    .fifo_full(1'b0),
    .fifo_ready(1'b1),
    .fifo_write(fifo_write),
    .fifo_entry(fifo_entry),
    .aligned(aligned)
  );

  // The byte on the lane is in the receiver's capture register a cycle later and ends its word
  // register one more cycle later, so the word register holds a whole sent word two cycles after
  // the word's last byte was on the lane. A word taken is written two cycles after that.
  logic [1:0] index_1 = 2'd0;
  logic [1:0] index_2 = 2'd0;
  logic [2:0] kind_1 = K_IDLE;
  logic [2:0] kind_2 = K_IDLE;
  logic       byte_received = 1'b0;
  logic [3:0] received = 4'b0000;
  logic       true_sync_seen = 1'b0;
  logic       expect_1 = 1'b0;
  logic       expect_2 = 1'b0;
  logic       true_1 = 1'b0;
  logic       true_2 = 1'b0;
  logic       true_window;
  logic       whole;

  assign true_window = index_2 == 2'd3;
  assign whole = received == 4'b1111;

  always_ff @(posedge clk) begin
    index_1 <= index;
    index_2 <= index_1;
    kind_1 <= kind;
    kind_2 <= kind_1;
    true_1 <= true_window;
    true_2 <= true_1;
    if (!rst_n) begin
      byte_received <= 1'b0;
      received <= 4'b0000;
      true_sync_seen <= 1'b0;
      expect_1 <= 1'b0;
      expect_2 <= 1'b0;
    end else begin
      byte_received <= 1'b1;
      received <= {received[2:0], byte_received};
      if (true_window && whole && (kind_2 == K_IDLE || kind_2 == K_MARKER)) true_sync_seen <= 1'b1;
      expect_1 <= true_window && whole && kind_2 == K_MARKER && true_sync_seen;
      expect_2 <= expect_1;
    end
  end

  always_ff @(posedge clk) begin
    if (!first && rst_n) begin
      if (fifo_write) begin
        correct_boundary: assert (true_2);
        correct_no_error: assert (fifo_entry[ENTRY_W-1 -: ENTRY_TYPE_W] != ENTRY_CODE_ERROR);
      end
      if (expect_2) join_marker: assert (fifo_write && fifo_entry[ENTRY_W-1 -: ENTRY_TYPE_W] == ENTRY_MARKER);
    end
  end

endmodule
