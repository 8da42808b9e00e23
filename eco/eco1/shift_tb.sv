// ECO 1: SRAM clocks and contents through a scan shift of the gate-level netlist

`timescale 1ns / 1ps

module eco_shift_tb;

  localparam int CHAINS = 16;
  localparam int PINS = 12;
  localparam int MACROS = 10;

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

  // scan_en and test_mode are high from time 0, before the first clock edge.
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

  // Netlist probes
  wire [PINS-1:0] sram_clock;
  wire [PINS-1:0] raw_enable;

  eco_shift_probes probes (
    .sram_clock(sram_clock),
    .raw_enable(raw_enable)
  );

  // Clocks
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  // SRAM clock edges and raw enables
  // An enable counts in a cycle where it is high at the falling edge of clk,
  // since the latch is open from there to the rising edge.
  int clock_edges [PINS];
  int enable_cycles [PINS];
  int unknown_cycles [PINS];

  for (genvar pin = 0; pin < PINS; pin++) begin : g_pin
    initial begin
      clock_edges[pin] = 0;
      enable_cycles[pin] = 0;
      unknown_cycles[pin] = 0;
    end

    always @(posedge sram_clock[pin]) clock_edges[pin]++;

    always @(negedge clk) begin
      if (raw_enable[pin] === 1'b1) enable_cycles[pin]++;
      else if (raw_enable[pin] !== 1'b0) unknown_cycles[pin]++;
    end
  end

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
      $fatal(1, "ERROR: no chain list given (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "ERROR: cannot open chain list %s", path);
    end
    seen = 0;
    longest = 0;
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_inversion) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1) begin
        $fatal(1, "ERROR: bad line in %s: chain %0d, length %0d", path, chain, chain_length);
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
      $fatal(1, "ERROR: %s does not list all %0d chains", path, CHAINS);
    end
  end

  // Test pattern of the macros
  function automatic logic [127:0] pattern(int macro, int address);
    logic [127:0] word;
    for (int lane = 0; lane < 4; lane++) begin
      word[lane*32 +: 32] = 32'h9E37_79B9 * (macro * 4096 + address * 4 + lane + 1) ^ 32'h5A5A_0000;
    end
    return word;
  endfunction

  function automatic logic [127:0] width_mask(int width);
    return width >= 128 ? '1 : (128'b1 << width) - 1;
  endfunction

  // Shift
  // Each chain takes its own pseudo-random sequence, as in the placed
  // netlist's shift test, so the flops behind the raw enables see both values
  // many times. Sampling on the falling edge, the last flop of a chain of
  // length L holds the bit that entered L - 1 cycles before.
  logic [31:0] state [CHAINS];
  logic sent [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int cycles;
    int chains_failed;
    int pins_clocked;
    int enables_raised;
    int words;
    int words_kept;
    int changed [MACROS];
    int first_changed [MACROS];
    string raised;
    string counts;

    #1;
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int address = 0; address < probes.macro_words(macro); address++) begin
        probes.write_word(macro, address, pattern(macro, address));
      end
    end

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
    @(negedge clk);

    // Chains
    chains_failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] > 0 || checked[k] <= length[k]) begin
        $display("ERROR: chain %0d: %0d of %0d bits wrong at scan_out", k, mismatches[k], checked[k]);
        chains_failed++;
      end
    end

    // Macro contents
    words = 0;
    words_kept = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      logic [127:0] mask;

      mask = width_mask(probes.macro_width(macro));
      changed[macro] = 0;
      first_changed[macro] = -1;
      for (int address = 0; address < probes.macro_words(macro); address++) begin
        words++;
        if ((probes.read_word(macro, address) & mask) === (pattern(macro, address) & mask)) begin
          words_kept++;
        end
        else begin
          if (changed[macro] == 0) first_changed[macro] = address;
          changed[macro]++;
        end
      end
      $display("macro %0d %s: %0d of %0d words kept", macro, probes.macro_name(macro),
               probes.macro_words(macro) - changed[macro], probes.macro_words(macro));
      if (changed[macro] > 0) begin
        $display("ERROR: macro %s: %0d words changed, the first at address %0d", probes.macro_name(macro),
                 changed[macro], first_changed[macro]);
      end
    end

    // SRAM clock pins
    pins_clocked = 0;
    enables_raised = 0;
    raised = "";
    for (int pin = 0; pin < PINS; pin++) begin
      $display("pin %2d %s: %0d rising edges, enable %s high in %0d cycles, unknown in %0d", pin,
               probes.pin_name(pin), clock_edges[pin], probes.enable_name(pin), enable_cycles[pin],
               unknown_cycles[pin]);
      if (clock_edges[pin] > 0) begin
        $display("ERROR: SRAM clock pin %s: %0d rising edges with scan_en high", probes.pin_name(pin),
                 clock_edges[pin]);
        pins_clocked++;
      end
      if (enable_cycles[pin] > 0) begin
        enables_raised++;
      end
      else begin
        $display("ERROR: raw enable of %s (%s) never rose, so the pin was not tested", probes.pin_name(pin),
                 probes.enable_name(pin));
      end
      raised = {raised, pin == 0 ? "" : " ", $sformatf("%0d", enable_cycles[pin])};
    end

    // Verdict
    if (pins_clocked == 0 && words_kept == words && enables_raised == PINS && chains_failed == 0) begin
      $display("eco shift: %0d of %0d SRAM clock pins quiet, %0d words kept, enables raised: %0d of %0d (cycles %s)",
               PINS, PINS, words_kept, enables_raised, PINS, raised);
    end
    else begin
      counts = $sformatf("%0d of %0d SRAM clock pins clocked, %0d of %0d words kept", pins_clocked, PINS, words_kept,
                         words);
      $display("eco shift: FAIL, %s, enables raised: %0d of %0d (cycles %s), %0d chains failed", counts,
               enables_raised, PINS, raised, chains_failed);
      $error("eco shift failed");
    end
    $finish;
  end

endmodule
