// Scan shift through every chain of the placed netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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

  // We hold both resets asserted, the harder case for the shift.
  isv dut (
    .clk(clk),
    .rst_n(1'b0),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(512'b0),
    .in_len(7'b0),
    .in_session(7'b0),
    .in_seq(32'b0),
    .in_posdup(1'b0),
    .out_valid(out_valid),
    .out_ready(1'b0),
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
    .presetn(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'b0),
    .apb_pwdata(32'b0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  // The two clocks run in phase, so every chain shifts on the same edge.
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  // Chain list
  int length [CHAINS];
  int inversion [CHAINS];
  int longest;

  initial begin
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inversion;
    int seen;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain list given (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open chain list %s", path);
    end
    seen = 0;
    longest = 0;
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_inversion) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1) begin
        $fatal(1, "bad line in %s: chain %0d, length %0d", path, chain, chain_length);
      end
      length[chain] = chain_length;
      inversion[chain] = chain_inversion;
      seen |= 1 << chain;
      if (chain_length > longest) begin
        longest = chain_length;
      end
    end
    $fclose(file);
    if (seen != (1 << CHAINS) - 1) begin
      $fatal(1, "%s does not list all %0d chains", path, CHAINS);
    end
  end

  // Shift
  // Each chain takes its own pseudo-random sequence, so a short, long, crossed
  // or stuck chain soon gives back a different one. We drive and sample on the
  // falling edge, when the last flop of a chain of length L holds the bit that
  // entered L - 1 cycles before.
  logic [31:0] state [CHAINS];
  logic sent [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int cycles;
    int failed;

    #1;
    cycles = 2 * longest + 16;
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h1234_5678 ^ (32'h9E37_79B9 * (k + 1));
      checked[k] = 0;
      mismatches[k] = 0;
    end

    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      if (n > 0) begin
        for (int k = 0; k < CHAINS; k++) begin
          logic expected;

          if (n - 1 < length[k] - 1) begin
            continue;
          end
          expected = sent[k][n - length[k]] ^ inversion[k][0];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if (mismatches[k] == 0) begin
              $display("chain %0d: first mismatch in cycle %0d, scan_out %b, expected %b", k, n - 1, scan_out[k],
                       expected);
            end
            mismatches[k]++;
          end
        end
      end
      for (int k = 0; k < CHAINS; k++) begin
        state[k] = {state[k][30:0], state[k][31] ^ state[k][21] ^ state[k][1] ^ state[k][0]};
        scan_in[k] = state[k][0];
        sent[k].push_back(state[k][0]);
      end
    end

    // Results
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %2d: length %4d, inversion %0d, %4d bits checked, %4d mismatches", k, length[k], inversion[k],
               checked[k], mismatches[k]);
      if (mismatches[k] > 0 || checked[k] <= length[k]) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end
    else begin
      $display("scan shift: all %0d chains passed", CHAINS);
    end
    $finish;
  end

endmodule
