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
 
--- a/tb/isv_tb.sv
+++ b/tb/isv_tb.sv
@@ -173,6 +173,153 @@
   ap_host_ack_pulse: assert property (@(posedge ports.clk) disable iff (!rst_n || ack_injection_q)
     ports.rr_ack |=> !ports.rr_ack);
 
+  // SRAM clocks in a scan_en window
+  // Pins 0 to 3 are the digest RAMs, 4 to 7 the hold RAMs, then the read and
+  // write clocks of the pointer RAM and of the tracker RAM.
+  localparam int SRAM_PINS = 12;
+  localparam int SRAM_MACROS = 10;
+  wire [SRAM_PINS-1:0] sram_clock;
+  wire [SRAM_PINS-1:0] sram_enable;
+  string sram_pin_name [SRAM_PINS];
+
+  for (genvar m = 0; m < 4; m++) begin : g_sram_pin
+    assign sram_clock[m] = dut.u_digest.g_ring[m].u_ram.u_macro.clk;
+    assign sram_enable[m] = dut.u_digest.g_ring[m].u_ram.u_clock_gate.enable;
+    assign sram_clock[4 + m] = dut.u_hold.g_hold_ram[m].u_ram.u_macro.clk;
+    assign sram_enable[4 + m] = dut.u_hold.g_hold_ram[m].u_ram.u_clock_gate.enable;
+    initial begin
+      sram_pin_name[m] = $sformatf("u_digest.g_ring[%0d].u_ram.u_macro/clk", m);
+      sram_pin_name[4 + m] = $sformatf("u_hold.g_hold_ram[%0d].u_ram.u_macro/clk", m);
+    end
+  end
+  assign sram_clock[8] = dut.u_hold.u_pointer_ram.u_macro.rclk;
+  assign sram_enable[8] = dut.u_hold.u_pointer_ram.u_read_clock_gate.enable;
+  assign sram_clock[9] = dut.u_hold.u_pointer_ram.u_macro.wclk;
+  assign sram_enable[9] = dut.u_hold.u_pointer_ram.u_write_clock_gate.enable;
+  assign sram_clock[10] = dut.u_tracker.u_tracker_ram.u_macro.rclk;
+  assign sram_enable[10] = dut.u_tracker.u_tracker_ram.u_read_clock_gate.enable;
+  assign sram_clock[11] = dut.u_tracker.u_tracker_ram.u_macro.wclk;
+  assign sram_enable[11] = dut.u_tracker.u_tracker_ram.u_write_clock_gate.enable;
+  initial begin
+    sram_pin_name[8] = "u_hold.u_pointer_ram.u_macro/rclk";
+    sram_pin_name[9] = "u_hold.u_pointer_ram.u_macro/wclk";
+    sram_pin_name[10] = "u_tracker.u_tracker_ram.u_macro/rclk";
+    sram_pin_name[11] = "u_tracker.u_tracker_ram.u_macro/wclk";
+  end
+
+  function automatic string sram_macro_name(int macro);
+    if (macro < 4) return $sformatf("u_digest.g_ring[%0d].u_ram.u_macro", macro);
+    if (macro < 8) return $sformatf("u_hold.g_hold_ram[%0d].u_ram.u_macro", macro - 4);
+    return macro == 8 ? "u_hold.u_pointer_ram.u_macro" : "u_tracker.u_tracker_ram.u_macro";
+  endfunction
+
+  bit scan_window = 0;
+  bit scan_reported = 0;
+  int scan_windows = 0;
+  int scan_cycles = 0;
+  int sram_edges [SRAM_PINS] = '{default: 0};
+  int sram_enable_cycles [SRAM_PINS] = '{default: 0};
+  int sram_words_changed [SRAM_MACROS] = '{default: 0};
+  logic [SRAM_PINS-1:0] sram_clock_last = '0;
+
+  // One process counts the edges of every pin, so that the counters have a
+  // single writer.
+  always @(sram_clock) begin
+    for (int k = 0; k < SRAM_PINS; k++) begin
+      if (scan_window && sram_clock[k] === 1'b1 && sram_clock_last[k] !== 1'b1) sram_edges[k]++;
+    end
+    sram_clock_last = sram_clock;
+  end
+
+  // An enable counts in a cycle where it is high at the falling edge of clk,
+  // from which on the latch is open.
+  always @(negedge ports.clk) begin
+    if (scan_window) begin
+      scan_cycles++;
+      for (int k = 0; k < SRAM_PINS; k++) begin
+        if (sram_enable[k] === 1'b1) sram_enable_cycles[k]++;
+      end
+    end
+  end
+
+  // Macro words before and after each window
+  logic [63:0] ring_words [2][4][256];
+  logic [127:0] hold_words [2][4][256];
+  logic [63:0] pointer_words [2][128];
+  logic [63:0] tracker_words [2][128];
+
+  task automatic take_sram_words(int when);
+    ring_words[when][0] = dut.u_digest.g_ring[0].u_ram.u_macro.memory;
+    ring_words[when][1] = dut.u_digest.g_ring[1].u_ram.u_macro.memory;
+    ring_words[when][2] = dut.u_digest.g_ring[2].u_ram.u_macro.memory;
+    ring_words[when][3] = dut.u_digest.g_ring[3].u_ram.u_macro.memory;
+    hold_words[when][0] = dut.u_hold.g_hold_ram[0].u_ram.u_macro.memory;
+    hold_words[when][1] = dut.u_hold.g_hold_ram[1].u_ram.u_macro.memory;
+    hold_words[when][2] = dut.u_hold.g_hold_ram[2].u_ram.u_macro.memory;
+    hold_words[when][3] = dut.u_hold.g_hold_ram[3].u_ram.u_macro.memory;
+    pointer_words[when] = dut.u_hold.u_pointer_ram.u_macro.memory;
+    tracker_words[when] = dut.u_tracker.u_tracker_ram.u_macro.memory;
+  endtask
+
+  // The core reads frozen macros in a window, so its outputs are not judged
+  // there. It is in reset again when scan_en falls.
+  always @(posedge ports.scan_en) begin
+    $assertoff(0, checks);
+    take_sram_words(0);
+    scan_window = 1;
+  end
+
+  always @(negedge ports.scan_en) begin
+    $asserton(0, checks);
+    if (scan_window) begin
+      scan_window = 0;
+      scan_windows++;
+      take_sram_words(1);
+      for (int a = 0; a < 256; a++) begin
+        for (int m = 0; m < 4; m++) begin
+          if (ring_words[1][m][a] !== ring_words[0][m][a]) sram_words_changed[m]++;
+          if (hold_words[1][m][a] !== hold_words[0][m][a]) sram_words_changed[4 + m]++;
+        end
+        if (a < 128 && pointer_words[1][a] !== pointer_words[0][a]) sram_words_changed[8]++;
+        if (a < 128 && tracker_words[1][a] !== tracker_words[0][a]) sram_words_changed[9]++;
+      end
+    end
+  end
+
+  // Figures of all windows, when the bench asks for them
+  always @(negedge ports.clk) begin
+    if (env != null && env.scan_report_due && !scan_reported) begin
+      int words;
+      int kept;
+      scan_reported = 1;
+      words = 0;
+      kept = 0;
+      for (int k = 0; k < SRAM_PINS; k++) begin
+        $display("scan_hold: pin %s: %0d rising edges, enable high in %0d of %0d cycles", sram_pin_name[k],
+                 sram_edges[k], sram_enable_cycles[k], scan_cycles);
+      end
+      for (int m = 0; m < SRAM_MACROS; m++) begin
+        words += scan_windows * (m < 8 ? 256 : 128);
+        kept += scan_windows * (m < 8 ? 256 : 128) - sram_words_changed[m];
+        $display("scan_hold: macro %s: %0d words changed", sram_macro_name(m), sram_words_changed[m]);
+      end
+      $display("scan_hold: %0d of %0d macro words kept over %0d windows of %0d cycles in all", kept, words,
+               scan_windows, scan_cycles);
+      env.check(scan_windows > 0, "scan_hold: scan_en never rose");
+      for (int k = 0; k < SRAM_PINS; k++) begin
+        env.check(sram_edges[k] == 0, $sformatf("scan_hold: %0d rising edges at %s with scan_en high", sram_edges[k],
+                                                sram_pin_name[k]));
+        env.check(sram_enable_cycles[k] > 0, $sformatf("scan_hold: the enable of %s never rose with scan_en high",
+                                                       sram_pin_name[k]));
+      end
+      for (int m = 0; m < SRAM_MACROS; m++) begin
+        env.check(sram_words_changed[m] == 0, $sformatf("scan_hold: %0d words of %s changed with scan_en high",
+                                                        sram_words_changed[m], sram_macro_name(m)));
+      end
+      env.scan_report_done = 1;
+    end
+  end
+
   // Watchdog
   initial begin
     int limit_us;
