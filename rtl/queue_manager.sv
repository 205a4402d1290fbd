module queue_manager
  import evb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  input  logic                          write_valid,
  input  logic [DEST_W-1:0]             write_dest,
  input  logic [N_DEST-1:0]             write_select,
  input  logic                          write_first,
  input  logic                          write_last,
  input  logic [LEN_W-1:0]              write_length,
  input  logic [WORD_W-1:0]             write_data,
  input  logic                          abort_valid,
  input  logic [8:0]                    headroom,

  output logic [N_DEST*QCOUNT_W-1:0]    queue_words,
  output logic [N_DEST*QCOUNT_W-1:0]    queue_words_headroom,
  output logic [N_DEST*DESC_COUNT_W-1:0] queue_descriptors,
  output logic [HELD_W-1:0]             held_words,

  output logic [N_DEST-1:0]             xbar_ready,
  output logic [N_DEST*LEN_W-1:0]       xbar_len,
  input  logic [N_DEST-1:0]             xbar_pop,
  output logic [N_DEST-1:0]             xbar_valid,
  output logic [N_DEST*WORD_W-1:0]      xbar_data
);

  // per queue state
  logic [BANK_AW-1:0]      write_pointer_q [N_DEST];
  logic [BANK_AW-1:0]      read_pointer_q [N_DEST];
  logic [QCOUNT_W-1:0]     words_q [N_DEST];
  logic [QCOUNT_W-1:0]     words_next [N_DEST];
  logic [QCOUNT_W-1:0]     words_headroom_q [N_DEST];
  logic [HELD_W-1:0]       held_q;
  logic [DESC_W-1:0]       desc_head_q [N_DEST];
  logic [DESC_W-1:0]       desc_tail_q [N_DEST];
  logic [DESC_COUNT_W-1:0] desc_count_q [N_DEST];
  logic [LEN_W-1:0]        read_count_q [N_DEST];
  logic [LEN_W-1:0]        pending_q [N_DEST];

  // descriptors
  logic [BANK_AW-1:0]      desc_start [N_DEST][N_DESC];
  logic [LEN_W-1:0]        desc_length [N_DEST][N_DESC];
  logic [N_DESC-1:0]       desc_complete_q [N_DEST];
  logic [N_DESC-1:0]       desc_clk [N_DEST];

  // open fragment
  logic                    open_q;
  logic [DEST_W-1:0]       open_dest_q;
  logic [DESC_W-1:0]       open_index_q;
  logic [BANK_AW-1:0]      open_start_q;
  logic [LEN_W-1:0]        open_words_q;
  logic [LEN_W-1:0]        open_length_q;

  // crossbar side
  logic [N_DEST-1:0]       pop_q;
  logic [N_DEST-1:0]       head_complete_q;
  logic [N_DEST-1:0]       freed_q;
  logic [N_DEST-1:0]       read_issued_q;
  logic [N_DEST-1:0]       xbar_valid_q;
  logic [N_DEST-1:0]       xbar_ready_q;
  logic [LEN_W-1:0]        xbar_len_q [N_DEST];
  logic [WORD_W-1:0]       read_data_q [N_DEST];
  logic [WORD_W-1:0]       bank_rdata [N_DEST];

  // per queue decisions
  logic [N_DEST-1:0]       bank_write;
  logic [N_DEST-1:0]       head_complete;
  logic [N_DEST-1:0]       read_demand;
  logic [N_DEST-1:0]       read_go;
  logic [N_DEST-1:0]       read_last;
  logic [N_DEST-1:0]       bank_enable;
  logic [BANK_AW-1:0]      bank_addr [N_DEST];
  logic [BANK_AW-1:0]      read_addr [N_DEST];
  logic [LEN_W-1:0]        head_length [N_DEST];
  logic [N_DEST-1:0]       abort_here;
  logic [2:0]              reads_now;

  function automatic logic [DESC_W-1:0] desc_next(input logic [DESC_W-1:0] index);
    if (index == DESC_W'(N_DESC - 1)) begin
      return '0;
    end
    return index + DESC_W'(1);
  endfunction

  function automatic logic [DESC_W-1:0] desc_previous(input logic [DESC_W-1:0] index);
    if (index == '0) begin
      return DESC_W'(N_DESC - 1);
    end
    return index - DESC_W'(1);
  endfunction

  // pop input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_q <= '0;
    end else begin
      pop_q <= xbar_pop;
    end
  end

  // bank arbitration: the write wins and a waiting pop stays pending
  always_comb begin
    reads_now = '0;
    for (int d = 0; d < N_DEST; d++) begin
      bank_write[d] = write_select[d];
      abort_here[d] = abort_valid && (open_dest_q == DEST_W'(d));
      head_complete[d] = (desc_count_q[d] != '0) && desc_complete_q[d][desc_head_q[d]];
      head_length[d] = desc_length[d][desc_head_q[d]];
      read_demand[d] = (pending_q[d] != '0) || pop_q[d];
      read_go[d] = read_demand[d] && head_complete_q[d] && !freed_q[d] && !bank_write[d];
      read_last[d] = (read_count_q[d] + LEN_W'(1)) == head_length[d];
      if (read_count_q[d] == '0) begin
        read_addr[d] = desc_start[d][desc_head_q[d]];
      end else begin
        read_addr[d] = read_pointer_q[d];
      end
      if (bank_write[d]) begin
        bank_addr[d] = write_pointer_q[d];
      end else begin
        bank_addr[d] = read_addr[d];
      end
      bank_enable[d] = bank_write[d] || read_go[d];
      reads_now = reads_now + 3'(read_go[d]);
      if (abort_here[d]) begin
        words_next[d] = words_q[d] - QCOUNT_W'(open_words_q) - QCOUNT_W'(read_go[d]);
      end else begin
        words_next[d] = words_q[d] + QCOUNT_W'(bank_write[d]) - QCOUNT_W'(read_go[d]);
      end
    end
  end

  // banks and read registers at the macro pins
  for (genvar d = 0; d < N_DEST; d++) begin : g_bank
    sram_bank u_bank (
      .clk(clk),
      .enable(bank_enable[d]),
      .write(bank_write[d]),
      .addr(bank_addr[d]),
      .wdata(write_data),
      .rdata(bank_rdata[d])
    );

    always_ff @(posedge clk) begin
      read_data_q[d] <= bank_rdata[d];
    end

    assign xbar_data[d*WORD_W +: WORD_W] = read_data_q[d];
    assign xbar_len[d*LEN_W +: LEN_W] = xbar_len_q[d];
    assign queue_words[d*QCOUNT_W +: QCOUNT_W] = words_q[d];
    assign queue_words_headroom[d*QCOUNT_W +: QCOUNT_W] = words_headroom_q[d];
    assign queue_descriptors[d*DESC_COUNT_W +: DESC_COUNT_W] = desc_count_q[d];
  end

  // descriptor start and length, written at allocation
  for (genvar d = 0; d < N_DEST; d++) begin : g_queue_desc
    for (genvar k = 0; k < N_DESC; k++) begin : g_entry
      clock_gate u_gate (
        .clk(clk),
        .enable(bank_write[d] && write_first && (desc_tail_q[d] == DESC_W'(k))),
        .test_enable(test_mode),
        .gated_clk(desc_clk[d][k])
      );

      logic [BANK_AW-1:0] start_q;
      logic [LEN_W-1:0]   length_q;

      always_ff @(posedge desc_clk[d][k]) begin
        start_q <= write_pointer_q[d];
        length_q <= write_length;
      end

      assign desc_start[d][k] = start_q;
      assign desc_length[d][k] = length_q;
    end
  end

  // queue pointers, counts and descriptor ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < N_DEST; d++) begin
        write_pointer_q[d] <= '0;
        read_pointer_q[d] <= '0;
        words_q[d] <= '0;
        words_headroom_q[d] <= '0;
        desc_head_q[d] <= '0;
        desc_tail_q[d] <= '0;
        desc_count_q[d] <= '0;
        desc_complete_q[d] <= '0;
        read_count_q[d] <= '0;
        pending_q[d] <= '0;
      end
    end else begin
      for (int d = 0; d < N_DEST; d++) begin
        // write side
        if (bank_write[d]) begin
          write_pointer_q[d] <= write_pointer_q[d] + BANK_AW'(1);
        end else if (abort_here[d]) begin
          write_pointer_q[d] <= open_start_q;
        end

        if (bank_write[d] && write_first) begin
          desc_tail_q[d] <= desc_next(desc_tail_q[d]);
          desc_complete_q[d][desc_tail_q[d]] <= 1'b0;
        end else if (abort_here[d]) begin
          desc_tail_q[d] <= desc_previous(desc_tail_q[d]);
        end

        if (bank_write[d] && write_last) begin
          desc_complete_q[d][open_index_q] <= 1'b1;
        end

        // read side
        if (read_go[d]) begin
          read_pointer_q[d] <= read_addr[d] + BANK_AW'(1);
        end

        if (read_go[d] && read_last[d]) begin
          read_count_q[d] <= '0;
          desc_head_q[d] <= desc_next(desc_head_q[d]);
        end else if (read_go[d]) begin
          read_count_q[d] <= read_count_q[d] + LEN_W'(1);
        end

        // a pop with no complete fragment at the head is ignored
        if (!head_complete_q[d] && !freed_q[d]) begin
          pending_q[d] <= '0;
        end else if (pop_q[d] && !read_go[d]) begin
          pending_q[d] <= pending_q[d] + LEN_W'(1);
        end else if (!pop_q[d] && read_go[d]) begin
          pending_q[d] <= pending_q[d] - LEN_W'(1);
        end

        // counts follow the bank access on its own edge
        desc_count_q[d] <= desc_count_q[d]
                           + DESC_COUNT_W'(bank_write[d] && write_first)
                           - DESC_COUNT_W'(read_go[d] && read_last[d])
                           - DESC_COUNT_W'(abort_here[d]);

        words_q[d] <= words_next[d];
        words_headroom_q[d] <= words_next[d] + QCOUNT_W'(headroom);
      end
    end
  end

  // words held by this input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= '0;
    end else if (abort_valid) begin
      held_q <= held_q - HELD_W'(open_words_q) - HELD_W'(reads_now);
    end else begin
      held_q <= held_q + HELD_W'(write_valid) - HELD_W'(reads_now);
    end
  end

  // open fragment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      open_dest_q <= '0;
      open_index_q <= '0;
      open_start_q <= '0;
      open_words_q <= '0;
      open_length_q <= '0;
    end else if (write_valid && write_first) begin
      open_q <= 1'b1;
      open_dest_q <= write_dest;
      open_index_q <= desc_tail_q[write_dest];
      open_start_q <= write_pointer_q[write_dest];
      open_words_q <= LEN_W'(1);
      open_length_q <= write_length;
    end else if (write_valid) begin
      open_words_q <= open_words_q + LEN_W'(1);
      if (write_last) begin
        open_q <= 1'b0;
      end
    end else if (abort_valid) begin
      open_q <= 1'b0;
    end
  end

  // The read starts from the registered head state. In the cycle after a fragment is freed that
  // state still shows the old head, so no read starts then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_complete_q <= '0;
      freed_q <= '0;
    end else begin
      head_complete_q <= head_complete;
      freed_q <= read_go & read_last;
    end
  end

  // crossbar outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued_q <= '0;
      xbar_valid_q <= '0;
      xbar_ready_q <= '0;
      for (int d = 0; d < N_DEST; d++) begin
        xbar_len_q[d] <= '0;
      end
    end else begin
      read_issued_q <= read_go;
      xbar_valid_q <= read_issued_q;
      xbar_ready_q <= head_complete;
      for (int d = 0; d < N_DEST; d++) begin
        if (head_complete[d]) begin
          xbar_len_q[d] <= head_length[d];
        end else begin
          xbar_len_q[d] <= '0;
        end
      end
    end
  end

  assign xbar_ready = xbar_ready_q;
  assign xbar_valid = xbar_valid_q;
  assign held_words = held_q;

  // checks
  for (genvar d = 0; d < N_DEST; d++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !(bank_write[d] && read_go[d]));

    assert property (@(posedge clk) disable iff (!rst_n)
      read_go[d] |-> head_complete[d]);
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    (write_valid && !write_first) |-> (open_q && (write_dest == open_dest_q) && (open_words_q < open_length_q)));

  assert property (@(posedge clk) disable iff (!rst_n)
    (write_valid && write_last) |-> (write_first || (open_words_q + LEN_W'(1) == open_length_q)));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(write_valid && abort_valid));

endmodule
