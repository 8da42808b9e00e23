// Port protocol assertions of the sequence validator
module isv_assertions (
  input logic clk,
  input logic rst_n,
  input logic in_ready,
  input logic out_valid,
  input logic out_ready,
  input logic [511:0] out_data,
  input logic [6:0] out_len,
  input logic [6:0] out_session,
  input logic [31:0] out_seq,
  input logic rr_req,
  input logic [4:0] rr_tag,
  input logic [6:0] rr_session,
  input logic [31:0] rr_seq,
  input logic [31:0] rr_last,
  input logic rr_ack,
  input logic [4:0] rr_ack_tag,
  input logic pclk,
  input logic presetn,
  input logic apb_psel,
  input logic apb_penable,
  input logic apb_pready,
  input logic apb_pslverr,
  input logic apb_irq
);
  timeunit 1ns;
  timeprecision 1ps;

  // Reset history
  // We judge the outputs from the second edge after rst_n falls, because they
  // are flops with a synchronous reset and may still be high at the first.
  int core_reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) core_reset_edges <= core_reset_edges + 1;
    else core_reset_edges <= 0;
  end

  wire core_in_reset = !rst_n && core_reset_edges >= 1;
  wire rr_done = rr_req && rr_ack && rr_ack_tag == rr_tag;

  // Resend request handshake
  // Ben Cohen, SVA request/acknowledge handshake assertions, section 1.4: the
  // request is held until it is acknowledged. Our acknowledge carries a tag,
  // so an acknowledge with another tag leaves the request standing.
  ap_rr_hold: assert property (@(posedge clk) disable iff (!rst_n)
    rr_req && !rr_done |=> rr_req);

  // section 1.4, with the fields of the request held with it
  ap_rr_stable: assert property (@(posedge clk) disable iff (!rst_n)
    rr_req && !rr_done |=> $stable({rr_tag, rr_session, rr_seq, rr_last}));

  // section 1.5: the acknowledge that returns the request's transaction ID
  // completes it, and rr_req is low in the next cycle
  ap_rr_release: assert property (@(posedge clk) disable iff (!rst_n)
    rr_done |=> !rr_req);

  // The range of a request runs forward from its first number
  ap_rr_range: assert property (@(posedge clk) disable iff (!rst_n)
    rr_req |-> $signed(rr_last - rr_seq) >= 0);

  // Egress stream
  // section 1.4 again: out_valid and the beat are held until out_ready takes them
  ap_out_hold: assert property (@(posedge clk) disable iff (!rst_n)
    out_valid && !out_ready |=> out_valid);

  ap_out_stable: assert property (@(posedge clk) disable iff (!rst_n)
    out_valid && !out_ready |=> $stable({out_session, out_seq, out_len, out_data}));

  ap_out_len: assert property (@(posedge clk) disable iff (!rst_n)
    out_valid |-> out_len >= 1 && out_len <= 64);

  // Core reset
  ap_core_reset: assert property (@(posedge clk)
    core_in_reset |-> !in_ready && !out_valid && !rr_req);

  ap_core_known: assert property (@(posedge clk) disable iff (!rst_n)
    !$isunknown({in_ready, out_valid, rr_req}));

  // APB side
  ap_apb_ready: assert property (@(posedge pclk) disable iff (!presetn)
    apb_psel && apb_penable |-> apb_pready);

  ap_apb_known: assert property (@(posedge pclk) disable iff (!presetn)
    !$isunknown({apb_pready, apb_pslverr, apb_irq}));

endmodule
