diff -ruN a/rtl/isv.sv b/rtl/isv.sv
--- a/rtl/isv.sv
+++ b/rtl/isv.sv
@@ -229,6 +229,7 @@
 
   isv_tracker u_tracker (
     .clk                 (clk),
+    .scan_en             (scan_en),
     .reset               (reset),
     .i_valid             (i_valid),
     .i_kind              (i_kind),
@@ -341,6 +342,7 @@
 
   isv_hold u_hold (
     .clk            (clk),
+    .scan_en        (scan_en),
     .reset          (reset),
     .i_data         (i_data),
     .t_load         (!stall),
@@ -484,6 +486,7 @@
     .STASH_RECORD (STASH_RECORD)
   ) u_digest (
     .clk           (clk),
+    .scan_en       (scan_en),
     .reset         (reset),
     .m_valid       (digest_valid),
     .m_kind        (digest_kind),
diff -ruN a/rtl/isv_clock_gate.sv b/rtl/isv_clock_gate.sv
--- a/rtl/isv_clock_gate.sv
+++ b/rtl/isv_clock_gate.sv
@@ -1,8 +1,11 @@
-// Clock gate: a latch that is open while the clock is low, then an AND gate
+// Clock gate: a latch that is open while the clock is low, then an AND gate.
+// scan_en clears the enable ahead of the latch, so that no clock reaches the
+// macro while the scan chains shift and the clock path gains no gate.
 
 module isv_clock_gate (
   input  logic clk,
   input  logic enable,
+  input  logic scan_en,
   output logic gated_clk
 );
 
@@ -10,7 +13,7 @@
 
   always_latch begin
     if (!clk) begin
-      enable_latched = enable;
+      enable_latched = enable & ~scan_en;
     end
   end
 
diff -ruN a/rtl/isv_digest.sv b/rtl/isv_digest.sv
--- a/rtl/isv_digest.sv
+++ b/rtl/isv_digest.sv
@@ -9,6 +9,7 @@
   parameter int STASH_RECORD = 10
 ) (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         reset,
 
   input  logic         m_valid,
@@ -248,6 +249,7 @@
   for (genvar m = 0; m < 4; m++) begin : g_ring
     isv_ram_sp_256x64 u_ram (
       .clk          (clk),
+      .scan_en      (scan_en),
       .enable       (ring_enable[m]),
       .write_enable (ring_write),
       .address      (ring_address),
diff -ruN a/rtl/isv_hold.sv b/rtl/isv_hold.sv
--- a/rtl/isv_hold.sv
+++ b/rtl/isv_hold.sv
@@ -6,6 +6,7 @@
   import isv_pkg::*;
 (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         reset,
 
   // message data from stage I to stage M
@@ -71,6 +72,7 @@
   for (genvar i = 0; i < 4; i++) begin : g_hold_ram
     isv_ram_sp_256x128 u_ram (
       .clk          (clk),
+      .scan_en      (scan_en),
       .enable       (ram_enable),
       .write_enable (ram_write),
       .address      (ram_address),
@@ -104,6 +106,7 @@
 
   isv_ram_1r1w_128x64 u_pointer_ram (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read_enable   (i_valid),
     .read_address  (i_session),
     .read_data     (pointer_read_data),
diff -ruN a/rtl/isv_ram_1r1w_128x64.sv b/rtl/isv_ram_1r1w_128x64.sv
--- a/rtl/isv_ram_1r1w_128x64.sv
+++ b/rtl/isv_ram_1r1w_128x64.sv
@@ -2,6 +2,7 @@
 
 module isv_ram_1r1w_128x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        read_enable,
   input  logic [6:0]  read_address,
   output logic [63:0] read_data,
@@ -18,12 +19,14 @@
   isv_clock_gate u_write_clock_gate (
     .clk       (clk),
     .enable    (write_enable),
+    .scan_en   (scan_en),
     .gated_clk (write_clk)
   );
 
   isv_clock_gate u_read_clock_gate (
     .clk       (clk),
     .enable    (read_enable),
+    .scan_en   (scan_en),
     .gated_clk (read_clk)
   );
 
diff -ruN a/rtl/isv_ram_sp_256x128.sv b/rtl/isv_ram_sp_256x128.sv
--- a/rtl/isv_ram_sp_256x128.sv
+++ b/rtl/isv_ram_sp_256x128.sv
@@ -2,6 +2,7 @@
 
 module isv_ram_sp_256x128 (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         enable,
   input  logic         write_enable,
   input  logic [7:0]   address,
@@ -15,6 +16,7 @@
   isv_clock_gate u_clock_gate (
     .clk       (clk),
     .enable    (enable),
+    .scan_en   (scan_en),
     .gated_clk (gated_clk)
   );
 
diff -ruN a/rtl/isv_ram_sp_256x64.sv b/rtl/isv_ram_sp_256x64.sv
--- a/rtl/isv_ram_sp_256x64.sv
+++ b/rtl/isv_ram_sp_256x64.sv
@@ -2,6 +2,7 @@
 
 module isv_ram_sp_256x64 (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         enable,
   input  logic         write_enable,
   input  logic [7:0]   address,
@@ -15,6 +16,7 @@
   isv_clock_gate u_clock_gate (
     .clk       (clk),
     .enable    (enable),
+    .scan_en   (scan_en),
     .gated_clk (gated_clk)
   );
 
diff -ruN a/rtl/isv_tracker.sv b/rtl/isv_tracker.sv
--- a/rtl/isv_tracker.sv
+++ b/rtl/isv_tracker.sv
@@ -7,6 +7,7 @@
   import isv_pkg::*;
 (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         reset,
 
   // stage I
@@ -234,6 +235,7 @@
 
   isv_ram_1r1w_128x64 u_tracker_ram (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read_enable   (i_valid),
     .read_address  (i_session),
     .read_data     (tracker_read_data),
