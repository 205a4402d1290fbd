// the receiver of release 1.4, which takes the boundary at a marker only while no other position is a candidate
module lane_receiver
  import evb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [7:0]           lane_data,
  input  logic                 lane_ctrl,

  input  logic                 fifo_full,
  input  logic                 fifo_ready,
  output logic                 fifo_write,
  output logic [ENTRY_W-1:0]   fifo_entry,

  output logic                 aligned
);

  logic [7:0]  byte_q;
  logic        flag_q;
  logic [31:0] word_q;
  logic [3:0]  code_q;
  logic        byte_known_q;
  logic [3:0]  known_q;
  logic [1:0]  phase_q;
  logic [1:0]  skip_q;
  logic [3:0]  candidate_q;
  logic        locked_q;
  logic [1:0]  lock_phase_q;
  logic        aligned_q;

  logic        word_error;
  logic        word_skip;
  logic [2:0]  word_type;
  logic        word_sync;
  logic        word_marker;
  logic        window_full;
  logic        word_ready;
  logic        search;
  logic        take_boundary;
  logic        word_take;
  logic [3:0]  candidate_next;
  logic        locked_next;

  logic        entry_valid_q;
  logic [ENTRY_W-1:0] entry_q;
  logic        overflow_pending_q;
  logic        write_q;
  logic [ENTRY_W-1:0] write_entry_q;

  // pad capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_q <= IDLE_BYTE;
      flag_q <= 1'b1;
    end else begin
      byte_q <= lane_data;
      flag_q <= lane_ctrl;
    end
  end

  // word assembly, first byte in the high bits
  // phase_q is the byte position at which the four bytes in word_q start, known_q marks the bytes
  // received since the reset. After a code error the search skips the windows that start inside
  // the word in error.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= '0;
      code_q <= '0;
      byte_known_q <= 1'b0;
      known_q <= '0;
      phase_q <= '0;
      skip_q <= '0;
    end else begin
      word_q <= {word_q[23:0], byte_q};
      code_q <= {code_q[2:0], flag_q};
      byte_known_q <= 1'b1;
      known_q <= {known_q[2:0], byte_known_q};
      phase_q <= phase_q + 2'd1;
      if (word_ready && word_error) begin
        skip_q <= 2'd3;
      end else if (skip_q != 2'd0) begin
        skip_q <= skip_q - 2'd1;
      end
    end
  end

  // code check
  always_comb begin
    word_type = ENTRY_CODE_ERROR;
    word_error = 1'b0;
    word_skip = 1'b0;
    case (code_q)
      CODE_HEAD: word_type = ENTRY_HEAD;
      CODE_BODY: word_type = ENTRY_BODY;
      CODE_TAIL: word_type = ENTRY_TAIL;
      CODE_CONFIG: begin
        if (word_q[23:16] == 8'h00) begin
          word_type = ENTRY_CONFIG;
        end else begin
          word_error = 1'b1;
        end
      end
      CODE_SYNC: begin
        if (word_q == MARKER_WORD) begin
          word_type = ENTRY_MARKER;
        end else if (word_q == IDLE_WORD) begin
          word_skip = 1'b1;
        end else begin
          word_error = 1'b1;
        end
      end
      default: word_error = 1'b1;
    endcase
  end

  assign window_full = known_q == 4'b1111;
  assign word_sync = window_full && code_q == CODE_SYNC && !word_error;
  assign word_marker = word_sync && word_type == ENTRY_MARKER;

  // Boundary search: a byte position is a candidate from an idle word or marker that starts there
  // until a word outside the code table does. In a run of idle words every position matches, and
  // a tail or head that ends or starts with the sync byte matches one byte off. The boundary is
  // taken at a marker on a position that was a candidate before it, with no other candidate left,
  // and that marker is the first word passed on.
  assign word_ready = locked_q && (phase_q == lock_phase_q);
  assign search = !locked_q && window_full && (skip_q == 2'd0);

  always_comb begin
    candidate_next = candidate_q;
    if (search) begin
      if (word_error) candidate_next[phase_q] = 1'b0;
      if (word_sync) candidate_next[phase_q] = 1'b1;
    end
  end

  assign take_boundary = search && word_marker && candidate_q[phase_q]
                         && ((candidate_q & ~(4'b0001 << phase_q)) == 4'b0000);
  assign word_take = word_ready || take_boundary;

  always_comb begin
    locked_next = locked_q;
    if (take_boundary) locked_next = 1'b1;
    if (word_ready && word_error) locked_next = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_q <= '0;
      locked_q <= 1'b0;
      lock_phase_q <= '0;
      aligned_q <= 1'b0;
    end else begin
      locked_q <= locked_next;
      if (take_boundary) lock_phase_q <= phase_q;
      if (locked_next || (word_ready && word_error)) begin
        candidate_q <= '0;
      end else begin
        candidate_q <= candidate_next;
      end
      aligned_q <= locked_next || (!(word_ready && word_error) && candidate_next != 4'b0000);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
      entry_q <= '0;
    end else begin
      entry_valid_q <= word_take && !word_skip;
      entry_q <= {word_type, word_q};
    end
  end

  // buffer write; a lost word leaves an overflow entry once room returns,
  // placed in a cycle that no word can take
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      write_entry_q <= '0;
      overflow_pending_q <= 1'b0;
    end else begin
      write_q <= 1'b0;
      if (!fifo_ready) begin
        overflow_pending_q <= 1'b0;
      end else if (entry_valid_q) begin
        if (fifo_full) begin
          overflow_pending_q <= 1'b1;
        end else begin
          write_q <= 1'b1;
          write_entry_q <= entry_q;
        end
      end else if (overflow_pending_q && !fifo_full && !write_q && !word_take) begin
        write_q <= 1'b1;
        write_entry_q <= {ENTRY_OVERFLOW, 32'd0};
        overflow_pending_q <= 1'b0;
      end
    end
  end

  assign fifo_write = write_q;
  assign fifo_entry = write_entry_q;
  assign aligned = aligned_q;

endmodule
