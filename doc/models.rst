Models of the ordering and resend rules
=======================================

The ordering and resend rules of the specification (sections Message rules,
Gap tracking and Resend requester) are checked in two small Murphi models
before the RTL of the tracker, hold buffer, release engine and requester is
trusted. The message model follows messages, hold slots and resend entries
one event at a time. The pipeline model follows stages I, T, M, D1 to D4 cycle
by cycle and compares each decision in T with the same rules applied in order.
Both live in ``model/`` and run with Rumur through ``make model``, which is
not part of CI.

Message model
-------------

``model/isv_messages.m`` holds the rules of the specification at a reduced
size. A client sends each number of a session once, in any order, and may lose
any of them. A host takes the presented request, acknowledges it and resends
its range in any order. The block applies the message table, the window
updates, the request rule with its waiting bit and deferred transactions, and
the requester's entries with their lowest-free allocation, presentation in
order and freeing.

=====================  ====================================================
Item                   Size in the model
=====================  ====================================================
sessions               2, sending numbers 0 to 4 and 0 to 2
window                 positions 0 to 2, so a drop is beyond from d = 3
hold slots             2, shared by both sessions
requester entries      2 tags
resends in flight      at most 2 copies of one number
=====================  ====================================================

The checks are these. A check inside a transition stops the run as soon as a
state does something that the rules do not expect.

* Order and data. A released message must be the one that its slot holds, for
  its session and number.
* Ownership. Every used hold slot belongs to exactly one held message and
  every held message sits in its own slot. Each waiting entry is queued exactly
  once and at most one request is presented.
* No stuck session. In a state where nothing can move (no message or resend
  in flight, no request waiting or presented, no deferred request possible)
  every session has passed every number that reached the block.
* Requests. A request never asks for a number already passed, a held number
  or a number nobody has sent. No number is asked for again while its earlier
  request is open, unless a no-slot drop or redo dropped it since. While a
  beyond-window request is open the session makes no request except such a
  repeat. Redo is set only while a beyond request is open.

The model leaves out sequence wrap, far drops, disabled sessions, set-up, the
digest ring and spurious acknowledges. A possible duplicate only selects
which drop counter counts it, so the model does not carry ``in_posdup``.
Numbers behind the expected number are taken out of flight when it passes
them, since they only meet the stale and digest checks.

Pipeline model
--------------

``model/isv_pipeline.m`` has one register per stage: I, T, M, one delay stage
for D1 to D3, and D4. Stage I reads the tracker word (expected number and
stash), the window flops and the slot-pointer word. A message settles its
decision in its first cycle in T and keeps it while it is stalled there. T
takes the expected number from the newest copy in M to D4, or else from the
tracker word. The copy that a message leaving D4 carries for one more cycle
(stage D5) is the value that it has just written to the tracker, so the model
reads the tracker word after that write. The window flops merge T's
result into I's read, and the slot-pointer read merges the writes of T and M.
D4 looks up the record of the last ``STASH_RECORD`` stash writes, newest
first. A release stalls I and T for one cycle per released message, and a full
egress skid stalls I, T and M. These are the only bypasses and stalls.

One session is checked against an in-order copy of the rules. Every decision
in T (outcome, released run and its slots, hold slot, request or wait, and the
request's range) must equal the in-order decision, and the session state that
T writes must equal the in-order state. The other session is traffic that
shares the hold slots, the stages and the stash record. Its passing numbers
keep their parity, since only even numbers write the stash. Further checks
are that a hold never overwrites a message not yet released, that a release
reads its own message, that messages leave M in order, that the free-slot
bitmap equals the in-order one, that every used hold slot has exactly one
owner, and that the stash used by an odd message (for its ring pair) or by a
possible duplicate of the newest even number is the digest of the right
message.

Numbers are kept modulo 8 with the signed distance of the block. Shifting all
of a session's numbers by an even step changes nothing, so the model keeps the
expected number at 0 or 1, and it drops copies that no later read can select.

With all traffic at once the pipeline model had explored more than ten million
states after five minutes without finishing, so ``make model`` runs it in
three configurations.

=================  ============================================================
Configuration      Traffic
=================  ============================================================
requests           Numbers 0 to 2 ahead, requests that wait for a tag and come
                   back as deferred transactions, bubbles and egress stalls.
                   The other session takes and frees one hold slot beside the
                   pipeline.
beyond             As requests, with numbers beyond the window and with every
                   tag free.
stash              The checked session sends only its next number and possible
                   duplicates one behind it. The other session sends holds and
                   accepts with runs of up to 2 through the pipeline. There are
                   no bubbles and no egress stalls.
=================  ============================================================

Leaving bubbles and egress stalls out of the stash configuration loses no case
for the record, because neither adds a stash write between a message's read in
I and its lookup in D4. No configuration sends beyond-window numbers together
with busy tags. Set-up and status transactions are not modelled.

Running the models
------------------

``make model`` builds each run with ``rumur --threads 2`` (Debian package
``rumur``), compiles it with ``cc -O2 -mcx16`` and runs it in
``build/model/``. A run in the first table must end without an error. A run
in the second table turns one rule or bypass off and must stop with the named
check. The figures are from one ``make model`` on the shared build machine.

=========================  =========  ==============================  ========
Run                        States     Changed constants               Time (s)
=========================  =========  ==============================  ========
messages                   5,643,101  none                            190
pipeline_requests          1,043,639  none                            119
pipeline_beyond            1,429,171  beyond configuration            116
pipeline_stash             3,163,995  stash configuration             106
=========================  =========  ==============================  ========

=========================  =============================================  ======================================================
Run                        Rule or bypass taken out                       Check that stops it
=========================  =============================================  ======================================================
messages_spec_entries      entries as the specification has them          no session stops with a gap
messages_no_redo           redo                                           no session stops with a gap
messages_no_beyond_wait    beyond drop waits for a tag                    no session stops with a gap
messages_no_join           only positions below covered can be missing    new request while a beyond request is open
messages_no_slot_all       a no-slot drop clears only its own bit         number requested again while its request is open
messages_no_ack_free       an entry acknowledged after it passed frees    no session stops with a gap
pipeline_no_expected       expected-number copies in flight               decision in T differs from the in-order decision
pipeline_no_window         T result merged into I's window read           decision in T differs from the in-order decision
pipeline_no_pointer        T and M writes merged into I's pointer read    release run uses a slot pointer that the read in I missed
pipeline_late_free         run's slots freed by the accept in T           decision in T differs from the in-order decision
pipeline_short_record      a stash record of 4 (3 instead)                stash read in I is stale and the record has no newer write
=========================  =============================================  ======================================================

The runs that must fail use one thread, so that each prints the same trace
every time, and each stops within 75 seconds. The whole target took 14
minutes. Each check of both models was also seen to fail once on a copy of the
model broken for that check.

Findings
--------

Each trace below is one that a run printed, told in the model's numbers, and
each one is a bench test. The window holds positions 0 to 2, so a number is
beyond it from d = 3, and every session expects 0 at the start.

Entries that cannot free
~~~~~~~~~~~~~~~~~~~~~~~~

The resend requester of the specification can stop for good. An entry frees
only when its session passes its last number, but a no-slot drop or redo can
require a new request for a number that an open entry covers, and that request
needs a free entry. Trace (run ``messages_spec_entries``):

1. Session 0 passes 0 and 1, holds 4 in slot 0 and asks for 2 to 3 (tag 0).
2. Session 1 holds 2 in slot 1 and asks for 0 to 1 (tag 1).
3. Session 0's 3 arrives, finds no free slot and must be asked for again. No
   tag is free, so the session waits. Session 1's 1 is dropped the same way,
   and session 1 waits too.
4. Tag 0 is acknowledged, and the resend of 3 is dropped again for lack of a
   slot. Session 0's 2 arrives and passes (E = 3).
5. Tag 1 is acknowledged, the resend of 1 is dropped for lack of a slot, and
   session 1's 0 passes (E = 1).
6. Tag 0 covers 3 and frees only when session 0 passes 3. Tag 1 covers 1 and
   frees only when session 1 passes 1. Each needs one more request, and no
   entry is free, so both sessions wait forever.

In an earlier run the same stop came with one session, when redo asked twice
for a number whose resends kept arriving too early. We changed the allocation
rule: a request with no free entry takes over the lowest open entry of its own
session, and a waiting session also gets a deferred request transaction when it
owns an open entry. The taken entry's range is still covered by the requested
bits, so nothing is asked for twice. With this rule the message model passes,
and this is its setting (``TAKE_OWN_OPEN``). An earlier version of the message
model in which every entry freed at its acknowledge also passed (8,579,637
states), but that rule gives up the range compares that the requester's entries
are sized for.

The bench run ``+test=entries`` tells this trace at the block's size, with
eight sessions each holding E + 2 and owning an open request for E to E + 1,
the other 248 hold slots taken, and every resend of E + 1 dropped for lack of
a slot. A second part reaches the same stop through redo. On the RTL before
the rule, every session stopped with its waiting bit set.

An entry acknowledged after it passed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The freeing rule is a level condition, and the acknowledge must test it too.
Trace (run ``messages_no_ack_free``): session 0 passes 0, holds 2 and asks for
1 (tag 0), and its 1 arrives before the request is presented (E = 3). It then
holds 4, asks for 3 (tag 1), and 3 arrives (E = 5). Both requests are
acknowledged after E has passed them. If the entries compared only on a window
advance, neither would free, and session 1, which holds 2 and has lost 1, would
wait for a tag forever.

The same bench run holds the acknowledges of all eight tags back while each
session's missing number arrives by itself, and then checks that eight other
sessions get tags 0 to 7. It also sweeps the acknowledge from 4 cycles before
to 10 cycles after the pass.

Stash record depth
~~~~~~~~~~~~~~~~~~

A message that uses the stash reads it in I. Its predecessor's write can land
in D4 in that same cycle, and before the message reaches D4 every even message
between them writes the stash, including the run that an accept in T releases
while the message waits in T. Trace (run ``pipeline_short_record``, record of
3): session 1 holds two messages. Session 0 accepts 0, an even number.
Session 1 follows back to back with an accept of an even number, an accept of
an odd number, and an accept of an even number that releases its two held
messages (odd, even). A possible duplicate of 0 enters I in the cycle when 0
writes back in D4, so its read of the tracker misses that write. Before the
duplicate reaches D4, session 1 writes the stash three times, and a record of
three no longer holds 0's write.

With one other session the writes in between are that session's consecutive
passing numbers, so the model needs a record of 4 (it passes) and fails with 3.
In general the record must hold 1 + S + ceil((W + 1) / 2) writes, where S is the
number of stages from M to the last stage before D4 and W is the window. Each
of those stages can carry an even write of a different session, and the
accept in T with its run of W held messages adds up to ceil((W + 1) / 2) more.
For the block (M, D1, D2 and D3, window 8) that is 1 + 4 + 5 = 10 writes. The
model, with two sessions and one delay stage, checks only the two-session case
of this count.

Hold slots freed by the accept
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The free-slot bitmap must free a run's slots when the accept decides in T, not
as the release engine reads each one. Trace (run ``pipeline_late_free``): 1 is
held in slot 0, 0 arrives and releases it, and 3 follows back to back. While 1
is still being read, slot 0 is not free, so T holds 3 in slot 1 where the
in-order rule takes slot 0. With the other slot in use as well, 3 would be
dropped for lack of a slot. Freeing in T is safe,
because a message behind the accept reaches M only after the last release
read. The check that no hold overwrites a message not yet released holds in
every run.

The block frees the run's slots later than this, as the specification states
(section Message rules). The bench run ``+test=overload`` shows the
consequence at the block's size. With the hold buffer full, a session accepts
a number that releases a held message, and another message that needs a slot
follows after 0 to 3 idle cycles. Right behind the accept it is dropped for
lack of a slot, asked for again alone and delivered in order, and one idle
cycle later it is held. The bench builds the case where a hold would make no
request, so that the request tells the two outcomes apart. The trace above,
where the outcomes make requests for different ranges, is not built.

The five cases behind the gap rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each rule of the specification below was turned off in one run, which then
stopped on the trace given.

1. Redo (run ``messages_no_redo``). 0 passes. 4 arrives first and is dropped
   beyond the window, so 1 to 4 are asked for in one request (covered 4). 2
   and 3 are held. The resend of 4 arrives before the others and is dropped
   again with d = 3. The client's 1 releases 2 and 3, E = 4, and position 0
   enters as requested because it lies below covered. Without redo, 4 is never
   asked for again and the entry never frees.
2. Stash record depth, as above.
3. Beyond drop while every tag is busy (run ``messages_no_beyond_wait``).
   Session 0 passes 0, holds 2 and asks for 1, and session 1 does the same, so
   both tags are busy. Session 0's 4 is dropped beyond the window. If that
   drop is forgotten, session 0's 1 and 3 arrive, E = 4, and nothing
   remembers that 4 exists. With the rule, need keeps it and the session
   waits for a tag.
4. One loss in a busy session (run ``messages_no_join``). 3 arrives first, and
   0 to 3 are asked for in one request (covered 4). The client's 0, 4 and 1
   arrive, E = 2, covered 2, and 4 enters the window at position 2. Without
   the rule that only positions below covered can be missing, 4 is asked for
   at once while 0 to 3 is still open, and so is every later number as E
   moves on. With it, 4 waits until E passes 3 and joins the next request.
5. A no-slot drop asks again only for its own number (run
   ``messages_no_slot_all``). 3 arrives first, and 0 to 3 are asked for in one
   request. Session 1 holds 1 and 2, which fills both slots. Session 0's 1
   arrives and is dropped for lack of a slot. If every requested bit from that
   position up clears, the repeat asks for 1 and 2, although 2 is still on its
   way from the first request.

Bypasses of the pipeline
~~~~~~~~~~~~~~~~~~~~~~~~

Each bypass was taken out in one run, and the first message that needed it
decided differently from the in-order rule.

* Expected number (run ``pipeline_no_expected``). 0 then 1 back to back: 1
  reads the tracker word while 0 is in T, sees E = 0 and is held at d = 1,
  where the in-order rule accepts it.
* Window flops (run ``pipeline_no_window``). 1 is held while no tag is free,
  then 0 follows back to back. 0 reads the window flops before 1's hold is
  written, finds nothing held and passes alone, where the in-order rule
  releases 1 behind it.
* Slot pointer (run ``pipeline_no_pointer``). 1 then 0 back to back: 0's run
  releases 1, but the pointer word that 0 read in I misses 1's write, which
  happens in M one cycle later.

Decisions
---------

These are the points where the specification left a choice or where the
models needed one. The first two are now rules of the specification
(sections Resend requester and Bypasses). The block differs from the third.
It frees each of a run's slots at its own release step, and the slot can be
allocated two cycles after that step (section Message rules), which costs at
most a no-slot drop and a repeated request.

* A request with no free entry takes over the lowest open entry of its own
  session, and a waiting session that owns an open entry gets a deferred
  request transaction. Without this the requester can stop for good.
* The stash record holds 10 writes.
* The free-slot bitmap frees the slots of a released run when the accept
  decides in T.
* An entry frees whenever it is open and its session has passed its last
  number, so the acknowledge also tests the condition.
* The waiting bit is set when a request is due and no entry can be had, and
  it clears when a transaction of the session makes its request or finds none
  due.
* The request rule runs after every transaction of the session, drops behind
  the window included. One request is made per transaction, and a second one
  that is due waits for the session's next transaction. The model found no
  stuck state from this.
* Redo is set by any beyond drop below covered, a client's late original
  included. That costs one repeat of the range. Setting it only for messages
  with ``in_posdup`` would avoid the repeat, and we have not checked that
  variant.
* Hold slots are taken lowest first. The message model keeps window bits by
  position and the pipeline model keeps occupancy and pointers by window slot
  (number modulo the window), as the block does.
* In the pipeline model a message decides in T in its first cycle there, the
  in-order copy decides at the same moment, and the second session is traffic
  rather than a second checked copy of the rules.
