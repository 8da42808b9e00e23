// Ingress port, skid buffer and the stage I register.
// Beats enter stage I straight from the port, or from the two-entry skid buffer
// once I has held. The transactions of the tracker (set-up, status, deferred
// request) take stage I ahead of beats. We keep the session enable bits here
// and merge the write of a set-up in T into the lookup of stage I.
module isv_ingress
  import isv_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // ingress port
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic [6:0]   in_len,
  input  logic [6:0]   in_session,
  input  logic [31:0]  in_seq,
  input  logic         in_posdup,

  // tracker transactions
  input  logic         transaction_valid,
  input  kind_t        transaction_kind,
  input  logic [6:0]   transaction_session,
  input  logic [31:0]  transaction_seq,
  input  logic         transaction_enable,
  input  logic         transaction_half,
  output logic         transaction_taken,

  // stage I holds its content
  input  logic         stall,

  // session enable written by a set-up in T
  input  logic         enable_write,
  input  logic [6:0]   enable_session,
  input  logic         enable_value,

  // stage I
  output logic         i_valid,
  output kind_t        i_kind,
  output logic [6:0]   i_session,
  output logic [31:0]  i_seq,
  output logic [6:0]   i_len,
  output logic         i_posdup,
  output logic         i_length_ok,
  output logic         i_enable,
  output logic         i_half,
  output logic [511:0] i_data,
  output logic         i_enabled
);

  // skid buffer
  logic [1:0]   skid_count;
  logic [511:0] skid_data [2];
  logic [6:0]   skid_len [2];
  logic [6:0]   skid_session [2];
  logic [31:0]  skid_seq [2];
  logic         skid_posdup [2];

  logic [127:0] enabled;

  // source selection
  logic port_take;
  logic load;
  logic skid_pop;
  logic port_direct;
  logic skid_push;
  logic [1:0] skid_count_next;

  assign port_take = in_valid && in_ready;
  assign load = !stall;
  assign transaction_taken = load && transaction_valid;
  assign skid_pop = load && !transaction_valid && skid_count != 2'd0;
  assign port_direct = load && !transaction_valid && skid_count == 2'd0 && port_take;
  assign skid_push = port_take && !port_direct;
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  // in_ready is a flop, so the beat that arrives in the cycle before it falls
  // takes the second entry
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      in_ready <= skid_count_next <= 2'd1;
    end
  end

  // skid entries, entry 0 is the head
  always_ff @(posedge clk) begin
    if (skid_pop && skid_count == 2'd2) begin
      skid_data[0] <= skid_data[1];
      skid_len[0] <= skid_len[1];
      skid_session[0] <= skid_session[1];
      skid_seq[0] <= skid_seq[1];
      skid_posdup[0] <= skid_posdup[1];
    end else if (skid_push && skid_count_next == 2'd1) begin
      skid_data[0] <= in_data;
      skid_len[0] <= in_len;
      skid_session[0] <= in_session;
      skid_seq[0] <= in_seq;
      skid_posdup[0] <= in_posdup;
    end
    if (skid_push && skid_count_next == 2'd2) begin
      skid_data[1] <= in_data;
      skid_len[1] <= in_len;
      skid_session[1] <= in_session;
      skid_seq[1] <= in_seq;
      skid_posdup[1] <= in_posdup;
    end
  end

  // beat for stage I
  logic [511:0] beat_data;
  logic [6:0]   beat_len;
  logic [6:0]   beat_session;
  logic [31:0]  beat_seq;
  logic         beat_posdup;

  assign beat_data = skid_pop ? skid_data[0] : in_data;
  assign beat_len = skid_pop ? skid_len[0] : in_len;
  assign beat_session = skid_pop ? skid_session[0] : in_session;
  assign beat_seq = skid_pop ? skid_seq[0] : in_seq;
  assign beat_posdup = skid_pop ? skid_posdup[0] : in_posdup;

  // stage I register
  always_ff @(posedge clk) begin
    if (reset) begin
      i_valid <= 1'b0;
    end else if (load) begin
      i_valid <= transaction_valid || skid_pop || port_direct;
    end
  end

  always_ff @(posedge clk) begin
    if (transaction_taken) begin
      i_kind <= transaction_kind;
      i_session <= transaction_session;
      i_seq <= transaction_seq;
      i_enable <= transaction_enable;
      i_half <= transaction_half;
      i_len <= 7'd0;
      i_posdup <= 1'b0;
      i_length_ok <= 1'b0;
    end else if (skid_pop || port_direct) begin
      i_kind <= KIND_MESSAGE;
      i_session <= beat_session;
      i_seq <= beat_seq;
      i_enable <= 1'b0;
      i_half <= 1'b0;
      i_len <= beat_len;
      i_posdup <= beat_posdup;
      i_length_ok <= beat_len != 7'd0 && beat_len <= 7'd64;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop || port_direct) begin
      i_data <= beat_data;
    end
  end

  // session enables
  always_ff @(posedge clk) begin
    if (reset) begin
      enabled <= '0;
    end else if (enable_write) begin
      enabled[enable_session] <= enable_value;
    end
  end

  assign i_enabled = (enable_write && enable_session == i_session) ? enable_value : enabled[i_session];

endmodule
