// Macaque-ISV, inbound session sequence validator
module isv
  import isv_pkg::*;
#(
  parameter int RESEND_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // ingress
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic [6:0]   in_len,
  input  logic [6:0]   in_session,
  input  logic [31:0]  in_seq,
  input  logic         in_posdup,

  // egress
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic [6:0]   out_len,
  output logic [6:0]   out_session,
  output logic [31:0]  out_seq,

  // resend requests
  output logic         rr_req,
  output logic [4:0]   rr_tag,
  output logic [6:0]   rr_session,
  output logic [31:0]  rr_seq,
  output logic [31:0]  rr_last,
  input  logic         rr_ack,
  input  logic [4:0]   rr_ack_tag,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // test
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // The chains are stitched into the layout, so the RTL only declares the ports.
  assign scan_out = '0;

  // resets
  logic reset;
  logic preset;

  isv_reset_sync u_core_reset (
    .clk           (clk),
    .async_reset_n (rst_n),
    .test_mode     (test_mode),
    .reset         (reset)
  );

  isv_reset_sync u_apb_reset (
    .clk           (pclk),
    .async_reset_n (presetn),
    .test_mode     (test_mode),
    .reset         (preset)
  );

  // stage I
  logic         i_valid;
  kind_t        i_kind;
  logic [6:0]   i_session;
  logic [31:0]  i_seq;
  logic [6:0]   i_len;
  logic         i_posdup;
  logic         i_length_ok;
  logic         i_enable;
  logic         i_half;
  logic [511:0] i_data;
  logic         i_enabled;

  logic         transaction_valid;
  kind_t        transaction_kind;
  logic [6:0]   transaction_session;
  logic [31:0]  transaction_seq;
  logic         transaction_enable;
  logic         transaction_half;
  logic         transaction_taken;
  logic         enable_write;
  logic [6:0]   enable_session;
  logic         enable_value;

  // stalls
  logic         release_busy;
  logic         egress_stall;
  logic         stall;

  assign stall = release_busy || egress_stall;

  isv_ingress u_ingress (
    .clk                 (clk),
    .reset               (reset),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_data             (in_data),
    .in_len              (in_len),
    .in_session          (in_session),
    .in_seq              (in_seq),
    .in_posdup           (in_posdup),
    .transaction_valid   (transaction_valid),
    .transaction_kind    (transaction_kind),
    .transaction_session (transaction_session),
    .transaction_seq     (transaction_seq),
    .transaction_enable  (transaction_enable),
    .transaction_half    (transaction_half),
    .transaction_taken   (transaction_taken),
    .stall               (stall),
    .enable_write        (enable_write),
    .enable_session      (enable_session),
    .enable_value        (enable_value),
    .i_valid             (i_valid),
    .i_kind              (i_kind),
    .i_session           (i_session),
    .i_seq               (i_seq),
    .i_len               (i_len),
    .i_posdup            (i_posdup),
    .i_length_ok         (i_length_ok),
    .i_enable            (i_enable),
    .i_half              (i_half),
    .i_data              (i_data),
    .i_enabled           (i_enabled)
  );

  // tracker
  logic [63:0]  t_pointers;
  logic         slot_available;
  logic [7:0]   slot_head;
  logic         slot_take;
  logic         t_hold;
  logic [6:0]   t_session;
  logic [2:0]   t_window_slot;
  logic [7:0]   t_slot;
  logic         m_hold;
  logic [6:0]   m_session;
  logic [2:0]   m_window_slot;
  logic [7:0]   m_slot;
  logic [6:0]   m_len;

  logic         release_load;
  logic         release_run;
  logic [2:0]   release_start_slot;
  logic [3:0]   release_steps;
  logic [7:0]   release_mask;
  logic [63:0]  release_pointers;
  logic [6:0]   release_session;
  logic [31:0]  release_seq;
  logic [31:0]  release_stash;

  logic         tag_available;
  logic         tag_free;
  logic [SESSIONS-1:0] can_take;
  logic [6:0]   candidate_session;
  logic         candidate_owner;
  logic         request_valid;
  logic [6:0]   request_session;
  logic [31:0]  request_base;
  logic [3:0]   request_first;
  logic [3:0]   request_last;
  logic [15:0]  request_need;
  range_t       request_range;
  logic         advance_valid;
  logic [6:0]   advance_session;
  logic [31:0]  advance_expected;
  logic         cancel_valid;
  logic [6:0]   cancel_session;

  logic         m_pass;
  logic         m_check;
  logic         m_clear;
  logic [31:0]  m_seq;
  logic [31:0]  m_stash;
  logic         m_use_stash;
  logic         m_clear_half;

  logic         released_valid;
  logic [6:0]   released_session;
  logic [31:0]  released_seq;
  logic [31:0]  released_stash;

  logic         stash_write;
  logic [6:0]   stash_session;
  logic [31:0]  stash_value;
  logic         check_done;
  logic         check_match;
  logic [6:0]   check_session;
  logic [31:0]  check_seq;

  logic         cmd_valid;
  logic [2:0]   cmd_op;
  logic [6:0]   cmd_session;
  logic         cmd_enable;
  logic [31:0]  cmd_seq;
  logic         cmd_done;
  logic [31:0]  cmd_result0;
  logic [31:0]  cmd_result1;

  logic         count_request;
  logic         count_ack_error;
  logic         count_egress;
  logic [15:0]  count_increment;
  logic         event_a_valid;
  logic [2:0]   event_a_code;
  logic [6:0]   event_a_session;
  logic [31:0]  event_a_seq;
  logic         event_b_valid;
  logic [2:0]   event_b_code;
  logic [6:0]   event_b_session;
  logic [31:0]  event_b_seq;

  isv_tracker u_tracker (
    .clk                 (clk),
    .reset               (reset),
    .i_valid             (i_valid),
    .i_kind              (i_kind),
    .i_session           (i_session),
    .i_seq               (i_seq),
    .i_len               (i_len),
    .i_posdup            (i_posdup),
    .i_length_ok         (i_length_ok),
    .i_enable            (i_enable),
    .i_half              (i_half),
    .i_enabled           (i_enabled),
    .transaction_valid   (transaction_valid),
    .transaction_kind    (transaction_kind),
    .transaction_session (transaction_session),
    .transaction_seq     (transaction_seq),
    .transaction_enable  (transaction_enable),
    .transaction_half    (transaction_half),
    .transaction_taken   (transaction_taken),
    .enable_write        (enable_write),
    .enable_session      (enable_session),
    .enable_value        (enable_value),
    .release_busy        (release_busy),
    .egress_stall        (egress_stall),
    .t_pointers          (t_pointers),
    .slot_available      (slot_available),
    .slot_head           (slot_head),
    .slot_take           (slot_take),
    .t_hold              (t_hold),
    .t_session_out       (t_session),
    .t_window_slot       (t_window_slot),
    .t_slot              (t_slot),
    .m_hold              (m_hold),
    .m_session           (m_session),
    .m_window_slot       (m_window_slot),
    .m_slot              (m_slot),
    .m_len               (m_len),
    .release_load        (release_load),
    .release_run         (release_run),
    .release_start_slot  (release_start_slot),
    .release_steps       (release_steps),
    .release_mask        (release_mask),
    .release_pointers    (release_pointers),
    .release_session     (release_session),
    .release_seq         (release_seq),
    .release_stash       (release_stash),
    .tag_available       (tag_available),
    .tag_free            (tag_free),
    .can_take            (can_take),
    .candidate_session   (candidate_session),
    .candidate_owner     (candidate_owner),
    .request_valid       (request_valid),
    .request_session     (request_session),
    .request_base        (request_base),
    .request_first       (request_first),
    .request_last        (request_last),
    .request_need        (request_need),
    .request_range       (request_range),
    .advance_valid       (advance_valid),
    .advance_session     (advance_session),
    .advance_expected    (advance_expected),
    .cancel_valid        (cancel_valid),
    .cancel_session      (cancel_session),
    .m_pass              (m_pass),
    .m_check             (m_check),
    .m_clear             (m_clear),
    .m_seq               (m_seq),
    .m_stash             (m_stash),
    .m_use_stash         (m_use_stash),
    .m_clear_half        (m_clear_half),
    .released_valid      (released_valid),
    .released_session    (released_session),
    .released_seq        (released_seq),
    .stash_write         (stash_write),
    .stash_session       (stash_session),
    .stash_value         (stash_value),
    .check_done          (check_done),
    .check_match         (check_match),
    .check_session       (check_session),
    .check_seq           (check_seq),
    .cmd_valid           (cmd_valid),
    .cmd_op              (cmd_op),
    .cmd_session         (cmd_session),
    .cmd_enable          (cmd_enable),
    .cmd_seq             (cmd_seq),
    .cmd_done            (cmd_done),
    .cmd_result0         (cmd_result0),
    .cmd_result1         (cmd_result1),
    .count_request       (count_request),
    .count_ack_error     (count_ack_error),
    .count_egress        (count_egress),
    .count_increment     (count_increment),
    .event_a_valid       (event_a_valid),
    .event_a_code        (event_a_code),
    .event_a_session     (event_a_session),
    .event_a_seq         (event_a_seq),
    .event_b_valid       (event_b_valid),
    .event_b_code        (event_b_code),
    .event_b_session     (event_b_session),
    .event_b_seq         (event_b_seq)
  );

  // hold buffer
  logic [511:0] m_data;
  logic         hold_read_valid;
  logic [7:0]   hold_read_slot;
  logic         hold_free_valid;
  logic [7:0]   hold_free_slot;
  logic [511:0] hold_read_data;
  logic [6:0]   hold_read_len;

  isv_hold u_hold (
    .clk            (clk),
    .reset          (reset),
    .i_data         (i_data),
    .t_load         (!stall),
    .m_load         (!stall),
    .m_data         (m_data),
    .i_valid        (i_valid),
    .i_session      (i_session),
    .t_hold         (t_hold),
    .t_session      (t_session),
    .t_window_slot  (t_window_slot),
    .t_slot         (t_slot),
    .t_pointers     (t_pointers),
    .m_hold         (m_hold),
    .m_session      (m_session),
    .m_window_slot  (m_window_slot),
    .m_slot         (m_slot),
    .m_len          (m_len),
    .slot_available (slot_available),
    .slot_head      (slot_head),
    .slot_take      (slot_take),
    .read_valid     (hold_read_valid),
    .read_slot      (hold_read_slot),
    .free_valid     (hold_free_valid),
    .free_slot      (hold_free_slot),
    .read_data      (hold_read_data),
    .read_len       (hold_read_len)
  );

  // release engine
  isv_release u_release (
    .clk             (clk),
    .reset           (reset),
    .load            (release_load),
    .load_run        (release_run),
    .load_start_slot (release_start_slot),
    .load_steps      (release_steps),
    .load_mask       (release_mask),
    .load_pointers   (release_pointers),
    .load_session    (release_session),
    .load_seq        (release_seq),
    .load_stash      (release_stash),
    .egress_stall    (egress_stall),
    .busy            (release_busy),
    .read_valid      (hold_read_valid),
    .read_slot       (hold_read_slot),
    .free_valid      (hold_free_valid),
    .free_slot       (hold_free_slot),
    .m_valid         (released_valid),
    .m_session       (released_session),
    .m_seq           (released_seq),
    .m_stash         (released_stash)
  );

  // resend requester
  isv_requester #(
    .ENTRIES (RESEND_ENTRIES)
  ) u_requester (
    .clk               (clk),
    .reset             (reset),
    .request_valid     (request_valid),
    .request_session   (request_session),
    .request_base      (request_base),
    .request_first     (request_first),
    .request_last      (request_last),
    .request_need      (request_need),
    .request_range     (request_range),
    .tag_available     (tag_available),
    .tag_free          (tag_free),
    .i_session         (i_session),
    .stall             (stall),
    .can_take          (can_take),
    .candidate_session (candidate_session),
    .candidate_owner   (candidate_owner),
    .advance_valid     (advance_valid),
    .advance_session   (advance_session),
    .advance_expected  (advance_expected),
    .cancel_valid      (cancel_valid),
    .cancel_session    (cancel_session),
    .rr_req            (rr_req),
    .rr_tag            (rr_tag),
    .rr_session        (rr_session),
    .rr_seq            (rr_seq),
    .rr_last           (rr_last),
    .rr_ack            (rr_ack),
    .rr_ack_tag        (rr_ack_tag),
    .count_request     (count_request),
    .count_ack_error   (count_ack_error)
  );

  // merge and egress
  logic         digest_valid;
  logic [1:0]   digest_kind;
  logic [6:0]   digest_session;
  logic [31:0]  digest_seq;
  logic [6:0]   digest_len;
  logic [511:0] digest_data;
  logic [31:0]  digest_stash;
  logic         digest_use_stash;
  logic         digest_clear_half;

  isv_egress u_egress (
    .clk                (clk),
    .reset              (reset),
    .inorder_pass       (m_pass),
    .inorder_check      (m_check),
    .inorder_clear      (m_clear),
    .inorder_data       (m_data),
    .inorder_len        (m_len),
    .inorder_session    (m_session),
    .inorder_seq        (m_seq),
    .inorder_stash      (m_stash),
    .inorder_use_stash  (m_use_stash),
    .inorder_clear_half (m_clear_half),
    .released_valid     (released_valid),
    .released_data      (hold_read_data),
    .released_len       (hold_read_len),
    .released_session   (released_session),
    .released_seq       (released_seq),
    .released_stash     (released_stash),
    .stall              (egress_stall),
    .m_valid            (digest_valid),
    .m_kind             (digest_kind),
    .m_session          (digest_session),
    .m_seq              (digest_seq),
    .m_len              (digest_len),
    .m_data             (digest_data),
    .m_stash            (digest_stash),
    .m_use_stash        (digest_use_stash),
    .m_clear_half       (digest_clear_half),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .out_len            (out_len),
    .out_session        (out_session),
    .out_seq            (out_seq),
    .count_egress       (count_egress)
  );

  // digest
  isv_digest #(
    .STASH_RECORD (STASH_RECORD)
  ) u_digest (
    .clk           (clk),
    .reset         (reset),
    .m_valid       (digest_valid),
    .m_kind        (digest_kind),
    .m_session     (digest_session),
    .m_seq         (digest_seq),
    .m_len         (digest_len),
    .m_data        (digest_data),
    .m_stash       (digest_stash),
    .m_use_stash   (digest_use_stash),
    .m_clear_half  (digest_clear_half),
    .stash_write   (stash_write),
    .stash_session (stash_session),
    .stash_value   (stash_value),
    .check_done    (check_done),
    .check_match   (check_match),
    .check_session (check_session),
    .check_seq     (check_seq)
  );

  // host interface
  isv_host u_host (
    .pclk            (pclk),
    .preset          (preset),
    .clk             (clk),
    .reset           (reset),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_session     (cmd_session),
    .cmd_enable      (cmd_enable),
    .cmd_seq         (cmd_seq),
    .cmd_done        (cmd_done),
    .cmd_result0     (cmd_result0),
    .cmd_result1     (cmd_result1),
    .count_increment (count_increment),
    .event_a_valid   (event_a_valid),
    .event_a_code    (event_a_code),
    .event_a_session (event_a_session),
    .event_a_seq     (event_a_seq),
    .event_b_valid   (event_b_valid),
    .event_b_code    (event_b_code),
    .event_b_session (event_b_session),
    .event_b_seq     (event_b_seq)
  );

endmodule
