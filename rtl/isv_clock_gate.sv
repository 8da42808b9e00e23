// Clock gate: a latch that is open while the clock is low, then an AND gate

module isv_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
