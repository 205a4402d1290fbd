module output_path
  import evb_pkg::*;
#(
  parameter bit STATUS = 1'b0
) (
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      tx_clk,
  input  logic                      tx_rst_n,
  input  logic                      test_mode,
  input  logic [N_PORTS-1:0]        ready,
  input  logic [N_PORTS*LEN_W-1:0]  length,
  output logic [N_PORTS-1:0]        pop,
  input  logic [N_PORTS-1:0]        valid,
  input  logic [N_PORTS*WORD_W-1:0] data,
  input  logic [N_PORTS*8-1:0]      quantum,
  input  logic                      status_valid,
  input  logic [WORD_W-1:0]         status_word,
  output logic                      status_taken,
  output logic [COUNTER_W-1:0]      drop_count,
  output logic [7:0]                out_data,
  output logic                      out_ctrl
);

  localparam int SKID_DEPTH = 2;

  logic [N_PORTS-1:0]       ready_q;
  logic [N_PORTS*LEN_W-1:0] length_q;
  logic [N_PORTS-1:0]       valid_q;
  logic [WORD_W-1:0]        data_q [N_PORTS];
  logic [N_PORTS-1:0]       pop_q;
  logic                     active_q;
  logic [1:0]               source_q;
  logic [LEN_W-1:0]         fragment_length_q;
  logic [LEN_W-1:0]         pop_left_q;
  logic [LEN_W-1:0]         return_left_q;
  logic                     dropping_q;
  logic [COUNTER_W-1:0]     drop_count_q;
  logic [TX_ENTRY_W-1:0]    skid_q [SKID_DEPTH];
  logic [1:0]               skid_count_q;

  logic                     grant;
  logic [1:0]               grant_source;
  logic [LEN_W-1:0]         grant_length;
  logic                     request;
  logic                     insert_status;
  logic                     tx_ready;
  logic                     tx_full;
  logic                     blocked;
  logic [LEN_W-1:0]         in_flight;
  logic                     pop_next;
  logic                     word_returned;
  logic                     word_dropped;
  logic                     last_return;
  logic [1:0]               return_type;
  logic                     skid_push;
  logic                     skid_pop;
  logic                     skid_flush;
  logic [TX_ENTRY_W-1:0]    skid_word;
  logic [1:0]               skid_after_pop;
  logic [1:0]               flushed_words;
  logic                     tx_take;
  logic                     tx_valid;
  logic [TX_ENTRY_W-1:0]    tx_word;

  // queue status and returned words
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_q <= '0;
      length_q <= '0;
      valid_q <= '0;
    end else begin
      ready_q <= ready;
      length_q <= length;
      valid_q <= valid;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < N_PORTS; i++) begin
      data_q[i] <= data[i*WORD_W +: WORD_W];
    end
  end

  // The transmit buffer takes nothing while either side is in reset or clearing.
  assign blocked = !tx_ready;

  // arbitration, status word first at a fragment boundary
  assign insert_status = STATUS && status_valid && !active_q && !grant && !blocked && skid_count_q == 2'd0;
  assign request = !active_q && !blocked && !(STATUS && status_valid);

  output_arbiter u_arbiter (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .request(request),
    .ready(ready_q),
    .length(length_q),
    .quantum(quantum),
    .grant(grant),
    .grant_source(grant_source),
    .grant_length(grant_length)
  );

  // Words are popped only while those in flight and those waiting in the skid entries
  // fit the skid entries, since a returned word cannot be held back. During a transmit
  // reset the granted fragment is popped at full rate and dropped.
  assign in_flight = return_left_q - pop_left_q;
  assign pop_next = active_q && pop_left_q != '0 && (dropping_q || blocked || in_flight + LEN_W'(skid_count_q) < LEN_W'(SKID_DEPTH));

  assign word_returned = active_q && valid_q[source_q];
  assign word_dropped = word_returned && (dropping_q || blocked);
  assign last_return = word_returned && return_left_q == LEN_W'(1);

  // word type from the position in the fragment
  always_comb begin
    if (return_left_q == fragment_length_q) begin
      return_type = TX_HEAD;
    end else if (return_left_q == LEN_W'(1)) begin
      return_type = TX_TAIL;
    end else begin
      return_type = TX_BODY;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pop_q <= '0;
      active_q <= 1'b0;
      source_q <= 2'd0;
      fragment_length_q <= '0;
      pop_left_q <= '0;
      return_left_q <= '0;
      dropping_q <= 1'b0;
    end else begin
      for (int i = 0; i < N_PORTS; i++) begin
        pop_q[i] <= pop_next && source_q == 2'(i);
      end

      if (grant) begin
        active_q <= 1'b1;
        source_q <= grant_source;
        fragment_length_q <= grant_length;
        pop_left_q <= grant_length;
        return_left_q <= grant_length;
      end else begin
        if (pop_next) begin
          pop_left_q <= pop_left_q - LEN_W'(1);
        end
        if (word_returned) begin
          return_left_q <= return_left_q - LEN_W'(1);
        end
        if (last_return) begin
          active_q <= 1'b0;
        end
      end

      if (last_return) begin
        dropping_q <= 1'b0;
      end else if (active_q && blocked) begin
        dropping_q <= 1'b1;
      end
    end
  end

  // skid entries ahead of the transmit buffer, emptied when it is blocked
  assign skid_push = (word_returned && !word_dropped) || insert_status;
  assign skid_word = insert_status ? {TX_STATUS, status_word} : {return_type, data_q[source_q]};
  assign skid_pop = skid_count_q != 2'd0 && tx_ready && !tx_full;
  assign skid_flush = blocked && skid_count_q != 2'd0;
  assign skid_after_pop = skid_count_q - 2'(skid_pop);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      skid_count_q <= 2'd0;
    end else if (skid_flush) begin
      skid_count_q <= 2'd0;
    end else begin
      skid_count_q <= skid_after_pop + 2'(skid_push);
    end
  end

  always_ff @(posedge core_clk) begin
    if (skid_pop) begin
      skid_q[0] <= skid_q[1];
    end
    if (skid_push) begin
      skid_q[skid_after_pop[0]] <= skid_word;
    end
  end

  // words dropped during a transmit reset
  always_comb begin
    flushed_words = 2'd0;
    if (skid_flush) begin
      for (int entry = 0; entry < SKID_DEPTH; entry++) begin
        if (2'(entry) < skid_count_q && skid_q[entry][WORD_W +: TX_TYPE_W] != TX_STATUS) begin
          flushed_words = flushed_words + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_count_q <= '0;
    end else if (word_dropped || skid_flush) begin
      drop_count_q <= drop_count_q + COUNTER_W'(word_dropped) + COUNTER_W'(flushed_words);
    end
  end

  // transmit buffer and serializer
  cdc_fifo #(
    .DEPTH(TX_DEPTH),
    .WIDTH(TX_ENTRY_W)
  ) u_tx_buffer (
    .test_mode(test_mode),
    .wr_clk(core_clk),
    .wr_rst_n(core_rst_n),
    .wr_en(skid_pop),
    .wr_data(skid_q[0]),
    .wr_full(tx_full),
    .wr_ready(tx_ready),
    .rd_clk(tx_clk),
    .rd_rst_n(tx_rst_n),
    .rd_take(tx_take),
    .rd_valid(tx_valid),
    .rd_data(tx_word),
    .rd_ready(),
    .rd_clear()
  );

  output_serializer u_serializer (
    .clk(tx_clk),
    .rst_n(tx_rst_n),
    .word_valid(tx_valid),
    .word(tx_word),
    .word_take(tx_take),
    .data(out_data),
    .ctrl(out_ctrl)
  );

  assign pop = pop_q;
  assign status_taken = insert_status;
  assign drop_count = drop_count_q;

  // fragments never interleave
  no_foreign_word: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    active_q || valid_q == '0);

  one_source: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    active_q |-> (valid_q & ~(N_PORTS'(1) << source_q)) == '0);

  status_between_fragments: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    insert_status |-> !active_q && !grant);

  skid_never_overflows: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    skid_after_pop + 2'(skid_push) <= 2'(SKID_DEPTH));

endmodule
