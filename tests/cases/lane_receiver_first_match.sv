// the receiver of releases 1.0 to 1.3, which takes the first window that matches an idle word or marker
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
  logic [1:0]  count_q;
  logic        aligned_q;
  logic        word_ready_q;

  logic        sync_found;
  logic        word_error;
  logic        word_skip;
  logic [2:0]  word_type;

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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= '0;
      code_q <= '0;
    end else begin
      word_q <= {word_q[23:0], byte_q};
      code_q <= {code_q[2:0], flag_q};
    end
  end

  assign sync_found = (code_q == CODE_SYNC) && ((word_q == IDLE_WORD) || (word_q == MARKER_WORD));

  // alignment: count_q holds the bytes of the current word already in word_q
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_q <= 1'b0;
      count_q <= '0;
      word_ready_q <= 1'b0;
    end else begin
      if (!aligned_q) begin
        word_ready_q <= 1'b0;
        if (sync_found) begin
          aligned_q <= 1'b1;
          count_q <= 2'd1;
        end
      end else begin
        count_q <= count_q + 2'd1;
        word_ready_q <= (count_q == 2'd3);
        if (word_ready_q && word_error) begin
          aligned_q <= 1'b0;
          word_ready_q <= 1'b0;
        end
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
      entry_q <= '0;
    end else begin
      entry_valid_q <= aligned_q && word_ready_q && !word_skip;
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
      end else if (overflow_pending_q && !fifo_full && !write_q && !word_ready_q) begin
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
