// CRC-32C of a message of 1 to 64 bytes in three register stages.
// We run the whole 64-byte word through one XOR matrix with the bytes beyond
// the length masked to zero, which gives the CRC of the message followed by
// pad = 64 - len zero bytes. Stages D2 and D3 then take those zero bytes back
// out with the inverse of the zero-byte step, chosen by pad[5:3] and pad[2:0].

module isv_crc32c (
  input  logic         clk,
  input  logic         load,
  input  logic [511:0] data,
  input  logic [6:0]   len,
  output logic [31:0]  crc
);

  localparam logic [31:0] POLY = 32'h82F6_3B78;

  // one zero bit through the reflected shift register
  function automatic logic [31:0] zero_step(input logic [31:0] state);
    zero_step = {1'b0, state[31:1]};
    if (state[0]) begin
      zero_step = zero_step ^ POLY;
    end
  endfunction

  // inverse of zero_step
  function automatic logic [31:0] zero_unstep(input logic [31:0] state);
    logic [31:0] shifted;
    shifted = state;
    if (state[31]) begin
      shifted = shifted ^ POLY;
    end
    zero_unstep = {shifted[30:0], state[31]};
  endfunction

  // data matrix, one row of 512 input bits per CRC bit
  function automatic logic [31:0][511:0] data_rows();
    logic [31:0] column;
    column = POLY;
    for (int k = 511; k >= 0; k--) begin
      for (int j = 0; j < 32; j++) begin
        data_rows[j][k] = column[j];
      end
      column = zero_step(column);
    end
  endfunction

  // all ones carried through 512 zero bits
  function automatic logic [31:0] init_term();
    init_term = '1;
    for (int k = 0; k < 512; k++) begin
      init_term = zero_step(init_term);
    end
  endfunction

  // matrix that removes 8 * bytes zero bits
  function automatic logic [31:0][31:0] unstep_rows(input int bytes);
    logic [31:0] column;
    for (int b = 0; b < 32; b++) begin
      column = 32'h1 << b;
      for (int k = 0; k < 8 * bytes; k++) begin
        column = zero_unstep(column);
      end
      for (int j = 0; j < 32; j++) begin
        unstep_rows[j][b] = column[j];
      end
    end
  endfunction

  function automatic logic [31:0] multiply(input logic [31:0][31:0] rows, input logic [31:0] state);
    for (int j = 0; j < 32; j++) begin
      multiply[j] = ^(rows[j] & state);
    end
  endfunction

  // matrices that remove 0 to 7 times scale zero bytes
  function automatic logic [7:0][31:0][31:0] unstep_table(input int scale);
    for (int i = 0; i < 8; i++) begin
      unstep_table[i] = unstep_rows(i * scale);
    end
  endfunction

  localparam logic [31:0][511:0]     DATA_ROWS   = data_rows();
  localparam logic [31:0]            INIT_TERM   = init_term();
  localparam logic [7:0][31:0][31:0] UNSTEP_HIGH = unstep_table(8);
  localparam logic [7:0][31:0][31:0] UNSTEP_LOW  = unstep_table(1);

  // D1: mask and reduce
  logic [63:0]  byte_enable;
  logic [511:0] data_1;
  logic [63:0]  byte_enable_1;
  logic [5:0]   pad_1;
  logic [511:0] masked_1;
  logic [31:0]  padded_1;

  // We decode the length ahead of the register, because the decode and its
  // fanout to 512 gates did not fit in front of the XOR tree.
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      byte_enable[i] = len > 7'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      data_1        <= data;
      byte_enable_1 <= byte_enable;
      pad_1         <= 6'(-len);
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      masked_1[8*i +: 8] = data_1[8*i +: 8] & {8{byte_enable_1[i]}};
    end
    for (int j = 0; j < 32; j++) begin
      padded_1[j] = ^(DATA_ROWS[j] & masked_1) ^ INIT_TERM[j];
    end
  end

  // D2: remove 8 times pad[5:3] zero bytes
  logic [31:0] padded_2;
  logic [5:0]  pad_2;
  logic [31:0] partial_2;

  always_ff @(posedge clk) begin
    padded_2 <= padded_1;
    pad_2    <= pad_1;
  end

  assign partial_2 = multiply(UNSTEP_HIGH[pad_2[5:3]], padded_2);

  // D3: remove pad[2:0] zero bytes
  logic [31:0] partial_3;
  logic [2:0]  pad_3;
  logic [31:0] state_3;

  always_ff @(posedge clk) begin
    partial_3 <= partial_2;
    pad_3     <= pad_2[2:0];
  end

  assign state_3 = multiply(UNSTEP_LOW[pad_3], partial_3);

  always_ff @(posedge clk) begin
    crc <= ~state_3;
  end

endmodule
