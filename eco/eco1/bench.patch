diff -ruN a/tb/isv_bench.sv b/tb/isv_bench.sv
--- a/tb/isv_bench.sv
+++ b/tb/isv_bench.sv
@@ -2600,6 +2600,71 @@
       check_counters("entries");
     endtask
 
+    // ECO 1: the SRAMs are held while scan_en is high
+    // The bench module counts the SRAM clock edges in each scan_en window and
+    // compares every macro word across it. With the macros frozen the core
+    // soon stalls, so we take several short windows, each in fresh traffic.
+    // The model is left out of the windows and the core is reset after each.
+    bit scan_report_due = 0;
+    bit scan_report_done = 0;
+
+    task test_scan_hold();
+      set_host(1, 20, 1, 8, 200);
+      set_mix(80, 20, 5, 2);
+      sink_ready_percent = 80;
+      for (int window = 0; window < 8; window++) begin
+        string where;
+        where = $sformatf("before scan_en window %0d", window);
+        setup_sessions(0, 32, 1);
+
+        // Macros in use
+        run_generator(GEN_MIXED, 600);
+        wait_quiet(where);
+        check_counters(where);
+
+        // scan_en high in mid-traffic
+        generator_mode = GEN_MIXED;
+        generator_on = 1;
+        wait_cycles(100);
+        @(negedge vif.clk);
+        #0.1;
+        model_checking = 0;
+        vif.scan_en = 1;
+        wait_cycles(100);
+
+        // The core is put into reset before scan_en falls, so that the words
+        // of the stalled core never reach the macros. The beat on the port is
+        // dropped too, since the model would not see it taken after the reset.
+        clear_traffic();
+        driven_valid = 0;
+        reset_moment(0.1);
+        core_reset_assert();
+        set_presetn(0);
+        wait_cycles(4);
+        @(negedge vif.clk);
+        #0.1;
+        vif.scan_en = 0;
+        #(RST_N_MIN_NS * 2.0);
+        set_rst_n(1);
+        set_presetn(1);
+        repeat (4) @(posedge vif.pclk);
+        wait_core_ready($sformatf("after scan_en window %0d", window));
+        sent.delete();
+        model.reset();
+        model_checking = 1;
+      end
+
+      // Functional again
+      setup_sessions(0, 32, 1);
+      run_generator(GEN_MIXED, 1000);
+      wait_quiet("after scan_en");
+      check_counters("after scan_en");
+
+      scan_report_due = 1;
+      wait_cycles(2);
+      check(scan_report_done, "scan_hold: no scan_en window was reported");
+    endtask
+
     task run();
       for (int s = 0; s < SESSIONS; s++) begin
         session_active[s] = 0;
@@ -2635,6 +2700,7 @@
         "resets": test_resets();
         "crossing": test_crossing();
         "entries": test_entries();
+        "scan_hold": test_scan_hold();
         default: check(0, $sformatf("unknown test %s", test_name));
       endcase
 
diff -ruN a/tb/isv_tb.sv b/tb/isv_tb.sv
--- a/tb/isv_tb.sv
+++ b/tb/isv_tb.sv
@@ -1,3 +1,15 @@
+// SRAM probes of the scan_hold run
+package isv_sram_probe_pkg;
+  bit scan_window = 0;
+  int windows = 0;
+  int cycles = 0;
+  int edges [string];
+  int enable_cycles [string];
+  int words_changed [string];
+  int words_compared [string];
+  int words [string];
+endpackage
+
 // Self-checking testbench of the sequence validator
 module isv_tb;
   timeunit 1ns;
@@ -173,6 +185,71 @@
   ap_host_ack_pulse: assert property (@(posedge ports.clk) disable iff (!rst_n || ack_injection_q)
     ports.rr_ack |=> !ports.rr_ack);
 
+  // SRAM clocks in a scan_en window
+  // A probe bound into every macro model counts its clock edges and enable
+  // cycles in the window and compares its words across it, so that the
+  // bench needs no path into the design.
+  localparam int SRAM_PINS = 12;
+  localparam int SRAM_MACROS = 10;
+
+  always @(posedge ports.scan_en) begin
+    $assertoff(0, checks);
+    isv_sram_probe_pkg::scan_window = 1;
+  end
+
+  always @(negedge ports.scan_en) begin
+    $asserton(0, checks);
+    if (isv_sram_probe_pkg::scan_window) begin
+      isv_sram_probe_pkg::scan_window = 0;
+      isv_sram_probe_pkg::windows++;
+    end
+  end
+
+  // An enable counts in a cycle where it is high at the falling edge of clk,
+  // from which on the latch is open.
+  always @(negedge ports.clk) begin
+    if (isv_sram_probe_pkg::scan_window) begin
+      isv_sram_probe_pkg::cycles++;
+    end
+  end
+
+  // Figures of all windows, when the bench asks for them
+  bit scan_reported = 0;
+  int total_words = 0;
+  int total_kept = 0;
+  always @(negedge ports.clk) begin
+    if (env != null && env.scan_report_due && !scan_reported) begin
+      scan_reported = 1;
+      foreach (isv_sram_probe_pkg::edges[pin]) begin
+        $display("scan_hold: pin %s: %0d rising edges, enable high in %0d of %0d cycles", pin,
+                 isv_sram_probe_pkg::edges[pin], isv_sram_probe_pkg::enable_cycles[pin], isv_sram_probe_pkg::cycles);
+        env.check(isv_sram_probe_pkg::edges[pin] == 0,
+                  $sformatf("scan_hold: %0d rising edges at %s with scan_en high", isv_sram_probe_pkg::edges[pin], pin));
+        env.check(isv_sram_probe_pkg::enable_cycles[pin] > 0,
+                  $sformatf("scan_hold: the enable of %s never rose with scan_en high", pin));
+      end
+      foreach (isv_sram_probe_pkg::words_changed[macro]) begin
+        total_words += isv_sram_probe_pkg::words_compared[macro];
+        total_kept += isv_sram_probe_pkg::words_compared[macro] - isv_sram_probe_pkg::words_changed[macro];
+        $display("scan_hold: macro %s: %0d of %0d words changed", macro, isv_sram_probe_pkg::words_changed[macro],
+                 isv_sram_probe_pkg::words_compared[macro]);
+        env.check(isv_sram_probe_pkg::words_changed[macro] == 0, $sformatf("scan_hold: %0d words of %s changed with scan_en high",
+                                                        isv_sram_probe_pkg::words_changed[macro], macro));
+        env.check(isv_sram_probe_pkg::words_compared[macro] == isv_sram_probe_pkg::windows * isv_sram_probe_pkg::words[macro],
+                  $sformatf("scan_hold: %0d words of %s compared, not %0d", isv_sram_probe_pkg::words_compared[macro], macro,
+                            isv_sram_probe_pkg::windows * isv_sram_probe_pkg::words[macro]));
+      end
+      $display("scan_hold: %0d of %0d macro words kept over %0d windows of %0d cycles in all", total_kept, total_words,
+               isv_sram_probe_pkg::windows, isv_sram_probe_pkg::cycles);
+      env.check(isv_sram_probe_pkg::windows > 0, "scan_hold: scan_en never rose");
+      env.check(isv_sram_probe_pkg::edges.num() == SRAM_PINS,
+                $sformatf("scan_hold: %0d SRAM clock pins probed, not %0d", isv_sram_probe_pkg::edges.num(), SRAM_PINS));
+      env.check(isv_sram_probe_pkg::words_changed.num() == SRAM_MACROS,
+                $sformatf("scan_hold: %0d macros probed, not %0d", isv_sram_probe_pkg::words_changed.num(), SRAM_MACROS));
+      env.scan_report_done = 1;
+    end
+  end
+
   // Watchdog
   initial begin
     int limit_us;
@@ -199,3 +276,92 @@
   end
 
 endmodule
+
+// One probe in each macro model, with the macro's clock and enable pins
+module isv_sram_probe #(
+  parameter int PINS = 1,
+  parameter int WORDS = 256,
+  parameter int WIDTH = 64,
+  parameter string PIN_NAMES = "clk"
+) (
+  input logic [PINS-1:0] clocks,
+  input logic [PINS-1:0] enables,
+  input logic [WIDTH-1:0] memory [WORDS]
+);
+
+  string macro;
+  string pins [PINS];
+  logic [PINS-1:0] last = '0;
+  logic [WIDTH-1:0] earlier [WORDS];
+
+  initial begin
+    string path;
+    int split;
+    // The macro's name below the bench and its design instance
+    path = $sformatf("%m");
+    macro = path;
+    for (int at = 0; at + 8 <= path.len(); at++) begin
+      if (path.substr(at, at + 7) == ".u_probe") begin
+        macro = path.substr(0, at - 1);
+        break;
+      end
+    end
+    for (int dots = 0; dots < 2; dots++) begin
+      int at;
+      at = 0;
+      while (at < macro.len() && macro[at] != ".") at++;
+      macro = macro.substr(at + 1, macro.len() - 1);
+    end
+    split = 0;
+    for (int k = 0; k < PINS; k++) begin
+      string pin;
+      pin = "";
+      while (split < PIN_NAMES.len() && PIN_NAMES[split] != " ") begin
+        pin = {pin, string'(PIN_NAMES[split])};
+        split++;
+      end
+      split++;
+      pins[k] = {macro, "/", pin};
+      isv_sram_probe_pkg::edges[pins[k]] = 0;
+      isv_sram_probe_pkg::enable_cycles[pins[k]] = 0;
+    end
+    isv_sram_probe_pkg::words_changed[macro] = 0;
+    isv_sram_probe_pkg::words_compared[macro] = 0;
+    isv_sram_probe_pkg::words[macro] = WORDS;
+  end
+
+  always @(clocks) begin
+    for (int k = 0; k < PINS; k++) begin
+      if (isv_sram_probe_pkg::scan_window && clocks[k] === 1'b1 && last[k] !== 1'b1) begin
+        isv_sram_probe_pkg::edges[pins[k]]++;
+      end
+    end
+    last = clocks;
+  end
+
+  always @(isv_sram_probe_pkg::cycles) begin
+    for (int k = 0; k < PINS; k++) begin
+      if (enables[k] === 1'b1) isv_sram_probe_pkg::enable_cycles[pins[k]]++;
+    end
+  end
+
+  initial begin
+    forever begin
+      wait (isv_sram_probe_pkg::scan_window);
+      earlier = memory;
+      wait (!isv_sram_probe_pkg::scan_window);
+      for (int a = 0; a < WORDS; a++) begin
+        if (memory[a] !== earlier[a]) isv_sram_probe_pkg::words_changed[macro]++;
+      end
+      isv_sram_probe_pkg::words_compared[macro] += WORDS;
+    end
+  end
+
+endmodule
+
+bind fakeram_256x64 isv_sram_probe #(.PINS(1), .WORDS(256), .WIDTH(64), .PIN_NAMES("clk"))
+  u_probe (.clocks(clk), .enables(ce_in), .memory(memory));
+bind fakeram_256x128 isv_sram_probe #(.PINS(1), .WORDS(256), .WIDTH(128), .PIN_NAMES("clk"))
+  u_probe (.clocks(clk), .enables(ce_in), .memory(memory));
+bind fakeregfile_128x64 isv_sram_probe #(.PINS(2), .WORDS(128), .WIDTH(64), .PIN_NAMES("rclk wclk"))
+  u_probe (.clocks({wclk, rclk}), .enables({wen_in, ren_in}), .memory(memory));
