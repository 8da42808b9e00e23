// Stage M merge and the egress port with its one-entry skid.
// The in-order side comes from the stage M register and the released side from
// the hold RAM output. out_ready enables the output register and the skid
// directly, and only the stall of stage M uses the registered skid state.
module isv_egress
  import isv_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // in-order side of stage M
  input  logic         inorder_pass,
  input  logic         inorder_check,
  input  logic         inorder_clear,
  input  logic [511:0] inorder_data,
  input  logic [6:0]   inorder_len,
  input  logic [6:0]   inorder_session,
  input  logic [31:0]  inorder_seq,
  input  logic [31:0]  inorder_stash,
  input  logic         inorder_use_stash,
  input  logic         inorder_clear_half,

  // released side of stage M
  input  logic         released_valid,
  input  logic [511:0] released_data,
  input  logic [6:0]   released_len,
  input  logic [6:0]   released_session,
  input  logic [31:0]  released_seq,
  input  logic [31:0]  released_stash,

  output logic         stall,

  // digest
  output logic         m_valid,
  output logic [1:0]   m_kind,
  output logic [6:0]   m_session,
  output logic [31:0]  m_seq,
  output logic [6:0]   m_len,
  output logic [511:0] m_data,
  output logic [31:0]  m_stash,
  output logic         m_use_stash,
  output logic         m_clear_half,

  // egress port
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic [6:0]   out_len,
  output logic [6:0]   out_session,
  output logic [31:0]  out_seq,
  output logic         count_egress
);

  // merge
  logic pass;

  assign pass = inorder_pass || released_valid;
  assign m_data = released_valid ? released_data : inorder_data;
  assign m_len = released_valid ? released_len : inorder_len;
  assign m_session = released_valid ? released_session : inorder_session;
  assign m_seq = released_valid ? released_seq : inorder_seq;
  assign m_stash = released_valid ? released_stash : inorder_stash;
  assign m_use_stash = !released_valid && inorder_use_stash;
  assign m_clear_half = inorder_clear_half;
  assign m_valid = (pass || inorder_check || inorder_clear) && !stall;

  always_comb begin
    m_kind = DIGEST_PASS;
    if (!released_valid && inorder_check) begin
      m_kind = DIGEST_CHECK;
    end else if (!released_valid && inorder_clear) begin
      m_kind = DIGEST_CLEAR;
    end
  end

  // output register and skid
  logic         push;
  logic         output_load;
  logic         skid_valid;
  logic [511:0] skid_data;
  logic [6:0]   skid_len;
  logic [6:0]   skid_session;
  logic [31:0]  skid_seq;

  assign stall = skid_valid;
  assign push = pass && !skid_valid;
  assign output_load = !out_valid || out_ready;
  assign count_egress = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      out_valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load && skid_valid) begin
      out_data <= skid_data;
      out_len <= skid_len;
      out_session <= skid_session;
      out_seq <= skid_seq;
    end else if (output_load && push) begin
      out_data <= m_data;
      out_len <= m_len;
      out_session <= m_session;
      out_seq <= m_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_load && push) begin
      skid_data <= m_data;
      skid_len <= m_len;
      skid_session <= m_session;
      skid_seq <= m_seq;
    end
  end

endmodule
