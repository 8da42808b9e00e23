// Transaction-level reference model and scoreboard of the sequence validator
package isv_ref_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SESSIONS = 128;
  localparam int HOLD_SLOTS = 256;
  localparam int EVENT_DEPTH = 16;
  localparam int MAX_ENTRIES = 32;

  // The design makes a deferred request a few cycles after the model does, so
  // the bench sends nothing of that session for this many cycles
  localparam int SETTLE_CYCLES = 24;

  // The design frees a released run's slots a few cycles after the accept,
  // so a message that needs a slot within this many cycles of a release may
  // be held or dropped for lack of a slot. The run takes at most eight cycles
  // to read out and a freed slot two more to reach the allocator.
  localparam int LATE_FREE_CYCLES = 16;

  // Counter indices
  localparam int CNT_ACCEPTED = 0;
  localparam int CNT_HELD = 1;
  localparam int CNT_RELEASED = 2;
  localparam int CNT_DROP_INVALID = 3;
  localparam int CNT_DROP_EARLY_DUP = 4;
  localparam int CNT_DROP_NO_SLOT = 5;
  localparam int CNT_DROP_BEYOND = 6;
  localparam int CNT_DROP_FAR = 7;
  localparam int CNT_POSDUP_MATCH = 8;
  localparam int CNT_POSDUP_MISMATCH = 9;
  localparam int CNT_STALE = 10;
  localparam int CNT_REQUESTS = 11;
  localparam int CNT_ACK_ERRORS = 12;
  localparam int CNT_EVENT_OVERFLOW = 13;
  localparam int CNT_EGRESS = 14;
  localparam int CNT_SETUPS = 15;

  // Event codes
  localparam int EVENT_BEYOND = 1;
  localparam int EVENT_MISMATCH = 2;
  localparam int EVENT_STALE = 3;
  localparam int EVENT_FAR = 4;

  typedef enum int {
    OUT_INVALID,
    OUT_ACCEPTED,
    OUT_HELD,
    OUT_EARLY_DUP,
    OUT_NO_SLOT,
    OUT_BEYOND,
    OUT_FAR,
    OUT_MATCH,
    OUT_MISMATCH,
    OUT_STALE
  } outcome_e;

  typedef enum int {
    ENTRY_FREE,
    ENTRY_WAITING,
    ENTRY_PRESENTED,
    ENTRY_OPEN
  } entry_state_e;

  typedef struct {
    bit [6:0] session;
    bit [31:0] seq;
    bit [6:0] len;
    bit [511:0] data;
    bit posdup;
  } beat_t;

  typedef struct {
    beat_t beat;
    longint accept_cycle;
    bit released;
  } egress_t;

  typedef struct {
    entry_state_e state;
    bit [6:0] session;
    bit [31:0] first;
    bit [31:0] last;
    bit orphan;
    longint serial;
    int generation;
    longint freed;
  } entry_t;

  // A predicted request keeps what its entry held before, so that the
  // scoreboard can put it back when the design takes another entry
  typedef struct {
    bit [6:0] session;
    bit [31:0] first;
    bit [31:0] last;
    int tag;
    bit [MAX_ENTRIES-1:0] tags_allowed;
    entry_t prior;
    bit floating;
    longint serial;
    int generation;
  } request_t;

  // A hold that the design may have made as a no-slot drop
  typedef struct {
    bit [6:0] session;
    bit [31:0] seq;
    longint serial;
  } open_hold_t;

  typedef struct {
    int code;
    bit [6:0] session;
    bit [31:0] seq;
  } event_t;

  // Bytes above len are ignored, as the digest and the egress check ignore them
  function automatic bit [511:0] byte_mask(bit [6:0] len);
    bit [511:0] mask;
    mask = '0;
    for (int i = 0; i < 64; i++) begin
      if (i < len) mask[i*8 +: 8] = 8'hff;
    end
    return mask;
  endfunction

  class isv_ref_model;

    int entries;
    bit strict_tags;
    longint now;
    longint serial;
    int errors;
    int error_limit;

    // Session state
    bit enabled[SESSIONS];
    bit [31:0] expected[SESSIONS];
    bit [7:0] occupancy[SESSIONS];
    bit [8:0] requested[SESSIONS];
    int need[SESSIONS];
    int covered[SESSIONS];
    bit redo[SESSIONS];
    bit waiting[SESSIONS];
    beat_t held[SESSIONS][8];
    bit [31:0] digest[SESSIONS][16];
    longint settle_cycle[SESSIONS];
    int generation[SESSIONS];
    longint noslot_serial[bit [38:0]];
    int held_total;
    longint guard_until;

    // Late freeing of hold slots
    longint freed_cycle[$];
    open_hold_t open_holds[$];
    outcome_e late_outcome[bit [38:0]];
    longint late_offset[bit [38:0]];

    // Requester
    entry_t entry[MAX_ENTRIES];
    request_t pending[$];
    request_t presented_log[$];

    // Egress, events and counters
    egress_t egress_queue[SESSIONS][$];
    event_t events[$];
    bit [31:0] counter[16];
    outcome_e last_outcome;

    bit [31:0] crc_table[256];

    function new(int entry_count);
      entries = entry_count;
      strict_tags = 0;
      now = 0;
      serial = 0;
      errors = 0;
      error_limit = 20;
      last_outcome = OUT_INVALID;
      build_crc_table();
      for (int s = 0; s < SESSIONS; s++) begin
        for (int i = 0; i < 16; i++) digest[s][i] = '0;
      end
      reset();
      if (crc32c({440'd0, 24'h393837, 48'h363534333231}, 7'd9) != 32'hE3069283)
        fail("CRC-32C check value of \"123456789\" is wrong");
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit) $display("ERROR: [model, cycle %0d] %s", now, message);
    endfunction

    // Core reset
    function void reset();
      for (int s = 0; s < SESSIONS; s++) begin
        enabled[s] = 0;
        expected[s] = '0;
        clear_window(s);
        settle_cycle[s] = 0;
        generation[s] = 0;
        egress_queue[s].delete();
      end
      noslot_serial.delete();
      held_total = 0;
      guard_until = 0;
      freed_cycle.delete();
      open_holds.delete();
      late_outcome.delete();
      late_offset.delete();
      for (int t = 0; t < MAX_ENTRIES; t++) entry[t] = '{ENTRY_FREE, 7'd0, 32'd0, 32'd0, 1'b0, 0, 0, -1};
      pending.delete();
      events.delete();
      for (int i = 0; i < 16; i++) counter[i] = '0;
    endfunction

    function void clear_window(int s);
      occupancy[s] = '0;
      requested[s] = '0;
      need[s] = 0;
      covered[s] = 0;
      redo[s] = 0;
      waiting[s] = 0;
    endfunction

    // CRC-32C, reflected, initial value and final XOR all ones
    function void build_crc_table();
      bit [31:0] value;
      for (int i = 0; i < 256; i++) begin
        value = i;
        for (int b = 0; b < 8; b++) value = value[0] ? ((value >> 1) ^ 32'h82F63B78) : (value >> 1);
        crc_table[i] = value;
      end
    endfunction

    function bit [31:0] crc32c(bit [511:0] data, bit [6:0] len);
      bit [31:0] crc;
      crc = 32'hFFFFFFFF;
      for (int i = 0; i < len && i < 64; i++) crc = (crc >> 8) ^ crc_table[(crc[7:0] ^ data[i*8 +: 8])];
      return ~crc;
    endfunction

    function bit position_held(int s, int p);
      bit [31:0] seq;
      if (p < 1 || p > 8) return 0;
      seq = expected[s] + p;
      return occupancy[s][seq[2:0]];
    endfunction

    function int highest_held(int s);
      for (int p = 8; p >= 1; p--) begin
        if (position_held(s, p)) return p;
      end
      return 0;
    endfunction

    function bit position_missing(int s, int p);
      bit needed;
      needed = (p < need[s]) || (p < highest_held(s));
      if (!needed || position_held(s, p) || requested[s][p]) return 0;
      if (covered[s] > 0 && p >= covered[s]) return 0;
      return 1;
    endfunction

    function bit request_due(int s);
      for (int p = 0; p <= 8; p++) begin
        if (position_missing(s, p)) return 1;
      end
      return need[s] > 9 && covered[s] == 0;
    endfunction

    function int entries_in_use();
      int count;
      count = 0;
      for (int t = 0; t < entries; t++) begin
        if (entry[t].state != ENTRY_FREE) count++;
      end
      return count;
    endfunction

    function int entries_in_state(entry_state_e state);
      int count;
      count = 0;
      for (int t = 0; t < entries; t++) begin
        if (entry[t].state == state) count++;
      end
      return count;
    endfunction

    // An entry that the current transaction freed is not offered to the
    // transaction's own request. The specification leaves that order open, so
    // the scoreboard takes either tag.
    function int lowest_free_entry(bit include_own = 0);
      for (int t = 0; t < entries; t++) begin
        if (entry[t].state == ENTRY_FREE && (include_own || entry[t].freed != serial)) return t;
      end
      return -1;
    endfunction

    // An entry that the current transaction freed by its advance still counts
    // as open for the transaction's own request, because the design frees it
    // two cycles after the advance leaves T
    function int lowest_open_entry(int s, bit include_own = 0);
      for (int t = 0; t < entries; t++) begin
        if (entry[t].session == s && (entry[t].state == ENTRY_OPEN
            || (include_own && entry[t].state == ENTRY_FREE && entry[t].freed == serial))) return t;
      end
      return -1;
    endfunction

    function bit can_take_entry(int s);
      return lowest_free_entry() >= 0 || lowest_open_entry(s) >= 0;
    endfunction

    // Entry of a request of session s: the lowest free entry, or else the
    // lowest open entry of the session, which the request takes over; -1 when
    // the request waits. The mask gives the tags that the scoreboard takes.
    // Where the transaction freed an entry itself, the design may also take
    // that entry as free, or make the request later as a deferred one.
    function int request_entry(int s, output bit [MAX_ENTRIES-1:0] allowed, output bit late);
      int free_tag;
      int own_free_tag;
      int open_tag;
      int taken_tag;
      allowed = '0;
      late = 0;
      free_tag = lowest_free_entry();
      own_free_tag = lowest_free_entry(1);
      if (free_tag >= 0) begin
        allowed[free_tag] = 1;
        allowed[own_free_tag] = 1;
        return free_tag;
      end
      taken_tag = lowest_open_entry(s, 1);
      if (taken_tag < 0) return -1;
      open_tag = lowest_open_entry(s);
      allowed[taken_tag] = 1;
      if (open_tag >= 0) allowed[open_tag] = 1;
      if (own_free_tag >= 0) begin
        allowed[own_free_tag] = 1;
        late = 1;
      end
      return taken_tag;
    endfunction

    function bit passed(int s, bit [31:0] last);
      bit [31:0] distance;
      distance = expected[s] - last;
      return $signed(distance) > 0;
    endfunction

    function void push_event(int code, bit [6:0] session, bit [31:0] seq);
      if (events.size() < EVENT_DEPTH) events.push_back('{code, session, seq});
      else counter[CNT_EVENT_OVERFLOW]++;
    endfunction

    // Digest of a message that passes, in-order or released
    function void record_pass(beat_t beat, bit was_released);
      int s;
      s = beat.session;
      digest[s][beat.seq[3:0]] = crc32c(beat.data, beat.len);
      egress_queue[s].push_back('{beat, now, was_released});
    endfunction

    function void make_request(int s, int tag, bit [MAX_ENTRIES-1:0] allowed, bit floating);
      int p0;
      int p1;
      bit [31:0] first;
      bit [31:0] last;
      entry_t prior;
      p0 = -1;
      for (int p = 0; p <= 8; p++) begin
        if (p0 < 0 && position_missing(s, p)) p0 = p;
      end
      if (p0 >= 0) begin
        p1 = p0;
        while (p1 < 8 && position_missing(s, p1 + 1)) p1++;
        first = expected[s] + p0;
        if (p1 == 8 && need[s] > 9 && covered[s] == 0) begin
          last = expected[s] + need[s] - 1;
          covered[s] = need[s];
        end else begin
          last = expected[s] + p1;
        end
        for (int p = p0; p <= p1; p++) requested[s][p] = 1;
      end else begin
        first = expected[s] + 9;
        last = expected[s] + need[s] - 1;
        covered[s] = need[s];
      end
      prior = entry[tag];
      entry[tag] = '{ENTRY_WAITING, s[6:0], first, last, 1'b0, serial, generation[s], -1};
      pending.push_back('{s[6:0], first, last, tag, allowed, prior, floating, serial, generation[s]});
      counter[CNT_REQUESTS]++;
    endfunction

    // The request decision that ends every transaction of an enabled session
    function void request_rule(int s, bit floating);
      int tag;
      bit [MAX_ENTRIES-1:0] allowed;
      bit late;
      if (!request_due(s)) begin
        waiting[s] = 0;
        return;
      end
      tag = request_entry(s, allowed, late);
      if (tag < 0) begin
        waiting[s] = 1;
        settle_cycle[s] = now + SETTLE_CYCLES;
        return;
      end
      make_request(s, tag, allowed, floating || late || waiting[s]);
      waiting[s] = request_due(s);
      if (waiting[s]) settle_cycle[s] = now + SETTLE_CYCLES;
    endfunction

    // Deferred request transactions, lowest waiting session that can take an
    // entry first
    function void service_waiting();
      int s;
      forever begin
        s = -1;
        for (int i = 0; i < SESSIONS; i++) begin
          if (s < 0 && waiting[i] && can_take_entry(i)) s = i;
        end
        if (s < 0) break;
        request_rule(s, 1);
        settle_cycle[s] = now + SETTLE_CYCLES;
      end
    endfunction

    function void free_passed_entries(int s);
      for (int t = 0; t < MAX_ENTRIES; t++) begin
        if (entry[t].state == ENTRY_OPEN && entry[t].session == s && passed(s, entry[t].last)) begin
          entry[t].state = ENTRY_FREE;
          entry[t].freed = serial;
        end
      end
    endfunction

    // Slots freed in the last LATE_FREE_CYCLES cycles
    function int recently_freed();
      while (freed_cycle.size() > 0 && now - freed_cycle[0] >= LATE_FREE_CYCLES) void'(freed_cycle.pop_front());
      return freed_cycle.size();
    endfunction

    function void drop_no_slot(int s, bit [31:0] seq, longint at_serial);
      bit [31:0] difference;
      int d;
      difference = seq - expected[s];
      d = $signed(difference);
      counter[CNT_DROP_NO_SLOT]++;
      requested[s][d] = 0;
      if (need[s] < d + 1) need[s] = d + 1;
      noslot_serial[{7'(s), seq}] = at_serial;
    endfunction

    // An open hold stays a hold once another transaction of its session or
    // a set-up follows it
    function void settle_holds(int s);
      for (int i = open_holds.size() - 1; i >= 0; i--) begin
        if (open_holds[i].session == s) open_holds.delete(i);
      end
    endfunction

    // A request that only a no-slot drop explains turns the session's open
    // hold into that drop. The hold made no request and left the session not
    // waiting, and nothing of the session has happened since, so undoing the
    // hold and running the drop's own request rule gives the drop's state.
    function bit reopen_as_drop(bit [6:0] session);
      open_hold_t item;
      for (int i = 0; i < open_holds.size(); i++) begin
        if (open_holds[i].session == session) begin
          item = open_holds[i];
          open_holds.delete(i);
          occupancy[session][item.seq[2:0]] = 0;
          held_total--;
          counter[CNT_HELD]--;
          drop_no_slot(session, item.seq, item.serial);
          late_outcome[{session, item.seq}] = OUT_NO_SLOT;
          request_rule(session, 1);
          service_waiting();
          return 1;
        end
      end
      return 0;
    endfunction

    function void advance(int s, int k);
      bit [8:0] shifted;
      for (int p = 1; p < k; p++) begin
        bit [31:0] seq;
        seq = expected[s] + p;
        occupancy[s][seq[2:0]] = 0;
      end
      expected[s] = expected[s] + k;
      need[s] = (need[s] > k) ? need[s] - k : 0;
      covered[s] = (covered[s] > k) ? covered[s] - k : 0;
      shifted = '0;
      for (int p = 0; p <= 8; p++) begin
        if (p + k <= 8) shifted[p] = requested[s][p + k];
        else shifted[p] = (p < covered[s]);
      end
      requested[s] = shifted;
      if (redo[s] && covered[s] > 0) begin
        requested[s] = '0;
        covered[s] = 0;
        redo[s] = 0;
        generation[s]++;
      end
    endfunction

    // One accepted ingress beat, in the order of acceptance
    function outcome_e accept(beat_t beat);
      int s;
      int d;
      int k;
      bit [31:0] difference;
      bit was_waiting;
      bit undecided;
      s = beat.session;
      serial++;
      undecided = 0;
      settle_holds(s);
      if (!enabled[s] || beat.len == 0 || beat.len > 64) begin
        counter[CNT_DROP_INVALID]++;
        last_outcome = OUT_INVALID;
        return OUT_INVALID;
      end
      was_waiting = waiting[s];
      difference = beat.seq - expected[s];
      d = $signed(difference);
      if (d == 0) begin
        counter[CNT_ACCEPTED]++;
        record_pass(beat, 0);
        // The design frees a slot when it reads the message out, a few cycles
        // after this point, so the generator and the resends wait a while
        // when a release leaves a nearly full buffer. Directed beats do not.
        if (held_total > HOLD_SLOTS - 16 && position_held(s, 1)) guard_until = now + 16;
        k = 1;
        while (k <= 8 && position_held(s, k)) begin
          bit [31:0] seq;
          seq = expected[s] + k;
          counter[CNT_RELEASED]++;
          record_pass(held[s][seq[2:0]], 1);
          held_total--;
          freed_cycle.push_back(now);
          k++;
        end
        advance(s, k);
        free_passed_entries(s);
        last_outcome = OUT_ACCEPTED;
      end else if (d >= 1 && d <= 8) begin
        if (occupancy[s][beat.seq[2:0]]) begin
          counter[CNT_DROP_EARLY_DUP]++;
          last_outcome = OUT_EARLY_DUP;
        end else if (held_total >= HOLD_SLOTS) begin
          drop_no_slot(s, beat.seq, serial);
          last_outcome = OUT_NO_SLOT;
        end else begin
          undecided = HOLD_SLOTS - held_total <= recently_freed();
          counter[CNT_HELD]++;
          occupancy[s][beat.seq[2:0]] = 1;
          held[s][beat.seq[2:0]] = beat;
          held_total++;
          last_outcome = OUT_HELD;

          // We leave the outcome open only where the hold asks for nothing,
          // so that a drop can later take its place
          if (undecided && !was_waiting && !request_due(s)) begin
            open_holds.push_back('{beat.session, beat.seq, serial});
            late_outcome[{beat.session, beat.seq}] = OUT_HELD;
            late_offset[{beat.session, beat.seq}] = now - freed_cycle[$];
          end
        end
      end else if (d >= 9 && d < 32768) begin
        counter[CNT_DROP_BEYOND]++;
        push_event(EVENT_BEYOND, beat.session, beat.seq);
        if (need[s] < d + 1) need[s] = d + 1;
        if (d < covered[s]) redo[s] = 1;
        last_outcome = OUT_BEYOND;
      end else if (d >= 32768) begin
        counter[CNT_DROP_FAR]++;
        push_event(EVENT_FAR, beat.session, beat.seq);
        last_outcome = OUT_FAR;
      end else if (d >= -16 && beat.posdup) begin
        if (digest[s][beat.seq[3:0]] == crc32c(beat.data, beat.len)) begin
          counter[CNT_POSDUP_MATCH]++;
          last_outcome = OUT_MATCH;
        end else begin
          counter[CNT_POSDUP_MISMATCH]++;
          push_event(EVENT_MISMATCH, beat.session, beat.seq);
          last_outcome = OUT_MISMATCH;
        end
      end else begin
        counter[CNT_STALE]++;
        push_event(EVENT_STALE, beat.session, beat.seq);
        last_outcome = OUT_STALE;
      end
      request_rule(s, was_waiting);
      serial++;
      service_waiting();
      return last_outcome;
    endfunction

    function void setup(int s, bit [31:0] seq, bit enable);
      settle_holds(s);
      for (int slot = 0; slot < 8; slot++) begin
        if (occupancy[s][slot]) begin
          held_total--;
          freed_cycle.push_back(now);
        end
      end
      clear_window(s);
      enabled[s] = enable;
      expected[s] = seq;
      for (int i = 0; i < 16; i++) digest[s][i] = '0;
      for (int t = 0; t < MAX_ENTRIES; t++) begin
        if (entry[t].session == s && entry[t].state != ENTRY_FREE) begin
          if (entry[t].state == ENTRY_PRESENTED) entry[t].orphan = 1;
          else entry[t].state = ENTRY_FREE;
        end
      end
      for (int i = pending.size() - 1; i >= 0; i--) begin
        if (pending[i].session == s) pending.delete(i);
      end
      counter[CNT_SETUPS]++;
      service_waiting();
    endfunction

    function int find_pending(bit [6:0] session, bit [31:0] first, bit [31:0] last);
      bit all_floating;
      all_floating = 1;
      for (int i = 0; i < pending.size(); i++) begin
        if (pending[i].session == session && pending[i].first == first && pending[i].last == last
            && (i == 0 || all_floating || pending[i].floating))
          return i;
        if (!pending[i].floating) all_floating = 0;
      end
      return -1;
    endfunction

    // Scoreboard: a request presented at the port. Requests of deferred
    // transactions float, because the design makes them a few cycles after the
    // model does and requests of other sessions may come out first.
    function void request_presented(int tag, bit [6:0] session, bit [31:0] first, bit [31:0] last);
      int index;
      request_t item;
      int predicted;
      bit restored_free;
      restored_free = 0;
      index = find_pending(session, first, last);
      if (index < 0 && reopen_as_drop(session)) index = find_pending(session, first, last);
      if (index < 0) begin
        if (pending.size() > 0)
          fail($sformatf("unexpected request tag %0d session %0d %0d to %0d, next expected session %0d %0d to %0d", tag,
                         session, first, last, pending[0].session, pending[0].first, pending[0].last));
        else
          fail($sformatf("unexpected request tag %0d session %0d %0d to %0d, none expected", tag, session, first,
                         last));
        return;
      end
      item = pending[index];
      pending.delete(index);
      if (tag >= entries) begin
        fail($sformatf("request tag %0d is beyond the %0d entries", tag, entries));
        return;
      end
      predicted = item.tag;
      if (predicted != tag) begin
        if (strict_tags && !item.tags_allowed[tag])
          fail($sformatf("request session %0d %0d to %0d has tag %0d, expected tag %0d", session, first, last, tag,
                         predicted));
        if (entry[tag].state == ENTRY_FREE || (entry[tag].state == ENTRY_OPEN && entry[tag].session == session)) begin
          entry[tag] = entry[predicted];
          entry[predicted] = item.prior;
          if (item.prior.state == ENTRY_OPEN && passed(item.prior.session, item.prior.last)) begin
            entry[predicted].state = ENTRY_FREE;
            restored_free = 1;
          end
        end else if (entry[tag].state == ENTRY_WAITING) begin
          entry_t swap;
          swap = entry[tag];
          entry[tag] = entry[predicted];
          entry[predicted] = swap;
          for (int i = 0; i < pending.size(); i++) begin
            if (pending[i].tag == tag) begin
              pending[i].tag = predicted;
              pending[i].prior = item.prior;
            end
          end
        end else begin
          fail($sformatf("request session %0d %0d to %0d takes tag %0d, which is still in use", session,
                         first, last, tag));
          return;
        end
      end
      check_one_request_per_number(tag, item);
      entry[tag].state = ENTRY_PRESENTED;
      item.tag = tag;
      presented_log.push_back(item);
      if (restored_free) service_waiting();
    endfunction

    // No number is asked for twice while its earlier request is open, unless a
    // no-slot drop of that number or a redo of the session came in between
    function void check_one_request_per_number(int tag, request_t item);
      int s;
      int span;
      int low;
      int high;
      bit allowed;
      s = item.session;
      span = $signed(item.last - item.first);
      for (int t = 0; t < MAX_ENTRIES; t++) begin
        if (t != tag && entry[t].session == s && !entry[t].orphan
            && (entry[t].state == ENTRY_PRESENTED || entry[t].state == ENTRY_OPEN)) begin
          low = $signed(entry[t].first - item.first);
          high = $signed(entry[t].last - item.first);
          if (high >= 0 && low <= span) begin
            allowed = entry[t].generation != item.generation;
            if (!allowed) begin
              allowed = 1;
              for (int x = (low > 0 ? low : 0); x <= (high < span ? high : span); x++) begin
                bit [38:0] key;
                key = {item.session, item.first + x};
                if (!noslot_serial.exists(key) || noslot_serial[key] < entry[t].serial) allowed = 0;
              end
            end
            if (!allowed)
              fail($sformatf("session %0d %0d to %0d asked again while tag %0d (%0d to %0d) is open", s,
                             item.first, item.last, t, entry[t].first, entry[t].last));
          end
        end
      end
    endfunction

    function void ack(int tag);
      int s;
      if (tag >= MAX_ENTRIES || entry[tag].state != ENTRY_PRESENTED) begin
        fail($sformatf("acknowledge of tag %0d, which is not presented", tag));
        return;
      end
      s = entry[tag].session;
      if (entry[tag].orphan) entry[tag].state = ENTRY_FREE;
      else if (passed(s, entry[tag].last)) entry[tag].state = ENTRY_FREE;
      else entry[tag].state = ENTRY_OPEN;
      service_waiting();
    endfunction

    function void ack_error();
      counter[CNT_ACK_ERRORS]++;
    endfunction

    // Scoreboard: a beat transferred at the egress port; returns its latency
    // for an in-order message and -1 otherwise
    function int egress_observed(bit [6:0] session, bit [31:0] seq, bit [6:0] len, bit [511:0] data);
      egress_t item;
      bit [511:0] mask;
      counter[CNT_EGRESS]++;
      if (egress_queue[session].size() == 0) begin
        fail($sformatf("unexpected egress beat session %0d seq %0d", session, seq));
        return -1;
      end
      item = egress_queue[session].pop_front();
      mask = byte_mask(item.beat.len);
      if (seq != item.beat.seq || len != item.beat.len) begin
        fail($sformatf("egress session %0d seq %0d len %0d, expected seq %0d len %0d", session, seq, len, item.beat.seq,
                       item.beat.len));
        return -1;
      end
      if (((data ^ item.beat.data) & mask) != '0) begin
        fail($sformatf("egress session %0d seq %0d len %0d has other data", session, seq, len));
        return -1;
      end
      return item.released ? -1 : int'(now - item.accept_cycle);
    endfunction

    function int egress_outstanding();
      int count;
      count = 0;
      for (int s = 0; s < SESSIONS; s++) count += egress_queue[s].size();
      return count;
    endfunction

    function bit [31:0] status_result1(int s);
      bit [31:0] result;
      result = '0;
      for (int p = 1; p <= 8; p++) result[p - 1] = position_held(s, p);
      result[16:8] = requested[s];
      result[24] = enabled[s];
      result[25] = waiting[s];
      result[26] = redo[s];
      return result;
    endfunction

    function void pop_event(output bit valid, output event_t item);
      valid = events.size() > 0;
      item = '{0, 7'd0, 32'd0};
      if (valid) item = events.pop_front();
    endfunction

    // Nothing predicted may be left over once the design is quiet
    function void check_drained(string where);
      if (egress_outstanding() != 0) fail($sformatf("%s: %0d egress beats never came", where, egress_outstanding()));
      foreach (pending[i])
        fail($sformatf("%s: request session %0d %0d to %0d was never presented", where, pending[i].session,
                       pending[i].first, pending[i].last));
    endfunction

  endclass

endpackage
