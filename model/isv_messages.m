-- Message-level model of the ordering and resend rules

const
  -- sizes
  WINDOW: 2;
  SLOTS: 2;
  TAGS: 2;
  SESSIONS: 2;
  LONG_SESSION: 5;
  SHORT_SESSION: 3;
  COPIES: 2;

  -- rules of the specification, false to show the fault that each one prevents
  FIX_REDO: true;
  FIX_BEYOND_WAIT: true;
  FIX_JOIN: true;
  FIX_NO_SLOT_OWN: true;

  -- An open entry frees when the expected number passes its last number, also
  -- when that happened before the acknowledge. With no free entry a request
  -- takes over the lowest open entry of its own session.
  FREE_AT_ACK_PASSED: true;
  TAKE_OWN_OPEN: true;

type
  session_t: 0..SESSIONS-1;
  number_t: 0..LONG_SESSION-1;
  count_t: 0..LONG_SESSION;
  distance_t: -LONG_SESSION..LONG_SESSION;
  position_t: 0..WINDOW;
  slot_t: 0..SLOTS-1;
  tag_t: 0..TAGS-1;
  copies_t: 0..COPIES;
  entry_state_t: enum {FREE, WAITING, PRESENTED, OPEN};

  window_t: record
    expected: count_t;
    held: array [position_t] of boolean;
    pointer: array [position_t] of slot_t;
    requested: array [position_t] of boolean;
    need: count_t;
    covered: count_t;
    redo: boolean;
    waiting: boolean;
  end;

  -- the client's originals, the host's resends, and what the checks remember
  traffic_t: record
    in_flight: array [number_t] of boolean;
    resends: array [number_t] of copies_t;
    seen: count_t;
    asked: array [number_t] of boolean;
    may_repeat: array [number_t] of boolean;
    beyond_end: count_t;
  end;

  slot_entry_t: record
    used: boolean;
    session: session_t;
    number: number_t;
  end;

  request_entry_t: record
    state: entry_state_t;
    session: session_t;
    first: number_t;
    last: number_t;
  end;

var
  window: array [session_t] of window_t;
  traffic: array [session_t] of traffic_t;
  slot: array [slot_t] of slot_entry_t;
  entry: array [tag_t] of request_entry_t;
  queue: array [tag_t] of tag_t;
  queue_length: 0..TAGS;

-- functions

function SessionLength(s: session_t): count_t;
begin
  if s = 0 then
    return LONG_SESSION;
  end;
  return SHORT_SESSION;
end;

function FreeTag(): boolean;
begin
  return exists t: tag_t do entry[t].state = FREE end;
end;

function OwnOpen(s: session_t): boolean;
begin
  return TAKE_OWN_OPEN & exists t: tag_t do entry[t].state = OPEN & entry[t].session = s end;
end;

function TagFor(s: session_t): boolean;
begin
  return FreeTag() | OwnOpen(s);
end;

function FreeSlot(): boolean;
begin
  return exists h: slot_t do !slot[h].used end;
end;

function HighestHeld(s: session_t): position_t;
var highest: position_t;
begin
  highest := 0;
  for p: position_t do
    if window[s].held[p] then
      highest := p;
    end;
  end;
  return highest;
end;

function Missing(s: session_t; p: position_t): boolean;
var needed: boolean;
begin
  needed := p < window[s].need | p < HighestHeld(s);
  if !needed | window[s].held[p] | window[s].requested[p] then
    return false;
  end;
  if FIX_JOIN & window[s].covered > 0 & p >= window[s].covered then
    return false;
  end;
  return true;
end;

function AnyMissing(s: session_t): boolean;
begin
  return exists p: position_t do Missing(s, p) end;
end;

function RequestDue(s: session_t): boolean;
begin
  return AnyMissing(s) | (window[s].need > WINDOW + 1 & window[s].covered = 0);
end;

-- requester

procedure FreeEntry(t: tag_t);
begin
  undefine entry[t];
  entry[t].state := FREE;
end;

procedure FreePassed(s: session_t);
begin
  for t: tag_t do
    if entry[t].state = OPEN & entry[t].session = s & entry[t].last < window[s].expected then
      FreeEntry(t);
    end;
  end;
end;

procedure MakeRequest(s: session_t; first: count_t; last: count_t);
var tag: tag_t;
var repeat: boolean;
begin
  -- range
  assert first <= last "request with an empty range";
  assert first >= window[s].expected "request for a number already passed";
  assert last < traffic[s].seen "request for a number that nobody has sent";
  for n := first to last do
    if n <= window[s].expected + WINDOW then
      assert !window[s].held[n - window[s].expected] "request for a held number";
    end;
  end;

  -- asked once, unless dropped again
  repeat := true;
  for n := first to last do
    assert !traffic[s].asked[n] | traffic[s].may_repeat[n] "number requested again while its request is open";
    if !traffic[s].may_repeat[n] then
      repeat := false;
    end;
  end;
  if traffic[s].beyond_end > window[s].expected then
    assert repeat "new request while a beyond request is open";
  end;
  for n := first to last do
    traffic[s].asked[n] := true;
    traffic[s].may_repeat[n] := false;
  end;
  if last > window[s].expected + WINDOW then
    traffic[s].beyond_end := last + 1;
  end;

  -- lowest free entry, else the lowest open one of the session, presented in the order made
  if !FreeTag() then
    tag := 0;
    while !(entry[tag].state = OPEN & entry[tag].session = s) do
      tag := tag + 1;
    end;
    FreeEntry(tag);
  end;
  tag := 0;
  while entry[tag].state != FREE do
    tag := tag + 1;
  end;
  entry[tag].state := WAITING;
  entry[tag].session := s;
  entry[tag].first := first;
  entry[tag].last := last;
  queue[queue_length] := tag;
  queue_length := queue_length + 1;
end;

procedure RequestRule(s: session_t);
var p0: position_t;
var p1: position_t;
var scanning: boolean;
var first: count_t;
var last: count_t;
begin
  if !RequestDue(s) then
    window[s].waiting := false;
    return;
  end;
  if !TagFor(s) then
    window[s].waiting := true;
    return;
  end;
  window[s].waiting := false;

  -- beyond range alone
  if !AnyMissing(s) then
    first := window[s].expected + WINDOW + 1;
    last := window[s].expected + window[s].need - 1;
    window[s].covered := window[s].need;
    MakeRequest(s, first, last);
    return;
  end;

  -- run of missing positions
  p0 := 0;
  while !Missing(s, p0) do
    p0 := p0 + 1;
  end;
  p1 := p0;
  scanning := true;
  for p: position_t do
    if p > p0 then
      if scanning & Missing(s, p) then
        p1 := p;
      else
        scanning := false;
      end;
    end;
  end;
  for p := p0 to p1 do
    window[s].requested[p] := true;
  end;
  first := window[s].expected + p0;
  last := window[s].expected + p1;
  if p1 = WINDOW & window[s].need > WINDOW + 1 & window[s].covered = 0 then
    last := window[s].expected + window[s].need - 1;
    window[s].covered := window[s].need;
  end;
  MakeRequest(s, first, last);
end;

-- window

procedure Advance(s: session_t; k: count_t);
var old: window_t;
begin
  old := window[s];
  for p: position_t do
    if p + k <= WINDOW then
      window[s].held[p] := old.held[p + k];
      window[s].requested[p] := old.requested[p + k];
      if old.held[p + k] then
        window[s].pointer[p] := old.pointer[p + k];
      else
        undefine window[s].pointer[p];
      end;
    else
      window[s].held[p] := false;
      undefine window[s].pointer[p];
      window[s].requested[p] := p + k < old.covered;
    end;
  end;
  window[s].expected := old.expected + k;
  if old.need > k then
    window[s].need := old.need - k;
  else
    window[s].need := 0;
  end;
  if old.covered > k then
    window[s].covered := old.covered - k;
  else
    window[s].covered := 0;
  end;

  -- redo asks again for the whole range up to the highest drop
  if window[s].redo & window[s].covered > 0 then
    for p: position_t do
      window[s].requested[p] := false;
    end;
    window[s].covered := 0;
    window[s].redo := false;
    traffic[s].beyond_end := 0;
    for n: number_t do
      if n >= window[s].expected & n < window[s].expected + window[s].need then
        traffic[s].may_repeat[n] := true;
      end;
    end;
  end;

  -- traffic behind the window only meets the stale and digest checks
  for n: number_t do
    if n < window[s].expected then
      traffic[s].in_flight[n] := false;
      traffic[s].resends[n] := 0;
      traffic[s].asked[n] := false;
      traffic[s].may_repeat[n] := false;
    end;
  end;
  if traffic[s].beyond_end <= window[s].expected then
    traffic[s].beyond_end := 0;
  end;
  FreePassed(s);
end;

procedure Accept(s: session_t);
var k: count_t;
var draining: boolean;
var h: slot_t;
begin
  k := 1;
  draining := true;
  for p := 1 to WINDOW do
    if draining & window[s].held[p] then
      h := window[s].pointer[p];
      assert slot[h].session = s & slot[h].number = window[s].expected + p "release out of order";
      undefine slot[h];
      slot[h].used := false;
      k := k + 1;
    else
      draining := false;
    end;
  end;
  Advance(s, k);
end;

procedure Hold(s: session_t; p: position_t; n: number_t);
var h: slot_t;
begin
  h := 0;
  while slot[h].used do
    h := h + 1;
  end;
  slot[h].used := true;
  slot[h].session := s;
  slot[h].number := n;
  window[s].held[p] := true;
  window[s].pointer[p] := h;
  traffic[s].asked[n] := false;
  traffic[s].may_repeat[n] := false;
end;

procedure Process(s: session_t; n: number_t);
var d: distance_t;
begin
  d := n - window[s].expected;
  if d = 0 then
    Accept(s);
  elsif d >= 1 & d <= WINDOW then
    if window[s].held[d] then
      -- early duplicate
    elsif !FreeSlot() then
      if FIX_NO_SLOT_OWN then
        window[s].requested[d] := false;
      else
        for p := d to WINDOW do
          window[s].requested[p] := false;
        end;
      end;
      if window[s].need < d + 1 then
        window[s].need := d + 1;
      end;
      traffic[s].may_repeat[n] := true;
    else
      Hold(s, d, n);
    end;
  elsif d > WINDOW then
    if FIX_BEYOND_WAIT | TagFor(s) then
      if window[s].need < d + 1 then
        window[s].need := d + 1;
      end;
      if FIX_REDO & d < window[s].covered then
        window[s].redo := true;
      end;
    end;
  else
    -- behind: stale, or a possible duplicate that the digest check drops
  end;
  RequestRule(s);
end;

-- check functions

function CanMove(): boolean;
begin
  return (exists s: session_t do exists n: number_t do
            traffic[s].in_flight[n] | traffic[s].resends[n] > 0 end end)
       | (exists t: tag_t do entry[t].state = WAITING | entry[t].state = PRESENTED end)
       | (exists s: session_t do window[s].waiting & TagFor(s) end);
end;

function SlotOwners(h: slot_t): 0..SESSIONS * (WINDOW + 1);
var owners: 0..SESSIONS * (WINDOW + 1);
begin
  owners := 0;
  for s: session_t do
    for p: position_t do
      if window[s].held[p] then
        if window[s].pointer[p] = h then
          owners := owners + 1;
        end;
      end;
    end;
  end;
  return owners;
end;

function QueueCount(t: tag_t): 0..TAGS;
var count: 0..TAGS;
begin
  count := 0;
  for i: tag_t do
    if i < queue_length then
      if queue[i] = t then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- start

startstate "sessions set up at zero"
begin
  for s: session_t do
    undefine window[s];
    window[s].expected := 0;
    for p: position_t do
      window[s].held[p] := false;
      window[s].requested[p] := false;
    end;
    window[s].need := 0;
    window[s].covered := 0;
    window[s].redo := false;
    window[s].waiting := false;
    for n: number_t do
      traffic[s].in_flight[n] := n < SessionLength(s);
      traffic[s].resends[n] := 0;
      traffic[s].asked[n] := false;
      traffic[s].may_repeat[n] := false;
    end;
    traffic[s].seen := 0;
    traffic[s].beyond_end := 0;
  end;
  for h: slot_t do
    undefine slot[h];
    slot[h].used := false;
  end;
  for t: tag_t do
    FreeEntry(t);
  end;
  undefine queue;
  queue_length := 0;
end;

-- client and host

ruleset s: session_t; n: number_t do
  rule "client message arrives"
    traffic[s].in_flight[n]
  ==>
  begin
    traffic[s].in_flight[n] := false;
    if traffic[s].seen < n + 1 then
      traffic[s].seen := n + 1;
    end;
    Process(s, n);
  end;

  rule "client message is lost"
    traffic[s].in_flight[n]
  ==>
  begin
    traffic[s].in_flight[n] := false;
  end;

  rule "resend arrives"
    traffic[s].resends[n] > 0
  ==>
  begin
    traffic[s].resends[n] := traffic[s].resends[n] - 1;
    Process(s, n);
  end;
end;

rule "request presented"
  queue_length > 0 & !exists t: tag_t do entry[t].state = PRESENTED end
==>
begin
  entry[queue[0]].state := PRESENTED;
  for i: tag_t do
    if i + 1 < queue_length then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_length := queue_length - 1;
  undefine queue[queue_length];
end;

ruleset t: tag_t do
  rule "host acknowledges and resends the range"
    entry[t].state = PRESENTED
  ==>
  var s: session_t;
  begin
    s := entry[t].session;
    entry[t].state := OPEN;
    for n := entry[t].first to entry[t].last do
      -- copies past COPIES are not kept, since one of those in flight still arrives
      if n >= window[s].expected & traffic[s].resends[n] < COPIES then
        traffic[s].resends[n] := traffic[s].resends[n] + 1;
      end;
    end;
    if FREE_AT_ACK_PASSED & entry[t].last < window[s].expected then
      FreeEntry(t);
    end;
  end;
end;

rule "deferred request"
  exists s: session_t do window[s].waiting & TagFor(s) end
==>
var s: session_t;
begin
  s := 0;
  while !(window[s].waiting & TagFor(s)) do
    s := s + 1;
  end;
  RequestRule(s);
end;

-- checks

invariant "position 0 is never held"
  forall s: session_t do !window[s].held[0] end;

invariant "no session stops with a gap"
  CanMove() | forall s: session_t do window[s].expected >= traffic[s].seen end;

invariant "every hold slot has one owner"
  forall h: slot_t do
    slot[h].used ? SlotOwners(h) = 1 : SlotOwners(h) = 0
  end;

invariant "held messages sit in their own slots"
  forall s: session_t do forall p: position_t do
    window[s].held[p] ->
      (slot[window[s].pointer[p]].session = s &
       slot[window[s].pointer[p]].number = window[s].expected + p)
  end end;

invariant "each waiting entry is queued once"
  forall t: tag_t do
    (entry[t].state = WAITING ? QueueCount(t) = 1 : QueueCount(t) = 0)
  end;

invariant "one request presented at a time"
  forall t: tag_t do forall u: tag_t do
    (t != u & entry[t].state = PRESENTED) -> entry[u].state != PRESENTED
  end end;

invariant "redo only while a beyond request is open"
  forall s: session_t do window[s].redo -> window[s].covered > 0 end;
