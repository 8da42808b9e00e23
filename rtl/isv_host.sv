// Host interface: APB registers in the pclk domain, counters, event FIFO and
// command engine in the core domain, joined by a four-phase request and
// acknowledge handshake. Command fields and results are held in registers
// while their qualifier crosses through a two-flop synchronizer.

module isv_host (
  input  logic        pclk,
  input  logic        preset,
  input  logic        clk,
  input  logic        reset,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  output logic        cmd_valid,
  output logic [2:0]  cmd_op,
  output logic [6:0]  cmd_session,
  output logic        cmd_enable,
  output logic [31:0] cmd_seq,
  input  logic        cmd_done,
  input  logic [31:0] cmd_result0,
  input  logic [31:0] cmd_result1,

  input  logic [15:0] count_increment,
  input  logic        event_a_valid,
  input  logic [2:0]  event_a_code,
  input  logic [6:0]  event_a_session,
  input  logic [31:0] event_a_seq,
  input  logic        event_b_valid,
  input  logic [2:0]  event_b_code,
  input  logic [6:0]  event_b_session,
  input  logic [31:0] event_b_seq
);

  // pclk to clk
  logic        request;
  logic        request_synced;
  logic [2:0]  hold_op;
  logic [6:0]  hold_session;
  logic        hold_enable;
  logic [31:0] hold_seq;

  // clk to pclk
  logic              acknowledge;
  logic              core_ready;
  logic              event_pending;
  logic              acknowledge_synced;
  logic              core_ready_synced;
  logic              event_pending_synced;
  logic [31:0]       result0;
  logic [31:0]       result1;
  logic [15:0][31:0] snapshot;

  isv_host_apb u_apb (
    .pclk                 (pclk),
    .preset               (preset),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .apb_irq              (apb_irq),
    .request              (request),
    .hold_op              (hold_op),
    .hold_session         (hold_session),
    .hold_enable          (hold_enable),
    .hold_seq             (hold_seq),
    .acknowledge_synced   (acknowledge_synced),
    .core_ready_synced    (core_ready_synced),
    .event_pending_synced (event_pending_synced),
    .result0              (result0),
    .result1              (result1),
    .snapshot             (snapshot)
  );

  // The synchronizers have no reset. Each side's reset must leave the other
  // side's view of its flags intact, and the flags themselves are cleared by
  // their own domain's reset.
  isv_sync #(.WIDTH(1)) u_sync_request (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (request),
    .q       (request_synced)
  );

  isv_sync #(.WIDTH(3)) u_sync_status (
    .clk     (pclk),
    .reset_n (1'b1),
    .d       ({acknowledge, core_ready, event_pending}),
    .q       ({acknowledge_synced, core_ready_synced, event_pending_synced})
  );

  isv_host_core u_core (
    .clk             (clk),
    .reset           (reset),
    .request_synced  (request_synced),
    .hold_op         (hold_op),
    .hold_session    (hold_session),
    .hold_enable     (hold_enable),
    .hold_seq        (hold_seq),
    .acknowledge     (acknowledge),
    .core_ready      (core_ready),
    .event_pending   (event_pending),
    .result0         (result0),
    .result1         (result1),
    .snapshot        (snapshot),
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
