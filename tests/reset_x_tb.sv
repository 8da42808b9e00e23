// Control outputs known after the shortest resets, from unknown flops

`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime CLK_HALF = 0.625;
  localparam realtime PCLK_HALF = 2.5;
  localparam realtime RESET_START = 0.1;
  localparam realtime RST_N_LENGTH = 40.0;
  localparam realtime PRESETN_LENGTH = 10.0;
  localparam int PCLK_CYCLES = 300;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;

  logic in_ready;
  logic out_valid;
  logic [511:0] out_data;
  logic [6:0] out_len;
  logic [6:0] out_session;
  logic [31:0] out_seq;
  logic rr_req;
  logic [4:0] rr_tag;
  logic [6:0] rr_session;
  logic [31:0] rr_seq;
  logic [31:0] rr_last;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic [15:0] scan_out;

  isv dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(512'b0),
    .in_len(7'b0),
    .in_session(7'b0),
    .in_seq(32'b0),
    .in_posdup(1'b0),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_data(out_data),
    .out_len(out_len),
    .out_session(out_session),
    .out_seq(out_seq),
    .rr_req(rr_req),
    .rr_tag(rr_tag),
    .rr_session(rr_session),
    .rr_seq(rr_seq),
    .rr_last(rr_last),
    .rr_ack(1'b0),
    .rr_ack_tag(5'b0),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(32'b0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  // Clocks
  // pclk starts 1.1 ns late, so that its edges fall between those of clk.
  always #CLK_HALF clk = ~clk;

  initial begin
    #1.1;
    forever #PCLK_HALF pclk = ~pclk;
  end

  // Resets
  // Both fall from unknown, which the synchronizers take as a falling edge,
  // and each stays low for its minimum length.
  logic core_released = 1'b0;
  logic apb_released = 1'b0;

  initial begin
    #RESET_START;
    rst_n = 1'b0;
    presetn = 1'b0;
    #PRESETN_LENGTH;
    presetn = 1'b1;
    apb_released = 1'b1;
    #(RST_N_LENGTH - PRESETN_LENGTH);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  // Unknown start
  // The check means nothing if the flops start at a known value.
  initial begin
    #(RESET_START / 2);
    if (!$isunknown({in_ready, out_valid, rr_req, apb_pslverr, apb_irq})) begin
      $error("the control outputs are known before any clock edge, so the flops did not start unknown");
    end
  end

  // Checks
  int clk_samples = 0;
  int pclk_samples = 0;
  int unknown_count = 0;

  always @(negedge clk) begin
    if (core_released) begin
      clk_samples++;
      check_known("in_ready", in_ready);
      check_known("out_valid", out_valid);
      check_known("rr_req", rr_req);
    end
  end

  always @(negedge pclk) begin
    if (apb_released) begin
      pclk_samples++;
      check_known("apb_pready", apb_pready);
      check_known("apb_pslverr", apb_pslverr);
      check_known("apb_irq", apb_irq);
    end
  end

  function automatic void check_known(string name, logic value);
    if ($isunknown(value)) begin
      if (unknown_count < 10) begin
        $display("%t: %s is %b after reset", $realtime, name, value);
      end
      unknown_count++;
    end
  endfunction

  // APB reads
  // The read data and error come from flops that the end of the setup phase
  // loads, so we take them in the middle of the access phase.
  task automatic apb_read(logic [11:0] address);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    $display("%t: read 0x%03h gives 0x%08h, error %b", $realtime, address, apb_prdata, apb_pslverr);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    wait (apb_released);
    apb_read(12'h000);
    apb_read(12'h004);
    apb_read(12'h020);
    wait (core_released);
    repeat (20) @(negedge pclk);
    apb_read(12'h004);
    apb_read(12'h008);
    apb_read(12'h020);
    apb_read(12'h040);
    apb_read(12'h0fc);
    repeat (PCLK_CYCLES) @(negedge pclk);

    // Results
    $display("reset check: %0d clk and %0d pclk cycles after reset, %0d unknown samples", clk_samples, pclk_samples,
             unknown_count);
    if (unknown_count > 0) begin
      $error("reset check: %0d samples of control outputs were unknown after reset", unknown_count);
    end
    else if (clk_samples < 1000 || pclk_samples < 250) begin
      $error("reset check: too few cycles checked");
    end
    else begin
      $display("reset check: every control output was known in every cycle after reset");
    end
    $finish;
  end

endmodule
