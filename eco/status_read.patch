diff -ruN a/rtl/mauke_evb.sv b/rtl/mauke_evb.sv
--- a/rtl/mauke_evb.sv
+++ b/rtl/mauke_evb.sv
@@ -420,6 +420,10 @@
     .count_sel(cfg_count_sel),
     .port_count({port_count[3], port_count[2], port_count[1], port_count[0]}),
     .drop_count({path_drop_count[3], path_drop_count[2], path_drop_count[1], path_drop_count[0]}),
+    .lane_aligned(port_aligned),
+    .lane_live(dsk_live),
+    .throttle(port_throttle),
+    .busy(busy_level),
     .status_valid(status_valid),
     .status_word(status_word),
     .status_taken(status_taken)
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -16,12 +16,17 @@
   output logic [1:0]  count_sel,
   input  logic [63:0] port_count,
   input  logic [63:0] drop_count,
+  input  logic [3:0]  lane_aligned,
+  input  logic [3:0]  lane_live,
+  input  logic [3:0]  throttle,
+  input  logic        busy,
   output logic        status_valid,
   output logic [31:0] status_word,
   input  logic        status_taken
 );
 
   localparam int SETTLE_CYCLES = 4;
+  localparam logic [7:0] ADDR_READ_STATUS = 8'h94;
 
   logic [2:0]  k_norm_q;
   logic [2:0]  k_mon_q;
@@ -108,7 +113,9 @@
   end
 
   always_comb begin
-    if (read_address_q[7:6] == 2'b10) begin
+    if (read_address_q == ADDR_READ_STATUS) begin
+      read_value = {3'd0, busy, throttle, lane_live, lane_aligned};
+    end else if (read_address_q[7:6] == 2'b10) begin
       read_value = register_value;
     end else if (read_address_q[7:4] == evb_pkg::ADDR_READ_COUNTER[7:4]) begin
       read_value = port_count[read_address_q[3:2]*16 +: 16];
diff -ruN a/tb/evb_model.sv b/tb/evb_model.sv
--- a/tb/evb_model.sv
+++ b/tb/evb_model.sv
@@ -44,6 +44,14 @@
   localparam int ADDR_READ = 'h80;
   localparam int ADDR_COUNTER = 'hC0;
   localparam int ADDR_TX_DROP = 'hD0;
+  localparam int ADDR_STATUS = 'h94;
+
+  // status flags at ADDR_STATUS
+  localparam int STATUS_ALIGNED = 0;
+  localparam int STATUS_LIVE = 4;
+  localparam int STATUS_THROTTLE = 8;
+  localparam int STATUS_BUSY = 12;
+  localparam int FLAG_HISTORY = 8192;
 
   // counters of an input
   localparam int COUNT_CODE = 0;
@@ -438,6 +446,13 @@
     int events[N_LANES][$];
     string log[$];
 
+    // status flags of every recent cycle
+    bit [15:0] flag_history[FLAG_HISTORY];
+    bit [3:0] unsure_history[FLAG_HISTORY];
+    int lock_markers[N_LANES] = '{default: 0};
+    int unsure_until[N_LANES] = '{default: 0};
+    int read_admitted = -1;
+
     function new(int descriptors);
       this.descriptors = descriptors;
       regs = new();
@@ -592,6 +607,10 @@
       entry.data = data;
       entry.arrival = at + LANE_LATENCY;
       pending[lane].push_back(entry);
+      if (kind == WORD_MARKER && lock_markers[lane] > 0) begin
+        lock_markers[lane]--;
+        if (lock_markers[lane] == 0) unsure_until[lane] = at + LANE_LATENCY + WINDOW_CYCLES;
+      end
     endfunction
 
     function void drop(fragment frag, string why);
@@ -604,6 +623,8 @@
       if (!asserted) return;
       lane_aligned[lane] = 0;
       restart_search(lane);
+      lock_markers[lane] = 0;
+      unsure_until[lane] = 0;
       foreach (pending[lane][k]) drop(pending[lane][k].frag, "in the elastic buffer at a lane reset");
       pending[lane].delete();
       aligned[lane] = 0;
@@ -617,6 +638,10 @@
       foreach (live[i]) note(i, asserted ? "core reset asserted" : "core reset released");
       if (!asserted) begin
         foreach (aligned[i]) aligned[i] = lane_aligned[i];
+
+        // a marker that reaches the core before the elastic buffer's reset handshake ends is
+        // lost, so a lane may join only at its second marker after the release
+        foreach (lock_markers[i]) lock_markers[i] = 2;
         return;
       end
       foreach (pending[i]) begin
@@ -860,6 +885,7 @@
       frag = open_fragment[lane];
       case (entry.kind)
         WORD_CONFIG: begin
+          if (lane == 0 && entry.data[31] == 1) read_admitted = cycle;
           if (lane == 0 && entry.data[31] == 0) begin
             register_set previous;
             previous = regs.copy();
@@ -1023,6 +1049,56 @@
       return -1;
     endfunction
 
+    // Flags of one cycle. The aligned flag follows the receiver, out of both resets; throttle
+    // and busy are the pins.
+    function bit [15:0] status_flags(logic [3:0] throttle, logic busy);
+      bit [15:0] flags;
+      flags = 0;
+      for (int i = 0; i < N_LANES; i++) begin
+        flags[STATUS_ALIGNED + i] = lane_aligned[i] && !lane_in_reset[i] && !core_in_reset;
+        flags[STATUS_LIVE + i] = live[i];
+        flags[STATUS_THROTTLE + i] = throttle[i] === 1'b1;
+      end
+      flags[STATUS_BUSY] = busy === 1'b1;
+      return flags;
+    endfunction
+
+    function void sample_flags(logic [3:0] throttle, logic busy);
+      int slot;
+      slot = cycle % FLAG_HISTORY;
+      flag_history[slot] = status_flags(throttle, busy);
+      foreach (lock_markers[i]) unsure_history[slot][i] = lock_markers[i] > 0 || cycle < unsure_until[i];
+    endfunction
+
+    // Answer of a status read sampled at one core edge from first to last: the flags that every
+    // sample holds (must) and those that some may hold (may). Lane flags are widened by band
+    // cycles for the model's timing, the pins by pin_delay cycles for their output delay. After a
+    // core reset a lane may join a frame later than in the model, which lets the switch's lane
+    // flags be low where the model's are high, never the other way.
+    function void status_answer(int first, int last, int band, int pin_delay, output bit [15:0] must,
+                                output bit [15:0] may);
+      bit [15:0] lane_bits;
+      lane_bits = 16'h00FF;
+      must = 16'h1FFF;
+      may = 16'h0000;
+      for (int c = first - band; c <= last + band; c++) begin
+        bit [15:0] flags;
+        bit [15:0] used;
+        if (c < 0 || c > cycle || cycle - c >= FLAG_HISTORY) continue;
+        flags = flag_history[c % FLAG_HISTORY];
+        used = lane_bits;
+        if (c >= first && c <= last + pin_delay) used = 16'h1FFF;
+        must &= flags | ~used;
+        may |= flags & used;
+        for (int i = 0; i < N_LANES; i++) begin
+          if (unsure_history[c % FLAG_HISTORY][i]) begin
+            must[STATUS_ALIGNED + i] = 0;
+            must[STATUS_LIVE + i] = 0;
+          end
+        end
+      end
+    endfunction
+
     // widen verdicts near the cycles where a lane changed state
     function void settle_band(fragment frag, int margin);
       int first;
diff -ruN a/tb/tb_mauke_evb.sv b/tb/tb_mauke_evb.sv
--- a/tb/tb_mauke_evb.sv
+++ b/tb/tb_mauke_evb.sv
@@ -308,6 +308,7 @@
 
   function void word_sent(int lane, word_kind_t kind, fragment frag, int frag_index, bit [31:0] data, bit [3:0] code,
                          bit [3:0] taken);
+    if (lane == 0 && kind == WORD_CONFIG && data[31]) read_sent = cycle;
     if (frag != null) begin
       if (frag_index == 0) frag.head_sent = cycle;
       frag.words_sent++;
@@ -318,12 +319,14 @@
   endfunction
 
   // messages
+  int error_limit = 20;
+
   function void error(string text);
     errors++;
     if (errors == 1) first_error = text;
-    if (errors <= 20) $display("error: %0t ns cycle %0d: %s", $realtime, cycle, text);
-    if (errors == 20) begin
-      $display("BENCH FAIL %s (stopped after 20 errors)", first_error);
+    if (errors <= error_limit) $display("error: %0t ns cycle %0d: %s", $realtime, cycle, text);
+    if (errors == error_limit) begin
+      $display("BENCH FAIL %s (stopped after %0d errors)", first_error, error_limit);
       $finish;
     end
   endfunction
@@ -355,6 +358,8 @@
   int core_release_cycle = -1;
   bit [31:0] status_words[$];
   int status_count = 0;
+  int status_cycle = -1;
+  int read_sent = -1;
   fragment out_order [4][$];
 
   // first transfer after a transmit reset
@@ -490,6 +495,7 @@
         if (data[23:16] != 0) error($sformatf("status word %08h has nonzero bits 23:16", data));
         status_words.push_back(data);
         status_count++;
+        status_cycle = cycle;
         output_word_count[d]++;
       end
       CODE_HEAD: begin
@@ -582,6 +588,7 @@
   always @(posedge core_clk) begin
     cycle++;
     model.step(cycle);
+    model.sample_flags(throttle, busy);
     if (check_pins) pin_checks();
     if (check_outputs && $realtime - tx_edge_time >= 3.1 && out_clk !== {4{tx_clk}}) begin
       error($sformatf("forwarded clocks %b %0.1f ns after tx_clk went to %b", out_clk, $realtime - tx_edge_time, tx_clk));
@@ -885,22 +892,30 @@
   endfunction
 
   // resets
-  task automatic pulse_core_reset(int cycles);
-    #(1.0);
+  task automatic assert_core_reset();
     info("core reset asserted");
     core_rst_n = 0;
     core_reset_time = $realtime;
     core_release_cycle = 1 << 30;
     disturb_cycle = cycle;
     model.core_reset(1);
-    wait_cycles(cycles);
-    #(1.0);
+  endtask
+
+  task automatic release_core_reset();
     core_rst_n = 1;
     core_release_cycle = cycle;
     model.core_reset(0);
     info("core reset released");
   endtask
 
+  task automatic pulse_core_reset(int cycles);
+    #(1.0);
+    assert_core_reset();
+    wait_cycles(cycles);
+    #(1.0);
+    release_core_reset();
+  endtask
+
   task automatic pulse_lane_reset(int lane, int lane_cycles);
     info($sformatf("lane %0d reset asserted", lane));
     in_rst_n[lane] = 0;
@@ -1155,6 +1170,7 @@
     wait_lane_word(lane, marker);
     for (int k = 0; k < 3; k++) frame.push_back(add_fragment(lane, (lane + k) % 4, 0, 12 + 2 * k));
     wait_complete(frame, 2000);
+    read_status($sformatf("%s, after its marker of word %0d", what, marker));
     expect_delivered(frame, what, $sformatf("the lane to join at its marker of word %0d after the idle words", marker));
     expect_count(lane, COUNT_CODE, 0, what);
     expect_count(lane, COUNT_DESKEW, 0, what);
@@ -1204,6 +1220,10 @@
     wait_lane_word(lane, sync - 30);
     #(2.0);
     pulse_lane_reset(lane, 24);
+    wait_lane_word(lane, sync + 4);
+    read_status($sformatf("%s, before its marker of word %0d", what, join_at));
+    wait_lane_word(lane, join_at + 20);
+    read_status($sformatf("%s, after its marker of word %0d", what, join_at));
     wait_complete(kept, 3000);
     lane_source[lane].idle_at = -1;
     expect_discarded(lost, what, $sformatf("it discarded ahead of the lane's marker of word %0d", join_at));
@@ -1218,6 +1238,7 @@
   // there, so that a fragment sent after M + P is delivered, with no code error counted.
   task automatic reset_next_marker(int lane, bit tail_fb);
     string what;
+    int value;
     int first;
     int marker;
     int join_at;
@@ -1259,6 +1280,16 @@
       error($sformatf("%s: the reset was released at word %0d, not 10 to 20 words before the marker", what,
                       lane_tick[lane] / 4));
     end
+
+    // the status flags after the release of the frame of the lane's marker M + P
+    wait_lane_word(lane, join_at + 16);
+    read_register(ADDR_STATUS, value);
+    if (value >= 0 && !value[STATUS_LIVE + lane]) begin
+      error($sformatf("%s: read 94 after the release of the frame of word %0d gives %04h, the lane not live", what,
+                      join_at, value));
+    end else begin
+      info($sformatf("%s: read 94 after the release of the frame of word %0d gives %04h", what, join_at, value));
+    end
     wait_complete(kept, 3000);
     expect_discarded(lost, what, $sformatf("it discarded ahead of the lane's marker of word %0d", join_at));
     expect_delivered(kept, what, $sformatf("the lane to join at its marker of word %0d", join_at));
@@ -1463,6 +1494,16 @@
       kept.push_back(add_fragment(lane, 1, 0, 30));
     end
 
+    // lane 0 answers no read while it is out of the live set
+    if (lane != 0) begin
+      wait_lane_word(lane, marker + MARKER_PERIOD + 20);
+      read_status($sformatf("%s, after the frame of word %0d", what, marker + MARKER_PERIOD));
+      if (!idle_words) begin
+        wait_lane_word(lane, join_at + 20);
+        read_status($sformatf("%s, after the frame of word %0d", what, join_at));
+      end
+    end
+
     foreach (others[k]) all.push_back(others[k]);
     foreach (kept[k]) all.push_back(kept[k]);
     wait_complete(all, 6000);
@@ -2024,6 +2065,198 @@
     wait_cycles(20);
   endtask
 
+  // Status reads. The flags are sampled at least this many core edges after the model takes
+  // the read, or after its last byte is sent, and this many before the status word's last byte
+  // is seen on output 0; each bound is a cycle short of the least seen in the RTL.
+  localparam int READ_SAMPLE_MIN = 2;
+  localparam int SENT_SAMPLE_MIN = 17;
+  localparam int STATUS_OUT_MIN = 13;
+
+  // lane flags: twice the 6 cycles seen between the model's changes and the switch's
+  localparam int FLAG_BAND = 12;
+
+  // throttle and busy reach their pins up to 10 ns after the edge
+  localparam int PIN_DELAY_CYCLES = 2;
+
+  int status_exact = 0;
+  int status_either = 0;
+  int sure_one [13] = '{default: 0};
+  int sure_zero [13] = '{default: 0};
+
+  function string flag_bits(bit [15:0] must, bit [15:0] may, int low, int count);
+    string text;
+    text = "";
+    for (int b = low + count - 1; b >= low; b--) text = {text, must[b] ? "1" : (may[b] ? "x" : "0")};
+    return text;
+  endfunction
+
+  function string flag_text(bit [15:0] must, bit [15:0] may);
+    return $sformatf("busy %s throttle %s live %s aligned %s", flag_bits(must, may, STATUS_BUSY, 1),
+                     flag_bits(must, may, STATUS_THROTTLE, 4), flag_bits(must, may, STATUS_LIVE, 4),
+                     flag_bits(must, may, STATUS_ALIGNED, 4));
+  endfunction
+
+  // one read, judged against the flags of every cycle in which it may have been sampled
+  task automatic read_status(string what);
+    int value;
+    int first;
+    int last;
+    bit [15:0] must;
+    bit [15:0] may;
+    model.read_admitted = -1;
+    read_register(ADDR_STATUS, value);
+    if (value < 0) return;
+    first = model.read_admitted >= 0 ? model.read_admitted + READ_SAMPLE_MIN : read_sent + SENT_SAMPLE_MIN;
+    last = status_cycle - STATUS_OUT_MIN;
+    if (first > last) begin
+      error($sformatf("read 94 (%s): no sampling cycle fits between cycles %0d and %0d", what, first, last));
+      return;
+    end
+    model.status_answer(first, last, FLAG_BAND, PIN_DELAY_CYCLES, must, may);
+    if (must == may) status_exact++;
+    else status_either++;
+    for (int b = 0; b < 13; b++) begin
+      if (must[b]) sure_one[b]++;
+      if (!may[b]) sure_zero[b]++;
+    end
+    if ((value & must) != must || (value & ~may) != 0) begin
+      error($sformatf("read 94 (%s) gives %04h, expected %s (sampled in cycles %0d..%0d)", what, value,
+                      flag_text(must, may), first, last));
+    end else begin
+      info($sformatf("read 94 (%s) gives %04h: %s", what, value, flag_text(must, may)));
+    end
+  endtask
+
+  task automatic poll_status(string what, int cycles);
+    int deadline;
+    deadline = cycle + cycles;
+    while (cycle < deadline) read_status(what);
+  endtask
+
+  task automatic expect_read_lost(string what);
+    status_words.delete();
+    lane_source[0].config_words.push_back({ADDR_STATUS[7:0], 8'h00, 16'h0000});
+    wait_cycles(600);
+    if (status_words.size() > 0) begin
+      error($sformatf("read 94 (%s) answered with %08h, expected no status word", what, status_words[0]));
+    end else begin
+      info($sformatf("read 94 (%s) not answered", what));
+    end
+    status_words.delete();
+  endtask
+
+  // the last edge of a lane clock before a word slot without a marker, so that a read queued
+  // now goes out in the lane's next cycle
+  task automatic wait_word_end(int lane);
+    do begin
+      @(posedge in_clk[lane]);
+    end while (lane_tick[lane] % 4 != 3 || ((lane_tick[lane] + 1) / 4) % MARKER_PERIOD == lane_source[lane].skew);
+    #(2.0);
+  endtask
+
+  task automatic run_status();
+    int beside[$];
+    fragment frag;
+
+    // at rest, and the read addresses beside the new one
+    read_status("at rest");
+    beside = '{'h95, 'h96, 'h97, 'h9C, 'hB4, 'hD4};
+    foreach (beside[k]) expect_register(beside[k], 0, $sformatf("read %02h beside the status address", beside[k]));
+    expect_register(ADDR_READ + ADDR_QUANTUM + 3, 64, "quantum_3 below the status address");
+
+    // busy alone, then with every throttle
+    write_register(ADDR_BUSY_ON, 'h3FFF);
+    read_status("busy raised");
+    write_register(ADDR_D_LOW, 'h1F);
+    read_status("busy and every throttle raised");
+    write_registers('{ADDR_D_LOW, ADDR_BUSY_ON}, '{d_low_reset(DESCRIPTORS), 1024});
+    read_status("busy and every throttle lowered");
+
+    // Each throttle in turn, from a long fragment on its lane. The front ends finish their
+    // fragments whatever the pin, so that the throttles fall once the queues drain.
+    write_registers('{ADDR_WM_LOW, ADDR_WM_HIGH}, '{20, 30});
+    foreach (lane_source[i]) lane_source[i].obey_throttle = 0;
+    fork
+      for (int lane = 0; lane < 4; lane++) begin
+        void'(add_fragment(lane, 1 + lane % 3, 0, L_MAX));
+        wait_cycles(16 * WORD_CYCLES);
+      end
+      poll_status("throttles rising and falling", 1200);
+    join
+    drain(6000);
+    write_registers('{ADDR_WM_HIGH, ADDR_WM_LOW}, '{1024, 768});
+    foreach (lane_source[i]) lane_source[i].obey_throttle = 1;
+    read_status("throttles lowered");
+
+    // a missing marker takes lane 1 out of the live set for a frame, still aligned
+    lane_source[1].skip_marker_at = (lane_tick[1] / 4 / MARKER_PERIOD + 1) * MARKER_PERIOD + lane_source[1].skew;
+    poll_status("lane 1 leaving and rejoining the live set", 3 * MARKER_PERIOD * WORD_CYCLES);
+
+    // a code error with fragment words behind it keeps lane 2 unaligned up to its next marker
+    frag = add_fragment(2, 3, 0, 24);
+    frag.code[2] = 4'b0010;
+    void'(add_fragment(2, 3, 0, L_MAX));
+    poll_status("lane 2 unaligned by a code error", 3 * MARKER_PERIOD * WORD_CYCLES);
+
+    // lanes 1 to 3 held in reset, each released just before a read on lane 0
+    for (int lane = 1; lane < 4; lane++) begin
+      info($sformatf("lane %0d reset asserted", lane));
+      in_rst_n[lane] = 0;
+      model.lane_reset(lane, 1);
+      wait_cycles(40);
+      read_status($sformatf("lane %0d held in reset", lane));
+      wait_word_end(0);
+      in_rst_n[lane] = 1;
+      model.lane_reset(lane, 0);
+      info($sformatf("lane %0d reset released", lane));
+      read_status($sformatf("first lane cycle after the reset of lane %0d", lane));
+      poll_status($sformatf("lane %0d rejoining", lane), 3 * MARKER_PERIOD * WORD_CYCLES);
+    end
+
+    // lane 0 and the core reset lose a read in their first cycle
+    info("lane 0 reset asserted");
+    in_rst_n[0] = 0;
+    model.lane_reset(0, 1);
+    wait_cycles(40);
+    wait_word_end(0);
+    in_rst_n[0] = 1;
+    model.lane_reset(0, 0);
+    info("lane 0 reset released");
+    expect_read_lost("first lane cycle after the reset of lane 0");
+    wait_cycles(3 * MARKER_PERIOD * WORD_CYCLES);
+    read_status("lane 0 back after its reset");
+    assert_core_reset();
+    wait_cycles(40);
+    wait_word_end(0);
+    release_core_reset();
+    expect_read_lost("first lane cycle after the core reset");
+    wait_cycles((MARKER_PERIOD + 20) * WORD_CYCLES);
+    read_status("lanes back after the core reset");
+
+    // the transmit reset keeps the flags
+    hold_tx_reset();
+    wait_cycles(40);
+    wait_word_end(0);
+    release_tx_reset();
+    read_status("first lane cycle after the transmit reset");
+
+    // traffic with busy near its thresholds
+    write_registers('{ADDR_BUSY_ON, ADDR_BUSY_OFF}, '{8100, 8150});
+    add_events(8, 8, L_MAX, 20);
+    while (sending()) read_status("during traffic");
+    drain(20000);
+    write_registers('{ADDR_BUSY_ON, ADDR_BUSY_OFF}, '{1024, 2048});
+    read_status("at rest after traffic");
+
+    // Every flag must have been read as a sure 1 and a sure 0. Lane 0 is the exception: a read
+    // answers only while it is aligned and live.
+    info($sformatf("%0d status reads with every flag sure, %0d with some flag either way", status_exact, status_either));
+    for (int b = 0; b < 13; b++) begin
+      if (sure_one[b] == 0) error($sformatf("status flag %0d never read as a sure 1", b));
+      if (sure_zero[b] == 0 && b != STATUS_ALIGNED && b != STATUS_LIVE) error($sformatf("status flag %0d never read as a sure 0", b));
+    end
+  endtask
+
   // sources in the order served, for messages
   function string source_list(fragment order[$]);
     string text;
@@ -2151,6 +2384,7 @@
     $timeformat(-9, 1, "", 10);
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    void'($value$plusargs("max_errors=%d", error_limit));
     void'($value$plusargs("trace_lane=%d", trace_lane));
     random = new(seed);
     model = new(DESCRIPTORS);
@@ -2184,6 +2418,7 @@
       "admission": run_admission();
       "abort": run_abort();
       "registers": run_registers();
+      "status": run_status();
       "drr": run_drr();
       default: error($sformatf("unknown test %s", test_name));
     endcase
