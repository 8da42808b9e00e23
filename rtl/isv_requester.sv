// Resend requester: the request entries, their order and the rr port.
// A request from stage T is registered for one cycle, in which we add the
// positions to the expected number, and then takes the lowest free entry.
// With no entry free it takes over the lowest open entry of its own session
// instead, and that entry's old range is forgotten. Waiting entries are
// presented oldest first, and an entry frees once it is open and its
// session's expected number has passed its last number.
module isv_requester
  import isv_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic        clk,
  input  logic        reset,

  // request from stage T
  input  logic        request_valid,
  input  logic [6:0]  request_session,
  input  logic [31:0] request_base,
  input  logic [3:0]  request_first,
  input  logic [3:0]  request_last,
  input  logic [15:0] request_need,
  input  range_t      request_range,
  output logic        tag_available,
  output logic        tag_free,

  // stage I session and the stall of stages I and T
  input  logic [6:0]  i_session,
  input  logic        stall,

  // deferred candidate
  output logic [SESSIONS-1:0] can_take,
  input  logic [6:0]  candidate_session,
  output logic        candidate_owner,

  // window advance and set-up from stage T
  input  logic        advance_valid,
  input  logic [6:0]  advance_session,
  input  logic [31:0] advance_expected,
  input  logic        cancel_valid,
  input  logic [6:0]  cancel_session,

  // request port
  output logic        rr_req,
  output logic [4:0]  rr_tag,
  output logic [6:0]  rr_session,
  output logic [31:0] rr_seq,
  output logic [31:0] rr_last,
  input  logic        rr_ack,
  input  logic [4:0]  rr_ack_tag,

  output logic        count_request,
  output logic        count_ack_error
);

  typedef enum logic [1:0] {
    ENTRY_FREE,
    ENTRY_WAITING,
    ENTRY_PRESENTED,
    ENTRY_OPEN
  } entry_state_t;

  entry_state_t state [ENTRIES];
  logic [6:0]   session [ENTRIES];
  logic [31:0]  first [ENTRIES];
  logic [31:0]  last [ENTRIES];
  logic         passed [ENTRIES];
  logic         cancelled [ENTRIES];
  // older[e] marks the entries allocated before entry e
  logic [ENTRIES-1:0] older [ENTRIES];

  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] open;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      free[e] = state[e] == ENTRY_FREE;
      waiting[e] = state[e] == ENTRY_WAITING;
      open[e] = state[e] == ENTRY_OPEN;
    end
  end

  // pending request, one cycle after stage T
  logic        pending;
  logic [6:0]  pending_session;
  logic [31:0] pending_base;
  logic [3:0]  pending_first;
  logic [3:0]  pending_last;
  logic [15:0] pending_need;
  range_t      pending_range;
  logic [31:0] pending_first_seq;
  logic [31:0] pending_last_seq;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else begin
      pending <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      pending_session <= request_session;
      pending_base <= request_base;
      pending_first <= request_first;
      pending_last <= request_last;
      pending_need <= request_need;
      pending_range <= request_range;
    end
  end

  assign pending_first_seq = pending_base + 32'(pending_first);
  assign pending_last_seq = pending_range == RANGE_RUN ? pending_base + 32'(pending_last)
                                                      : pending_base + 32'(pending_need) - 32'd1;

  // the pending request holds one free entry already
  logic [ENTRIES-1:0] free_rest;

  assign free_rest = free & (free - ENTRIES'(1));
  assign tag_free = free != '0;

  // Stage T may also take over an open entry of its own session. We register
  // the entries' session compares with stage T's session and the compare with
  // the pending request's session, so that this term starts at flops. An entry
  // allocated meanwhile is waiting, so its stale compare is never read.
  logic [ENTRIES-1:0] t_match;
  logic               pending_match;
  logic [6:0]         t_session_next;

  assign t_session_next = stall ? request_session : i_session;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      t_match[e] <= session[e] == t_session_next;
    end
    pending_match <= request_session == i_session;
  end

  logic [ENTRIES-1:0] t_own;
  logic [ENTRIES-1:0] t_own_rest;
  logic               pending_takes_own;

  assign t_own = open & t_match;
  assign pending_takes_own = pending && !tag_free && pending_match;
  assign t_own_rest = pending_takes_own ? t_own & (t_own - ENTRIES'(1)) : t_own;
  assign tag_available = (pending ? free_rest != '0 : free != '0) || t_own_rest != '0;

  // lowest free entry, or else the lowest open entry of the request's session
  logic [ENTRIES-1:0] pending_own;
  logic [ENTRIES-1:0] pending_own_rest;
  logic [ENTRIES-1:0] allocate;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      pending_own[e] = open[e] && session[e] == pending_session;
    end
  end

  assign pending_own_rest = pending_own & (pending_own - ENTRIES'(1));

  always_comb begin
    allocate = '0;
    if (pending && tag_free) begin
      allocate = free & ~free_rest;
    end else if (pending) begin
      allocate = pending_own & ~pending_own_rest;
    end
  end

  assign count_request = pending;

  // A session can take an entry while any entry is free, and otherwise only
  // when it owns an open entry. We register this for the deferred candidate,
  // which keeps the search over 128 sessions off the entries' state. The
  // candidate is checked again at issue, so the extra cycle costs nothing.
  logic [SESSIONS-1:0] owners;

  always_comb begin
    owners = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (open[e]) begin
        owners[session[e]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    can_take <= tag_free ? '1 : owners;
  end

  // open entry of the candidate, checked at issue
  logic [ENTRIES-1:0] candidate_own;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      candidate_own[e] = open[e] && session[e] == candidate_session;
    end
  end

  assign candidate_owner = candidate_own != '0;

  // window advance and set-up, registered with the request so that they meet
  // the entries in the order of stage T
  logic        advance;
  logic [6:0]  advance_session_held;
  logic [31:0] advance_expected_held;
  logic        cancel;
  logic [6:0]  cancel_session_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      advance <= 1'b0;
      cancel <= 1'b0;
    end else begin
      advance <= advance_valid;
      cancel <= cancel_valid;
    end
  end

  always_ff @(posedge clk) begin
    advance_session_held <= advance_session;
    advance_expected_held <= advance_expected;
    cancel_session_held <= cancel_session;
  end

  // oldest waiting entry
  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0]    oldest;
  logic [INDEX_BITS-1:0] oldest_index;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      oldest[e] = waiting[e] && (waiting & older[e]) == '0;
    end
  end

  always_comb begin
    oldest_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (oldest[e]) begin
        oldest_index = INDEX_BITS'(e);
      end
    end
  end

  // acknowledge
  logic acknowledge;
  logic present;

  assign acknowledge = rr_req && rr_ack && rr_ack_tag == rr_tag;
  assign count_ack_error = rr_ack && !acknowledge;
  assign present = !rr_req && waiting != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      rr_req <= 1'b0;
    end else if (acknowledge) begin
      rr_req <= 1'b0;
    end else if (present) begin
      rr_req <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (present) begin
      rr_tag <= 5'(oldest_index);
      rr_session <= session[oldest_index];
      rr_seq <= first[oldest_index];
      rr_last <= last[oldest_index];
    end
  end

  // entries
  logic [ENTRIES-1:0] passing;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      passing[e] = advance && session[e] == advance_session_held && $signed(advance_expected_held - last[e]) > 0;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (reset) begin
        state[e] <= ENTRY_FREE;
      end else if (allocate[e]) begin
        state[e] <= ENTRY_WAITING;
      end else begin
        unique case (state[e])
          ENTRY_WAITING: begin
            if (present && oldest[e]) begin
              state[e] <= ENTRY_PRESENTED;
            end else if (cancel && session[e] == cancel_session_held) begin
              state[e] <= ENTRY_FREE;
            end
          end
          ENTRY_PRESENTED: begin
            if (acknowledge && rr_tag == 5'(e)) begin
              state[e] <= cancelled[e] ? ENTRY_FREE : ENTRY_OPEN;
            end
          end
          ENTRY_OPEN: begin
            if (cancel && session[e] == cancel_session_held) begin
              state[e] <= ENTRY_FREE;
            end else if (passed[e] || passing[e]) begin
              state[e] <= ENTRY_FREE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate[e]) begin
        session[e] <= pending_session;
        first[e] <= pending_first_seq;
        last[e] <= pending_last_seq;
        passed[e] <= 1'b0;
        cancelled[e] <= 1'b0;
        older[e] <= ~allocate;
      end else begin
        if (passing[e]) begin
          passed[e] <= 1'b1;
        end
        if (cancel && session[e] == cancel_session_held) begin
          cancelled[e] <= 1'b1;
        end
        older[e] <= older[e] & ~allocate;
      end
    end
  end

endmodule
