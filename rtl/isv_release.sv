// Release engine: drains a held run in window order after an accept.
// Each step reads and frees one hold slot, and the message reaches stage M in
// the next cycle, so stages I and T stall while steps remain. A set-up uses the
// same steps to free its session's slots without reading them.
module isv_release (
  input  logic        clk,
  input  logic        reset,

  // run loaded as the accept or set-up leaves stage T
  input  logic        load,
  input  logic        load_run,
  input  logic [2:0]  load_start_slot,
  input  logic [3:0]  load_steps,
  input  logic [7:0]  load_mask,
  input  logic [63:0] load_pointers,
  input  logic [6:0]  load_session,
  input  logic [31:0] load_seq,
  input  logic [31:0] load_stash,

  input  logic        egress_stall,
  output logic        busy,

  // hold buffer
  output logic        read_valid,
  output logic [7:0]  read_slot,
  output logic        free_valid,
  output logic [7:0]  free_slot,

  // released message in stage M
  output logic        m_valid,
  output logic [6:0]  m_session,
  output logic [31:0] m_seq,
  output logic [31:0] m_stash
);

  logic        run;
  logic [3:0]  steps;
  logic [2:0]  window_slot;
  logic [7:0]  mask;
  logic [63:0] pointers;
  logic [6:0]  session;
  logic [31:0] seq;
  logic [31:0] stash;
  logic [7:0]  m_slot;

  logic        step;
  logic [7:0]  pointer;

  assign busy = steps != 4'd0;
  assign step = busy && !egress_stall;
  assign pointer = pointers[{window_slot, 3'd0} +: 8];

  always_ff @(posedge clk) begin
    if (reset) begin
      steps <= 4'd0;
    end else if (load) begin
      steps <= load_steps;
    end else if (step) begin
      steps <= steps - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      run <= load_run;
      window_slot <= load_start_slot;
      mask <= load_mask;
      pointers <= load_pointers;
      session <= load_session;
      seq <= load_seq;
      stash <= load_stash;
    end else if (step) begin
      window_slot <= window_slot + 3'd1;
      seq <= seq + 32'd1;
    end
  end

  // While the egress stalls we read the slot in M again, so that its data
  // stays on the RAM output.
  assign free_valid = step && mask[window_slot];
  assign free_slot = pointer;
  assign read_valid = (step && run) || (egress_stall && m_valid);
  assign read_slot = egress_stall ? m_slot : pointer;

  // released message
  always_ff @(posedge clk) begin
    if (reset) begin
      m_valid <= 1'b0;
    end else if (!egress_stall) begin
      m_valid <= step && run;
    end
  end

  always_ff @(posedge clk) begin
    if (step && run) begin
      m_session <= session;
      m_seq <= seq;
      m_stash <= stash;
      m_slot <= pointer;
    end
  end

endmodule
