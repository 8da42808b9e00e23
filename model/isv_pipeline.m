-- Cycle model of the validator pipeline against the in-order rules

const
  -- sizes
  WINDOW: 2;
  SLOTS: 2;
  SEQUENCE: 8;
  DELAYS: 1;
  STASH_RECORD: 4;

  -- bypasses, false to show the fault that each one prevents
  FORWARD_EXPECTED: true;
  FORWARD_WINDOW: true;
  FORWARD_POINTER: true;

  -- the accept frees its run's hold slots in T, not as each one is read
  FREE_AT_DECISION: true;

  -- Traffic. Possible duplicates, numbers beyond the window, requests that wait
  -- for a tag, bubbles, egress stalls and holds of the checked session can each
  -- be left out. The other session either sends messages through the pipeline,
  -- releasing runs of up to OTHER_RUN held messages, or only takes one hold
  -- slot at a time beside it.
  SEND_POSDUP: false;
  SEND_BEYOND: false;
  BUSY_TAGS: true;
  BUBBLES: true;
  EGRESS_STALLS: true;
  OWN_HOLDS: true;
  OTHER_IN_PIPELINE: false;
  OTHER_RUN: 1;

  OWN: 0;
  OTHER: 1;
  FLIGHT: DELAYS + 2;
  D4: DELAYS + 1;
  NONE: SEQUENCE;
  MISS: SEQUENCE + 1;

  -- ingress choices
  OWN_FIRST: 1;
  OWN_DEFERRED: WINDOW + 4;
  OTHER_HOLD: WINDOW + 5;
  OTHER_ACCEPT: WINDOW + 6;
  CHOICES: 2 * WINDOW + 7;

type
  session_t: 0..1;
  seq_t: 0..SEQUENCE-1;
  stash_t: 0..SEQUENCE;
  distance_t: -SEQUENCE..SEQUENCE;
  position_t: 0..WINDOW;
  window_slot_t: 0..WINDOW-1;
  run_t: 0..WINDOW;
  mark_t: 0..WINDOW + 2;
  slot_t: 0..SLOTS-1;
  record_index_t: 0..STASH_RECORD-1;
  flight_index_t: 0..FLIGHT-1;
  choice_t: 0..CHOICES-1;

  kind_t: enum {MESSAGE, DEFERRED, RELEASED};
  outcome_t: enum {ACCEPT, HOLD, EARLY_DUPLICATE, NO_SLOT, BEYOND, BEHIND, RERUN};
  request_t: enum {NO_REQUEST, WAIT, ASK};
  stash_use_t: enum {NO_STASH, PAIR, CHECK};

  window_t: record
    occupancy: array [window_slot_t] of boolean;
    requested: array [position_t] of boolean;
    need: mark_t;
    covered: mark_t;
    redo: boolean;
    waiting: boolean;
  end;

  pointers_t: array [window_slot_t] of slot_t;
  bitmap_t: array [slot_t] of boolean;
  run_slots_t: array [window_slot_t] of slot_t;

  decision_t: record
    outcome: outcome_t;
    run: run_t;
    run_slots: run_slots_t;
    slot: slot_t;
    request: request_t;
    first: seq_t;
    last: seq_t;
  end;

  -- the other session's messages carry the choice of outcome instead of a number
  ingress_t: record
    valid: boolean;
    kind: kind_t;
    session: session_t;
    seq: seq_t;
    posdup: boolean;
    choice: choice_t;
  end;

  -- T holds the decision that a message settles in its first cycle there
  decide_t: record
    valid: boolean;
    fresh: boolean;
    kind: kind_t;
    session: session_t;
    seq: seq_t;
    expected: seq_t;
    passes: boolean;
    stash_use: stash_use_t;
    stash_current: boolean;
    hold: boolean;
    slot: slot_t;
    run: run_t;
    run_slots: run_slots_t;
    old_window: window_t;
  end;

  -- what I read for the message that moves into T
  read_t: record
    kind: kind_t;
    seq: seq_t;
    posdup: boolean;
    expected: seq_t;
    stash: stash_t;
    window: window_t;
    pointer: pointers_t;
  end;

  -- M, D1 to D4; the other session's passing numbers are kept as their parity
  flight_t: record
    valid: boolean;
    kind: kind_t;
    session: session_t;
    seq: seq_t;
    expected: seq_t;
    passes: boolean;
    stash_use: stash_use_t;
    stash_current: boolean;
    hold: boolean;
    slot: slot_t;
  end;

  engine_t: record
    count: run_t;
    session: session_t;
    seq: seq_t;
    slots: run_slots_t;
  end;

  hold_word_t: record
    pending: boolean;
    session: session_t;
    seq: seq_t;
  end;

  stash_write_t: record
    valid: boolean;
    session: session_t;
    value: stash_t;
  end;

  reference_t: record
    expected: seq_t;
    window: window_t;
    pointer: pointers_t;
  end;

  other_t: record
    parity: 0..1;
    slots: bitmap_t;
  end;

var
  -- pipeline
  ingress: ingress_t;
  decide: decide_t;
  flight: array [flight_index_t] of flight_t;
  engine: engine_t;

  -- tables of the checked session
  tracker_expected: seq_t;
  tracker_stash: stash_t;
  slot_pointer: pointers_t;
  window_flops: window_t;

  -- shared tables
  free_slots: bitmap_t;
  hold_buffer: array [slot_t] of hold_word_t;
  stash_record: array [record_index_t] of stash_write_t;

  -- in-order reference of the checked session, and the other session's traffic
  reference: reference_t;
  reference_slots: bitmap_t;
  egress_next: seq_t;
  other: other_t;

-- sequence arithmetic

function Add(a: seq_t; b: distance_t): seq_t;
begin
  return (a + b + SEQUENCE) % SEQUENCE;
end;

function Distance(seq: seq_t; expected: seq_t): distance_t;
var d: distance_t;
begin
  d := (seq - expected + SEQUENCE) % SEQUENCE;
  if d >= SEQUENCE / 2 then
    d := d - SEQUENCE;
  end;
  return d;
end;

function WindowSlot(expected: seq_t; p: position_t): window_slot_t;
begin
  return (expected + p) % WINDOW;
end;

-- gap rules

function Held(expected: seq_t; w: window_t; p: position_t): boolean;
begin
  return p > 0 & w.occupancy[WindowSlot(expected, p)];
end;

function Missing(expected: seq_t; w: window_t; p: position_t): boolean;
var needed: boolean;
begin
  needed := p < w.need;
  for q: position_t do
    if q > p & Held(expected, w, q) then
      needed := true;
    end;
  end;
  if !needed | Held(expected, w, p) | w.requested[p] then
    return false;
  end;
  return w.covered = 0 | p < w.covered;
end;

function AnyMissing(expected: seq_t; w: window_t): boolean;
begin
  return exists p: position_t do Missing(expected, w, p) end;
end;

procedure RequestRule(expected: seq_t; var w: window_t; tag_free: boolean; var result: decision_t);
var p0: position_t;
var p1: position_t;
var scanning: boolean;
begin
  if !(AnyMissing(expected, w) | (w.need > WINDOW + 1 & w.covered = 0)) then
    w.waiting := false;
    result.request := NO_REQUEST;
    return;
  end;
  if !tag_free then
    w.waiting := true;
    result.request := WAIT;
    return;
  end;
  w.waiting := false;
  result.request := ASK;

  -- beyond range alone
  if !AnyMissing(expected, w) then
    result.first := Add(expected, WINDOW + 1);
    result.last := Add(expected, w.need - 1);
    w.covered := w.need;
    return;
  end;

  -- run of missing positions
  p0 := 0;
  while !Missing(expected, w, p0) do
    p0 := p0 + 1;
  end;
  p1 := p0;
  scanning := true;
  for p: position_t do
    if p > p0 then
      if scanning & Missing(expected, w, p) then
        p1 := p;
      else
        scanning := false;
      end;
    end;
  end;
  for p := p0 to p1 do
    w.requested[p] := true;
  end;
  result.first := Add(expected, p0);
  result.last := Add(expected, p1);
  if p1 = WINDOW & w.need > WINDOW + 1 & w.covered = 0 then
    result.last := Add(expected, w.need - 1);
    w.covered := w.need;
  end;
end;

procedure Advance(var expected: seq_t; var w: window_t; k: mark_t);
var old: window_t;
begin
  old := w;
  for p: position_t do
    if p + k <= WINDOW then
      w.requested[p] := old.requested[p + k];
    else
      w.requested[p] := p + k < old.covered;
    end;
  end;
  expected := Add(expected, k);
  if old.need > k then
    w.need := old.need - k;
  else
    w.need := 0;
  end;
  if old.covered > k then
    w.covered := old.covered - k;
  else
    w.covered := 0;
  end;
  if w.redo & w.covered > 0 then
    for p: position_t do
      w.requested[p] := false;
    end;
    w.covered := 0;
    w.redo := false;
  end;
end;

-- one message against one copy of the session state, as T decides it
procedure Decide(kind: kind_t; seq: seq_t; tag_free: boolean; free_now: boolean;
                 var expected: seq_t; var w: window_t; var pointer: pointers_t;
                 var slots: bitmap_t; var result: decision_t);
var d: distance_t;
var k: mark_t;
var draining: boolean;
var h: slot_t;
begin
  undefine result;
  result.run := 0;
  if kind = DEFERRED then
    result.outcome := RERUN;
    RequestRule(expected, w, tag_free, result);
    return;
  end;

  d := Distance(seq, expected);
  if d = 0 then
    result.outcome := ACCEPT;
    k := 1;
    draining := true;
    for p := 1 to WINDOW do
      if draining & Held(expected, w, p) then
        h := pointer[WindowSlot(expected, p)];
        undefine pointer[WindowSlot(expected, p)];
        result.run_slots[k - 1] := h;
        w.occupancy[WindowSlot(expected, p)] := false;
        if free_now then
          slots[h] := false;
        end;
        k := k + 1;
      else
        draining := false;
      end;
    end;
    result.run := k - 1;
    Advance(expected, w, k);
  elsif d >= 1 & d <= WINDOW then
    if w.occupancy[seq % WINDOW] then
      result.outcome := EARLY_DUPLICATE;
    elsif forall i: slot_t do slots[i] end then
      result.outcome := NO_SLOT;
      w.requested[d] := false;
      if w.need < d + 1 then
        w.need := d + 1;
      end;
    else
      result.outcome := HOLD;
      h := 0;
      while slots[h] do
        h := h + 1;
      end;
      slots[h] := true;
      result.slot := h;
      w.occupancy[seq % WINDOW] := true;
      pointer[seq % WINDOW] := h;
    end;
  elsif d > WINDOW then
    result.outcome := BEYOND;
    if w.need < d + 1 then
      w.need := d + 1;
    end;
    if d < w.covered then
      w.redo := true;
    end;
  else
    result.outcome := BEHIND;
  end;
  RequestRule(expected, w, tag_free, result);
end;

function SameDecision(a: decision_t; b: decision_t): boolean;
begin
  if a.outcome != b.outcome | a.run != b.run | a.request != b.request then
    return false;
  end;
  for i: window_slot_t do
    if i < a.run then
      if a.run_slots[i] != b.run_slots[i] then
        return false;
      end;
    end;
  end;
  if a.outcome = HOLD then
    if a.slot != b.slot then
      return false;
    end;
  end;
  if a.request = ASK then
    if a.first != b.first | a.last != b.last then
      return false;
    end;
  end;
  return true;
end;

function SameState(expected: seq_t; w: window_t; pointer: pointers_t): boolean;
begin
  if expected != reference.expected | w.need != reference.window.need
     | w.covered != reference.window.covered | w.redo != reference.window.redo
     | w.waiting != reference.window.waiting then
    return false;
  end;
  for p: position_t do
    if w.requested[p] != reference.window.requested[p] then
      return false;
    end;
  end;
  for i: window_slot_t do
    if w.occupancy[i] != reference.window.occupancy[i] then
      return false;
    end;
    if reference.window.occupancy[i] then
      if isundefined(pointer[i]) then
        return false;
      end;
      if pointer[i] != reference.pointer[i] then
        return false;
      end;
    end;
  end;
  return true;
end;

-- stage T

procedure Settle(read: read_t; tag_free: boolean);
var expected: seq_t;
var before: seq_t;
var w: window_t;
var pointer: pointers_t;
var mine: decision_t;
var theirs: decision_t;
var found: boolean;
begin
  -- Expected number: the newest copy in M to D4, else the tracker word as the
  -- last write-back left it. The copy that the message leaving D4 carries for
  -- one more cycle (D5) is the same value as that tracker word.
  if !FORWARD_EXPECTED then
    expected := read.expected;
  else
    found := false;
    for i: flight_index_t do
      if !found & flight[i].valid then
        if flight[i].session = OWN & flight[i].kind != RELEASED then
          expected := flight[i].expected;
          found := true;
        end;
      end;
    end;
    if !found then
      expected := tracker_expected;
    end;
  end;
  before := expected;
  w := read.window;
  pointer := read.pointer;

  -- the same rules on the in-order state and on what the pipeline read
  Decide(read.kind, read.seq, tag_free, true,
         reference.expected, reference.window, reference.pointer, reference_slots, theirs);
  if read.kind = MESSAGE & Distance(read.seq, expected) = 0 then
    for p := 1 to WINDOW do
      if forall q: position_t do (q >= 1 & q <= p) -> Held(expected, w, q) end then
        assert !isundefined(pointer[WindowSlot(expected, p)]) "release run uses a slot pointer that the read in I missed";
      end;
    end;
  end;
  Decide(read.kind, read.seq, tag_free, FREE_AT_DECISION, expected, w, pointer, free_slots, mine);
  assert SameDecision(mine, theirs) "decision in T differs from the in-order decision";
  assert SameState(expected, w, pointer) "state after T differs from the in-order state";

  undefine decide;
  decide.valid := true;
  decide.fresh := true;
  decide.kind := read.kind;
  decide.session := OWN;
  decide.seq := read.seq;
  if !FORWARD_WINDOW then
    decide.old_window := window_flops;
  end;
  window_flops := w;
  decide.expected := expected;
  decide.passes := mine.outcome = ACCEPT;
  decide.hold := mine.outcome = HOLD;
  if decide.hold then
    decide.slot := mine.slot;
  end;
  decide.run := mine.run;
  for i: window_slot_t do
    if i < mine.run then
      decide.run_slots[i] := mine.run_slots[i];
    end;
  end;

  -- an odd message completes a ring pair, a possible duplicate of the newest even one checks the stash
  if mine.outcome = ACCEPT & read.seq % 2 = 1 then
    decide.stash_use := PAIR;
    decide.stash_current := read.stash = Add(read.seq, -1);
  elsif mine.outcome = BEHIND & read.posdup & Distance(read.seq, before) = -1 & read.seq % 2 = 0 then
    decide.stash_use := CHECK;
    decide.stash_current := read.stash = read.seq;
  else
    decide.stash_use := NO_STASH;
  end;
end;

-- The other session's T only shares the hold slots: its hold takes the lowest
-- free slot, and its accept passes a run of the slots that it holds.
procedure SettleOther(choice: choice_t);
var run: run_t;
var h: slot_t;
begin
  undefine decide;
  decide.valid := true;
  decide.fresh := true;
  decide.kind := MESSAGE;
  decide.session := OTHER;
  decide.passes := false;
  decide.hold := false;
  decide.stash_use := NO_STASH;
  decide.run := 0;

  if choice = OTHER_HOLD & exists i: slot_t do !free_slots[i] end then
    h := 0;
    while free_slots[h] do
      h := h + 1;
    end;
    free_slots[h] := true;
    reference_slots[h] := true;
    other.slots[h] := true;
    decide.hold := true;
    decide.slot := h;
  elsif choice >= OTHER_ACCEPT then
    decide.passes := true;
    decide.seq := other.parity;
    run := 0;
    for i: slot_t do
      if other.slots[i] & run < choice - OTHER_ACCEPT then
        decide.run_slots[run] := i;
        other.slots[i] := false;
        if FREE_AT_DECISION then
          free_slots[i] := false;
        end;
        reference_slots[i] := false;
        run := run + 1;
      end;
    end;
    decide.run := run;
    other.parity := (other.parity + run + 1) % 2;
  end;
end;

-- Beside the pipeline the other session takes the lowest free hold slot that
-- no message in flight still reads or writes, or frees the slots that it holds.
function Quiet(h: slot_t): boolean;
begin
  if free_slots[h] | hold_buffer[h].pending then
    return false;
  end;
  if decide.valid then
    if decide.hold & decide.slot = h then
      return false;
    end;
  end;
  if flight[0].valid then
    if flight[0].hold & flight[0].slot = h then
      return false;
    end;
  end;
  for i: window_slot_t do
    if i < engine.count then
      if engine.slots[i] = h then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure OtherSlots(choice: choice_t);
var run: run_t;
var taken: boolean;
begin
  if choice = OTHER_HOLD then
    taken := exists i: slot_t do other.slots[i] end;
    for h: slot_t do
      if !taken & Quiet(h) then
        free_slots[h] := true;
        reference_slots[h] := true;
        other.slots[h] := true;
        hold_buffer[h].pending := true;
        hold_buffer[h].session := OTHER;
        taken := true;
      end;
    end;
  else
    run := 0;
    for h: slot_t do
      if other.slots[h] & run < choice - OTHER_ACCEPT then
        undefine hold_buffer[h];
        hold_buffer[h].pending := false;
        free_slots[h] := false;
        reference_slots[h] := false;
        other.slots[h] := false;
        run := run + 1;
      end;
    end;
  end;
end;

-- stage D4

function RecordLookup(): 0..MISS;
begin
  for i: record_index_t do
    if stash_record[i].valid then
      if stash_record[i].session = OWN then
        return stash_record[i].value;
      end;
    end;
  end;
  return MISS;
end;

procedure WriteBack();
var value: 0..MISS;
begin
  alias x: flight[D4] do
    if !x.valid then
      return;
    end;

    -- Stash in use: the record's newest write of the session, else the tracker
    -- word read in I. We keep only whether that read was current.
    if x.stash_use != NO_STASH then
      value := RecordLookup();
      if value = MISS then
        assert x.kind != RELEASED "released message found no stash write";
        assert x.stash_current "stash read in I is stale and the record has no newer write";
      elsif x.stash_use = PAIR then
        assert value = Add(x.seq, -1) "ring pair written with a stale stash";
      else
        assert value = x.seq "digest check against a stale stash";
      end;
    end;

    -- stash and expected number written back
    if x.passes & x.seq % 2 = 0 then
      for i: record_index_t do
        if i > 0 then
          stash_record[STASH_RECORD - i] := stash_record[STASH_RECORD - i - 1];
        end;
      end;
      stash_record[0].valid := true;
      stash_record[0].session := x.session;
      if x.session = OWN then
        tracker_stash := x.seq;
        stash_record[0].value := x.seq;

        -- a write hidden behind a newer one of its session is never read
        for i: record_index_t do
          if i > 0 & stash_record[i].valid then
            if stash_record[i].session = OWN then
              undefine stash_record[i].value;
            end;
          end;
        end;
      else
        undefine stash_record[0].value;
      end;
    end;
    if x.session = OWN & x.kind != RELEASED & !isundefined(x.expected) then
      tracker_expected := x.expected;
    end;
  end;
end;

-- stage M

procedure EgressOrder(s: session_t; seq: seq_t);
begin
  if s = OWN then
    assert seq = egress_next "message passed out of order";
    egress_next := Add(seq, 1);
  end;
end;

procedure HoldWrite();
begin
  alias x: flight[0] do
    if x.valid then
      if x.hold then
        assert !hold_buffer[x.slot].pending "hold write over a message not yet released";
        hold_buffer[x.slot].pending := true;
        hold_buffer[x.slot].session := x.session;
        if x.session = OWN then
          hold_buffer[x.slot].seq := x.seq;
          slot_pointer[x.seq % WINDOW] := x.slot;
        end;
      end;
    end;
  end;
end;

procedure Release();
var h: slot_t;
begin
  h := engine.slots[0];
  assert hold_buffer[h].pending "release from an empty hold slot";
  assert hold_buffer[h].session = engine.session "release reads another session's message";
  if engine.session = OWN then
    assert hold_buffer[h].seq = engine.seq "release reads another message";
    if !isundefined(slot_pointer[engine.seq % WINDOW]) then
      if slot_pointer[engine.seq % WINDOW] = h then
        undefine slot_pointer[engine.seq % WINDOW];
      end;
    end;
  end;
  undefine hold_buffer[h];
  hold_buffer[h].pending := false;
  if !FREE_AT_DECISION then
    free_slots[h] := false;
  end;
  EgressOrder(engine.session, engine.seq);

  undefine flight[0];
  flight[0].valid := true;
  flight[0].kind := RELEASED;
  flight[0].session := engine.session;
  flight[0].seq := engine.seq;
  flight[0].passes := true;
  flight[0].hold := false;
  if engine.session = OWN & engine.seq % 2 = 1 then
    flight[0].stash_use := PAIR;
  else
    flight[0].stash_use := NO_STASH;
  end;

  for i: window_slot_t do
    if i + 1 < engine.count then
      engine.slots[i] := engine.slots[i + 1];
    end;
  end;
  engine.count := engine.count - 1;
  undefine engine.slots[engine.count];
  if engine.session = OWN then
    engine.seq := Add(engine.seq, 1);
  else
    engine.seq := (engine.seq + 1) % 2;
  end;
  if engine.count = 0 then
    undefine engine;
    engine.count := 0;
  end;
end;

procedure FromDecide();
begin
  undefine flight[0];
  flight[0].valid := true;
  flight[0].kind := decide.kind;
  flight[0].session := decide.session;
  if decide.session = OWN | decide.passes then
    flight[0].seq := decide.seq;
  end;
  if decide.session = OWN then
    flight[0].expected := decide.expected;
  end;
  flight[0].passes := decide.passes;
  flight[0].stash_use := decide.stash_use;
  if decide.stash_use != NO_STASH then
    flight[0].stash_current := decide.stash_current;
  end;
  flight[0].hold := decide.hold;
  if decide.hold then
    flight[0].slot := decide.slot;
  end;
  if decide.passes then
    EgressOrder(decide.session, decide.seq);
  end;

  -- the run behind an accept follows it into M
  if decide.run > 0 then
    engine.count := decide.run;
    engine.session := decide.session;
    if decide.session = OWN then
      engine.seq := Add(decide.seq, 1);
    else
      engine.seq := (decide.seq + 1) % 2;
    end;
    for i: window_slot_t do
      if i < decide.run then
        engine.slots[i] := decide.run_slots[i];
      end;
    end;
  end;
  undefine decide;
  decide.valid := false;
end;

-- state that is never read again

-- Shifting every number of the checked session by a multiple of WINDOW and of
-- 2 keeps every distance, window slot and parity, so we keep its expected
-- number below that step and check one state for all of its shifts.
procedure Renumber();
var shift: seq_t;
var step: seq_t;
begin
  step := (WINDOW % 2 = 0) ? WINDOW : 2 * WINDOW;
  shift := reference.expected - reference.expected % step;
  if shift = 0 then
    return;
  end;

  reference.expected := Add(reference.expected, -shift);
  if !isundefined(tracker_expected) then
    tracker_expected := Add(tracker_expected, -shift);
  end;
  if tracker_stash != NONE then
    tracker_stash := Add(tracker_stash, -shift);
  end;
  egress_next := Add(egress_next, -shift);
  for i: record_index_t do
    if stash_record[i].valid then
      if stash_record[i].session = OWN & !isundefined(stash_record[i].value) then
        stash_record[i].value := Add(stash_record[i].value, -shift);
      end;
    end;
  end;
  for h: slot_t do
    if hold_buffer[h].pending then
      if hold_buffer[h].session = OWN then
        hold_buffer[h].seq := Add(hold_buffer[h].seq, -shift);
      end;
    end;
  end;
  if ingress.valid then
    if ingress.session = OWN then
      ingress.seq := Add(ingress.seq, -shift);
    end;
  end;
  if decide.valid then
    if decide.session = OWN then
      decide.seq := Add(decide.seq, -shift);
      decide.expected := Add(decide.expected, -shift);
    end;
  end;
  if engine.count > 0 then
    if engine.session = OWN then
      engine.seq := Add(engine.seq, -shift);
    end;
  end;
  for i: flight_index_t do
    if flight[i].valid then
      if flight[i].session = OWN then
        if !isundefined(flight[i].seq) then
          flight[i].seq := Add(flight[i].seq, -shift);
        end;
        if !isundefined(flight[i].expected) then
          flight[i].expected := Add(flight[i].expected, -shift);
        end;
      end;
    end;
  end;
end;

-- A copy of the expected number behind a newer copy is never selected, and its
-- write-back is overwritten before the tracker is read without a copy in
-- flight, so we drop it, and the tracker word while a copy is in flight.
procedure Shadow();
var newer: boolean;
begin
  newer := false;
  if decide.valid then
    newer := decide.session = OWN;
  end;
  for i: flight_index_t do
    if flight[i].valid then
      if flight[i].session = OWN & flight[i].kind != RELEASED then
        if newer then
          undefine flight[i].expected;
        end;
        newer := true;
      end;
    end;
  end;
  if FORWARD_EXPECTED & newer then
    undefine tracker_expected;
  end;
end;

-- one clock cycle

procedure Clock(choice: choice_t; egress_stall: boolean; tag_free: boolean);
var stall: boolean;
var moves: boolean;
var read: read_t;
var held_in_m: flight_t;
begin
  stall := egress_stall | engine.count > 0;
  moves := ingress.valid & !stall;

  -- I reads the tables, merged with the writes of T and M in this cycle
  undefine read;
  if moves & ingress.session = OWN then
    read.kind := ingress.kind;
    read.seq := ingress.seq;
    read.posdup := ingress.posdup;
    if !FORWARD_EXPECTED then
      read.expected := tracker_expected;
    end;
    read.stash := tracker_stash;
    read.window := window_flops;
    if !FORWARD_WINDOW & decide.valid then
      if decide.fresh & decide.session = OWN then
        read.window := decide.old_window;
      end;
    end;
    read.pointer := slot_pointer;
    if FORWARD_POINTER then
      if flight[0].valid then
        if flight[0].hold & flight[0].session = OWN then
          read.pointer[flight[0].seq % WINDOW] := flight[0].slot;
        end;
      end;
      if decide.valid then
        if decide.hold & decide.session = OWN then
          read.pointer[decide.seq % WINDOW] := decide.slot;
        end;
      end;
    end;
  end;
  if decide.valid then
    decide.fresh := false;
    undefine decide.old_window;
  end;

  -- D4 writes back, M writes the hold buffer as it leaves
  WriteBack();
  if !egress_stall then
    HoldWrite();
  end;

  -- D stages always move, M and T only without their stalls
  held_in_m := flight[0];
  for i: flight_index_t do
    if i > 0 then
      flight[FLIGHT - i] := flight[FLIGHT - i - 1];
    end;
  end;
  if flight[1].valid then
    undefine flight[1].hold;
    undefine flight[1].slot;
    if !flight[1].passes & flight[1].stash_use = NO_STASH then
      undefine flight[1].seq;
    end;
  end;
  if egress_stall then
    -- M keeps its message and D1 takes a bubble
    flight[0] := held_in_m;
    undefine flight[1];
    flight[1].valid := false;
  elsif engine.count > 0 then
    Release();
  elsif decide.valid then
    FromDecide();
  else
    undefine flight[0];
    flight[0].valid := false;
  end;

  -- the message that moved into T settles now, seeing the stages as they are in its first cycle
  if moves then
    if ingress.session = OWN then
      Settle(read, tag_free);
    else
      SettleOther(ingress.choice);
    end;
    undefine ingress;
    ingress.valid := false;
  end;

  -- new arrival, numbered from the in-order expected number
  if !OTHER_IN_PIPELINE & choice >= OTHER_HOLD then
    OtherSlots(choice);
  elsif !ingress.valid & choice > 0 then
    if choice = OWN_DEFERRED then
      if window_flops.waiting then
        ingress.valid := true;
        ingress.kind := DEFERRED;
        ingress.session := OWN;
        ingress.seq := reference.expected;
        ingress.posdup := false;
      end;
    elsif choice < OWN_DEFERRED then
      ingress.valid := true;
      ingress.kind := MESSAGE;
      ingress.session := OWN;
      ingress.seq := Add(reference.expected, choice - OWN_FIRST - 1);
      ingress.posdup := choice = OWN_FIRST;
    else
      ingress.valid := true;
      ingress.kind := MESSAGE;
      ingress.session := OTHER;
      ingress.choice := choice;
    end;
  end;

  Shadow();
  Renumber();
end;

-- start

startstate "both sessions set up at 0"
begin
  undefine ingress;
  ingress.valid := false;
  undefine decide;
  decide.valid := false;
  for i: flight_index_t do
    undefine flight[i];
    flight[i].valid := false;
  end;
  undefine engine;
  engine.count := 0;

  tracker_expected := 0;
  tracker_stash := NONE;
  undefine slot_pointer;
  for i: window_slot_t do
    window_flops.occupancy[i] := false;
  end;
  for p: position_t do
    window_flops.requested[p] := false;
  end;
  window_flops.need := 0;
  window_flops.covered := 0;
  window_flops.redo := false;
  window_flops.waiting := false;
  reference.expected := 0;
  reference.window := window_flops;
  undefine reference.pointer;
  egress_next := 0;

  for h: slot_t do
    free_slots[h] := false;
    reference_slots[h] := false;
    other.slots[h] := false;
    undefine hold_buffer[h];
    hold_buffer[h].pending := false;
  end;
  other.parity := 0;
  for i: record_index_t do
    undefine stash_record[i];
    stash_record[i].valid := false;
  end;
end;

-- one cycle with a bubble, a message, a deferred request or the other session's message at ingress

ruleset choice: choice_t; egress_stall: boolean; tag_free: boolean do
  rule "clock"
    (tag_free | (BUSY_TAGS & ingress.valid & !(egress_stall | engine.count > 0) & ingress.session = OWN))
    & (!egress_stall | ingress.valid | decide.valid | flight[0].valid)
    & (choice != OWN_DEFERRED | window_flops.waiting | ingress.valid)
    & (choice != OWN_DEFERRED - 1 | SEND_BEYOND)
    & (choice != OWN_FIRST | SEND_POSDUP)
    & (choice <= OTHER_ACCEPT + OTHER_RUN)
    & (choice != OTHER_ACCEPT | OTHER_IN_PIPELINE)
    & (choice != 0 | BUBBLES)
    & (!egress_stall | EGRESS_STALLS)
    & (OWN_HOLDS | choice < OWN_FIRST + 2 | choice > OWN_FIRST + WINDOW + 1)
  ==>
  begin
    Clock(choice, egress_stall, tag_free);
  end;
end;

-- checks

function Owners(h: slot_t): 0..WINDOW + 1;
var owners: 0..WINDOW + 1;
begin
  owners := 0;
  if other.slots[h] then
    owners := owners + 1;
  end;
  for i: window_slot_t do
    if reference.window.occupancy[i] then
      if reference.pointer[i] = h then
        owners := owners + 1;
      end;
    end;
  end;
  return owners;
end;

invariant "free-slot bitmap matches the in-order one"
  FREE_AT_DECISION -> forall h: slot_t do free_slots[h] = reference_slots[h] end;

invariant "every used hold slot has one owner"
  forall h: slot_t do
    reference_slots[h] ? Owners(h) = 1 : Owners(h) = 0
  end;
