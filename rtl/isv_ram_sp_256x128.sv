// 256 x 128 single-port RAM

module isv_ram_sp_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic gated_clk;

  // The macro draws its clock power on every edge, accessed or not.
  isv_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .gated_clk (gated_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
