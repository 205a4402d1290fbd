module output_serializer
  import evb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  word_valid,
  input  logic [TX_ENTRY_W-1:0] word,
  output logic                  word_take,
  output logic [7:0]            data,
  output logic                  ctrl
);

  logic [1:0]  byte_q;
  logic [31:0] word_q;
  logic [3:0]  code_q;
  logic [7:0]  data_q;
  logic        ctrl_q;

  logic        word_start;
  logic [3:0]  code;

  assign word_start = byte_q == 2'd3;
  assign word_take = word_start && word_valid;

  always_comb begin
    case (word[WORD_W +: TX_TYPE_W])
      TX_HEAD: code = CODE_HEAD;
      TX_TAIL: code = CODE_TAIL;
      TX_STATUS: code = CODE_CONFIG;
      default: code = CODE_BODY;
    endcase
  end

  // word loaded every fourth cycle, then shifted so that the byte sent is always on top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_q <= 2'd3;
      word_q <= IDLE_WORD;
      code_q <= CODE_SYNC;
    end else begin
      byte_q <= byte_q + 2'd1;
      if (word_start && word_valid) begin
        word_q <= word[WORD_W-1:0];
        code_q <= code;
      end else if (word_start) begin
        word_q <= IDLE_WORD;
        code_q <= CODE_SYNC;
      end else begin
        word_q <= {word_q[23:0], word_q[31:24]};
        code_q <= {code_q[2:0], code_q[3]};
      end
    end
  end

  // The lane outputs are launched on the falling edge so that they change in the high
  // phase of the forwarded clock, which reaches its pad later through clock_forward.
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= IDLE_BYTE;
      ctrl_q <= 1'b1;
    end else begin
      data_q <= word_q[31:24];
      ctrl_q <= code_q[3];
    end
  end

  assign data = data_q;
  assign ctrl = ctrl_q;

endmodule
