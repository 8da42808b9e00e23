// Session tracker: window flops, tracker RAM, classification and gap requests.
// A transaction reads its session's state in stage I and settles its outcome,
// the window advance and at most one gap request in its first cycle in T. Every
// per-session field is forwarded from the writers still in flight, newest
// first, and the expected number is written back to the tracker RAM in D4.
module isv_tracker
  import isv_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // stage I
  input  logic         i_valid,
  input  kind_t        i_kind,
  input  logic [6:0]   i_session,
  input  logic [31:0]  i_seq,
  input  logic [6:0]   i_len,
  input  logic         i_posdup,
  input  logic         i_length_ok,
  input  logic         i_enable,
  input  logic         i_half,
  input  logic         i_enabled,

  // transactions into stage I
  output logic         transaction_valid,
  output kind_t        transaction_kind,
  output logic [6:0]   transaction_session,
  output logic [31:0]  transaction_seq,
  output logic         transaction_enable,
  output logic         transaction_half,
  input  logic         transaction_taken,

  // session enable of a set-up
  output logic         enable_write,
  output logic [6:0]   enable_session,
  output logic         enable_value,

  // stalls
  input  logic         release_busy,
  input  logic         egress_stall,

  // hold buffer
  input  logic [63:0]  t_pointers,
  input  logic         slot_available,
  input  logic [7:0]   slot_head,
  output logic         slot_take,
  output logic         t_hold,
  output logic [6:0]   t_session_out,
  output logic [2:0]   t_window_slot,
  output logic [7:0]   t_slot,
  output logic         m_hold,
  output logic [6:0]   m_session,
  output logic [2:0]   m_window_slot,
  output logic [7:0]   m_slot,
  output logic [6:0]   m_len,

  // release engine
  output logic         release_load,
  output logic         release_run,
  output logic [2:0]   release_start_slot,
  output logic [3:0]   release_steps,
  output logic [7:0]   release_mask,
  output logic [63:0]  release_pointers,
  output logic [6:0]   release_session,
  output logic [31:0]  release_seq,
  output logic [31:0]  release_stash,

  // resend requester
  input  logic         tag_available,
  input  logic         tag_free,
  input  logic [SESSIONS-1:0] can_take,
  output logic [6:0]   candidate_session,
  input  logic         candidate_owner,
  output logic         request_valid,
  output logic [6:0]   request_session,
  output logic [31:0]  request_base,
  output logic [3:0]   request_first,
  output logic [3:0]   request_last,
  output logic [15:0]  request_need,
  output range_t       request_range,
  output logic         advance_valid,
  output logic [6:0]   advance_session,
  output logic [31:0]  advance_expected,
  output logic         cancel_valid,
  output logic [6:0]   cancel_session,

  // stage M, the in-order side of the merge
  output logic         m_pass,
  output logic         m_check,
  output logic         m_clear,
  output logic [31:0]  m_seq,
  output logic [31:0]  m_stash,
  output logic         m_use_stash,
  output logic         m_clear_half,

  // released message in M
  input  logic         released_valid,
  input  logic [6:0]   released_session,
  input  logic [31:0]  released_seq,

  // digest
  input  logic         stash_write,
  input  logic [6:0]   stash_session,
  input  logic [31:0]  stash_value,
  input  logic         check_done,
  input  logic         check_match,
  input  logic [6:0]   check_session,
  input  logic [31:0]  check_seq,

  // host commands
  input  logic         cmd_valid,
  input  logic [2:0]   cmd_op,
  input  logic [6:0]   cmd_session,
  input  logic         cmd_enable,
  input  logic [31:0]  cmd_seq,
  output logic         cmd_done,
  output logic [31:0]  cmd_result0,
  output logic [31:0]  cmd_result1,

  // counters and events
  input  logic         count_request,
  input  logic         count_ack_error,
  input  logic         count_egress,
  output logic [15:0]  count_increment,
  output logic         event_a_valid,
  output logic [2:0]   event_a_code,
  output logic [6:0]   event_a_session,
  output logic [31:0]  event_a_seq,
  output logic         event_b_valid,
  output logic [2:0]   event_b_code,
  output logic [6:0]   event_b_session,
  output logic [31:0]  event_b_seq
);

  // window of one session; occupancy is kept by position 1 to 8
  typedef struct packed {
    logic [8:1]  occupied;
    logic [8:0]  requested;
    logic [15:0] need;
    logic [15:0] covered;
    logic        redo;
    logic        waiting;
  } window_t;

  // outcome of the request rule on one candidate window
  typedef struct packed {
    logic       due;
    logic       make;
    logic [8:0] run;
    logic [3:0] first;
    logic [3:0] last;
    range_t     range;
    logic       still_due;
    logic       cover_need;
  } decision_t;

  // result of stage T that must survive a stall
  typedef struct packed {
    outcome_t    outcome;
    logic        expected_write;
    logic [31:0] expected;
    logic [31:0] stash;
    logic        use_stash;
    logic [7:0]  slot;
    logic        request;
    range_t      range;
    logic [3:0]  first;
    logic [3:0]  last;
    logic [15:0] need;
    logic [3:0]  advance;
    logic [7:0]  discard;
    logic [63:0] pointers;
  } settled_t;

  logic stall;
  logic t_load;

  assign stall = release_busy || egress_stall;
  assign t_load = !stall;

  // window flops
  logic [8:1]          occupied_flops [SESSIONS];
  logic [8:0]          requested_flops [SESSIONS];
  logic [15:0]         need_flops [SESSIONS];
  logic [15:0]         covered_flops [SESSIONS];
  logic [SESSIONS-1:0] redo_flops;
  logic [SESSIONS-1:0] waiting_flops;

  // stage T registers
  logic         t_valid;
  logic         t_settled;
  kind_t        t_kind;
  logic [6:0]   t_session;
  logic [31:0]  t_seq;
  logic [6:0]   t_len;
  logic         t_posdup;
  logic         t_length_ok;
  logic         t_enable;
  logic         t_half;
  logic         t_enabled;
  window_t      t_window;
  logic         t_select_ram;
  logic [5:0]   t_select;
  settled_t     t_keep;

  // stage M and D records
  logic         m_valid;
  kind_t        m_kind;
  outcome_t     m_outcome;
  logic [31:0]  m_seq_value;
  logic         m_expected_write;
  logic [31:0]  m_expected;
  logic         m_done;
  logic         d1_valid;
  logic         d2_valid;
  logic         d3_valid;
  logic         d4_valid;
  logic         d5_valid;
  stage_t       d1;
  stage_t       d2;
  stage_t       d3;
  stage_t       d4;
  // D5 never reads the write flag of its record
  /* verilator lint_off UNUSEDSIGNAL */
  stage_t       d5;
  /* verilator lint_on UNUSEDSIGNAL */

  // tracker RAM
  logic [63:0]  tracker_read_data;
  logic         tracker_write;
  logic [6:0]   tracker_write_address;
  logic [63:0]  tracker_write_data;
  logic [63:0]  tracker_write_mask;

  isv_ram_1r1w_128x64 u_tracker_ram (
    .clk           (clk),
    .read_enable   (i_valid),
    .read_address  (i_session),
    .read_data     (tracker_read_data),
    .write_enable  (tracker_write),
    .write_address (tracker_write_address),
    .write_data    (tracker_write_data),
    .write_mask    (tracker_write_mask)
  );

  // T result for the merges of stage I
  logic         t_first;
  settled_t     t_now;
  settled_t     t_out;
  logic         window_write;
  window_t      new_window;

  assign t_first = t_valid && !t_settled;
  assign t_out = t_settled ? t_keep : t_now;

  // The new window is written to the flops one cycle after T through this
  // register, because the flops' data inputs fan out to all sessions.
  logic         w_valid;
  logic [6:0]   w_session;
  window_t      w_window;

  always_ff @(posedge clk) begin
    if (reset) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= t_first && window_write;
    end
  end

  always_ff @(posedge clk) begin
    w_session <= t_session;
    w_window <= new_window;
  end

  always_ff @(posedge clk) begin
    if (w_valid) begin
      occupied_flops[w_session] <= w_window.occupied;
      requested_flops[w_session] <= w_window.requested;
      need_flops[w_session] <= w_window.need;
      covered_flops[w_session] <= w_window.covered;
      redo_flops[w_session] <= w_window.redo;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_flops <= '0;
    end else if (w_valid) begin
      waiting_flops[w_session] <= w_window.waiting;
    end
  end

  // ---------------------------------------------------------------------------
  // stage I: window read with T and the write-back merged, forwarding selects

  logic         merge_t;
  logic         merge_w;
  window_t      i_window;
  logic [5:0]   select_next;
  logic [5:0]   writer_match;

  assign merge_t = t_first && window_write && t_session == i_session;
  assign merge_w = w_valid && w_session == i_session;

  always_comb begin
    i_window.occupied = occupied_flops[i_session];
    i_window.requested = requested_flops[i_session];
    i_window.need = need_flops[i_session];
    i_window.covered = covered_flops[i_session];
    i_window.redo = redo_flops[i_session];
    i_window.waiting = waiting_flops[i_session];
    if (merge_t) begin
      i_window = new_window;
    end else if (merge_w) begin
      i_window = w_window;
    end
  end

  assign writer_match[0] = t_valid && t_out.expected_write && t_session == i_session;
  assign writer_match[1] = m_valid && m_expected_write && m_session == i_session;
  assign writer_match[2] = d1_valid && d1.expected_write && d1.session == i_session;
  assign writer_match[3] = d2_valid && d2.expected_write && d2.session == i_session;
  assign writer_match[4] = d3_valid && d3.expected_write && d3.session == i_session;
  assign writer_match[5] = d4_valid && d4.expected_write && d4.session == i_session;

  always_comb begin
    select_next = '0;
    for (int i = 5; i >= 0; i--) begin
      if (writer_match[i]) begin
        select_next = 6'd1 << i;
      end
    end
  end

  // stage T register
  always_ff @(posedge clk) begin
    if (reset) begin
      t_valid <= 1'b0;
      t_settled <= 1'b0;
    end else begin
      if (t_load) begin
        t_valid <= i_valid;
      end
      t_settled <= stall && t_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (t_load) begin
      t_kind <= i_kind;
      t_session <= i_session;
      t_seq <= i_seq;
      t_len <= i_len;
      t_posdup <= i_posdup;
      t_length_ok <= i_length_ok;
      t_enable <= i_enable;
      t_half <= i_half;
      t_enabled <= i_enabled;
      t_window <= i_window;
      t_select <= select_next;
      t_select_ram <= select_next == 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (t_first) begin
      t_keep <= t_now;
    end
  end

  // ---------------------------------------------------------------------------
  // stage T: expected number and distance

  logic [31:0] expected;

  always_comb begin
    expected = {32{t_select_ram}} & tracker_read_data[31:0];
    expected = expected | ({32{t_select[0]}} & m_expected);
    expected = expected | ({32{t_select[1]}} & d1.expected);
    expected = expected | ({32{t_select[2]}} & d2.expected);
    expected = expected | ({32{t_select[3]}} & d3.expected);
    expected = expected | ({32{t_select[4]}} & d4.expected);
    expected = expected | ({32{t_select[5]}} & d5.expected);
  end

  // A - B == K tested bit by bit without a borrow chain: each bit's carry in
  // must equal the carry that the bit below makes when its own sum matches.
  function automatic logic difference_is(input logic [27:0] a, input logic [27:0] b, input logic [27:0] k,
                                         input logic [27:0] width);
    logic [27:0] inverse;
    logic [27:0] carry_in;
    logic [26:0] carry_out;
    inverse = ~b;
    carry_in = a ^ inverse ^ k;
    carry_out = (a[26:0] & inverse[26:0]) | ((a[26:0] ^ inverse[26:0]) & ~k[26:0]);
    return ((carry_in ^ {carry_out, 1'b1}) & width) == 28'd0;
  endfunction

  logic [31:0] distance;
  logic [3:0]  low_distance;
  logic        low_borrow;
  logic        short_borrow;
  logic        high_equal;
  logic        high_one;
  logic        high_minus_one;
  logic        short_equal;
  logic        short_one;
  logic        distance_small;
  logic        distance_small_negative;
  logic        distance_short;
  logic        distance_zero;
  logic        distance_window;
  logic        distance_beyond;

  assign distance = t_seq - expected;
  assign low_distance = t_seq[3:0] - expected[3:0];
  assign low_borrow = t_seq[3:0] < expected[3:0];
  assign short_borrow = t_seq[14:0] < expected[14:0];
  assign high_equal = t_seq[31:4] == expected[31:4];
  assign high_one = difference_is(t_seq[31:4], expected[31:4], 28'd1, 28'hfffffff);
  assign high_minus_one = difference_is(t_seq[31:4], expected[31:4], 28'hfffffff, 28'hfffffff);
  assign short_equal = t_seq[31:15] == expected[31:15];
  assign short_one = difference_is({11'd0, t_seq[31:15]}, {11'd0, expected[31:15]}, 28'd1, 28'h001ffff);

  // distance in 0 to 15, in -16 to -1, and in 0 to 32767
  assign distance_small = low_borrow ? high_one : high_equal;
  assign distance_small_negative = low_borrow ? high_equal : high_minus_one;
  assign distance_short = short_borrow ? short_one : short_equal;
  assign distance_zero = distance_small && low_distance == 4'd0;
  assign distance_window = distance_small && low_distance != 4'd0 && low_distance <= 4'd8;
  assign distance_beyond = distance_short && !(distance_small && low_distance <= 4'd8);

  logic [8:1] position;

  always_comb begin
    for (int p = 1; p <= 8; p++) begin
      position[p] = low_distance == 4'(p);
    end
  end

  // ---------------------------------------------------------------------------
  // stage T: request rule

  // thresholds of need and covered, bit j set while the value is above j
  logic [18:0] need_above;
  logic [18:0] covered_above;

  always_comb begin
    for (int j = 0; j <= 18; j++) begin
      need_above[j] = t_window.need > 16'(j);
      covered_above[j] = t_window.covered > 16'(j);
    end
  end

  function automatic decision_t decide(input logic [8:1] occupied, input logic [8:0] requested,
                                       input logic [8:0] need_mask, input logic need_beyond,
                                       input logic covered_zero, input logic [8:0] covered_mask,
                                       input logic allowed);
    decision_t  result;
    logic [8:0] held;
    logic [8:0] below_held;
    logic [8:0] missing;
    logic       held_seen;
    logic       started;
    logic       broken;
    logic       reaches_need;
    held = {occupied, 1'b0};

    // needed, empty and not asked for
    held_seen = 1'b0;
    for (int p = 8; p >= 0; p--) begin
      below_held[p] = held_seen;
      held_seen = held_seen || held[p];
    end
    missing = (need_mask | below_held) & ~held & ~requested & (covered_zero ? 9'h1ff : covered_mask);

    // run of missing positions from the lowest one
    started = 1'b0;
    broken = 1'b0;
    result.first = 4'd9;
    result.last = 4'd0;
    for (int p = 0; p <= 8; p++) begin
      broken = broken || (started && !missing[p]);
      result.run[p] = missing[p] && !broken;
      if (missing[p] && !started) begin
        result.first = 4'(p);
      end
      if (missing[p] && !broken) begin
        result.last = 4'(p);
      end
      started = started || missing[p];
    end

    reaches_need = result.run[8] && need_beyond && covered_zero;
    result.due = missing != 9'd0 || (need_beyond && covered_zero);
    result.make = allowed && result.due;
    result.cover_need = missing == 9'd0 || reaches_need;
    result.still_due = (missing & ~result.run) != 9'd0
                       || (missing != 9'd0 && !reaches_need && need_beyond && covered_zero);
    if (missing == 9'd0) begin
      result.range = RANGE_BEYOND;
    end else if (reaches_need) begin
      result.range = RANGE_RUN_TO_NEED;
    end else begin
      result.range = RANGE_RUN;
    end
    return result;
  endfunction

  function automatic window_t apply(input window_t window, input logic due, input logic make,
                                    input logic [8:0] run, input logic still_due, input logic cover_need);
    window_t result;
    result = window;
    result.waiting = due;
    if (make) begin
      result.requested = window.requested | run;
      result.waiting = still_due;
      if (cover_need) begin
        result.covered = window.need;
      end
    end
    return result;
  endfunction

  logic request_allowed;

  assign request_allowed = t_enabled && (t_kind == KIND_MESSAGE || t_kind == KIND_DEFERRED) && tag_available;

  // We work the rule out for every outcome in parallel and select late by the
  // distance, so that stage T's loop holds one subtraction and two selections.

  // unchanged window
  decision_t decision_none;
  window_t   window_none;

  assign decision_none = decide(t_window.occupied, t_window.requested, need_above[8:0], need_above[9],
                                !covered_above[0], covered_above[8:0], request_allowed);
  assign window_none = apply(t_window, decision_none.due, decision_none.make, decision_none.run,
                             decision_none.still_due, decision_none.cover_need);

  // beyond the window: every position is needed. The distance is below 32768
  // here and need and covered at most 32768, so the sign of a 16-bit difference
  // compares them.
  decision_t   decision_beyond;
  window_t     window_beyond;
  window_t     beyond;
  logic [15:0] beyond_need;
  // only the signs of the margins are read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] need_margin;
  logic [15:0] covered_margin;
  /* verilator lint_on UNUSEDSIGNAL */

  assign beyond_need = t_seq[15:0] - expected[15:0] + 16'd1;
  assign need_margin = t_seq[15:0] - expected[15:0] - t_window.need;
  assign covered_margin = t_seq[15:0] - expected[15:0] - t_window.covered;

  always_comb begin
    beyond = t_window;
    if (!need_margin[15]) begin
      beyond.need = beyond_need;
    end
    if (covered_margin[15]) begin
      beyond.redo = 1'b1;
    end
  end

  assign decision_beyond = decide(t_window.occupied, t_window.requested, 9'h1ff, 1'b1,
                                  !covered_above[0], covered_above[8:0], request_allowed);
  assign window_beyond = apply(beyond, decision_beyond.due, decision_beyond.make, decision_beyond.run,
                               decision_beyond.still_due, decision_beyond.cover_need);

  // accept: E = seq here, so the advance comes from the window alone
  logic [8:1]  drained;
  logic [3:0]  advance;
  logic [8:0]  need_after;
  logic [8:0]  covered_after;
  logic        need_after_beyond;
  logic        covered_after_zero;
  logic        redo_clears;
  logic [8:0]  entering;
  window_t     accept;
  decision_t   decision_accept;
  window_t     window_accept;
  logic [31:0] accept_expected;

  always_comb begin
    logic all_held;
    all_held = 1'b1;
    for (int p = 1; p <= 8; p++) begin
      all_held = all_held && t_window.occupied[p];
      drained[p] = all_held;
    end
  end

  always_comb begin
    advance = 4'd9;
    for (int p = 8; p >= 1; p--) begin
      if (!drained[p]) begin
        advance = 4'(p);
      end
    end
  end

  // need and covered drop by the advance, so their thresholds shift down
  logic [9:0] need_shifted;
  logic [8:0] covered_shifted;

  assign need_shifted = 10'(need_above >> advance);
  assign covered_shifted = 9'(covered_above >> advance);
  assign need_after = need_shifted[8:0];
  assign covered_after = covered_shifted[8:0];
  assign need_after_beyond = need_shifted[9];
  assign covered_after_zero = !covered_shifted[0];
  assign redo_clears = t_window.redo && !covered_after_zero;

  always_comb begin
    accept = t_window;
    accept.occupied = t_window.occupied >> advance;
    for (int p = 0; p <= 8; p++) begin
      entering[p] = 5'(p) + 5'(advance) > 5'd8;
    end
    accept.requested = (t_window.requested >> advance) | (entering & covered_after);
    accept.need = t_window.need > 16'(advance) ? t_window.need - 16'(advance) : 16'd0;
    accept.covered = t_window.covered > 16'(advance) ? t_window.covered - 16'(advance) : 16'd0;
    if (redo_clears) begin
      accept.requested = '0;
      accept.covered = '0;
      accept.redo = 1'b0;
    end
  end

  assign decision_accept = decide(accept.occupied, accept.requested, need_after, need_after_beyond,
                                  covered_after_zero || redo_clears, redo_clears ? 9'd0 : covered_after,
                                  request_allowed);
  assign window_accept = apply(accept, decision_accept.due, decision_accept.make, decision_accept.run,
                               decision_accept.still_due, decision_accept.cover_need);
  assign accept_expected = t_seq + 32'(advance);

  // inside the window at each position: a hold, or a drop for want of a slot
  decision_t decision_held [8:1];
  window_t   window_held [8:1];

  always_comb begin
    for (int p = 1; p <= 8; p++) begin
      window_t    held;
      logic [8:0] need_mask;
      held = t_window;
      need_mask = need_above[8:0];
      if (slot_available) begin
        held.occupied[p] = 1'b1;
      end else begin
        held.requested[p] = 1'b0;
        if (16'(p + 1) > t_window.need) begin
          held.need = 16'(p + 1);
        end
        need_mask = need_mask | 9'((1 << (p + 1)) - 1);
      end
      decision_held[p] = decide(held.occupied, held.requested, need_mask, need_above[9],
                                !covered_above[0], covered_above[8:0], request_allowed);
      window_held[p] = apply(held, decision_held[p].due, decision_held[p].make, decision_held[p].run,
                             decision_held[p].still_due, decision_held[p].cover_need);
    end
  end

  // ---------------------------------------------------------------------------
  // stage T: selection by the distance

  logic      message;
  logic      take_accept;
  logic      take_window;
  logic      take_beyond;
  logic      early_dup;
  decision_t decision_window;
  window_t   window_window;
  logic      request_make;
  range_t    request_range_next;
  logic [3:0] request_first_next;
  logic [3:0] request_last_next;

  assign message = t_kind == KIND_MESSAGE && t_enabled && t_length_ok;
  assign early_dup = (position & t_window.occupied) != 8'd0;
  assign take_accept = message && distance_zero;
  assign take_window = message && distance_window && !early_dup;
  assign take_beyond = message && distance_beyond;

  always_comb begin
    decision_window = '0;
    window_window = '0;
    for (int p = 1; p <= 8; p++) begin
      if (position[p]) begin
        decision_window = decision_window | decision_held[p];
        window_window = window_window | window_held[p];
      end
    end
  end

  // the selects are exclusive, so the new window is an AND-OR of the candidates
  logic take_none;

  assign window_write = t_kind == KIND_SETUP || (t_enabled && (t_kind == KIND_MESSAGE || t_kind == KIND_DEFERRED));
  assign take_none = t_kind != KIND_SETUP && !take_accept && !take_window && !take_beyond;

  always_comb begin
    new_window = {$bits(window_t){take_none}} & window_none;
    new_window = new_window | ({$bits(window_t){take_accept}} & window_accept);
    new_window = new_window | ({$bits(window_t){take_window}} & window_window);
    new_window = new_window | ({$bits(window_t){take_beyond}} & window_beyond);
  end

  always_comb begin
    request_make = decision_none.make;
    request_range_next = decision_none.range;
    request_first_next = decision_none.first;
    request_last_next = decision_none.last;
    if (t_kind == KIND_SETUP) begin
      request_make = 1'b0;
    end else if (take_accept) begin
      request_make = decision_accept.make;
      request_range_next = decision_accept.range;
      request_first_next = decision_accept.first;
      request_last_next = decision_accept.last;
    end else if (take_window) begin
      request_make = decision_window.make;
      request_range_next = decision_window.range;
      request_first_next = decision_window.first;
      request_last_next = decision_window.last;
    end else if (take_beyond) begin
      request_make = decision_beyond.make;
      request_range_next = decision_beyond.range;
      request_first_next = decision_beyond.first;
      request_last_next = decision_beyond.last;
    end
  end

  // outcome for the counters and events
  outcome_t outcome;

  always_comb begin
    outcome = OUTCOME_NONE;
    if (t_kind == KIND_SETUP) begin
      outcome = OUTCOME_SETUP;
    end else if (t_kind == KIND_STATUS) begin
      outcome = OUTCOME_STATUS;
    end else if (t_kind == KIND_MESSAGE) begin
      if (!t_enabled || !t_length_ok) begin
        outcome = OUTCOME_INVALID;
      end else if (distance_zero) begin
        outcome = OUTCOME_ACCEPT;
      end else if (distance_window) begin
        if (early_dup) begin
          outcome = OUTCOME_EARLY_DUP;
        end else if (!slot_available) begin
          outcome = OUTCOME_NO_SLOT;
        end else begin
          outcome = OUTCOME_HOLD;
        end
      end else if (distance_beyond) begin
        outcome = OUTCOME_BEYOND;
      end else if (!distance[31]) begin
        outcome = OUTCOME_FAR;
      end else if (distance_small_negative && t_posdup) begin
        outcome = OUTCOME_CHECK;
      end else begin
        outcome = OUTCOME_STALE;
      end
    end
  end

  // held slots of a set-up, by window slot
  // We take the occupancy of an enabled session only, because a core reset
  // leaves the window flops as they were. Stale bits would free slots that
  // other messages hold or that already wait in the allocator's queue.
  logic [7:0] discard;

  always_comb begin
    discard = '0;
    for (int p = 1; p <= 8; p++) begin
      discard[3'(expected[2:0] + 3'(p))] = t_enabled && t_window.occupied[p];
    end
  end

  // settled result
  always_comb begin
    t_now.outcome = outcome;
    t_now.expected_write = take_accept || t_kind == KIND_SETUP;
    t_now.expected = expected;
    if (t_kind == KIND_SETUP) begin
      t_now.expected = t_seq;
    end else if (take_accept) begin
      t_now.expected = accept_expected;
    end
    t_now.stash = tracker_read_data[63:32];
    t_now.use_stash = distance == 32'hffffffff && !t_seq[0];
    t_now.slot = slot_head;
    t_now.request = request_make;
    t_now.range = request_range_next;
    t_now.first = request_first_next;
    t_now.last = request_last_next;
    t_now.need = new_window.need;
    t_now.advance = take_accept ? advance : 4'd1;
    t_now.discard = discard;
    t_now.pointers = t_pointers;
  end

  // ---------------------------------------------------------------------------
  // stage T: actions

  logic t_move;

  assign t_move = t_valid && t_load;

  assign enable_write = t_first && t_kind == KIND_SETUP;
  assign enable_session = t_session;
  assign enable_value = t_enable;

  assign slot_take = t_first && take_window && slot_available;
  assign t_hold = t_valid && t_out.outcome == OUTCOME_HOLD;
  assign t_session_out = t_session;
  assign t_window_slot = t_seq[2:0];
  assign t_slot = t_out.slot;

  // a set-up hands its held slots to the release engine, which frees them
  assign release_load = t_move && ((t_out.outcome == OUTCOME_ACCEPT && t_out.advance > 4'd1)
                                   || (t_kind == KIND_SETUP && t_out.discard != 8'd0));
  assign release_run = t_kind == KIND_MESSAGE;
  assign release_start_slot = release_run ? t_seq[2:0] + 3'd1 : 3'd0;
  assign release_steps = release_run ? t_out.advance - 4'd1 : 4'd8;
  assign release_mask = release_run ? 8'hff : t_out.discard;
  assign release_pointers = t_out.pointers;
  assign release_session = t_session;
  assign release_seq = t_seq + 32'd1;
  assign release_stash = t_out.stash;

  assign request_valid = t_move && t_out.request;
  assign request_session = t_session;
  assign request_base = t_out.expected;
  assign request_first = t_out.first;
  assign request_last = t_out.last;
  assign request_need = t_out.need;
  assign request_range = t_out.range;

  assign advance_valid = t_move && t_out.outcome == OUTCOME_ACCEPT;
  assign advance_session = t_session;
  assign advance_expected = t_out.expected;

  assign cancel_valid = t_move && t_kind == KIND_SETUP;
  assign cancel_session = t_session;

  // ---------------------------------------------------------------------------
  // stage M

  always_ff @(posedge clk) begin
    if (reset) begin
      m_valid <= 1'b0;
    end else if (!egress_stall) begin
      m_valid <= t_move;
    end
  end

  always_ff @(posedge clk) begin
    if (t_move) begin
      m_kind <= t_kind;
      m_outcome <= t_out.outcome;
      m_session <= t_session;
      m_seq_value <= t_seq;
      m_len <= t_len;
      m_stash <= t_out.stash;
      m_use_stash <= t_out.use_stash;
      m_clear_half <= t_half;
      m_expected_write <= t_out.expected_write;
      m_expected <= t_out.expected;
      m_slot <= t_out.slot;
      m_done <= t_kind == KIND_STATUS || (t_kind == KIND_SETUP && t_half);
    end
  end

  assign m_seq = m_seq_value;
  assign m_window_slot = m_seq_value[2:0];
  assign m_hold = m_valid && m_outcome == OUTCOME_HOLD;
  assign m_pass = m_valid && m_outcome == OUTCOME_ACCEPT;
  assign m_check = m_valid && m_outcome == OUTCOME_CHECK;
  assign m_clear = m_valid && m_kind == KIND_SETUP;

  // ---------------------------------------------------------------------------
  // stages D1 to D5

  logic   m_record_valid;
  stage_t m_record;

  assign m_record_valid = (m_valid || released_valid) && !egress_stall;

  always_comb begin
    m_record.outcome = released_valid ? OUTCOME_RELEASED : m_outcome;
    m_record.session = released_valid ? released_session : m_session;
    m_record.seq = released_valid ? released_seq : m_seq_value;
    m_record.expected_write = !released_valid && m_expected_write;
    m_record.expected = m_expected;
    m_record.done = !released_valid && m_done;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      d3_valid <= 1'b0;
      d4_valid <= 1'b0;
      d5_valid <= 1'b0;
    end else begin
      d1_valid <= m_record_valid;
      d2_valid <= d1_valid;
      d3_valid <= d2_valid;
      d4_valid <= d3_valid;
      d5_valid <= d4_valid;
    end
  end

  always_ff @(posedge clk) begin
    d1 <= m_record;
    d2 <= d1;
    d3 <= d2;
    d4 <= d3;
    d5 <= d4;
  end

  // tracker RAM write-back in D4, expected number and digest stash
  logic d4_expected_write;

  assign d4_expected_write = d4_valid && d4.expected_write;
  assign tracker_write = d4_expected_write || stash_write;
  assign tracker_write_address = d4_expected_write ? d4.session : stash_session;
  assign tracker_write_data = {stash_value, d4.expected};
  assign tracker_write_mask = {{32{stash_write}}, {32{d4_expected_write}}};

  // counters and events in D5
  function automatic logic d5_outcome(input outcome_t value);
    return d5_valid && d5.outcome == value;
  endfunction

  // the event FIFO counts its own overflows, so index 13 stays low here
  always_comb begin
    count_increment = '0;
    count_increment[COUNT_ACCEPTED] = d5_outcome(OUTCOME_ACCEPT);
    count_increment[COUNT_HELD] = d5_outcome(OUTCOME_HOLD);
    count_increment[COUNT_RELEASED] = d5_outcome(OUTCOME_RELEASED);
    count_increment[COUNT_INVALID] = d5_outcome(OUTCOME_INVALID);
    count_increment[COUNT_EARLY_DUP] = d5_outcome(OUTCOME_EARLY_DUP);
    count_increment[COUNT_NO_SLOT] = d5_outcome(OUTCOME_NO_SLOT);
    count_increment[COUNT_BEYOND] = d5_outcome(OUTCOME_BEYOND);
    count_increment[COUNT_FAR] = d5_outcome(OUTCOME_FAR);
    count_increment[COUNT_MATCH] = check_done && check_match;
    count_increment[COUNT_MISMATCH] = check_done && !check_match;
    count_increment[COUNT_STALE] = d5_outcome(OUTCOME_STALE);
    count_increment[COUNT_REQUESTS] = count_request;
    count_increment[COUNT_ACK_ERRORS] = count_ack_error;
    count_increment[COUNT_EGRESS] = count_egress;
    count_increment[COUNT_SETUPS] = d5_outcome(OUTCOME_SETUP) && d5.done;
  end

  always_comb begin
    event_a_valid = d5_outcome(OUTCOME_BEYOND) || d5_outcome(OUTCOME_STALE) || d5_outcome(OUTCOME_FAR);
    event_a_code = EVENT_BEYOND;
    if (d5.outcome == OUTCOME_STALE) begin
      event_a_code = EVENT_STALE;
    end else if (d5.outcome == OUTCOME_FAR) begin
      event_a_code = EVENT_FAR;
    end
    event_a_session = d5.session;
    event_a_seq = d5.seq;
  end

  assign event_b_valid = check_done && !check_match;
  assign event_b_code = EVENT_MISMATCH;
  assign event_b_session = check_session;
  assign event_b_seq = check_seq;

  // ---------------------------------------------------------------------------
  // host commands

  logic        command_setup;
  logic [6:0]  command_session;
  logic        command_enable;
  logic [31:0] command_seq;
  logic [1:0]  command_step;
  logic        command_inject;

  // a set-up enters stage I twice, once for each half of the session's ring
  assign command_inject = command_step != 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_step <= 2'd0;
    end else if (cmd_valid) begin
      command_step <= cmd_op == COMMAND_SETUP ? 2'd2 : 2'd1;
    end else if (command_inject && transaction_taken) begin
      command_step <= command_step - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      command_setup <= cmd_op == COMMAND_SETUP;
      command_session <= cmd_session;
      command_enable <= cmd_enable;
      command_seq <= cmd_seq;
    end
  end

  assign cmd_done = d5_valid && d5.done;

  always_ff @(posedge clk) begin
    if (reset || cmd_valid) begin
      cmd_result0 <= '0;
      cmd_result1 <= '0;
    end else if (t_first && t_kind == KIND_STATUS) begin
      cmd_result0 <= expected;
      // A disabled session's window fields read 0, since a core reset leaves its window flops stale.
      cmd_result1 <= {5'd0, t_window.redo && t_enabled, t_window.waiting && t_enabled, t_enabled, 7'd0,
                      t_window.requested & {9{t_enabled}}, t_window.occupied & {8{t_enabled}}};
    end
  end

  // ---------------------------------------------------------------------------
  // deferred requests

  logic        deferred_found;
  logic [6:0]  deferred_session;
  logic        deferred_candidate;
  logic [6:0]  deferred_candidate_session;
  logic        deferred_in_flight;

  // lowest waiting session that can take an entry
  always_comb begin
    deferred_found = 1'b0;
    deferred_session = '0;
    for (int s = SESSIONS - 1; s >= 0; s--) begin
      if (waiting_flops[s] && can_take[s]) begin
        deferred_found = 1'b1;
        deferred_session = 7'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      deferred_candidate <= 1'b0;
    end else begin
      deferred_candidate <= deferred_found;
    end
  end

  always_ff @(posedge clk) begin
    deferred_candidate_session <= deferred_session;
  end

  // The waiting flops settle two cycles after T, so a deferred transaction
  // counts as in flight until it leaves D1.
  assign deferred_in_flight = (i_valid && i_kind == KIND_DEFERRED) || (t_valid && t_kind == KIND_DEFERRED)
                              || (m_valid && m_kind == KIND_DEFERRED) || (d1_valid && d1.outcome == OUTCOME_NONE);

  // transaction for stage I, commands first
  always_comb begin
    transaction_valid = 1'b0;
    transaction_kind = KIND_DEFERRED;
    transaction_session = deferred_candidate_session;
    transaction_seq = '0;
    transaction_enable = 1'b0;
    transaction_half = 1'b0;
    if (command_inject) begin
      transaction_valid = 1'b1;
      transaction_kind = command_setup ? KIND_SETUP : KIND_STATUS;
      transaction_session = command_session;
      transaction_seq = command_seq;
      transaction_enable = command_enable;
      transaction_half = command_step == 2'd1;
    end else if (deferred_candidate && (tag_free || candidate_owner) && !deferred_in_flight) begin
      transaction_valid = 1'b1;
    end
  end

  assign candidate_session = deferred_candidate_session;

endmodule
