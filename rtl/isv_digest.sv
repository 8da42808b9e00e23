// Digest unit: CRC-32C of every message that leaves stage M, a ring of 16
// digests per session, and the check of possible duplicates. An even number's
// digest waits in the session's stash word until the odd number after it
// passes, and the pair goes to the ring in one write. The core read the stash
// word in stage I, so we take the session's newest value from a record of the
// last stash writes when it has one.

module isv_digest #(
  parameter int STASH_RECORD = 10
) (
  input  logic         clk,
  input  logic         reset,

  input  logic         m_valid,
  input  logic [1:0]   m_kind,
  input  logic [6:0]   m_session,
  input  logic [31:0]  m_seq,
  input  logic [6:0]   m_len,
  input  logic [511:0] m_data,
  input  logic [31:0]  m_stash,
  input  logic         m_use_stash,
  input  logic         m_clear_half,

  output logic         stash_write,
  output logic [6:0]   stash_session,
  output logic [31:0]  stash_value,

  output logic         check_done,
  output logic         check_match,
  output logic [6:0]   check_session,
  output logic [31:0]  check_seq
);

  localparam logic [1:0] KIND_PASS  = 2'd0;
  localparam logic [1:0] KIND_CHECK = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;

  logic [31:0] crc;

  isv_crc32c u_crc (
    .clk  (clk),
    .load (m_valid),
    .data (m_data),
    .len  (m_len),
    .crc  (crc)
  );

  // D1 to D3: message fields beside the CRC
  logic        valid_1;
  logic        valid_2;
  logic        valid_3;
  logic [1:0]  kind_1;
  logic [1:0]  kind_2;
  logic [1:0]  kind_3;
  logic [6:0]  session_1;
  logic [6:0]  session_2;
  logic [6:0]  session_3;
  logic [31:0] seq_1;
  logic [31:0] seq_2;
  logic [31:0] seq_3;
  logic [31:0] stash_1;
  logic [31:0] stash_2;
  logic [31:0] stash_3;
  logic        use_stash_1;
  logic        use_stash_2;
  logic        use_stash_3;
  logic        clear_half_1;
  logic        clear_half_2;
  logic        clear_half_3;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end
    else begin
      valid_1 <= m_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (m_valid) begin
      kind_1       <= m_kind;
      session_1    <= m_session;
      seq_1        <= m_seq;
      stash_1      <= m_stash;
      use_stash_1  <= m_use_stash;
      clear_half_1 <= m_clear_half;
    end
    if (valid_1) begin
      kind_2       <= kind_1;
      session_2    <= session_1;
      seq_2        <= seq_1;
      stash_2      <= stash_1;
      use_stash_2  <= use_stash_1;
      clear_half_2 <= clear_half_1;
    end
    if (valid_2) begin
      kind_3       <= kind_2;
      session_3    <= session_2;
      seq_3        <= seq_2;
      stash_3      <= stash_2;
      use_stash_3  <= use_stash_2;
      clear_half_3 <= clear_half_2;
    end
  end

  // Stash record, entry 0 newest
  logic [STASH_RECORD-1:0] record_valid;
  logic [6:0]              record_session [STASH_RECORD];
  logic [31:0]             record_value [STASH_RECORD];

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= '0;
    end
    else if (stash_write) begin
      record_valid <= {record_valid[STASH_RECORD-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (stash_write) begin
      record_session[0] <= stash_session;
      record_value[0]   <= stash_value;
      for (int i = 1; i < STASH_RECORD; i++) begin
        record_session[i] <= record_session[i-1];
        record_value[i]   <= record_value[i-1];
      end
    end
  end

  // D3: stash search
  // We search one cycle ahead of D4, so the write that D4 makes in this cycle
  // counts as the newest entry and pushes the oldest one out. Both flags for
  // that write come from registers to keep this path short.
  logic                    stash_write_4;
  logic                    same_session_4;
  logic                    newest_hit;
  logic [STASH_RECORD-1:0] record_hit;
  logic [STASH_RECORD-1:0] record_select;
  logic                    record_miss;
  logic [31:0]             stash_found;

  always_comb begin
    for (int i = 0; i < STASH_RECORD; i++) begin
      record_hit[i] = record_valid[i] && record_session[i] == session_3;
    end
    if (stash_write_4) begin
      record_hit[STASH_RECORD-1] = 1'b0;
    end
  end

  assign newest_hit = stash_write_4 && same_session_4;

  always_comb begin
    for (int i = 0; i < STASH_RECORD; i++) begin
      record_select[i] = record_hit[i] && !newest_hit;
      for (int k = 0; k < i; k++) begin
        if (record_hit[k]) begin
          record_select[i] = 1'b0;
        end
      end
    end
    record_miss = !newest_hit && record_hit == '0;
  end

  always_comb begin
    stash_found = {32{newest_hit}} & stash_value;
    stash_found = stash_found | ({32{record_miss}} & stash_3);
    for (int i = 0; i < STASH_RECORD; i++) begin
      stash_found = stash_found | ({32{record_select[i]}} & record_value[i]);
    end
  end

  // D4: ring access and stash write
  logic        valid_4;
  logic [1:0]  kind_4;
  logic [6:0]  session_4;
  logic [31:0] seq_4;
  logic [31:0] stash_4;
  logic        use_stash_4;
  logic        clear_half_4;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_4       <= 1'b0;
      stash_write_4 <= 1'b0;
    end
    else begin
      valid_4       <= valid_3;
      stash_write_4 <= valid_3 && ((kind_3 == KIND_PASS && !seq_3[0]) || kind_3 == KIND_CLEAR);
    end
  end

  // The message entering D3 meets the one entering D4 on the same edge.
  always_ff @(posedge clk) begin
    same_session_4 <= session_2 == session_3;
  end

  always_ff @(posedge clk) begin
    if (valid_3) begin
      kind_4       <= kind_3;
      session_4    <= session_3;
      seq_4        <= seq_3;
      stash_4      <= stash_found;
      use_stash_4  <= use_stash_3;
      clear_half_4 <= clear_half_3;
    end
  end

  logic pass_4;
  logic check_4;
  logic clear_4;

  assign pass_4  = valid_4 && kind_4 == KIND_PASS;
  assign check_4 = valid_4 && kind_4 == KIND_CHECK;
  assign clear_4 = valid_4 && kind_4 == KIND_CLEAR;

  assign stash_write   = stash_write_4;
  assign stash_session = session_4;
  assign stash_value   = clear_4 ? 32'h0 : crc;

  // Ring of four macros: pair j = seq[3:1] sits in macro j mod 4 at {session, j >> 2}
  logic [3:0]  ring_enable;
  logic        ring_write;
  logic [7:0]  ring_address;
  logic [63:0] ring_write_data;
  logic [63:0] ring_read_data [4];

  always_comb begin
    ring_enable = 4'b0000;
    if (clear_4) begin
      ring_enable = 4'b1111;
    end
    else if ((pass_4 && seq_4[0]) || (check_4 && !use_stash_4)) begin
      ring_enable[seq_4[2:1]] = 1'b1;
    end
  end

  assign ring_write      = !check_4;
  assign ring_address    = clear_4 ? {session_4, clear_half_4} : {session_4, seq_4[3]};
  assign ring_write_data = clear_4 ? 64'h0 : {crc, stash_4};

  for (genvar m = 0; m < 4; m++) begin : g_ring
    isv_ram_sp_256x64 u_ram (
      .clk          (clk),
      .enable       (ring_enable[m]),
      .write_enable (ring_write),
      .address      (ring_address),
      .write_data   (ring_write_data),
      .read_data    (ring_read_data[m])
    );
  end

  // D5: compare
  logic        check_5;
  logic [6:0]  session_5;
  logic [31:0] seq_5;
  logic [31:0] stash_5;
  logic        use_stash_5;
  logic [31:0] crc_5;
  logic [63:0] pair_5;
  logic [31:0] expected_5;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_5 <= 1'b0;
    end
    else begin
      check_5 <= check_4;
    end
  end

  always_ff @(posedge clk) begin
    if (check_4) begin
      session_5   <= session_4;
      seq_5       <= seq_4;
      stash_5     <= stash_4;
      use_stash_5 <= use_stash_4;
      crc_5       <= crc;
    end
  end

  assign pair_5     = ring_read_data[seq_5[2:1]];
  assign expected_5 = use_stash_5 ? stash_5 : (seq_5[0] ? pair_5[63:32] : pair_5[31:0]);

  assign check_done    = check_5;
  assign check_match   = expected_5 == crc_5;
  assign check_session = session_5;
  assign check_seq     = seq_5;

endmodule
