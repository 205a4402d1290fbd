diff -ru a/rtl/mauke_evb.sv b/rtl/mauke_evb.sv
--- a/rtl/mauke_evb.sv	2026-12-21 04:14:33.962463214 +0000
+++ b/rtl/mauke_evb.sv	2026-12-21 04:14:34.220742267 +0000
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
diff -ru a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-21 04:14:33.962847058 +0000
+++ b/rtl/register_file.sv	2026-12-21 04:14:34.220437703 +0000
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
