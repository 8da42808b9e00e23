// 128 x 64 two-port register file with a bit write mask

module isv_ram_1r1w_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic write_clk;
  logic read_clk;

  // Each port draws its clock power on every edge, accessed or not.
  isv_clock_gate u_write_clock_gate (
    .clk       (clk),
    .enable    (write_enable),
    .gated_clk (write_clk)
  );

  isv_clock_gate u_read_clock_gate (
    .clk       (clk),
    .enable    (read_enable),
    .gated_clk (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
