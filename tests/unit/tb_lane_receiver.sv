module tb_lane_receiver;
  import evb_pkg::*;

  localparam int PERIOD = 36;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] lane_data = IDLE_BYTE;
  logic lane_ctrl = 1'b1;
  logic fifo_write;
  logic [ENTRY_W-1:0] fifo_entry;
  logic aligned;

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

  always #5 clk = ~clk;

  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  code;
  } lane_word_t;

  int seed;
  int resets;
  int errors = 0;
  int inject_every = 0;
  int words_sent = 0;
  int marker_count = 0;
  int fragment_left = 0;
  lane_word_t sent[$];
  int sent_number[$];
  time sent_time[$];
  int release_word = 0;
  bit matched = 0;
  int locks = 0;
  int words_checked = 0;
  int late[4] = '{default: 0};

  // every word sent: the time its first byte was driven, and whether it is an idle word or marker
  time word_start[$];
  bit word_sync[$];
  bit word_marker[$];
  time release_time = 0;

  function automatic logic [7:0] edge_byte();
    int pick;
    pick = $urandom_range(0, 3);
    if (pick == 0) return IDLE_BYTE;
    if (pick == 1) return 8'hFB;
    return 8'($urandom);
  endfunction

  // legal words only: fragments with idle words, markers and configuration words between their
  // words, heads and tails that start or end with the sync bytes
  function automatic lane_word_t next_word();
    lane_word_t word;
    if (words_sent % PERIOD == 0) return '{MARKER_WORD, CODE_SYNC};
    if (fragment_left > 0 && $urandom_range(0, 9) != 0) begin
      fragment_left--;
      if (fragment_left == 0) return '{{8'($urandom), 8'($urandom), 8'($urandom), edge_byte()}, CODE_TAIL};
      return '{32'($urandom), CODE_BODY};
    end
    case ($urandom_range(0, 5))
      0, 1: return '{IDLE_WORD, CODE_SYNC};
      2: return '{{8'($urandom), 8'h00, 16'($urandom)}, CODE_CONFIG};
      default: begin
        if (fragment_left > 0) return '{IDLE_WORD, CODE_SYNC};
        fragment_left = $urandom_range(1, 63);
        word.data = {edge_byte(), 17'($urandom), 7'(fragment_left + 1)};
        word.code = CODE_HEAD;
        return word;
      end
    endcase
  endfunction

  // byte source
  initial begin
    lane_word_t word;
    forever begin
      word = next_word();
      if (inject_every > 0 && words_sent % inject_every == inject_every - 1) word.code = 4'b0011;
      for (int k = 3; k >= 0; k--) begin
        @(negedge clk);
        if (k == 3) word_start.push_back($time);
        lane_data = word.data[8 * k +: 8];
        lane_ctrl = word.code[k];
      end
      word_sync.push_back(word.code == CODE_SYNC && (word.data == IDLE_WORD || word.data == MARKER_WORD));
      word_marker.push_back(word.code == CODE_SYNC && word.data == MARKER_WORD);
      sent.push_back(word);
      sent_number.push_back(words_sent);
      sent_time.push_back($time);
      words_sent++;
    end
  end

  // every word taken must be the next word sent that is not idle
  always @(posedge clk) begin
    if (rst_n && fifo_write) begin
      logic [2:0] kind;
      logic [31:0] data;
      kind = fifo_entry[ENTRY_W-1 -: ENTRY_TYPE_W];
      data = fifo_entry[31:0];
      if (kind == ENTRY_CODE_ERROR || kind == ENTRY_OVERFLOW) begin
        errors++;
        if (errors <= 10) $display("ERROR code error entry %08h at %0t, lane reset released at word %0d", data, $time, release_word);
      end else begin

        // the first word after a reset is looked for among the words of the last 16 cycles
        while (sent.size() > 0 && (sent_number[0] < release_word || !matched && (sent[0].data != data || $time - sent_time[0] > 160)
                                   || sent[0].data == IDLE_WORD && sent[0].code == CODE_SYNC)) begin
          void'(sent.pop_front());
          void'(sent_number.pop_front());
          void'(sent_time.pop_front());
        end
        if (sent.size() == 0 || sent[0].data != data) begin
          errors++;
          if (errors <= 10) $display("ERROR word %08h taken at %0t is not the next word sent (%08h), lane reset released at word %0d",
                                     data, $time, sent.size() ? sent[0].data : 0, release_word);
        end else begin
          // The first word taken is the first marker after the first idle word or marker whose
          // four bytes were all received out of the reset (driven after the last edge in reset).
          if (!matched && inject_every == 0) begin
            int sync;
            int expected;
            sync = release_word > 0 ? release_word - 1 : 0;
            while (sync < sent_number[0] && !(word_start[sync] + 5 > release_time && word_sync[sync])) sync++;
            expected = sync + 1;
            while (expected < word_marker.size() && !word_marker[expected]) expected++;
            if (sent_number[0] != expected) begin
              errors++;
              if (errors <= 10) $display("ERROR boundary taken at word %0d, expected at the marker of word %0d after the sync word %0d, lane reset released at word %0d",
                                         sent_number[0], expected, sync, release_word);
            end
          end
          if (!matched) locks++;
          matched = 1;
          words_checked++;
          void'(sent.pop_front());
          void'(sent_number.pop_front());
          void'(sent_time.pop_front());
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("resets=%d", resets)) resets = 3000;
    void'($value$plusargs("inject_every=%d", inject_every));
    void'($urandom(seed));
    for (int k = 0; k < resets; k++) begin
      int start;
      rst_n = 1'b0;
      matched = 0;
      repeat ($urandom_range(1, 9)) @(posedge clk);
      #1;
      rst_n = 1'b1;
      release_time = $time;
      release_word = words_sent;
      start = words_sent;

      // The boundary is taken at the first marker after the first idle word or marker received
      // whole; the frames counted here start at the reset.
      for (int frames = 1; !matched; frames++) begin
        int marker_word;
        marker_word = (start / PERIOD + frames) * PERIOD;
        while (words_sent < marker_word + 4) @(posedge clk);
        if (matched) late[frames > 3 ? 3 : frames - 1]++;
        if (!matched && frames == 8) begin
          errors++;
          if (errors <= 10) $display("ERROR no word taken within eight marker periods of the reset released at word %0d", start);
          break;
        end
      end
      repeat ($urandom_range(0, 3 * PERIOD * 4)) @(posedge clk);
    end
    if (errors == 0 && words_checked > 0) begin
      $display("LANE RECEIVER PASS %0d resets, %0d words checked, boundary at marker 1: %0d, 2: %0d, 3: %0d, later: %0d",
               resets, words_checked, late[0], late[1], late[2], late[3]);
    end else begin
      $display("LANE RECEIVER FAIL %0d errors, %0d resets, %0d words checked", errors, resets, words_checked);
    end
    $finish;
  end

endmodule
