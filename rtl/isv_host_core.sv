// Core-domain side of the host interface.
// It takes a command when the synchronized request rises, serves SNAPSHOT
// and POP_EVENT itself, passes SETUP and STATUS to the pipeline, and holds
// the results behind the acknowledge until the request falls. A command
// whose request falls before it finishes completes without an acknowledge.

module isv_host_core (
  input  logic              clk,
  input  logic              reset,

  input  logic              request_synced,
  input  logic [2:0]        hold_op,
  input  logic [6:0]        hold_session,
  input  logic              hold_enable,
  input  logic [31:0]       hold_seq,
  output logic              acknowledge,
  output logic              core_ready,
  output logic              event_pending,
  output logic [31:0]       result0,
  output logic [31:0]       result1,
  output logic [15:0][31:0] snapshot,

  output logic              cmd_valid,
  output logic [2:0]        cmd_op,
  output logic [6:0]        cmd_session,
  output logic              cmd_enable,
  output logic [31:0]       cmd_seq,
  input  logic              cmd_done,
  input  logic [31:0]       cmd_result0,
  input  logic [31:0]       cmd_result1,

  input  logic [15:0]       count_increment,
  input  logic              event_a_valid,
  input  logic [2:0]        event_a_code,
  input  logic [6:0]        event_a_session,
  input  logic [31:0]       event_a_seq,
  input  logic              event_b_valid,
  input  logic [2:0]        event_b_code,
  input  logic [6:0]        event_b_session,
  input  logic [31:0]       event_b_seq
);

  localparam logic [2:0] COMMAND_SETUP     = 3'd1;
  localparam logic [2:0] COMMAND_STATUS    = 3'd2;
  localparam logic [2:0] COMMAND_SNAPSHOT  = 3'd3;
  localparam logic [2:0] COMMAND_POP_EVENT = 3'd4;

  localparam int COUNT_EVENT_OVERFLOW = 13;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_EXECUTE,
    ENGINE_WAIT,
    ENGINE_ACKNOWLEDGE
  } engine_state_t;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_ready <= 1'b0;
    end
    else begin
      core_ready <= 1'b1;
    end
  end

  // input registers
  logic [15:0] increment;
  logic        first_valid;
  logic        second_valid;
  logic [41:0] first_entry;
  logic [41:0] second_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      increment    <= 16'h0;
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end
    else begin
      increment    <= count_increment;
      first_valid  <= event_a_valid;
      second_valid <= event_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (event_a_valid) begin
      first_entry <= {event_a_code, event_a_session, event_a_seq};
    end
    if (event_b_valid) begin
      second_entry <= {event_b_code, event_b_session, event_b_seq};
    end
  end

  // event FIFO
  logic        pop;
  logic [41:0] head;
  logic        head_valid;
  logic [1:0]  lost;

  isv_event_fifo u_fifo (
    .clk          (clk),
    .reset        (reset),
    .first_valid  (first_valid),
    .first_entry  (first_entry),
    .second_valid (second_valid),
    .second_entry (second_entry),
    .pop          (pop),
    .head         (head),
    .head_valid   (head_valid),
    .pending      (event_pending),
    .lost         (lost)
  );

  // Counters. The FIFO counts its own overflows, so count_increment[13] is
  // not used.
  logic [31:0] counters [16];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (reset) begin
        counters[i] <= 32'h0;
      end
      else if (i == COUNT_EVENT_OVERFLOW) begin
        if (lost != 2'd0) begin
          counters[i] <= counters[i] + 32'(lost);
        end
      end
      else if (increment[i]) begin
        counters[i] <= counters[i] + 32'd1;
      end
    end
  end

  // command engine
  engine_state_t state;
  logic          cancelled;

  assign pop = state == ENGINE_EXECUTE && request_synced && cmd_op == COMMAND_POP_EVENT;

  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= ENGINE_IDLE;
      acknowledge <= 1'b0;
      cmd_valid   <= 1'b0;
      cancelled   <= 1'b0;
    end
    else begin
      cmd_valid <= 1'b0;
      case (state)
        ENGINE_IDLE: begin
          if (request_synced) begin
            state <= ENGINE_EXECUTE;
          end
        end
        ENGINE_EXECUTE: begin
          if (!request_synced) begin
            state <= ENGINE_IDLE;
          end
          else if (cmd_op == COMMAND_SETUP || cmd_op == COMMAND_STATUS) begin
            state     <= ENGINE_WAIT;
            cmd_valid <= 1'b1;
            cancelled <= 1'b0;
          end
          else begin
            state       <= ENGINE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        ENGINE_WAIT: begin
          if (!request_synced) begin
            cancelled <= 1'b1;
          end
          if (cmd_done) begin
            if (cancelled || !request_synced) begin
              state <= ENGINE_IDLE;
            end
            else begin
              state       <= ENGINE_ACKNOWLEDGE;
              acknowledge <= 1'b1;
            end
          end
        end
        ENGINE_ACKNOWLEDGE: begin
          if (!request_synced) begin
            state       <= ENGINE_IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // The held fields are stable once the synchronized request is seen.
  always_ff @(posedge clk) begin
    if (state == ENGINE_IDLE && request_synced) begin
      cmd_op      <= hold_op;
      cmd_session <= hold_session;
      cmd_enable  <= hold_enable;
      cmd_seq     <= hold_seq;
    end
  end

  // results
  always_ff @(posedge clk) begin
    if (state == ENGINE_WAIT && cmd_done) begin
      result0 <= cmd_result0;
      result1 <= cmd_result1;
    end
    else if (state == ENGINE_EXECUTE && request_synced) begin
      if (cmd_op == COMMAND_POP_EVENT && head_valid) begin
        result0 <= head[31:0];
        result1 <= {1'b1, 20'h0, head[41:39], 1'b0, head[38:32]};
      end
      else if (cmd_op != COMMAND_SETUP && cmd_op != COMMAND_STATUS) begin
        result0 <= 32'h0;
        result1 <= 32'h0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == ENGINE_EXECUTE && request_synced && cmd_op == COMMAND_SNAPSHOT) begin
      for (int i = 0; i < 16; i++) begin
        snapshot[i] <= counters[i];
      end
    end
  end

endmodule
