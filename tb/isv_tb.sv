// Self-checking testbench of the sequence validator
module isv_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import isv_bench_pkg::*;

  isv_port_if ports();
  isv_bench env;
  real period_ns = 1.25;

  // Resets, as the bench asks for them
  // We drive the resets from plain variables of this module, 1 ps after the
  // bench asks. In a Verilator build with coverage, a reset written by the
  // bench class, or in the same step in which the class woke this process,
  // reached the design's asynchronous reset a cycle late.
  logic rst_n = 1;
  logic presetn = 1;

  initial begin
    bit level;
    wait (env != null);
    forever begin
      env.rst_n_level.get(level);
      #0.001;
      rst_n = level;
      ports.rst_n = level;
    end
  end

  initial begin
    bit level;
    wait (env != null);
    forever begin
      env.presetn_level.get(level);
      #0.001;
      presetn = level;
      ports.presetn = level;
    end
  end

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      ports.clk = ~ports.clk;
    end
  end

  // pclk is 1 ps a period longer than 5 ns, so its phase walks through clk
  // instead of locking to a multiple of it
  initial begin
    #1.713;
    forever begin
      ports.pclk = 1;
      #2.5;
      ports.pclk = 0;
      #(PCLK_NS - 2.5);
    end
  end

  isv dut (
    .clk(ports.clk),
    .rst_n(rst_n),
    .in_valid(ports.in_valid),
    .in_ready(ports.in_ready),
    .in_data(ports.in_data),
    .in_len(ports.in_len),
    .in_session(ports.in_session),
    .in_seq(ports.in_seq),
    .in_posdup(ports.in_posdup),
    .out_valid(ports.out_valid),
    .out_ready(ports.out_ready),
    .out_data(ports.out_data),
    .out_len(ports.out_len),
    .out_session(ports.out_session),
    .out_seq(ports.out_seq),
    .rr_req(ports.rr_req),
    .rr_tag(ports.rr_tag),
    .rr_session(ports.rr_session),
    .rr_seq(ports.rr_seq),
    .rr_last(ports.rr_last),
    .rr_ack(ports.rr_ack),
    .rr_ack_tag(ports.rr_ack_tag),
    .pclk(ports.pclk),
    .presetn(presetn),
    .apb_psel(ports.apb_psel),
    .apb_penable(ports.apb_penable),
    .apb_pwrite(ports.apb_pwrite),
    .apb_paddr(ports.apb_paddr),
    .apb_pwdata(ports.apb_pwdata),
    .apb_prdata(ports.apb_prdata),
    .apb_pready(ports.apb_pready),
    .apb_pslverr(ports.apb_pslverr),
    .apb_irq(ports.apb_irq),
    .scan_en(ports.scan_en),
    .test_mode(ports.test_mode),
    .scan_in(ports.scan_in),
    .scan_out(ports.scan_out)
  );

  isv_assertions checks (
    .clk(ports.clk),
    .rst_n(rst_n),
    .in_ready(ports.in_ready),
    .out_valid(ports.out_valid),
    .out_ready(ports.out_ready),
    .out_data(ports.out_data),
    .out_len(ports.out_len),
    .out_session(ports.out_session),
    .out_seq(ports.out_seq),
    .rr_req(ports.rr_req),
    .rr_tag(ports.rr_tag),
    .rr_session(ports.rr_session),
    .rr_seq(ports.rr_seq),
    .rr_last(ports.rr_last),
    .rr_ack(ports.rr_ack),
    .rr_ack_tag(ports.rr_ack_tag),
    .pclk(ports.pclk),
    .presetn(presetn),
    .apb_psel(ports.apb_psel),
    .apb_penable(ports.apb_penable),
    .apb_pready(ports.apb_pready),
    .apb_pslverr(ports.apb_pslverr),
    .apb_irq(ports.apb_irq)
  );

  // Core-side drivers, from the bench's work at each edge
  bit host_open_q = 0;
  bit [4:0] host_tag_q = '0;
  bit ack_injection_q = 0;

  always @(posedge ports.clk) begin
    if (env != null) begin
      env.core_edge();
      ports.in_valid <= env.driven_valid;
      ports.in_session <= env.driven_beat.session;
      ports.in_seq <= env.driven_beat.seq;
      ports.in_len <= env.driven_beat.len;
      ports.in_data <= env.driven_beat.data;
      ports.in_posdup <= env.driven_beat.posdup;
      ports.rr_ack <= env.ack_drive;
      ports.rr_ack_tag <= env.ack_tag_drive;
      ports.out_ready <= env.out_ready_drive;
      host_open_q <= env.host_presenting;
      host_tag_q <= 5'(env.host_tag);
      ack_injection_q <= env.ack_injection;
    end
  end

  // APB driver
  always @(posedge ports.pclk) begin
    if (env != null) env.pclk_rise = $realtime;
    if (env != null && !env.apb_manual) begin
      env.apb_edge();
      ports.apb_psel <= env.apb_select_drive;
      ports.apb_penable <= env.apb_enable_drive;
      ports.apb_pwrite <= env.apb_write_drive;
      ports.apb_paddr <= env.apb_addr_drive;
      ports.apb_pwdata <= env.apb_data_drive;
    end
  end

  // Host side of the resend handshake (the bench's own driver)
  // Ben Cohen, SVA request/acknowledge handshake assertions, section 1.5: the
  // acknowledge returns the transaction ID of the open request, so we never
  // acknowledge a tag that is not open
  ap_host_ack_open: assert property (@(posedge ports.clk) disable iff (!rst_n || ack_injection_q)
    ports.rr_ack |-> host_open_q && ports.rr_ack_tag == host_tag_q);

  // section 1.3: one acknowledge for one request
  ap_host_ack_pulse: assert property (@(posedge ports.clk) disable iff (!rst_n || ack_injection_q)
    ports.rr_ack |=> !ports.rr_ack);

  // Watchdog
  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) limit_us = 400;
    #(limit_us * 1000.0);
    $display("ERROR: watchdog expired after %0d us", limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  // Error limit
  always @(posedge ports.clk) begin
    if (env != null && env.total_errors() > 20) begin
      $display("ERROR: stopping after %0d errors", env.total_errors());
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    env = new(ports);
    env.run();
    $finish;
  end

endmodule
