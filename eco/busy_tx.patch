--- a/rtl/evb_pkg.sv
+++ b/rtl/evb_pkg.sv
@@ -75,6 +75,7 @@
   localparam logic [7:0] ADDR_Q_HEAD = 8'h06;
   localparam logic [7:0] ADDR_BUSY_ON = 8'h07;
   localparam logic [7:0] ADDR_BUSY_OFF = 8'h08;
+  localparam logic [7:0] ADDR_BUSY_TX = 8'h0A;
   localparam logic [7:0] ADDR_QUANTUM_0 = 8'h10;
   localparam logic [7:0] ADDR_READ_COUNTER = 8'hC0;
   localparam logic [7:0] ADDR_READ_TX_DROP = 8'hD0;
--- a/rtl/free_space.sv
+++ b/rtl/free_space.sv
@@ -4,6 +4,8 @@
   input  logic [51:0] held,
   input  logic [14:0] busy_on,
   input  logic [14:0] busy_off,
+  input  logic        busy_tx,
+  input  logic        tx_in_reset,
   output logic [14:0] free,
   output logic        busy
 );
@@ -12,6 +14,7 @@
   logic [14:0] free_q;
   logic        busy_q;
   logic [14:0] held_sum;
+  logic        busy_hold;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -36,10 +39,12 @@
   end
 
   // busy hysteresis, raising wins
+  assign busy_hold = busy_tx && tx_in_reset;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       busy_q <= 1'b0;
-    end else if (free_q < busy_on) begin
+    end else if (free_q < busy_on || busy_hold) begin
       busy_q <= 1'b1;
     end else if (free_q >= busy_off) begin
       busy_q <= 1'b0;
--- a/rtl/mauke_evb_deep.sv
+++ b/rtl/mauke_evb_deep.sv
@@ -85,6 +85,8 @@
   logic [3:0]   path_out_ctrl;
   logic [15:0]  path_drop_count [4];
   logic [3:0]   path_status_taken;
+  logic [3:0]   path_buffer_ready;
+  logic         tx_in_reset;
   logic [3:0]   out_clock;
   logic [7:0]   out_data [4];
 
@@ -103,6 +105,7 @@
   logic [14:0]  cfg_busy_on;
   logic [14:0]  cfg_busy_off;
   logic [31:0]  cfg_quantum;
+  logic         cfg_busy_tx;
   logic [1:0]   cfg_count_sel;
   logic         status_valid;
   logic [31:0]  status_word;
@@ -388,6 +391,8 @@
     .held({port_held[3], port_held[2], port_held[1], port_held[0]}),
     .busy_on(cfg_busy_on),
     .busy_off(cfg_busy_off),
+    .busy_tx(cfg_busy_tx),
+    .tx_in_reset(tx_in_reset),
     .free(fs_free),
     .busy(busy_level)
   );
@@ -417,6 +422,7 @@
     .busy_on(cfg_busy_on),
     .busy_off(cfg_busy_off),
     .quantum(cfg_quantum),
+    .busy_tx(cfg_busy_tx),
     .count_sel(cfg_count_sel),
     .port_count({port_count[3], port_count[2], port_count[1], port_count[0]}),
     .drop_count({path_drop_count[3], path_drop_count[2], path_drop_count[1], path_drop_count[0]}),
@@ -424,6 +430,7 @@
     .lane_live(dsk_live),
     .throttle(port_throttle),
     .busy(busy_level),
+    .tx_in_reset(tx_in_reset),
     .status_valid(status_valid),
     .status_word(status_word),
     .status_taken(status_taken)
@@ -460,6 +467,7 @@
       .status_word(status_word),
       .status_taken(path_status_taken[d]),
       .drop_count(path_drop_count[d]),
+      .buffer_ready(path_buffer_ready[d]),
       .out_data(path_out_data[d]),
       .out_ctrl(path_out_ctrl[d])
     );
@@ -493,6 +501,9 @@
 
   assign status_taken = |path_status_taken;
 
+  // core side of the transmit buffers' reset handshake
+  assign tx_in_reset = !(&path_buffer_ready);
+
   // The top chain is empty until it is stitched after synthesis, so its scan output
   // follows its scan input (the in0_data[1] pad) and the mux keeps a live pin to rewire.
   assign top_scan_out = lane_data[0][1];
--- a/rtl/output_path.sv
+++ b/rtl/output_path.sv
@@ -18,6 +18,7 @@
   input  logic [WORD_W-1:0]         status_word,
   output logic                      status_taken,
   output logic [COUNTER_W-1:0]      drop_count,
+  output logic                      buffer_ready,
   output logic [7:0]                out_data,
   output logic                      out_ctrl
 );
@@ -242,6 +243,7 @@
   assign pop = pop_q;
   assign status_taken = insert_status;
   assign drop_count = drop_count_q;
+  assign buffer_ready = tx_ready;
 
   // fragments never interleave
   no_foreign_word: assert property (@(posedge core_clk) disable iff (!core_rst_n)
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -13,6 +13,7 @@
   output logic [14:0] busy_on,
   output logic [14:0] busy_off,
   output logic [31:0] quantum,
+  output logic        busy_tx,
   output logic [1:0]  count_sel,
   input  logic [63:0] port_count,
   input  logic [63:0] drop_count,
@@ -20,6 +21,7 @@
   input  logic [3:0]  lane_live,
   input  logic [3:0]  throttle,
   input  logic        busy,
+  input  logic        tx_in_reset,
   output logic        status_valid,
   output logic [31:0] status_word,
   input  logic        status_taken
@@ -38,6 +40,7 @@
   logic [14:0] busy_on_q;
   logic [14:0] busy_off_q;
   logic [7:0]  quantum_q [4];
+  logic        busy_tx_q;
   logic [1:0]  count_sel_q;
   logic        read_busy_q;
   logic [7:0]  read_address_q;
@@ -72,6 +75,7 @@
       for (int i = 0; i < 4; i++) begin
         quantum_q[i] <= evb_pkg::QUANTUM_RESET;
       end
+      busy_tx_q <= 1'b0;
     end else if (write_request) begin
       case (address)
         evb_pkg::ADDR_K_NORM: k_norm_q <= value[2:0];
@@ -87,6 +91,7 @@
         evb_pkg::ADDR_QUANTUM_0 + 8'd1: quantum_q[1] <= value[7:0];
         evb_pkg::ADDR_QUANTUM_0 + 8'd2: quantum_q[2] <= value[7:0];
         evb_pkg::ADDR_QUANTUM_0 + 8'd3: quantum_q[3] <= value[7:0];
+        evb_pkg::ADDR_BUSY_TX: busy_tx_q <= value[0];
         default: ;
       endcase
     end
@@ -104,6 +109,7 @@
       6'h06: register_value = 16'(q_head_q);
       6'h07: register_value = 16'(busy_on_q);
       6'h08: register_value = 16'(busy_off_q);
+      6'h0A: register_value = 16'(busy_tx_q);
       6'h10: register_value = 16'(quantum_q[0]);
       6'h11: register_value = 16'(quantum_q[1]);
       6'h12: register_value = 16'(quantum_q[2]);
@@ -114,7 +120,7 @@
 
   always_comb begin
     if (read_address_q == ADDR_READ_STATUS) begin
-      read_value = {3'd0, busy, throttle, lane_live, lane_aligned};
+      read_value = {2'd0, tx_in_reset, busy, throttle, lane_live, lane_aligned};
     end else if (read_address_q[7:6] == 2'b10) begin
       read_value = register_value;
     end else if (read_address_q[7:4] == evb_pkg::ADDR_READ_COUNTER[7:4]) begin
@@ -166,6 +172,7 @@
   assign busy_on = busy_on_q;
   assign busy_off = busy_off_q;
   assign quantum = {quantum_q[3], quantum_q[2], quantum_q[1], quantum_q[0]};
+  assign busy_tx = busy_tx_q;
   assign count_sel = count_sel_q;
   assign status_valid = status_valid_q;
   assign status_word = status_word_q;
--- a/tb/evb_model.sv
+++ b/tb/evb_model.sv
@@ -40,6 +40,7 @@
   localparam int ADDR_Q_HEAD = 'h06;
   localparam int ADDR_BUSY_ON = 'h07;
   localparam int ADDR_BUSY_OFF = 'h08;
+  localparam int ADDR_BUSY_TX = 'h0A;
   localparam int ADDR_QUANTUM = 'h10;
   localparam int ADDR_READ = 'h80;
   localparam int ADDR_COUNTER = 'hC0;
@@ -51,8 +52,18 @@
   localparam int STATUS_LIVE = 4;
   localparam int STATUS_THROTTLE = 8;
   localparam int STATUS_BUSY = 12;
+  localparam int STATUS_TX_RESET = 13;
   localparam int FLAG_HISTORY = 8192;
 
+  // Flag 13 rises at most this many core cycles after tx_rst_n falls, and falls this many
+  // after it rises; the later bound holds where a core reset came inside the transmit reset.
+  // After a core reset alone it falls at most CORE_READY_MAX cycles after the release.
+  localparam int TX_SEEN_MAX = 2;
+  localparam int TX_READY_MIN = 8;
+  localparam int TX_READY_MAX = 11;
+  localparam int TX_READY_MAX_CORE = 18;
+  localparam int CORE_READY_MAX = 13;
+
   // counters of an input
   localparam int COUNT_CODE = 0;
   localparam int COUNT_DESKEW = 1;
@@ -274,6 +285,7 @@
     int q_head;
     int busy_on;
     int busy_off;
+    int busy_tx;
     int quantum[N_LANES];
 
     function void reset(int descriptors);
@@ -286,6 +298,7 @@
       q_head = 99;
       busy_on = 2048;
       busy_off = 4096;
+      busy_tx = 0;
       foreach (quantum[i]) quantum[i] = 64;
     endfunction
 
@@ -300,6 +313,7 @@
         ADDR_Q_HEAD: q_head = value & 'h3FF;
         ADDR_BUSY_ON: busy_on = value & 'h7FFF;
         ADDR_BUSY_OFF: busy_off = value & 'h7FFF;
+        ADDR_BUSY_TX: busy_tx = value & 'h1;
         ADDR_QUANTUM + 0: quantum[0] = value & 'hFF;
         ADDR_QUANTUM + 1: quantum[1] = value & 'hFF;
         ADDR_QUANTUM + 2: quantum[2] = value & 'hFF;
@@ -320,6 +334,7 @@
         ADDR_Q_HEAD: return q_head;
         ADDR_BUSY_ON: return busy_on;
         ADDR_BUSY_OFF: return busy_off;
+        ADDR_BUSY_TX: return busy_tx;
         ADDR_QUANTUM + 0: return quantum[0];
         ADDR_QUANTUM + 1: return quantum[1];
         ADDR_QUANTUM + 2: return quantum[2];
@@ -335,6 +350,7 @@
         ADDR_D_LOW: return 'h1F;
         ADDR_Q_HEAD: return 'h3FF;
         ADDR_BUSY_ON, ADDR_BUSY_OFF: return 'h7FFF;
+        ADDR_BUSY_TX: return 'h1;
         ADDR_QUANTUM + 0, ADDR_QUANTUM + 1, ADDR_QUANTUM + 2, ADDR_QUANTUM + 3: return 'hFF;
         default: return 0;
       endcase
@@ -352,6 +368,7 @@
       other.q_head = q_head;
       other.busy_on = busy_on;
       other.busy_off = busy_off;
+      other.busy_tx = busy_tx;
       other.quantum = quantum;
       return other;
     endfunction
@@ -410,8 +427,15 @@
     bit lane_in_reset[N_LANES] = '{default: 0};
     bit lane_aligned[N_LANES] = '{default: 0};
     bit core_in_reset = 0;
+    int core_release_cycle = -1000;
     lane_entry pending[N_LANES][$];
 
+    // transmit reset pin and the core side's view of it
+    bit tx_low = 0;
+    int tx_fall_cycle = -1000;
+    int tx_release_cycle = -1000;
+    int tx_ready_max = TX_READY_MAX;
+
     // word alignment search, byte by byte, with positions counted from the sent word's first byte
     bit [31:0] window_data[N_LANES] = '{default: 0};
     bit [3:0] window_code[N_LANES] = '{default: 0};
@@ -449,6 +473,7 @@
     // status flags of every recent cycle
     bit [15:0] flag_history[FLAG_HISTORY];
     bit [3:0] unsure_history[FLAG_HISTORY];
+    bit tx_unsure_history[FLAG_HISTORY];
     int lock_markers[N_LANES] = '{default: 0};
     int unsure_until[N_LANES] = '{default: 0};
     int read_admitted = -1;
@@ -640,7 +665,9 @@
     function void core_reset(bit asserted);
       core_in_reset = asserted;
       foreach (live[i]) note(i, asserted ? "core reset asserted" : "core reset released");
+      if (asserted && tx_low) tx_ready_max = TX_READY_MAX_CORE;
       if (!asserted) begin
+        core_release_cycle = cycle;
         foreach (aligned[i]) aligned[i] = lane_aligned[i];
 
         // a marker that reaches the core before the elastic buffer's reset handshake ends is
@@ -1006,6 +1033,27 @@
       unstore(frag);
     endfunction
 
+    function void transmit_pin(bit low);
+      if (low && !tx_low) begin
+        tx_fall_cycle = cycle;
+        tx_ready_max = core_in_reset ? TX_READY_MAX_CORE : TX_READY_MAX;
+      end
+      if (!low && tx_low) tx_release_cycle = cycle;
+      tx_low = low;
+    endfunction
+
+    // Flag 13 from the reset pins: 1 sure, 0 sure, -1 unknown. The lag widens its rise and fall
+    // for the busy register and pad behind it. A pin changes inside a core cycle, so each fall
+    // may come a cycle later than its bound counted from that cycle.
+    function int transmit_flag(int lag);
+      bit possible;
+      possible = tx_low || cycle <= tx_release_cycle + tx_ready_max + 1 + lag
+                 || core_in_reset || cycle <= core_release_cycle + CORE_READY_MAX + 1 + lag;
+      if (tx_low && cycle >= tx_fall_cycle + TX_SEEN_MAX + lag) return 1;
+      if (!tx_low && cycle < tx_release_cycle + TX_READY_MIN && tx_release_cycle >= tx_fall_cycle + TX_SEEN_MAX) return 1;
+      return possible ? -1 : 0;
+    endfunction
+
     // after a transmit reset the first fragments of every queue may be gone
     function void transmit_reset();
       foreach (stored[i, d]) begin
@@ -1047,16 +1095,20 @@
 
     // busy from the bounds (1 sure high, 0 sure low, -1 unknown)
     function int busy_state(bit current);
+      int transmit;
       if (cycle - write_cycle < 16) return -1;
-      if (free_high_now < regs.busy_on) return 1;
-      if (free_low_now >= regs.busy_off) return 0;
-      if (current == 0 && free_low_now >= regs.busy_on) return 0;
+      transmit = regs.busy_tx ? transmit_flag(2) : 0;
+      if (free_high_now < regs.busy_on || transmit == 1) return 1;
+      if (transmit == 0) begin
+        if (free_low_now >= regs.busy_off) return 0;
+        if (current == 0 && free_low_now >= regs.busy_on) return 0;
+      end
       if (current == 1 && free_high_now < regs.busy_off) return 1;
       return -1;
     endfunction
 
     // Flags of one cycle. The aligned flag follows the receiver, out of both resets; throttle
-    // and busy are the pins.
+    // and busy are the pins. Flag 13 is set wherever the transmit side may be in reset.
     function bit [15:0] status_flags(logic [3:0] throttle, logic busy);
       bit [15:0] flags;
       flags = 0;
@@ -1066,6 +1118,7 @@
         flags[STATUS_THROTTLE + i] = throttle[i] === 1'b1;
       end
       flags[STATUS_BUSY] = busy === 1'b1;
+      flags[STATUS_TX_RESET] = transmit_flag(0) != 0;
       return flags;
     endfunction
 
@@ -1074,6 +1127,7 @@
       slot = cycle % FLAG_HISTORY;
       flag_history[slot] = status_flags(throttle, busy);
       foreach (lock_markers[i]) unsure_history[slot][i] = lock_markers[i] > 0 || cycle < unsure_until[i];
+      tx_unsure_history[slot] = transmit_flag(0) < 0;
     endfunction
 
     // Answer of a status read sampled at one core edge from first to last: the flags that every
@@ -1085,7 +1139,7 @@
                                 output bit [15:0] may);
       bit [15:0] lane_bits;
       lane_bits = 16'h00FF;
-      must = 16'h1FFF;
+      must = 16'h3FFF;
       may = 16'h0000;
       for (int c = first - band; c <= last + band; c++) begin
         bit [15:0] flags;
@@ -1093,9 +1147,11 @@
         if (c < 0 || c > cycle || cycle - c >= FLAG_HISTORY) continue;
         flags = flag_history[c % FLAG_HISTORY];
         used = lane_bits;
-        if (c >= first && c <= last + pin_delay) used = 16'h1FFF;
+        if (c >= first && c <= last + pin_delay) used |= 16'h1F00;
+        if (c >= first && c <= last) used[STATUS_TX_RESET] = 1;
         must &= flags | ~used;
         may |= flags & used;
+        if (used[STATUS_TX_RESET] && tx_unsure_history[c % FLAG_HISTORY]) must[STATUS_TX_RESET] = 0;
         for (int i = 0; i < N_LANES; i++) begin
           if (unsure_history[c % FLAG_HISTORY][i]) begin
             must[STATUS_ALIGNED + i] = 0;
--- a/tb/tb_mauke_evb.sv
+++ b/tb/tb_mauke_evb.sv
@@ -19,6 +19,10 @@
   localparam int FIRST_BYTE_EDGE = 20;
   localparam int FIRST_BYTE_EDGE_CORE = 24;
 
+  // A status word that waited through the transmit reset is not read from a queue, so it may
+  // be sampled from this edge on.
+  localparam int FIRST_STATUS_EDGE = 16;
+
   // words of a cut fragment cleared uncounted: buffer entries, its read register and the serializer
   localparam int TX_CLEARED_WORDS = evb_pkg::TX_DEPTH + 2;
 
@@ -211,6 +215,7 @@
   front_end lane_source [4];
   fragment sent [4][$];
   string test_name;
+  string test_names[$];
   int cycle = 0;
   int errors = 0;
   string first_error;
@@ -394,16 +399,18 @@
     return 0;
   endfunction
 
-  function void first_byte(int d);
+  function void first_byte(int d, logic ctrl);
     int edge_number;
+    int earliest;
     edge_number = tx_rises - release_rise;
+    earliest = d == 0 && ctrl == 1'b0 ? FIRST_STATUS_EDGE : FIRST_BYTE_EDGE;
     first_byte_pending[d] = 0;
     if (first_byte_exact[d] && edge_number != exact_edge) begin
       error($sformatf("output %0d sends its first byte after the transmit reset with tx_clk edge %0d, expected %0d", d,
                       edge_number, exact_edge));
-    end else if (edge_number < FIRST_BYTE_EDGE) begin
+    end else if (edge_number < earliest) begin
       error($sformatf("output %0d sends its first byte after the transmit reset with tx_clk edge %0d, expected at least %0d",
-                      d, edge_number, FIRST_BYTE_EDGE));
+                      d, edge_number, earliest));
     end
   endfunction
 
@@ -442,7 +449,7 @@
     end
     if (!out_locked[d]) begin
       if (ctrl && data == 8'hBC) return;
-      if (first_byte_pending[d]) first_byte(d);
+      if (first_byte_pending[d]) first_byte(d, ctrl);
       out_locked[d] = 1;
       out_bytes[d] = 0;
     end
@@ -588,8 +595,23 @@
     end
   end
 
+  // edges of busy and of the transmit reset pin, in core cycles
+  int busy_rise_at = -1;
+  int busy_fall_at = -1;
+  int tx_fall_at = -1;
+  int tx_release_at = -1;
+
   always @(posedge busy) begin
     if (check_pins) busy_rises++;
+    busy_rise_at = cycle;
+  end
+
+  always @(negedge busy) busy_fall_at = cycle;
+
+  always @(tx_rst_n) begin
+    model.transmit_pin(tx_rst_n !== 1'b1);
+    if (tx_rst_n === 1'b0) tx_fall_at = cycle;
+    else tx_release_at = cycle;
   end
 
   // The forwarded clocks lag tx_clk by under 2.4 ns, so a quarter period after a tx_clk edge
@@ -2094,8 +2116,8 @@
 
   int status_exact = 0;
   int status_either = 0;
-  int sure_one [13] = '{default: 0};
-  int sure_zero [13] = '{default: 0};
+  int sure_one [14] = '{default: 0};
+  int sure_zero [14] = '{default: 0};
 
   function string flag_bits(bit [15:0] must, bit [15:0] may, int low, int count);
     string text;
@@ -2105,13 +2127,14 @@
   endfunction
 
   function string flag_text(bit [15:0] must, bit [15:0] may);
-    return $sformatf("busy %s throttle %s live %s aligned %s", flag_bits(must, may, STATUS_BUSY, 1),
-                     flag_bits(must, may, STATUS_THROTTLE, 4), flag_bits(must, may, STATUS_LIVE, 4),
-                     flag_bits(must, may, STATUS_ALIGNED, 4));
+    return $sformatf("transmit reset %s busy %s throttle %s live %s aligned %s", flag_bits(must, may, STATUS_TX_RESET, 1),
+                     flag_bits(must, may, STATUS_BUSY, 1), flag_bits(must, may, STATUS_THROTTLE, 4),
+                     flag_bits(must, may, STATUS_LIVE, 4), flag_bits(must, may, STATUS_ALIGNED, 4));
   endfunction
 
-  // one read, judged against the flags of every cycle in which it may have been sampled
-  task automatic read_status(string what);
+  // One read, judged against the flags of every cycle in which it may have been sampled. A read
+  // answered late, behind a transmit reset, is held to the latest sampling cycle given.
+  task automatic read_status(string what, int latest = 0);
     int value;
     int first;
     int last;
@@ -2122,6 +2145,7 @@
     if (value < 0) return;
     first = model.read_admitted >= 0 ? model.read_admitted + READ_SAMPLE_MIN : read_sent + SENT_SAMPLE_MIN;
     last = status_cycle - STATUS_OUT_MIN;
+    if (latest > 0 && read_sent + latest < last) last = read_sent + latest;
     if (first > last) begin
       error($sformatf("read 94 (%s): no sampling cycle fits between cycles %0d and %0d", what, first, last));
       return;
@@ -2129,7 +2153,7 @@
     model.status_answer(first, last, FLAG_BAND, PIN_DELAY_CYCLES, must, may);
     if (must == may) status_exact++;
     else status_either++;
-    for (int b = 0; b < 13; b++) begin
+    for (int b = 0; b < 14; b++) begin
       if (must[b]) sure_one[b]++;
       if (!may[b]) sure_zero[b]++;
     end
@@ -2159,12 +2183,17 @@
     status_words.delete();
   endtask
 
-  // the last edge of a lane clock before a word slot without a marker, so that a read queued
-  // now goes out in the lane's next cycle
-  task automatic wait_word_end(int lane);
+  // the last edge of a lane clock before the given number of word slots without a marker, so
+  // that a read queued now goes out in the lane's next cycle
+  task automatic wait_word_end(int lane, int words = 1);
+    bit marker_near;
     do begin
       @(posedge in_clk[lane]);
-    end while (lane_tick[lane] % 4 != 3 || ((lane_tick[lane] + 1) / 4) % MARKER_PERIOD == lane_source[lane].skew);
+      marker_near = 0;
+      for (int k = 1; k <= words; k++) begin
+        if (((lane_tick[lane] + 4 * k - 3) / 4) % MARKER_PERIOD == lane_source[lane].skew) marker_near = 1;
+      end
+    end while (lane_tick[lane] % 4 != 3 || marker_near);
     #(2.0);
   endtask
 
@@ -2263,7 +2292,7 @@
     read_status("at rest after traffic");
 
     // Every flag must have been read as a sure 1 and a sure 0. Lane 0 is the exception: a read
-    // answers only while it is aligned and live.
+    // answers only while it is aligned and live. Flag 13 is read both ways by test=busy_tx.
     info($sformatf("%0d status reads with every flag sure, %0d with some flag either way", status_exact, status_either));
     for (int b = 0; b < 13; b++) begin
       if (sure_one[b] == 0) error($sformatf("status flag %0d never read as a sure 1", b));
@@ -2271,6 +2300,227 @@
     end
   endtask
 
+  // busy follows flag 13 through its register and pad, a cycle more for the phase of the pin edge
+  localparam int BUSY_LAG = 3;
+
+  // A read sent inside a held transmit reset is sampled there, and at most this many cycles after
+  // its last byte even behind a whole deskew window. The hold outlasts it.
+  localparam int SAMPLE_LATEST = 200;
+  localparam int HOLD_CYCLES = 300;
+
+  // With output 0 idle a status word leaves some 33 cycles after its read is sent, also in the
+  // first lane cycles after a core reset, so a read not answered in this time was lost.
+  localparam int ANSWER_CYCLES = 600;
+
+  task automatic check_busy_rise(bit raised, string what);
+    if (!raised) begin
+      if (busy_rise_at >= tx_fall_at) begin
+        error($sformatf("busy rose %0d cycles after tx_rst_n fell with %s, expected it low", busy_rise_at - tx_fall_at, what));
+      end
+    end else if (busy_rise_at < tx_fall_at) begin
+      error($sformatf("busy did not rise in the transmit reset with %s", what));
+    end else if (busy_rise_at > tx_fall_at + TX_SEEN_MAX + BUSY_LAG) begin
+      error($sformatf("busy rose %0d cycles after tx_rst_n fell with %s, expected at most %0d", busy_rise_at - tx_fall_at,
+                      what, TX_SEEN_MAX + BUSY_LAG));
+    end
+  endtask
+
+  // The free space is above busy_off, so busy falls with the end of the handshake. A busy that
+  // never rose is reported by check_busy_rise.
+  task automatic check_busy_fall(string what);
+    if (busy_rise_at < tx_fall_at) return;
+    if (busy_fall_at < tx_release_at) begin
+      error($sformatf("busy still high %0d cycles after tx_rst_n rose with %s", cycle - tx_release_at, what));
+    end else if (busy_fall_at < tx_release_at + TX_READY_MIN || busy_fall_at > tx_release_at + TX_READY_MAX + BUSY_LAG) begin
+      error($sformatf("busy fell %0d cycles after tx_rst_n rose with %s, expected %0d to %0d", busy_fall_at - tx_release_at,
+                      what, TX_READY_MIN, TX_READY_MAX + BUSY_LAG));
+    end
+  endtask
+
+  // a status read inside a held transmit reset, answered after the release
+  task automatic read_status_held(string what);
+    fork
+      read_status(what, SAMPLE_LATEST);
+      begin
+        wait_cycles(HOLD_CYCLES);
+        release_tx_reset();
+      end
+    join
+  endtask
+
+  // a write of busy_tx in the first lane cycle after a reset, and a read of it in the next word
+  task automatic first_cycle_access(int value, bit answered, string what);
+    int address;
+    address = ADDR_READ + ADDR_BUSY_TX;
+    lane_source[0].config_words.push_back({ADDR_BUSY_TX[7:0], 8'h00, value[15:0]});
+    if (answered) begin
+      expect_register(address, value, what);
+      return;
+    end
+
+    // An answer held behind a transmit reset would leave only after the wait, so a lost read is
+    // judged only with the transmit side running.
+    if (tx_rst_n !== 1'b1) begin
+      error($sformatf("read %02h (%s) cannot be judged lost inside a transmit reset", address, what));
+      return;
+    end
+    status_words.delete();
+    lane_source[0].config_words.push_back({address[7:0], 8'h00, 16'h0000});
+    wait_cycles(ANSWER_CYCLES);
+    if (status_words.size() > 0) begin
+      error($sformatf("read %02h (%s) answered with %08h, %0d cycles after it was sent, expected no status word", address,
+                      what, status_words[0], status_cycle - read_sent));
+    end else begin
+      info($sformatf("read %02h (%s) not answered in %0d cycles", address, what, ANSWER_CYCLES));
+    end
+    status_words.delete();
+  endtask
+
+  task automatic run_busy_tx();
+    int release_cycle;
+
+    // read back, and no effect while the transmit side is out of reset
+    expect_register(ADDR_READ + ADDR_BUSY_TX, 0, "reset value of busy_tx");
+    read_status("at rest");
+    write_register(ADDR_BUSY_TX, 1);
+    expect_register(ADDR_READ + ADDR_BUSY_TX, 1, "busy_tx written to 1");
+    write_register(ADDR_BUSY_TX, 'hFFFE);
+    expect_register(ADDR_READ + ADDR_BUSY_TX, 0, "busy_tx written to FFFE");
+    write_register(ADDR_BUSY_TX, 'hFFFF);
+    expect_register(ADDR_READ + ADDR_BUSY_TX, 1, "busy_tx written to FFFF");
+    expect_busy(0, "with busy_tx 1 and the transmit side out of reset");
+    read_status("busy_tx 1 at rest");
+
+    // A transmit reset alone raises busy with busy_tx 1, and busy follows writes of busy_tx
+    // inside it. The buffer is empty, so busy falls as the handshake ends.
+    hold_tx_reset();
+    wait_cycles(40);
+    check_busy_rise(1, "busy_tx 1");
+    write_register(ADDR_BUSY_TX, 0);
+    expect_busy(0, "with busy_tx written to 0 in the transmit reset");
+    write_register(ADDR_BUSY_TX, 1);
+    expect_busy(1, "with busy_tx written to 1 in the transmit reset");
+    read_status_held("transmit reset held, busy_tx 1");
+    check_busy_fall("busy_tx 1");
+    read_status("after the transmit reset, busy_tx 1");
+
+    write_register(ADDR_BUSY_TX, 0);
+    hold_tx_reset();
+    wait_cycles(40);
+    read_status_held("transmit reset held, busy_tx 0");
+    check_busy_rise(0, "busy_tx 0");
+    read_status("after the transmit reset, busy_tx 0");
+
+    // Fragments that wait behind the transmit reset keep the free space below busy_off after the
+    // handshake, so a busy raised by busy_tx is held until the queues drain.
+    write_registers('{ADDR_BUSY_ON, ADDR_BUSY_OFF}, '{16000, 16384});
+    for (int value = 1; value >= 0; value--) begin
+      write_register(ADDR_BUSY_TX, value);
+      hold_tx_reset();
+      for (int lane = 0; lane < 4; lane++) void'(add_fragment(lane, lane, 0, L_MAX));
+      wait_sent(2000);
+      wait_cycles(200);
+      expect_busy(value, $sformatf("with busy_tx %0d and 256 words behind the transmit reset", value));
+      release_tx_reset();
+      release_cycle = cycle;
+      wait_cycles(TX_READY_MAX + BUSY_LAG + 1);
+      expect_busy(value, $sformatf("with busy_tx %0d after the handshake, free space below busy_off", value));
+      read_status($sformatf("queues draining after the transmit reset, busy_tx %0d", value));
+      drain(4000);
+      expect_busy(0, $sformatf("with busy_tx %0d once the queues have drained", value));
+      if (value == 0) check_busy_rise(0, "busy_tx 0 and 256 words behind the transmit reset");
+      else if (busy_rise_at >= tx_fall_at && busy_fall_at < release_cycle + TX_READY_MAX + BUSY_LAG) begin
+        error("busy fell before the queues drained");
+      end
+    end
+    write_registers('{ADDR_BUSY_ON, ADDR_BUSY_OFF}, '{2048, 4096});
+
+    // transmit resets in mid-traffic
+    write_register(ADDR_BUSY_TX, 1);
+    add_events(8, 8, L_MAX, 10);
+    wait_cycles(800);
+    pulse_tx_reset(20);
+    wait_cycles(TX_READY_MAX + BUSY_LAG + 1);
+    check_busy_rise(1, "busy_tx 1 in mid-traffic");
+    check_busy_fall("busy_tx 1 in mid-traffic");
+    write_register(ADDR_BUSY_TX, 0);
+    wait_cycles(300);
+    pulse_tx_reset(20);
+    wait_cycles(TX_READY_MAX + BUSY_LAG + 1);
+    check_busy_rise(0, "busy_tx 0 in mid-traffic");
+    drain(20000);
+
+    // a write and a read in the first lane cycle after the reset of lanes 1 to 3
+    for (int lane = 1; lane < 4; lane++) begin
+      info($sformatf("lane %0d reset asserted", lane));
+      in_rst_n[lane] = 0;
+      model.lane_reset(lane, 1);
+      wait_cycles(40);
+      wait_word_end(0);
+      in_rst_n[lane] = 1;
+      model.lane_reset(lane, 0);
+      info($sformatf("lane %0d reset released", lane));
+      first_cycle_access(lane % 2, 1, $sformatf("busy_tx written in the first lane cycle after the reset of lane %0d", lane));
+    end
+
+    // After the transmit reset the write takes effect once the handshake has ended, so busy
+    // stays low.
+    write_register(ADDR_BUSY_TX, 0);
+    hold_tx_reset();
+    wait_cycles(40);
+    wait_word_end(0);
+    release_tx_reset();
+    first_cycle_access(1, 1, "busy_tx written in the first lane cycle after the transmit reset");
+    check_busy_rise(0, "busy_tx written in the first lane cycle after the transmit reset");
+
+    // lane 0 loses the write, and busy_tx keeps its value
+    info("lane 0 reset asserted");
+    in_rst_n[0] = 0;
+    model.lane_reset(0, 1);
+    wait_cycles(40);
+    wait_word_end(0);
+    in_rst_n[0] = 1;
+    model.lane_reset(0, 0);
+    info("lane 0 reset released");
+    first_cycle_access(0, 0, "first lane cycle after the reset of lane 0");
+    wait_cycles(3 * MARKER_PERIOD * WORD_CYCLES);
+    expect_register(ADDR_READ + ADDR_BUSY_TX, 1, "busy_tx after a write lost to the reset of lane 0");
+
+    // A core reset inside a transmit reset held with busy_tx 1 clears busy_tx, and the write in
+    // its first lane cycle is lost, so busy stays low while the transmit side is still in reset.
+    // A stray answer to a read would be taken by the status read inside the held reset.
+    hold_tx_reset();
+    wait_cycles(40);
+    expect_busy(1, "in the transmit reset with busy_tx 1");
+    assert_core_reset();
+    wait_cycles(40);
+    wait_word_end(0);
+    release_core_reset();
+    release_cycle = cycle;
+    lane_source[0].config_words.push_back({ADDR_BUSY_TX[7:0], 8'h00, 16'h0001});
+    wait_cycles((MARKER_PERIOD + 20) * WORD_CYCLES);
+    expect_busy(0, "after the core reset inside the transmit reset");
+    if (busy_rise_at > release_cycle) error("busy rose after the core reset inside the transmit reset");
+    release_edge = FIRST_BYTE_EDGE_CORE;
+    read_status_held("transmit reset held after the core reset");
+    expect_register(ADDR_READ + ADDR_BUSY_TX, 0, "busy_tx after the core reset");
+    read_status("after the transmit and core resets");
+
+    // The core reset again, with the transmit side running. Lane 0's marker must not fall
+    // between the write and the read, because it can open a window and let the read through.
+    assert_core_reset();
+    wait_cycles(40);
+    wait_word_end(0, 2);
+    release_core_reset();
+    first_cycle_access(1, 0, "first lane cycle after the core reset");
+    wait_cycles((MARKER_PERIOD + 20) * WORD_CYCLES);
+    expect_register(ADDR_READ + ADDR_BUSY_TX, 0, "busy_tx after a write lost to the core reset");
+    read_status("lanes back after the core reset");
+
+    if (sure_one[STATUS_TX_RESET] == 0) error("status flag 13 never read as a sure 1");
+    if (sure_zero[STATUS_TX_RESET] == 0) error("status flag 13 never read as a sure 0");
+  endtask
+
   // sources in the order served, for messages
   function string source_list(fragment order[$]);
     string text;
@@ -2525,6 +2775,18 @@
     int skews [4];
     $timeformat(-9, 1, "", 10);
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+
+    // several tests in one run, one after the other: +test=status,busy_tx
+    begin
+      int from;
+      from = 0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == ",") begin
+          test_names.push_back(test_name.substr(from, i - 1));
+          from = i + 1;
+        end
+      end
+    end
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     void'($value$plusargs("max_errors=%d", error_limit));
     void'($value$plusargs("trace_lane=%d", trace_lane));
@@ -2550,21 +2812,24 @@
                    skews[3]));
 
     bring_up();
-    case (test_name)
-      "workload": run_workload();
-      "reset_core": run_reset_core();
-      "reset_lane": run_reset_lane();
-      "reset_tx": run_reset_tx();
-      "deskew": run_deskew();
-      "throttle": run_throttle();
-      "admission": run_admission();
-      "abort": run_abort();
-      "registers": run_registers();
-      "status": run_status();
-      "drr": run_drr();
-      "hotspot": run_hotspot();
-      default: error($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (test_names[k]) begin
+      case (test_names[k])
+        "workload": run_workload();
+        "reset_core": run_reset_core();
+        "reset_lane": run_reset_lane();
+        "reset_tx": run_reset_tx();
+        "deskew": run_deskew();
+        "throttle": run_throttle();
+        "admission": run_admission();
+        "abort": run_abort();
+        "registers": run_registers();
+        "status": run_status();
+        "drr": run_drr();
+        "hotspot": run_hotspot();
+        "busy_tx": run_busy_tx();
+        default: error($sformatf("unknown test %s", test_names[k]));
+      endcase
+    end
     finish_run();
   end
 
