module admission
  import evb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           in_valid,
  input  logic [ENTRY_TYPE_W-1:0]        in_type,
  input  logic [WORD_W-1:0]              in_data,
  input  logic [DEST_W-1:0]              in_dest,
  input  logic                           in_class,
  input  logic [LEN_W-1:0]               in_length,
  input  logic                           in_malformed,
  output logic                           in_ready,

  input  logic [N_DEST*QCOUNT_W-1:0]     queue_words,
  input  logic [N_DEST*QCOUNT_W-1:0]     queue_words_headroom,
  input  logic [N_DEST*DESC_COUNT_W-1:0] queue_descriptors,
  input  logic [HELD_W-1:0]              held_words,
  input  logic [FREE_W-1:0]              fs_free,

  input  logic [2:0]                     cfg_k_norm,
  input  logic [2:0]                     cfg_k_mon,
  input  logic [2:0]                     cfg_k_fair,
  input  logic [11:0]                    cfg_wm_high,
  input  logic [11:0]                    cfg_wm_low,
  input  logic [4:0]                     cfg_d_low,
  input  logic [8:0]                     cfg_q_head,

  output logic                           write_valid,
  output logic [DEST_W-1:0]              write_dest,
  output logic [N_DEST-1:0]              write_select,
  output logic                           write_first,
  output logic                           write_last,
  output logic [LEN_W-1:0]               write_length,
  output logic [WORD_W-1:0]              write_data,
  output logic                           abort_valid,
  output logic [8:0]                     headroom,

  output logic                           head_discarded,
  output logic                           fragment_aborted,
  output logic                           throttle
);

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    JUDGE,
    ISSUE
  } state_t;

  state_t state_q;

  logic [FREE_W-1:0]   free_q;
  logic                throttle_q;
  logic                accept_q;

  logic [2:0]          k_norm_q;
  logic [2:0]          k_mon_q;
  logic [2:0]          k_fair_q;
  logic [11:0]         wm_high_q;
  logic [11:0]         wm_low_q;
  logic [4:0]          d_low_q;
  logic [8:0]          q_head_q;
  logic [QCOUNT_W-1:0] bank_limit_q;

  logic [DEST_W-1:0]   head_dest_q;
  logic                head_class_q;
  logic [LEN_W-1:0]    head_length_q;
  logic [WORD_W-1:0]   head_data_q;
  logic                head_malformed_q;

  logic                open_q;
  logic [DEST_W-1:0]   open_dest_q;
  logic [LEN_W-1:0]    open_length_q;
  logic [LEN_W-1:0]    open_words_q;

  logic [$clog2(WRITE_GAP)-1:0] gap_q;
  logic                gap_done;

  logic                write_valid_q;
  logic [DEST_W-1:0]   write_dest_q;
  logic [N_DEST-1:0]   write_select_q;
  logic                write_first_q;
  logic                write_last_q;
  logic [LEN_W-1:0]    write_length_q;
  logic [WORD_W-1:0]   write_data_q;
  logic                abort_q;
  logic                head_discarded_q;
  logic                fragment_aborted_q;

  logic [QCOUNT_W-1:0] words [N_DEST];
  logic [QCOUNT_W-1:0] words_headroom [N_DEST];
  logic [DESC_COUNT_W-1:0] descriptors [N_DEST];

  logic                take;
  logic                is_head;
  logic                is_data;
  logic                is_down;
  logic                at_length;
  logic                word_fits;
  logic                word_write;
  logic                word_abort;

  logic [QCOUNT_W-1:0] judge_words;
  logic [FREE_W-1:0]   judge_limit;
  logic                judge_below;
  logic                judge_room;
  logic                judge_descriptor;
  logic                judge_accept;

  logic [FREE_W-1:0]   limit_mon;
  logic [FREE_W-1:0]   limit_norm;
  logic [FREE_W-1:0]   limit_fair;
  logic                term_watermark;
  logic                term_descriptor;
  logic                term_bank;
  logic                term_threshold;
  logic                term_fair;
  logic                raise;

  always_comb begin
    for (int d = 0; d < N_DEST; d++) begin
      words[d] = queue_words[d*QCOUNT_W +: QCOUNT_W];
      words_headroom[d] = queue_words_headroom[d*QCOUNT_W +: QCOUNT_W];
      descriptors[d] = queue_descriptors[d*DESC_COUNT_W +: DESC_COUNT_W];
    end
  end

  // free space input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_q <= FREE_W'(B);
    end else begin
      free_q <= fs_free;
    end
  end

  // static settings, held here so that the top's wires to them take no logic time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k_norm_q <= K_NORM_RESET;
      k_mon_q <= K_MON_RESET;
      k_fair_q <= K_FAIR_RESET;
      wm_high_q <= WM_HIGH_RESET;
      wm_low_q <= WM_LOW_RESET;
      d_low_q <= 5'(D_LOW_RESET);
      q_head_q <= Q_HEAD_RESET;
      bank_limit_q <= QCOUNT_W'(BANK_DEPTH) - QCOUNT_W'(Q_HEAD_RESET);
    end else begin
      k_norm_q <= cfg_k_norm;
      k_mon_q <= cfg_k_mon;
      k_fair_q <= cfg_k_fair;
      wm_high_q <= cfg_wm_high;
      wm_low_q <= cfg_wm_low;
      d_low_q <= cfg_d_low;
      q_head_q <= cfg_q_head;
      bank_limit_q <= QCOUNT_W'(BANK_DEPTH) - QCOUNT_W'(cfg_q_head);
    end
  end

  assign limit_norm = free_q >> k_norm_q;
  assign limit_mon = free_q >> k_mon_q;
  assign limit_fair = free_q >> k_fair_q;

  // input word
  assign is_head = (in_type == ENTRY_HEAD);
  assign is_data = (in_type == ENTRY_BODY) || (in_type == ENTRY_TAIL);
  assign is_down = (in_type == ENTRY_DOWN);
  assign gap_done = (gap_q == '0);
  assign at_length = (open_words_q + LEN_W'(1)) == open_length_q;
  assign word_fits = (in_type == ENTRY_TAIL) ? at_length : !at_length;
  assign word_write = open_q && is_data && word_fits;
  assign word_abort = open_q && ((is_data && !word_fits) || is_down);

  // every word waits out the write gap, so the ready comes from registers alone
  assign in_ready = (state_q == IDLE) && gap_done;
  assign take = in_valid && in_ready;

  // head judgement
  assign judge_words = words[head_dest_q];
  assign judge_limit = head_class_q ? limit_mon : limit_norm;
  assign judge_below = FREE_W'(judge_words) < judge_limit;
  assign judge_room = (judge_words + QCOUNT_W'(head_length_q)) <= QCOUNT_W'(BANK_DEPTH);
  assign judge_descriptor = descriptors[head_dest_q] < DESC_COUNT_W'(N_DESC);
  assign judge_accept = !head_malformed_q && judge_below && judge_room && judge_descriptor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      head_dest_q <= '0;
      head_class_q <= 1'b0;
      head_length_q <= '0;
      head_data_q <= '0;
      head_malformed_q <= 1'b0;
      accept_q <= 1'b0;
      open_q <= 1'b0;
      open_dest_q <= '0;
      open_length_q <= '0;
      open_words_q <= '0;
      gap_q <= '0;
      write_valid_q <= 1'b0;
      write_dest_q <= '0;
      write_select_q <= '0;
      write_first_q <= 1'b0;
      write_last_q <= 1'b0;
      write_length_q <= '0;
      write_data_q <= '0;
      abort_q <= 1'b0;
      head_discarded_q <= 1'b0;
      fragment_aborted_q <= 1'b0;
    end else begin
      write_valid_q <= 1'b0;
      write_select_q <= '0;
      abort_q <= 1'b0;
      head_discarded_q <= 1'b0;
      fragment_aborted_q <= 1'b0;

      if (!gap_done) begin
        gap_q <= gap_q - $bits(gap_q)'(1);
      end

      case (state_q)
        IDLE: begin
          if (take && is_head) begin
            head_dest_q <= in_dest;
            head_class_q <= in_class;
            head_length_q <= in_length;
            head_data_q <= in_data;
            head_malformed_q <= in_malformed;
            if (open_q) begin
              // the open fragment goes first, so the counts settle before the judgement
              abort_q <= 1'b1;
              fragment_aborted_q <= 1'b1;
              open_q <= 1'b0;
              state_q <= SETTLE;
            end else begin
              state_q <= JUDGE;
            end
          end else if (take && word_abort) begin
            abort_q <= 1'b1;
            fragment_aborted_q <= 1'b1;
            open_q <= 1'b0;
          end else if (take && word_write) begin
            write_valid_q <= 1'b1;
            write_dest_q <= open_dest_q;
            write_select_q <= N_DEST'(1) << open_dest_q;
            write_first_q <= 1'b0;
            write_last_q <= (in_type == ENTRY_TAIL);
            write_data_q <= in_data;
            open_words_q <= open_words_q + LEN_W'(1);
            gap_q <= $bits(gap_q)'(WRITE_GAP - 1);
            if (in_type == ENTRY_TAIL) begin
              open_q <= 1'b0;
            end
          end
        end

        SETTLE: begin
          state_q <= JUDGE;
        end

        // counts can only fall between the judgement and the write
        JUDGE: begin
          accept_q <= judge_accept;
          state_q <= ISSUE;
        end

        ISSUE: begin
          if (!accept_q) begin
            head_discarded_q <= 1'b1;
            state_q <= IDLE;
          end else if (gap_done) begin
            write_valid_q <= 1'b1;
            write_dest_q <= head_dest_q;
            write_select_q <= N_DEST'(1) << head_dest_q;
            write_first_q <= 1'b1;
            write_last_q <= 1'b0;
            write_length_q <= head_length_q;
            write_data_q <= head_data_q;
            gap_q <= $bits(gap_q)'(WRITE_GAP - 1);
            open_q <= 1'b1;
            open_dest_q <= head_dest_q;
            open_length_q <= head_length_q;
            open_words_q <= LEN_W'(1);
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // throttle terms on the registered counts
  always_comb begin
    term_descriptor = 1'b0;
    term_bank = 1'b0;
    term_threshold = 1'b0;
    for (int d = 0; d < N_DEST; d++) begin
      if ((5'(N_DESC) - 5'(descriptors[d])) < d_low_q) begin
        term_descriptor = 1'b1;
      end
      if (words[d] >= bank_limit_q) begin
        term_bank = 1'b1;
      end
      if (FREE_W'(words_headroom[d]) >= limit_mon) begin
        term_threshold = 1'b1;
      end
    end
  end

  assign term_watermark = held_words >= wm_high_q;
  assign term_fair = FREE_W'(held_words) > limit_fair;
  assign raise = term_watermark || term_descriptor || term_bank || term_threshold || term_fair;

  // raising wins over lowering
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      throttle_q <= 1'b0;
    end else if (raise) begin
      throttle_q <= 1'b1;
    end else if (held_words < wm_low_q) begin
      throttle_q <= 1'b0;
    end
  end

  assign write_valid = write_valid_q;
  assign write_dest = write_dest_q;
  assign write_select = write_select_q;
  assign write_first = write_first_q;
  assign write_last = write_last_q;
  assign write_length = write_length_q;
  assign write_data = write_data_q;
  assign abort_valid = abort_q;
  assign headroom = q_head_q;
  assign head_discarded = head_discarded_q;
  assign fragment_aborted = fragment_aborted_q;
  assign throttle = throttle_q;

  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
    (term_watermark || term_descriptor || term_bank || term_threshold) |=> throttle_q);

  assert property (@(posedge clk) disable iff (!rst_n)
    !(write_valid_q && abort_q));

  assert property (@(posedge clk) disable iff (!rst_n)
    write_select_q == (write_valid_q ? (N_DEST'(1) << write_dest_q) : '0));

endmodule
