module header_parser
  import evb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  input  logic [ENTRY_W-1:0]      in_entry,
  output logic                    in_ready,

  output logic                    out_valid,
  output logic [ENTRY_TYPE_W-1:0] out_type,
  output logic [WORD_W-1:0]       out_data,
  output logic [DEST_W-1:0]       out_dest,
  output logic                    out_class,
  output logic [LEN_W-1:0]        out_length,
  output logic                    out_malformed,
  input  logic                    out_ready,

  output logic                    cfg_valid,
  output logic [WORD_W-1:0]       cfg_word,
  output logic                    error_seen
);

  logic [ENTRY_TYPE_W-1:0] entry_type;
  logic [WORD_W-1:0]       entry_data;
  logic                    take;
  logic                    to_admission;

  logic                    out_valid_q;
  logic [ENTRY_TYPE_W-1:0] out_type_q;
  logic [WORD_W-1:0]       out_data_q;
  logic [DEST_W-1:0]       out_dest_q;
  logic                    out_class_q;
  logic [LEN_W-1:0]        out_length_q;
  logic                    out_malformed_q;
  logic                    cfg_valid_q;
  logic [WORD_W-1:0]       cfg_word_q;
  logic                    error_seen_q;

  assign entry_type = in_entry[ENTRY_W-1 -: ENTRY_TYPE_W];
  assign entry_data = in_entry[WORD_W-1:0];
  assign in_ready = !out_valid_q || out_ready;
  assign take = in_valid && in_ready;
  assign to_admission = (entry_type == ENTRY_HEAD) || (entry_type == ENTRY_BODY)
                     || (entry_type == ENTRY_TAIL) || (entry_type == ENTRY_DOWN);

  // fragment words and lane events towards admission
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_type_q <= ENTRY_BODY;
      out_data_q <= '0;
      out_dest_q <= '0;
      out_class_q <= 1'b0;
      out_length_q <= '0;
      out_malformed_q <= 1'b0;
    end else if (in_ready) begin
      out_valid_q <= take && to_admission;
      if (take) begin
        out_type_q <= entry_type;
        out_data_q <= entry_data;
        out_dest_q <= entry_data[31:30];
        out_class_q <= entry_data[29];
        out_length_q <= entry_data[LEN_W-1:0];
        out_malformed_q <= (entry_data[LEN_W-1:0] < LEN_W'(2)) || (entry_data[LEN_W-1:0] > LEN_W'(L_MAX));
      end
    end
  end

  // configuration words and lane errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
      cfg_word_q <= '0;
      error_seen_q <= 1'b0;
    end else begin
      cfg_valid_q <= take && (entry_type == ENTRY_CONFIG);
      error_seen_q <= take && ((entry_type == ENTRY_CODE_ERROR) || (entry_type == ENTRY_OVERFLOW));
      if (take && (entry_type == ENTRY_CONFIG)) begin
        cfg_word_q <= entry_data;
      end
    end
  end

  assign out_valid = out_valid_q;
  assign out_type = out_type_q;
  assign out_data = out_data_q;
  assign out_dest = out_dest_q;
  assign out_class = out_class_q;
  assign out_length = out_length_q;
  assign out_malformed = out_malformed_q;
  assign cfg_valid = cfg_valid_q;
  assign cfg_word = cfg_word_q;
  assign error_seen = error_seen_q;

endmodule
