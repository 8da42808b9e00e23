diff -ruN a/rtl/macros/fakeram_256x128.sv b/rtl/macros/fakeram_256x128.sv
--- a/rtl/macros/fakeram_256x128.sv
+++ b/rtl/macros/fakeram_256x128.sv
@@ -1,5 +1,23 @@
 // Simulation model of the fakeram_256x128 macro
 
+// Access counts of the macro models, by instance
+package isv_macro_counts_pkg;
+  int clock_edges [string];
+  int enable_rises [string];
+  logic enable_levels [string];
+  int words_changed [string];
+
+  // The instance's name below the bench and the design
+  function automatic string instance_name(string path);
+    int dots = 0;
+    for (int at = 0; at < path.len(); at++) begin
+      if (path[at] == ".") dots++;
+      if (dots == 2) return path.substr(at + 1, path.len() - 1);
+    end
+    return path;
+  endfunction
+endpackage
+
 module fakeram_256x128 (
   input  logic         clk,
   input  logic         ce_in,
@@ -11,6 +29,25 @@
 
   logic [127:0] memory [256];
 
+  // Access counts
+  // Every edge of the clock, every rise of the enable, its level, and every write that
+  // changes a word is counted by instance, so that a bench can see the
+  // macro's accesses without reaching inside the design.
+  string name;
+  initial name = isv_macro_counts_pkg::instance_name($sformatf("%m"));
+
+  always @(posedge clk) begin
+    isv_macro_counts_pkg::clock_edges[{name, "/clk"}]++;
+    if (ce_in && we_in && memory[addr_in] !== wd_in) begin
+      isv_macro_counts_pkg::words_changed[name]++;
+    end
+  end
+
+  always @(ce_in) begin
+    isv_macro_counts_pkg::enable_levels[{name, "/clk"}] = ce_in;
+    if (ce_in === 1'b1) isv_macro_counts_pkg::enable_rises[{name, "/clk"}]++;
+  end
+
   // A write replaces the word and leaves rd_out as it was.
   always_ff @(posedge clk) begin
     if (ce_in) begin
diff -ruN a/rtl/macros/fakeram_256x64.sv b/rtl/macros/fakeram_256x64.sv
--- a/rtl/macros/fakeram_256x64.sv
+++ b/rtl/macros/fakeram_256x64.sv
@@ -11,6 +11,25 @@
 
   logic [63:0] memory [256];
 
+  // Access counts
+  // Every edge of the clock, every rise of the enable, its level, and every write that
+  // changes a word is counted by instance, so that a bench can see the
+  // macro's accesses without reaching inside the design.
+  string name;
+  initial name = isv_macro_counts_pkg::instance_name($sformatf("%m"));
+
+  always @(posedge clk) begin
+    isv_macro_counts_pkg::clock_edges[{name, "/clk"}]++;
+    if (ce_in && we_in && memory[addr_in] !== wd_in) begin
+      isv_macro_counts_pkg::words_changed[name]++;
+    end
+  end
+
+  always @(ce_in) begin
+    isv_macro_counts_pkg::enable_levels[{name, "/clk"}] = ce_in;
+    if (ce_in === 1'b1) isv_macro_counts_pkg::enable_rises[{name, "/clk"}]++;
+  end
+
   // A write replaces the word and leaves rd_out as it was.
   always_ff @(posedge clk) begin
     if (ce_in) begin
diff -ruN a/rtl/macros/fakeregfile_128x64.sv b/rtl/macros/fakeregfile_128x64.sv
--- a/rtl/macros/fakeregfile_128x64.sv
+++ b/rtl/macros/fakeregfile_128x64.sv
@@ -14,6 +14,34 @@
 
   logic [63:0] memory [128];
 
+  // Access counts
+  // Every edge of the clock, every rise of the enable, its level, and every write that
+  // changes a word is counted by instance, so that a bench can see the
+  // macro's accesses without reaching inside the design.
+  string name;
+  initial name = isv_macro_counts_pkg::instance_name($sformatf("%m"));
+
+  always @(posedge wclk) begin
+    isv_macro_counts_pkg::clock_edges[{name, "/wclk"}]++;
+    if (wen_in && ((memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in)) !== memory[waddr_in]) begin
+      isv_macro_counts_pkg::words_changed[name]++;
+    end
+  end
+
+  always @(posedge rclk) begin
+    isv_macro_counts_pkg::clock_edges[{name, "/rclk"}]++;
+  end
+
+  always @(wen_in) begin
+    isv_macro_counts_pkg::enable_levels[{name, "/wclk"}] = wen_in;
+    if (wen_in === 1'b1) isv_macro_counts_pkg::enable_rises[{name, "/wclk"}]++;
+  end
+
+  always @(ren_in) begin
+    isv_macro_counts_pkg::enable_levels[{name, "/rclk"}] = ren_in;
+    if (ren_in === 1'b1) isv_macro_counts_pkg::enable_rises[{name, "/rclk"}]++;
+  end
+
   // masked write
   always_ff @(posedge wclk) begin
     if (wen_in) begin
