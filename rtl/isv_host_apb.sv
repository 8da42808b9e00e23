// APB side of the host interface, in the pclk domain.
// Every access is decided on the edge that ends its setup phase, so that
// apb_prdata and apb_pslverr come from flops, and a write takes effect on the
// edge that ends its access phase. A command write holds its fields and raises
// the request, and the results are copied on the edge that sees the
// acknowledge.

module isv_host_apb (
  input  logic              pclk,
  input  logic              preset,

  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]       apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,
  output logic              apb_irq,

  output logic              request,
  output logic [2:0]        hold_op,
  output logic [6:0]        hold_session,
  output logic              hold_enable,
  output logic [31:0]       hold_seq,
  input  logic              acknowledge_synced,
  input  logic              core_ready_synced,
  input  logic              event_pending_synced,
  input  logic [31:0]       result0,
  input  logic [31:0]       result1,
  input  logic [15:0][31:0] snapshot
);

  localparam logic [31:0] ID_VALUE = 32'h4953_5601;
  localparam logic [2:0]  COMMAND_SNAPSHOT = 3'd3;

  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_STATUS      = 10'h001;
  localparam logic [9:0] WORD_IRQ_ENABLE  = 10'h002;
  localparam logic [9:0] WORD_CMD         = 10'h004;
  localparam logic [9:0] WORD_CMD_SESSION = 10'h005;
  localparam logic [9:0] WORD_CMD_SEQ     = 10'h006;
  localparam logic [9:0] WORD_RESULT0     = 10'h008;
  localparam logic [9:0] WORD_RESULT1     = 10'h009;
  localparam logic [5:0] COUNTER_BLOCK    = 6'h01;

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_START,
    COMMAND_REQUEST,
    COMMAND_RELEASE
  } command_state_t;

  command_state_t state;
  logic           busy;
  logic           cmd_error;
  logic           irq_enable;
  logic [6:0]     session_register;
  logic           enable_register;
  logic [31:0]    seq_register;
  logic [31:0]    result0_register;
  logic [31:0]    result1_register;
  logic [31:0]    counter_register [16];

  assign busy       = state != COMMAND_IDLE;
  assign apb_pready = 1'b1;

  // address decode
  logic [9:0]  word;
  logic        setup_phase;
  logic        access_phase;
  logic        is_cmd;
  logic        is_core_register;
  logic        access_error;
  logic [31:0] read_value;

  assign word             = apb_paddr[11:2];
  assign setup_phase      = apb_psel && !apb_penable;
  assign access_phase     = apb_psel && apb_penable;
  assign is_cmd           = word == WORD_CMD;
  assign is_core_register = word == WORD_RESULT0 || word == WORD_RESULT1 || word[9:4] == COUNTER_BLOCK;

  always_comb begin
    access_error = 1'b0;
    if ((is_cmd || is_core_register) && !core_ready_synced) begin
      access_error = 1'b1;
    end
    if (is_cmd && apb_pwrite && busy) begin
      access_error = 1'b1;
    end
  end

  always_comb begin
    read_value = 32'h0;
    case (word)
      WORD_ID:          read_value = ID_VALUE;
      WORD_STATUS:      read_value = {28'h0, event_pending_synced, cmd_error, busy, core_ready_synced};
      WORD_IRQ_ENABLE:  read_value = {31'h0, irq_enable};
      WORD_CMD_SESSION: read_value = {23'h0, enable_register, 1'b0, session_register};
      WORD_CMD_SEQ:     read_value = seq_register;
      WORD_RESULT0:     read_value = result0_register;
      WORD_RESULT1:     read_value = result1_register;
      default: begin
        if (word[9:4] == COUNTER_BLOCK) begin
          read_value = counter_register[word[3:0]];
        end
      end
    endcase
  end

  // setup phase: read data and error
  // The error flag resets high, so an access whose setup phase ends while
  // this side is still in reset ends with an error instead of passing
  // unnoticed.
  always_ff @(posedge pclk) begin
    if (preset) begin
      apb_prdata  <= 32'h0;
      apb_pslverr <= 1'b1;
    end
    else begin
      apb_pslverr <= setup_phase && access_error;
      if (setup_phase && !apb_pwrite && !access_error) begin
        apb_prdata <= read_value;
      end
      else begin
        apb_prdata <= 32'h0;
      end
    end
  end

  // access phase: writes
  logic write_strobe;
  logic command_write;

  assign write_strobe  = access_phase && apb_pwrite && !apb_pslverr;
  assign command_write = write_strobe && is_cmd;

  always_ff @(posedge pclk) begin
    if (preset) begin
      irq_enable       <= 1'b0;
      session_register <= 7'h0;
      enable_register  <= 1'b0;
      seq_register     <= 32'h0;
    end
    else if (write_strobe) begin
      if (word == WORD_IRQ_ENABLE) begin
        irq_enable <= apb_pwdata[0];
      end
      if (word == WORD_CMD_SESSION) begin
        session_register <= apb_pwdata[6:0];
        enable_register  <= apb_pwdata[8];
      end
      if (word == WORD_CMD_SEQ) begin
        seq_register <= apb_pwdata;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (preset) begin
      apb_irq <= 1'b0;
    end
    else begin
      apb_irq <= irq_enable && event_pending_synced;
    end
  end

  // Held command fields have no reset. A core that saw the request just
  // before the APB reset may still be taking them in.
  always_ff @(posedge pclk) begin
    if (command_write) begin
      hold_op      <= apb_pwdata[2:0];
      hold_session <= session_register;
      hold_enable  <= enable_register;
      hold_seq     <= seq_register;
    end
  end

  // Handshake. A request rises only while the acknowledge reads low, so an
  // acknowledge left over from a command before a reset is never taken as
  // the answer to a new one.
  always_ff @(posedge pclk) begin
    if (preset) begin
      state     <= COMMAND_IDLE;
      request   <= 1'b0;
      cmd_error <= 1'b0;
    end
    else begin
      case (state)
        COMMAND_IDLE: begin
          if (command_write) begin
            state     <= COMMAND_START;
            cmd_error <= 1'b0;
          end
        end
        COMMAND_START: begin
          if (!core_ready_synced) begin
            state     <= COMMAND_IDLE;
            cmd_error <= 1'b1;
          end
          else if (!acknowledge_synced) begin
            state   <= COMMAND_REQUEST;
            request <= 1'b1;
          end
        end
        COMMAND_REQUEST: begin
          if (!core_ready_synced) begin
            state     <= COMMAND_IDLE;
            request   <= 1'b0;
            cmd_error <= 1'b1;
          end
          else if (acknowledge_synced) begin
            state   <= COMMAND_RELEASE;
            request <= 1'b0;
          end
        end
        COMMAND_RELEASE: begin
          if (!acknowledge_synced || !core_ready_synced) begin
            state <= COMMAND_IDLE;
          end
        end
        default: begin
          state <= COMMAND_IDLE;
        end
      endcase
    end
  end

  // Results are copied while the core holds them behind the acknowledge.
  // They read 0 after either reset until a command fills them.
  logic result_load;

  assign result_load = state == COMMAND_REQUEST && acknowledge_synced && core_ready_synced;

  always_ff @(posedge pclk) begin
    if (preset || !core_ready_synced) begin
      result0_register <= 32'h0;
      result1_register <= 32'h0;
    end
    else if (result_load) begin
      result0_register <= result0;
      result1_register <= result1;
    end
  end

  always_ff @(posedge pclk) begin
    for (int i = 0; i < 16; i++) begin
      if (preset || !core_ready_synced) begin
        counter_register[i] <= 32'h0;
      end
      else if (result_load && hold_op == COMMAND_SNAPSHOT) begin
        counter_register[i] <= snapshot[i];
      end
    end
  end

endmodule
