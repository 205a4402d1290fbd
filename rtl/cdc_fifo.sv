module cdc_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 35
) (
  input  logic             test_mode,

  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_ready,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_take,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_ready,
  output logic             rd_clear
);

  localparam int AW = $clog2(DEPTH);
  localparam int PW = AW + 1;

  logic wr_request;
  logic wr_acknowledge;
  logic wr_clear;
  logic rd_request;
  logic rd_acknowledge;

  logic [PW-1:0] wr_bin_q;
  logic [PW-1:0] wr_gray_q;
  logic [PW-1:0] wr_bin_next;
  logic [PW-1:0] rd_gray_sync;
  logic          wr_push;

  logic [PW-1:0] rd_bin_q;
  logic [PW-1:0] rd_gray_q;
  logic [PW-1:0] rd_bin_next;
  logic [PW-1:0] wr_gray_sync;
  logic          rd_empty;
  logic          rd_load;
  logic          rd_valid_q;
  logic [WIDTH-1:0] rd_data_q;

  logic [DEPTH-1:0] row_clk;
  logic [WIDTH-1:0] row_data [DEPTH];

  // reset handshake
  fifo_reset_handshake u_wr_handshake (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .peer_request(rd_request),
    .peer_acknowledge(rd_acknowledge),
    .request(wr_request),
    .acknowledge(wr_acknowledge),
    .clear(wr_clear),
    .ready(wr_ready)
  );

  fifo_reset_handshake u_rd_handshake (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .peer_request(wr_request),
    .peer_acknowledge(wr_acknowledge),
    .request(rd_request),
    .acknowledge(rd_acknowledge),
    .clear(rd_clear),
    .ready(rd_ready)
  );

  // write side
  assign wr_full = (wr_gray_q == {~rd_gray_sync[PW-1:PW-2], rd_gray_sync[PW-3:0]});
  assign wr_push = wr_en && wr_ready && !wr_full;
  assign wr_bin_next = wr_bin_q + PW'(1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
    end else if (wr_clear) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
    end else if (wr_push) begin
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // storage rows
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    clock_gate u_gate (
      .clk(wr_clk),
      .enable(wr_push && (wr_bin_q[AW-1:0] == AW'(row))),
      .test_enable(test_mode),
      .gated_clk(row_clk[row])
    );

    logic [WIDTH-1:0] mem_q;

    always_ff @(posedge row_clk[row]) begin
      mem_q <= wr_data;
    end

    assign row_data[row] = mem_q;
  end

  // pointer synchronizers
  for (genvar bit_index = 0; bit_index < PW; bit_index++) begin : g_pointer_sync
    sync_bit #(.STAGES(3)) u_rd_to_wr (
      .clk(wr_clk),
      .rst_n(wr_rst_n),
      .d(rd_gray_q[bit_index]),
      .q(rd_gray_sync[bit_index])
    );

    sync_bit #(.STAGES(3)) u_wr_to_rd (
      .clk(rd_clk),
      .rst_n(rd_rst_n),
      .d(wr_gray_q[bit_index]),
      .q(wr_gray_sync[bit_index])
    );
  end

  // read side
  assign rd_empty = (rd_gray_q == wr_gray_sync);
  assign rd_load = !rd_empty && rd_ready && (!rd_valid_q || rd_take);
  assign rd_bin_next = rd_bin_q + PW'(1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
      rd_valid_q <= 1'b0;
    end else if (rd_clear) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
      rd_valid_q <= 1'b0;
    end else begin
      if (rd_load) begin
        rd_bin_q <= rd_bin_next;
        rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
      end
      if (rd_load) begin
        rd_valid_q <= 1'b1;
      end else if (rd_take) begin
        rd_valid_q <= 1'b0;
      end
    end
  end

  // the synchronized write pointer qualifies the word before it is taken
  always_ff @(posedge rd_clk) begin
    if (rd_load) begin
      rd_data_q <= row_data[rd_bin_q[AW-1:0]];
    end
  end

  assign rd_valid = rd_valid_q;
  assign rd_data = rd_data_q;

endmodule
