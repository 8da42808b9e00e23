diff -ruN a/tb/isv_bench.sv b/tb/isv_bench.sv
--- a/tb/isv_bench.sv
+++ b/tb/isv_bench.sv
@@ -420,7 +420,7 @@
           if (vif.rr_req && vif.rr_ack_tag == vif.rr_tag) begin
             if (model_checking) model.ack(vif.rr_tag);
             last_ack_cycle = cycle;
-            if (host_presenting && host_resend_on) schedule_resend(host_session, host_first, host_last);
+            if (host_presenting && host_resend_on && !scan_window) schedule_resend(host_session, host_first, host_last);
             host_presenting = 0;
           end else if (model_checking) begin
             model.ack_error();
@@ -2600,6 +2600,83 @@
       check_counters("entries");
     endtask
 
+    // ECO 1: the SRAMs are held while scan_en is high
+    // The bench module counts the SRAM clock edges in each scan_en window and
+    // compares every macro word across it. With the macros frozen the core
+    // soon stalls, so we take several short windows, each in fresh traffic.
+    // The model is left out of the windows and the core is reset after each.
+    bit scan_report_due = 0;
+    // In a netlist with scan flops the core's outputs are shifted data while
+    // scan_en is high, so the host answers no request from a window.
+    bit scan_window = 0;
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
+        scan_window = 1;
+        vif.scan_en = 1;
+
+        // Random scan data, so that the shifting flops of a netlist raise
+        // the enables as traffic does in the RTL
+        repeat (100) begin
+          @(negedge vif.clk);
+          vif.scan_in = 16'($urandom);
+        end
+        vif.scan_in = '0;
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
+        scan_window = 0;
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
@@ -2635,6 +2712,7 @@
         "resets": test_resets();
         "crossing": test_crossing();
         "entries": test_entries();
+        "scan_hold": test_scan_hold();
         default: check(0, $sformatf("unknown test %s", test_name));
       endcase
 
diff -ruN a/tb/isv_tb.sv b/tb/isv_tb.sv
--- a/tb/isv_tb.sv
+++ b/tb/isv_tb.sv
@@ -173,6 +173,86 @@
   ap_host_ack_pulse: assert property (@(posedge ports.clk) disable iff (!rst_n || ack_injection_q)
     ports.rr_ack |=> !ports.rr_ack);
 
+  // SRAM accesses in a scan_en window
+  // The macro models count their clock edges, enable rises and changed words
+  // by instance, and a window's figures are the growth of the counts across
+  // it, so the bench needs no path into the design.
+  localparam int SRAM_PINS = 12;
+  int edges_at_start [string];
+  int rises_at_start [string];
+  int changes_at_start [string];
+  int window_edges [string];
+  int window_rises [string];
+  int window_changes [string];
+  int scan_windows = 0;
+  int scan_cycles = 0;
+  int changed_words = 0;
+
+  always @(posedge ports.scan_en) begin
+    $assertoff(0, checks);
+    edges_at_start = isv_macro_counts_pkg::clock_edges;
+    rises_at_start = isv_macro_counts_pkg::enable_rises;
+    changes_at_start = isv_macro_counts_pkg::words_changed;
+    // An enable that is high as the window opens counts as raised in it.
+    foreach (isv_macro_counts_pkg::enable_levels[pin]) begin
+      if (isv_macro_counts_pkg::enable_levels[pin] === 1'b1) rises_at_start[pin]--;
+    end
+  end
+
+  always @(negedge ports.scan_en) begin
+    scan_windows++;
+    foreach (isv_macro_counts_pkg::clock_edges[pin]) begin
+      if (!window_edges.exists(pin)) window_edges[pin] = 0;
+      window_edges[pin] += isv_macro_counts_pkg::clock_edges[pin] - (edges_at_start.exists(pin) ? edges_at_start[pin] : 0);
+    end
+    foreach (isv_macro_counts_pkg::enable_rises[pin]) begin
+      if (!window_rises.exists(pin)) window_rises[pin] = 0;
+      window_rises[pin] += isv_macro_counts_pkg::enable_rises[pin] - (rises_at_start.exists(pin) ? rises_at_start[pin] : 0);
+    end
+    foreach (isv_macro_counts_pkg::words_changed[macro]) begin
+      if (!window_changes.exists(macro)) window_changes[macro] = 0;
+      window_changes[macro] += isv_macro_counts_pkg::words_changed[macro]
+                               - (changes_at_start.exists(macro) ? changes_at_start[macro] : 0);
+    end
+
+    // The core is in reset as scan_en falls. In a netlist with scan flops
+    // the reset takes a few cycles once the flops stop shifting, so the
+    // checks resume later.
+    repeat (16) @(posedge ports.clk);
+    $asserton(0, checks);
+  end
+
+  always @(negedge ports.clk) begin
+    if (ports.scan_en) scan_cycles++;
+  end
+
+  // Figures of all windows, when the bench asks for them
+  bit scan_reported = 0;
+  always @(negedge ports.clk) begin
+    if (env != null && env.scan_report_due && !scan_reported) begin
+      scan_reported = 1;
+      foreach (window_edges[pin]) begin
+        $display("scan_hold: pin %s: %0d rising edges, enable raised %0d times", pin, window_edges[pin],
+                 window_rises.exists(pin) ? window_rises[pin] : 0);
+        env.check(window_edges[pin] == 0, $sformatf("scan_hold: %0d rising edges at %s with scan_en high",
+                                                     window_edges[pin], pin));
+        env.check(window_rises.exists(pin) && window_rises[pin] > 0,
+                  $sformatf("scan_hold: the enable of %s never rose with scan_en high", pin));
+      end
+      foreach (window_changes[macro]) begin
+        changed_words += window_changes[macro];
+        env.check(window_changes[macro] == 0, $sformatf("scan_hold: %0d words of %s changed with scan_en high",
+                                                         window_changes[macro], macro));
+      end
+      $display("scan_hold: %0d SRAM clock pins, %0d words changed, over %0d windows of %0d cycles in all",
+               window_edges.num(), changed_words, scan_windows, scan_cycles);
+      env.check(scan_windows > 0, "scan_hold: scan_en never rose");
+      env.check(window_edges.num() == SRAM_PINS,
+                $sformatf("scan_hold: %0d SRAM clock pins counted, not %0d", window_edges.num(), SRAM_PINS));
+      env.scan_report_done = 1;
+    end
+  end
+
   // Watchdog
   initial begin
     int limit_us;
