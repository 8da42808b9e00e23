// Reset synchronizer: asynchronous assertion, two-flop synchronous release

module isv_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic reset
);

  logic clear_n;
  logic meta;
  logic release_n;

  // Test mode holds the flops released so that scan shifting controls every
  // other flop, and it also masks the output while the flops fill.
  assign clear_n = async_reset_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta      <= 1'b0;
      release_n <= 1'b0;
    end
    else begin
      meta      <= 1'b1;
      release_n <= meta;
    end
  end

  assign reset = ~release_n & ~test_mode;

endmodule
