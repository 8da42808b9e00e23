Macaque-ISV specification
=========================

Macaque-ISV is the inbound session sequence validator of the exchange gateway.
It takes one order-entry message per cycle from the TCP offload engine, checks
its sequence number against the expected number of its session, and passes
valid messages on in sequence order. Early messages wait in a hold buffer until
the gap in front of them fills, and the block asks the host once for each gap
on a tagged request/acknowledge port. Possible-duplicate resends of messages
that have already passed are checked against a CRC-32C digest of the original.
The block serves 128 sessions, runs at 800 MHz on ASAP7 under the long-life
derates, and is implemented flat with ten SRAM macros.

Names
-----

================================  =========================================
Item                              Name
================================  =========================================
top module and sign-off level     ``isv``
core clock                        ``clk``, 1.25 ns
APB clock                         ``pclk``, 5.0 ns, asynchronous to ``clk``
resets                            ``rst_n`` (core), ``presetn`` (APB)
modes                             ``func``, ``shift``
sizing parameter                  ``RESEND_ENTRIES`` (8 to 32)
workload figures                  ``messages_per_kcycle``,
                                  ``inorder_latency_cycles``
================================  =========================================

Units
-----

=================  ============================================================
Unit               Job
=================  ============================================================
ingress            boundary registers, two-entry skid buffer, length and
                   session checks
session tracker    tracker RAM, window flops, the window-advance loop and its
                   forwarding, classification of every message
hold buffer        four hold macros, free-slot bitmap, length table, slot
                   allocation, slot-pointer RAM
release engine     drains held messages in order when the window advances
                   over them
resend requester   ``RESEND_ENTRIES`` entries, gap requests, the request port
                   and its acknowledge
digest unit        CRC-32C of the merged stream, digest ring in four macros,
                   duplicate check
egress             merge of in-order and released messages, output skid,
                   boundary registers
host interface     APB slave, counters, session set-up, event FIFO and
                   ``apb_irq``, clock-domain crossings
=================  ============================================================

SRAMs, clock gates and synchronizers are used only through wrappers.

The two handshake inputs, ``out_ready`` and ``rr_ack``, act in the cycle they
arrive. ``out_ready`` drives the clock-gate enables of the egress output
register and its one-entry skid directly, and only the pipeline stall uses a
registered copy of it. ``rr_ack`` and its tag compare go straight into the
request flops, so ``rr_req`` is low in the cycle after the acknowledge.
``in_ready`` is a flop, and the ingress stage keeps a two-entry skid buffer for
the beats that arrive after it falls.

Pipeline
--------

Cycles count from the edge that accepts a beat at the ingress port.

=======  =======  ==============================================================
Stage    Cycle    Work
=======  =======  ==============================================================
I        1        Ingress register. The session addresses the tracker RAM, the
                  slot-pointer RAM and the window flops.
T        2        Read data and forwarding, the difference d, classification,
                  window advance, hold-slot allocation and the gap request
                  decision.
M        3        Merge of the in-order message from T or a released message
                  read from the hold buffer. An early message from T writes
                  the hold buffer and its slot pointer here.
O        4        Egress register and ``out_valid``.
D1-D3    4-6      CRC-32C of the merged message, in parallel with egress.
D4       7        One digest-ring access (pair write or check read) and the
                  tracker RAM write-back.
D5       8        Digest compare, counters and events.
=======  =======  ==============================================================

An in-order message reaches ``out_valid`` in cycle 4, so it uses four of the
nine cycles allowed. The other five are kept for register stages that the
layout may need, for example on the 512-bit buses. The window-advance loop
closes inside stage T in one cycle, so back-to-back messages of one session
do not stall.

Session set-ups, status reads and deferred requests enter the pipeline at
stage I as transactions of their own, and each takes that cycle from ingress.
Stage I takes a command transaction first, then a deferred request, then a
beat. A beat in the skid buffer goes before one at the port.

The skid buffer takes every beat that stage I cannot take in its cycle, and
``in_ready`` stays high while at most one skid entry is in use. At one message
per cycle the in-order latency is 4 cycles. After a stall the following beats
pass through the skid buffer, so the latency is 5 cycles until the input goes
idle and the buffer empties.

The block takes one message a cycle, which is 800 million messages a second.
We take one message in each minimum-size Ethernet frame as the worst case. Such
a frame occupies 84 bytes (672 bits) of line time with its preamble and gap,
so a 400GbE port delivers at most 400 Gb/s / 672 bits = 595 million messages a
second. The margin of 34% pays for the cycles that transactions take from
ingress.

The wide stage registers are clock-gated in groups by their valid and stall
signals, so the stall drives a few gate enables and not thousands of flop
enables.

Bypasses
~~~~~~~~

Every per-session field that stage I reads is forwarded from every in-flight
writer of the same session, newest first. These are the only bypasses.

==================  ===================  ======================================
Field               Written in           Bypass
==================  ===================  ======================================
expected number     T, carried to the    one-hot mux in T over the copies in
                    write-back in D4     T, M and D1 to D4, with the selects
                                         computed in I
window flops        T, into the flops    the T result and the pending flop
                    one cycle later      write merged into the read data of I
slot-pointer byte   M                    the T and M writes merged into the
                                         read data of I
digest stash        D4, known after D3   record of the last ``STASH_RECORD``
                                         stash writes (session, digest)
                                         searched in D4, used by released
                                         messages too
==================  ===================  ======================================

The stash record must hold every stash write that can fall between a message's
last read in stage I and its own D4, including the released messages that pass
while it waits in stage T. ``STASH_RECORD`` is 10 entries.

Let a message X make its last stash read in cycle n. Six transactions are then
ahead of it, in T, M and D1 to D4, and each writes the stash at most once (an
even-numbered pass or the clear of a set-up). The D4 write at the end of cycle
n counts among them, because a read and a write of one tracker RAM address in
the same cycle return the old word. After cycle n only the held run behind an
accept in T can enter the pipeline ahead of X. A run cannot already be in
progress in cycle n, because a run stalls stage I. A run holds at most eight
consecutive numbers, of which four are even. Egress stalls add nothing, since
the D stages take bubbles while M waits. The record therefore needs 6 + 4 = 10
entries. With nine, the check of the even number in this worst case compares
against a stale digest and reports a mismatch.

Stalls
~~~~~~

These are the only stalls:

* A release stalls stages I and T for one cycle for each released message.
* A set-up of a session that holds messages stalls I and T for eight cycles,
  while the release engine frees its slots.
* A full egress skid stalls I, T and M.

A message stalled in I reads the RAMs again every cycle. A message stalled in
T keeps the state that it settled in its first cycle there, since only older
messages move on while it waits.

Message rules
-------------

Each session has an expected number E. For an arriving message with number
``seq`` we compute d = seq - E modulo 2^32, read as a signed number. The
outcome is decided in stage T.

======================================================  ==============================================
Condition (first that matches)                          Outcome
======================================================  ==============================================
session disabled, or ``in_len`` is 0 or above 64        dropped, counted as invalid
d = 0                                                   accepted and passed on; the window advances
                                                        over the held run behind it
1 <= d <= 8, position d already held                    dropped, counted as early duplicate
1 <= d <= 8, no free hold slot                          dropped, counted as no-slot drop
1 <= d <= 8                                             held
9 <= d < 32768                                          dropped as beyond the window, counted, event
32768 <= d (positive)                                   dropped as far, counted, event, not requested
-16 <= d <= -1 with ``in_posdup``                       digest compared: dropped on a match (counted);
                                                        dropped, counted and reported on a mismatch
d < -16 with ``in_posdup``, or d < 0 without it         dropped, counted and reported as stale
======================================================  ==============================================

A message finds no free hold slot when the allocator's queue of two ready
slots is empty in its first cycle in T. The queue takes one free slot a cycle
from the bitmap, so it is empty only while every free slot was freed less than
two cycles before. A slot freed by a release or set-up step can be allocated
two cycles after that step. The message directly behind an accept with a held
run is classified before the run frees anything, so with a full buffer it can
be a no-slot drop.

A far drop means that more than 32767 messages of one session were lost. The
block does not track such a gap: the event tells the host, which recovers the
session by a set-up.

Gap tracking
------------

Window positions p = 0 to 8 are the numbers E + p. Position 0 is never held.
For each session the window flops keep:

=============  ======  ===========================================================
Field          Bits    Meaning
=============  ======  ===========================================================
occupancy      8       one bit per position 1 to 8 (bit p - 1 for position p),
                       set while a message is held there
requested      9       one bit per position 0 to 8: that number has been asked for
need           16      one past the highest number known to exist, counted from
                       E (0: none). A held message at p does not need it
covered        16      one past the last number of the open beyond-window request,
                       counted from E (0: no beyond request open)
redo           1       a number that had been asked for was dropped beyond the
                       window again
waiting        1       a request is due and has not been made
=============  ======  ===========================================================

A position p is needed when p lies below need, or below the highest held
position. It is missing when it is needed, empty and not requested. While a
beyond request is open (covered > 0) only positions below covered can be
missing, so later drops above it join the next beyond request instead of
taking a tag each.

Updates, for the message's session:

* Hold at p: the occupancy bit is set.
* No-slot drop at p: requested[p] is cleared and need rises to at least
  p + 1, so exactly that number is asked for again.
* Beyond drop at d: need rises to at least d + 1. If d lies below covered
  (the number had been asked for and its resend arrived too early), redo is
  set.
* Accept at d = 0 with k - 1 held messages behind it (k = 1 to 9): E advances
  by k, occupancy and requested shift down by k, and need and covered drop by
  k (not below 0). Positions entering at the top come in as requested when
  they lie below the new covered. If redo is set and the new covered is above
  0, requested and covered are cleared and redo with them, so that the whole
  range from the new E up to the highest dropped number is asked for again.

Every transaction of an enabled session runs the request rule after its
update. This covers messages of every outcome, invalid lengths, drops and
digest checks included, and deferred requests. Messages of a disabled session
leave the window untouched.

After the update a request is due when a position is missing, or when need is
above 9 and covered is 0. At most one request is made per transaction, in one
of three forms. E is the expected number after the update, p0 is the lowest
missing position, and p1 is the last of the missing positions that follow p0
without a gap.

===========  ======================================  ===================  ========================
Form         Condition                               Range                Window update
===========  ======================================  ===================  ========================
run          a position is missing                   E + p0 to E + p1     requested p0 to p1 set
run to need  the run reaches position 8, need is     E + p0 to            requested p0 to p1 set,
             above 9 and covered is 0                E + need - 1         covered = need
beyond       no position is missing                  E + 9 to             covered = need
                                                     E + need - 1
===========  ======================================  ===================  ========================

Worked examples (E = 100 unless stated):

1. 100 is lost and 101 to 108 arrive. 101 is held at p = 1, position 0 is
   missing, and the block requests 100 to 100. 102 to 108 are held and find
   nothing missing.
2. As example 1, then 109 to 150 arrive during the round trip. 109 is dropped
   beyond the window, need becomes 10, and the block requests 109 to 109
   (covered = 10). 110 to 150 raise need to 51 and ask for nothing. The
   resend of 100 drains 101 to 108, E becomes 109 and covered 1. The resend of
   109 makes E 110 and covered 0, so 110 to 150 are requested as one range.
3. As example 2, but the resend of 109 arrives before the resend of 100. It is
   dropped again with d = 9 below covered, so redo is set. When 100 arrives
   and E advances to 109, requested and covered clear and the block requests
   109 to 150 as one range.
4. 105 takes the last free hold slot, so 100 to 104 are requested. 101 to 104
   then arrive while the hold buffer is still full. Each drop clears only its
   own requested bit, so the block asks again for exactly the dropped numbers.
   Once the request for 100 to 104 is open, each drop takes over that entry
   and asks for its own number alone (101, then 102, and so on). While that
   request is still waiting or presented, the drops wait, and a deferred
   request later finds them together and asks for them as one run.
5. Every tag is busy when 120 is dropped with d = 20. need becomes 21 and the
   session is marked waiting. When a tag frees, a deferred request
   transaction for the session asks for 100 to 120.

The waiting bit is set whenever a request is due and not made, and every
transaction that runs the rule sets or clears it. A due request goes unmade
when no tag is free, and also when one request was made and another run is
still due. For example, with positions 2 and 5 held and positions 1, 3 and 4
missing, the transaction asks for E + 1 alone and leaves the session waiting,
and a deferred request then asks for E + 3 to E + 4.

A deferred request transaction serves the lowest-numbered waiting session
that can take a requester entry: any waiting session while some entry is free,
and otherwise a waiting session that owns an open entry (see Resend
requester). The session is taken from a registered candidate. A deferred
request is issued only while the candidate can still take an entry and no
other deferred request is in stages I, T, M or D1. It enters the pipeline at stage I and runs the rule above, and one that
finds nothing due changes nothing. Ingress never waits for a tag.

Resend requester
----------------

The requester has ``RESEND_ENTRIES`` entries; the entry index is the tag.
Each entry holds session, first and last number and a state: free, waiting,
presented or open. A request made in stage T takes the lowest-numbered free
entry one cycle later, and it counts against the free entries from its T
cycle on, so the transaction behind it needs a second free entry.

When no entry is free, a request takes over the lowest-numbered open entry of
its own session instead, and the entry's old range is forgotten. Its numbers
stay marked in the session's requested bits and covered count, so none of
them is asked for twice. Stage T therefore may make a request when an entry
is free, or when its session owns an open entry that the request one cycle
ahead does not take over. Whether the request gets a free entry or takes
over an open one is settled in the cycle of allocation, so an entry that has
freed meanwhile is taken first. An open entry that the request's own window
advance frees in that same cycle still counts as open and can be taken over.
A take-over counts as a request made. Without this rule the block can stop
for good. An
open entry frees only when its session passes the entry's last number, and a
no-slot drop or a redo can make a new request for a number that an open entry
covers necessary. With every entry open and each waiting for such a number,
no session can make its request (design review table, row M1). Waiting
entries are presented one at a time in the order in which they were made.
``rr_req`` and its fields hold until ``rr_ack`` is sampled high with
``rr_ack_tag`` equal to ``rr_tag``; ``rr_req`` is low in the next cycle and the
next request may be presented in the cycle after that. An acknowledge while
no request is presented, or with another tag, is ignored and counted.

An entry frees when it is open and its session's expected number has passed
its last number. An entry freed by a window advance becomes free two cycles
after the advancing transaction leaves T. The transaction right behind the
advance therefore still finds it busy, and the one after it finds it free.
If the transaction right behind has a request due and no other entry is free,
the request waits and is made by a deferred request.

Commands, counters and events
-----------------------------

A SETUP enters stage I as two consecutive transactions, halves 0 and 1. Each
half clears one of the session's two addresses in every digest macro, since D4
makes one access to a macro in a cycle. The command is done when half 1
reaches D5, after its write-back in D4. If the session held messages, the
release engine frees their slots without reading them, one slot a step over
eight steps, and stalls stages I and T meanwhile. The session's waiting and
open requester entries free when the set-up reaches the requester. An entry
that is already presented, or is presented in that cycle, completes its
handshake and then frees.

A STATUS is one transaction. It reads the session's state in stage T, after
every transaction ahead of it has settled, and is done when it reaches D5.

Counters and events are produced in D5. The event FIFO has two inputs. Beyond
(code 1), stale (3) and far (4) events use the first and digest mismatches (2)
the second. Each transaction writes at most one event, so the FIFO takes at
most one a cycle, in pipeline order. An event that finds the FIFO full is
lost, even when a POP_EVENT frees an entry in the same cycle. The FIFO counts
its own losses in the event_overflow counter.

Memories and state
------------------

================  ==========================  =====================================  ============================
Store             Macro                       Organization                           Access
================  ==========================  =====================================  ============================
tracker RAM       ``fakeregfile_128x64``      one word per session, expected number  read in I, one masked write
                  (1R1W, bit mask)            in [31:0] and digest stash in [63:32]  per message in D4
slot-pointer RAM  ``fakeregfile_128x64``      one word per session, eight 8-bit      read in I, masked write of
                                              hold-slot pointers indexed by window   one byte in M
                                              slot (seq mod 8)
hold buffer       4 x ``fakeram_256x128``     256 slots, one 512-bit slot per word   a hold write in M or a
                  (single port)               across the four macros                 release read, never both in
                                                                                     one cycle
digest ring       4 x ``fakeram_256x64``      16 digests per session, two to a word  at most one access a cycle,
                  (single port)               (see below)                            in D4
window flops      flops                       per session: enable, occupancy,        read in I, written in T
                                              requested, need, covered, redo and
                                              waiting (52 bits)
length table      flops                       256 x 6 bits, length - 1 of each held  written on hold, read on
                                              message                                release
free-slot bitmap  flops                       256 bits                               allocate in T, free on
                                                                                     release and set-up
================  ==========================  =====================================  ============================

The ring word for pair j holds the digests of the numbers with seq mod 16 equal
to 2j (bits 31:0) and 2j + 1 (bits 63:32). For a number seq we take
j = (seq mod 16) >> 1, macro j mod 4 and address {session, j >> 2}, so each
session owns eight words, two in each macro. The four macros hold
4 x 256 words of two digests, which is 2,048 digests or 16 for each of the 128
sessions.

The 256 hold slots are shared by all sessions. Between them the sessions could
use 1,024 window slots, so a few sessions with losses can fill the buffer, and
the no-slot drop and its request handle that case.

==========================  =====  ==============  ============
Macro                       Count  Size (um)       Area (um2)
==========================  =====  ==============  ============
``fakeram_256x128``         4      16.72 x 84.0    5,618
``fakeram_256x64``          4      16.72 x 42.0    2,809
``fakeregfile_128x64``      2      8.36 x 33.6     562
total                       10                     8,989
==========================  =====  ==============  ============

The kit ships no model of ``fakeregfile_128x64`` with the pins of its LEF, and
its fakeram models OR each write into the old word. We therefore write our own
behavioural models of all three macros.

Each macro clock pin has a clock gate of its own in the macro's wrapper, so a
macro is clocked only in cycles that access it. The macros' Liberty views
charge 1.345 pJ on each edge of a clock pin, whether the macro reads, writes
or does nothing, and on the workload the hold and digest macros are accessed
in under a tenth of the cycles. The gate of a single-port macro opens with its
chip enable, and the two gates of a register file open with its read and its
write enable. The wrapper's clock gate is a latch that is open while ``clk``
is low and an AND gate, written in the RTL. Its enable is the enable of the
macro itself, so a macro sees the same accesses as with a free clock, and
its read data stays as the last access left it, as before.

Digest stash
~~~~~~~~~~~~

The fakeram macros have no write mask, so a digest is never written alone.
When an even-numbered message passes, its digest goes to the stash in the
tracker RAM. When the odd message after it passes, the pair is written to the
ring in one write. A check for the newest even message reads the stash, and
every other check reads the ring word and takes its half. Each message makes
at most one ring access and no read-modify-write.

This keeps exactly the 16 digests that the check window E - 16 to E - 1 needs.
If E is even, E - 1 is odd and its pair has been written, so the eight pairs
from E - 16 to E - 1 are all in the ring. If E is odd, E - 1 is even and waits
in the stash. The ring word of its pair has not been written yet, so it still
holds E - 17 and E - 16, and with the seven pairs from E - 15 to E - 2 the ring
holds E - 16 to E - 2. When E passes and its pair is written over that word,
E - 16 leaves the window in the same step.

A set-up clears the session's stash and its eight ring words, so a check
behind the first number never matches an old digest. A cleared word holds 0,
and a possible duplicate whose CRC-32C is 0 matches it.

Window in flops
~~~~~~~~~~~~~~~

The requirements (item 2) keep each session's expected number and its early
window in the tracker RAM. We keep the window in flops instead, and the
tracker RAM holds the expected number and the digest stash. This departs from
the requirements, and the design review table lists it as row S6.

The RAM's 64-bit word has no room for the window. The expected number and the
stash take 32 bits each, and the gap tracking needs 52 bits more.

=================  ====  =====================================================
Field              Bits  Needed for
=================  ====  =====================================================
expected number    32    the sequence check, in tracker RAM bits [31:0]
digest stash       32    the even digest waiting for its pair, in tracker RAM
                         bits [63:32]
enable             1     session set-up, kept in ingress
occupancy          8     held positions 1 to 8
requested          9     asking again for exactly the dropped numbers (row S5)
need               16    gaps beyond the window (row S3)
covered            16    one request for a gap beyond the window (row S4)
redo               1     a resend dropped beyond the window again (row S1)
waiting            1     a request that found no free tag (row S3)
=================  ====  =====================================================

Need and covered count up to 32768, because a beyond drop is tracked up to
d = 32767.

We measured the cost of the flops on the synthesized netlist of run R3
(56,251 cells, 9,678 um2) with the slow-corner Liberty areas, and on its
routed layout (87,058 cells, 13,935 um2, without taps and fill). Each part
is counted as follows:

* Window registers are the 52 fields of the 128 sessions.
* Clock gates are those that clock window registers only.
* Write logic is every cell whose outputs reach only the data pins of window
  registers or the enables of their clock gates.
* The read mux is every cell behind the window registers whose inputs trace
  back only to window registers, the session number in stage I and the valid
  and session of the pending window write, and the session decode is every
  other cell that drives only such cells.

======================  =======  ==========  =======  ==========
Part                    Cells    Area (um2)  Cells    Area (um2)
                        synth.   synth.      routed   routed
======================  =======  ==========  =======  ==========
window registers        6,656    1,941       6,656    2,426
clock gates             1,152    302         1,422    373
write logic             1,023    86          2,138    196
read mux                3,151    449         3,601    482
session decode          347      34          896      94
total                   12,329   2,812       14,713   3,571
share of the block      21.9%    29.1%       16.9%    25.6%
======================  =======  ==========  =======  ==========

Three things are left out of the count: the write-back register (59 flops),
the merge of T's result and the pending write into the read, which any store
of the window needs, and the search over the waiting bits for deferred
requests (about 380 cells). In the routed layout the window registers are
SDFH scan flops, and repair has added buffers on the write data and the read
selects.

We weighed three other places for the window.

In the tracker RAM, the expected number and the window need 84 bits. With
the stash moved to flops (128 x 32 = 4,096 flops and a 32-bit read mux,
roughly 32/52 of the cost above), 32 bits are left beside the expected
number. After the 20 bits of the other fields, need and covered would share
12 bits, so a gap beyond the window could span at most 63 numbers, where rows
S3 and S4 need 32767. The tracker RAM also has one write port, which the write-back in
D4 uses for every transaction. The window is written one cycle after T, so at
one message a cycle both writes fall in the same cycle. Writing the window in
D4 too would need the expected number's forwarding (a one-hot mux over T, M
and D1 to D4) for 52 more bits, with their copies carried down the pipeline.

In a second ``fakeregfile_128x64``, the 52 bits would take 281 um2
(8.36 x 33.6 um), a tenth of the area above, and the RAM's two ports serve one
message a cycle. This fails on timing. The window-advance loop starts in T
from the stage register that the read mux loads in I, and that register's QN
comes 86 ps after the clock at the slow corner, derated. The RAM's read data
comes 218 ps after the clock, or 240 ps with the macro derate, and the merge
with T's result and the pending write would then follow the read inside T.
On the routed layout of run R3 the worst path around the loop has 55.6 ps of
slack (extracted parasitics, slow corner, functional mode). With a RAM it
would miss by about 140 ps (154 ps of later launch and about 40 ps for the
merge), and back-to-back messages of one session would have to stall.

The kit has no other memory of this depth that we can use.
``fakeram7_128x64`` has a single port, so it cannot take the read of stage I
and the pending write in one cycle, and the kit ships only an empty stub as
its model. ``fakeregfile_64x64`` would need two macros and
``fakeregfile_32x46`` eight, with a mux behind them in the same loop.

The waiting bit stays in flops in every case, since the search for deferred
requests looks at every session's waiting bit each cycle. We therefore keep
the window in flops and pay about 2,800 um2, 29% of the synthesized cell
area, for a window-advance loop that closes in one cycle.

CRC-32C
~~~~~~~

The digest is the standard CRC-32C. It uses the Castagnoli polynomial
0x1EDC6F41 (0x82F63B78 reflected), reflected input and output, and an initial
value and final XOR of all ones. It runs over the message's ``in_len`` bytes
in order, with byte 0 on ``in_data[7:0]``. The check value for the nine ASCII
bytes "123456789" is 0xE3069283.

Stages D1 to D3 compute it for every message that leaves stage M, which
includes the possible duplicates that are checked and not passed on.

Clocks and modes
----------------

=========  ======  ========  ===================================================
Clock      Port    Period    Notes
=========  ======  ========  ===================================================
``clk``    clk     1.25 ns   core, 800 MHz
``pclk``   pclk    5.0 ns    APB, 200 MHz, asynchronous to ``clk``
=========  ======  ========  ===================================================

==========  ==================================  ===========  =============
Mode        Clocks                              ``scan_en``  ``test_mode``
==========  ==================================  ===========  =============
``func``    ``clk`` 1.25 ns, ``pclk`` 5.0 ns    0            0
``shift``   both at 10 ns                       1            1
==========  ==================================  ===========  =============

The host interface reaches the core registers through a request/acknowledge
handshake with two-flop synchronizers in each direction, and the counters are
read as snapshots. Each crossing is bounded by ``set_max_delay
-ignore_clock_latency`` of at most 1.25 ns, with ``set_false_path -hold``.

Timing
------

The design is timed under the long-life derates. The slow corner checks setup
and the fast corner checks hold.

=================================  =====================================  =====
Corner                             Late                                   Early
=================================  =====================================  =====
slow (SS, 0.63 V, 100 C), setup    cells 1.10 (5% OCV and 5% aging),      0.95
                                   nets 1.05
fast (FF), hold                    capture-clock cells 1.08 (5% OCV and   0.95
                                   3%), data 1.05
=================================  =====================================  =====

The SRAM macros have typical views only, so they are derated by 10%, and every
figure that rests on them is an estimate.

=================================  ==========================================
Limit                              Value
=================================  ==========================================
setup uncertainty                  40 ps, every mode
hold uncertainty                   8 ps, every mode
max transition, data               100 ps
max transition, clock paths        60 ps
=================================  ==========================================

The port budgets below are the delays outside the block. They count from the
mean clock arrival at the registers, so the flops on port paths are placed
within about 40 um of their pins and clocked near the mean. The last column is
what stays inside the block after the budget and the setup uncertainty. The
scan budget applies in shift mode, with both clocks at 10 ns.

===========================================  =====  ======  ========  ========  ========
Ports                                        Side   Clock   Input     Output    Inside
===========================================  =====  ======  ========  ========  ========
``in_valid``, ``in_data``, ``in_len``,       west   clk     500 ps              710 ps
``in_session``, ``in_seq``, ``in_posdup``
``in_ready``                                 west   clk               625 ps    585 ps
``out_valid``, ``out_data``, ``out_len``,    east   clk               625 ps    585 ps
``out_session``, ``out_seq``
``out_ready``                                east   clk     500 ps              710 ps
``rr_*``                                     north  clk     650 ps    650 ps    560 ps
``apb_*``                                    north  pclk    2.25 ns   2.25 ns   2.71 ns
``scan_in``, ``scan_out``, ``scan_en``,      south  both    4.0 ns    4.0 ns    5.96 ns
``test_mode``
===========================================  =====  ======  ========  ========  ========

The two handshake inputs are the tight ones. ``out_ready`` has 710 ps to reach
the clock-gate enables of the egress registers, and ``rr_ack`` has 560 ps for
the tag compare into the request flops.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side. Both are asserted
asynchronously and released through a synchronizer in their own domain. Every
other flop takes a synchronous reset from its domain's synchronized reset.
``test_mode`` holds both resets inactive.

A core reset alone clears the whole core. From the first ``clk`` edge after
``rst_n`` falls until the core leaves reset, ``in_ready``, ``out_valid`` and
``rr_req`` are low, so no message, beat or request is transferred. Every
session is disabled, every hold slot and requester entry is free, and the
counters and the event FIFO are empty. Messages in flight are lost, and the
host has to set the sessions up again. The APB side keeps working and sees the
core reset through a synchronized copy. STATUS.core_ready reads 0, an access
to a core register ends with ``apb_pslverr``, and a command in progress ends
with STATUS.cmd_error set.

An APB reset alone clears only the registers of the APB side, so IRQ_ENABLE
is 0 and ``apb_irq`` is low. An APB access while the APB side is in reset has
no effect. The core keeps running, and messages, requests, counters and events
go on as before. A command that the core has started completes in the core,
and its result is not reported, so a SETUP still takes effect. The handshakes
across the clocks recover without a false transfer in either direction.

``rst_n`` must stay low for at least 40 ns, with both clocks running. The
longest chain that it has to clear is the command crossing. The core must not
leave reset while the request of a command cut by the reset is still high on
its side, or it would start that command again. Each crossing takes up to Tc
of path delay and up to three edges of the receiving synchronizer, with
Tc = 1.25 ns and Tp = 5 ns. Let ``rst_n`` fall at t0.

============================================================  ================
Step                                                          Done by
============================================================  ================
the first ``clk`` edge clears core_ready and the acknowledge  t0 + Tc
the ``pclk`` synchronizer passes the fall                     t0 + 2 Tc + 3 Tp
the APB side drops the request and sets cmd_error             t0 + 2 Tc + 4 Tp
the fall of the request crosses back to ``clk``               t0 + 6 Tc + 4 Tp
============================================================  ================

The core's command engine acts first on the second ``clk`` edge after
``rst_n`` rises, which is t0 + L + 2 Tc or later for a reset of length L. L
must therefore be at least 4 Tc + 4 Tp = 25 ns, and we specify 40 ns for
margin. The pipeline itself needs only one ``clk`` edge with its synchronized
reset asserted.

``presetn`` must stay low for at least 10 ns, two ``pclk`` cycles, with both
clocks running. Every ``pclk`` flop needs one edge with its synchronized reset
asserted, and two cycles cover the two flops of the reset synchronizer. The
request falls on the first edge in reset and cannot rise again for five
``pclk`` cycles, while the core needs at most four ``clk`` cycles to see it
fall and cancel the command. A new request also waits until the old
acknowledge reads low.

Floorplan
---------

The outline was frozen with the RTL. It is sized from the synthesized area at
the freeze, so that cells and macros fill 52% of a core 1.4 times as wide as
tall. Each side is a whole number of sites (0.054 um) and rows (0.27 um), and
a margin of 2.16 um on each side keeps the core origin on the grid where rows
and M4 tracks meet.

=======================================  ======================================
Item                                     Value
=======================================  ======================================
standard cells at the freeze             54,972 cells, 9,499 um2 (run P2)
macros                                   8,989 um2
core area at 52%                         18,488 / 0.52 = 35,554 um2
core at 1.4:1                            223.10 x 159.34 um
core in whole sites and rows             223.128 x 159.3 um (4,132 sites,
                                         590 rows), 35,544 um2
starting utilization                     52.0%
die                                      227.448 x 163.62 um, 37,215 um2
macros in the core                       25%
cells in the area left by macros         36%
=======================================  ======================================

The die area stays below its goal of 37,300 um2. The plan had estimated
50,000 cells of 0.14 um2, or 7,000 um2, and a core of 207 x 148 um. Later
netlists keep the frozen outline. With the cells of run R3 (9,678 um2), cells
and macros fill 52.5% of the core at the floorplan.

The macros stand in two rows and a pair, placed for the data flow:

* The four hold macros stand in one row along the south edge, centred, at
  x about 66 to 161 um, with 8 to 10 um channels between them. Their pins
  (left edge, M4) face west towards stage T. The read bus crosses over them on
  M5 to M7 to the merge stage east of the row. The row is 84 um tall, 53% of
  the core height.
* The four digest macros stand in one row along the north edge in the east
  half, pins facing west, beside the digest stages. The row is 42 um tall, so
  33 um of core stay between the two rows where they overlap.
* The tracker and slot-pointer RAMs stand west of the middle beside stage T,
  mirrored so that their pins face east to it.

The registers that launch into each macro are placed beside its pin edge.
Each macro input needs 50 ps of hold at every corner, and we do not want the
hold buffers on a long setup path.

The logic follows the data from west to east, and each unit sits beside the
pins and macros that it talks to.

====================================  ===================================  ==========================================
Band                                  Units                                Held there by
====================================  ===================================  ==========================================
west, south of the tracker RAMs       ingress, hold allocation, length     the ingress pins and the pin edge of the
                                      table, stage M data                  first hold macro
west, north                           APB host, counters, event FIFO       the APB pins
middle west, beside the tracker RAMs  stage T, release engine              the tracker and slot-pointer RAMs
north, west of the middle             resend requester                     the request pins and stage T
middle, between the macro rows        window flops                         stage T and the requester
east                                  merge, CRC and digest unit           the digest row and the hold row's east end
east edge, 10 um                      egress registers                     the egress pins, and a region during
                                                                           global placement
====================================  ===================================  ==========================================

The window flops take a quarter of the cell area, and they connect to no pin
or macro. Stage I reads a session's 51 bits through a 128:1 mux and stage W
writes them back, about 250 nets, and the requester's deferred search reads
the waiting bits, about 200 nets more. They therefore go where there is room
next to stage T. The west band has none to spare. At the placement density of
0.60 it has room for 5,800 um2 of cells, and the ingress, hold, host and
stage T logic that its pins and RAMs hold there take 5,200 um2. An earlier
plan put the window in the west band too. Held there by a region, it pushed
the hold allocation east, raised the wire length by a quarter and left global
routing overflowing at the hold row in two draws of three (run R4). In the
middle band the window's nets run 40 to 60 um to stage T.

Synthesis names every cell after its unit, so that a region can hold all of
a unit's logic. The egress unit and its port buffers are held in a 10 um band
along the east edge during global placement, and the region is removed after
it. Left free, the egress registers followed the merge toward the middle in
one draw of three, and ``out_ready``, which enables all 1,100 of them, missed
by 85 ps at placement. The other units find their bands from their pins and
macros, and every draw read puts each of them in the same band (run R4).

=================  ==========================================  =====  =====
Edge               Ports                                       Pins   Layer
=================  ==========================================  =====  =====
west               ingress                                     561    M4
east               egress                                      560    M4
north              resend request 83, APB 82, ``pclk`` and     167    M5
                   ``presetn`` 2
south              ``scan_en``, ``test_mode``, ``scan_in``,    34     M5
                   ``scan_out``
southwest corner   ``clk``, ``rst_n``                          2
=================  ==========================================  =====  =====

The west edge has 3,318 M4 tracks at the 48 nm pitch, so the ingress pins
take about one track in six, and the east edge is the same. Signals route on
M1 to M7, and M8 and M9 carry power.

Clock tree
----------

``clk`` enters at the southwest corner, where three root buffers stand.
Sign-off's extraction prices a wire of any width at the minimum width's
resistance, about 12 ohm/um on M6 and M7, where the kit's sheet resistance
gives a 0.16 um wire a fifth of that (run record R5 compares both
extractions with a hand calculation). The trunk is therefore planned at the
minimum width: no net runs more than about 100 um from its driver, and each
branches near its driver rather than at its far end.

The north root drives the west column's repeater halfway up and a southwest
repeater. The other two roots each drive one repeater in the hold row's
first channel, 80 um east. One of these drives the branch along the south
edge, 3.5 um inside the core in the gap between the first M6 straps of the
supply grid, to the east band's repeater at the band's lower west corner,
which feeds the band's west taps and a second repeater in the band's middle
for its east taps. The other rises through the channel to the hub on the
spine, which drives the spine's three repeaters and the northwest one. The
repeaters feed the taps, and the tree builder makes the leaf clusters below
each tap. The farthest taps are five buffers from the pin, the east band's
four and the west column's three. The SRAM clock gates hang on the register
tree. Each gate's AND gate stands at the SRAM's clock pin, since that pin
takes 25 fF, and takes its clock a level before the registers nearest the
pin, because it takes about 45 ps at SS where a leaf buffer takes 30. Its
latch is clocked with those registers, so it closes after the AND gate
opens but before any register's output can change the enable, which the
clock-gating checks at the AND gate time. ``pclk`` enters on the north edge
beside the APB pins and has its own small tree.

The trunk routes on M6 and M7 at the minimum width and double spacing, where
the layout tool's extraction and sign-off's agree within 3 ps on insertion
and skew at every corner (run R5). The trunk and tap buffers are SLVT
BUFx24, the SRAM clock gates' AND gates SLVT AND2x6, and the leaf levels SLVT
buffers aimed at 40 ps of slew.

=================================  ==========================================
Target                             Value
=================================  ==========================================
insertion delay                    at most 350 ps
skew over every sink               at most 80 ps
slew at every pin of the tree      at most 60 ps
trunk wire on M6 and M7            at least 95%
=================================  ==========================================

The tree is built to meet the slew limit at the slow corner, and the
project's clock check measures insertion, skew and slew at every pin of the
tree at each corner and mode on both extractions of the routed wires.

Each tap whose registers are 18 ps or more early gets a small delay buffer
in front of it, round by round, until its mean arrival is near the latest
tap's, on wires estimated from placement. The taps of the south branch (the
east band's two repeaters) count 10 ps later than their estimate there: on
sign-off's extraction of the routed wires they came out 13 to 25 ps after
it and the other taps 2 to 9 ps after it (runs R6 and R7). The ECO then
gives another to each tap that is still 36 ps or more early on sign-off's
extraction of the routed wires. Clock gates are ICGx1 cells from synthesis, split so that each drives
at most 8 registers within 12 um, and the ECO gives a gate whose registers
see more than 50 ps of slew at the slow corner, on either extraction, the
ICGx2 of its threshold.

The farthest sinks sit in the northeast corner, about 223 + 159 = 382 um of
wire from the pin. The trunk covers about 300 um of that, and the leaf
levels the rest. The insertion splits by level as follows at the slow
corner, on sign-off's extraction (run R5).

==============  ====================================  ============  ==========
Level           Wire and cells                        Per stage     Measured
==============  ====================================  ============  ==========
trunk           about 300 um on M6 and M7 at the      31 to 37 ps,  about 240
                minimum width: the root, the channel  and 12 to 17  ps to the
                repeater, the hub, the spine's east   ps of wire    taps'
                repeater and the tap                  between       outputs
leaf levels     on M2 to M5: the tree builder's       about 30 ps   about 95 ps
                buffers and the clock gates
total                                                               333.8 ps
==============  ====================================  ============  ==========

A trunk stage's BUFx24 takes about 6 ps less in SLVT than in LVT at SS, which
pays for the fifth stage that the shorter nets need. The skew over every
sink at SS is 57.9 ps on sign-off's extraction (run R5).

Power grid
----------

The supply mesh is on M8 and M9, with 1.6 um straps every 6.25 um on both
layers. Straps on M5, M6 and M7 join it to the standard-cell rails, and M5
straps over each macro join it to the macro's M4 supply pins. Each rail is fed
at bumps on a 50 um grid on M9, the VSS grid 25 um off the VDD grid, so the
core has 15 VDD bumps and 16 VSS bumps. A bump's pad is 16 um wide, so it
feeds its strap at three points 8 um apart.

M8 and M9 are thin for top metal (about 0.4 ohm a square). With straps every
25 um the whole core sat 15 to 17 mV below the supply and the table RAMs,
which stand between two VDD bump columns, reached 3.5%, so the mesh is four
times denser. It carries no signals, so routing loses nothing.

The static drop is at most 2.5% per rail, which is 17.5 mV on VDD and on VSS
at the typical supply of 0.70 V. We count 3 mW for each hold macro and 2 mW
for each other macro.

=================================  ==========================================
Load                               Current at 0.70 V
=================================  ==========================================
one hold macro, 3 mW               4.3 mA
one other macro, 2 mW              2.9 mA
all ten macros, 24 mW              34 mA
hold row, 12 mW                    17 mA
whole block, 82.6 mW (run R2)      118 mA, of which the macros take 51 mW
                                   (73 mA) on the sign-off workload
whole block, 66.3 mW (run R6)      95 mA, of which the macros take 32.1 mW
                                   (46 mA), with the SRAM clock gates
=================================  ==========================================

The hold row is the densest load. About six feed points stand over and beside
it, so each carries about 3 mA of macro current, and the path from a feed
point to the macro pins may have at most about 6 ohm before the cell current
is added.

Scan
----

Scan uses 16 chains of SDFH flops. The RTL has plain flops, and the layout
flow swaps them for scan flops after the floorplan and stitches the chains by
location after the first global placement. The scan ports are declared in the
RTL with ``scan_out`` tied low there, so the layout and the RTL have the same
ports.

Each chain holds the flops of one clock domain, so the few ``pclk`` flops make
one chain and the ``clk`` flops the other fifteen. At ``RESEND_ENTRIES`` = 8
the fifteen ``clk`` chains hold 1,197 or 1,198 flops each and the ``pclk``
chain 698, 18,654 scan flops in all (runs R3 and R4).

SDFH has no reset pin. Every flop therefore takes a synchronous reset, so that
it can be a scan flop. Only the reset synchronizer flops reset asynchronously,
and they stay off the chains, and ``test_mode`` holds both resets inactive
during test. The first stage of a data synchronizer may sit on a chain but
never ends one. The clock gates that synthesis infers are ICG cells with the
test enable on ``scan_en``.

SRAM clocks in test
~~~~~~~~~~~~~~~~~~~

From release 1.4 (ECO 1 on release 1.3) ``scan_en`` also holds the SRAM clocks
off. Each SRAM clock gate takes ``enable & ~scan_en`` into its latch, so while
``scan_en`` is high no SRAM clock pin has a rising edge and every macro keeps
its words, whatever the shifting flops drive onto the enables. With
``scan_en`` low the macros work as in functional mode. The gating sits ahead
of the latch, so the clock path itself gains nothing. In release 1.3 and
before, the SRAM clock gates had no test control, and a macro was clocked and
written in every shift cycle in which the shifted values raised its enable.

The latch is open while ``clk`` is low, so ``scan_en`` acts on the rising edge
that follows the low phase in which it is seen, the same edge at which the
scan flops change over:

=========================  ===================================================
Event                      SRAM clocks
=========================  ===================================================
``scan_en`` rises          The first shift edge and every later one are
                           blocked. A pulse that is already under way (the
                           latch closed, ``clk`` high) ends normally.
``scan_en`` high           No rising edge at any of the 12 SRAM clock pins.
``scan_en`` falls          The next edge (the capture edge) clocks a macro if
                           its enable, which the shifted-in state drives, is
                           high, as in functional mode. A macro can therefore
                           be written in a capture cycle.
=========================  ===================================================

``test_mode`` does nothing to the SRAM clocks. It keeps both resets inactive,
and with ``test_mode`` high and ``scan_en`` low the macros are clocked as in
functional mode. The tester must hold ``scan_en`` steady from the falling
edge of ``clk`` to the next rising edge, as for the scan flops. On the ECO's
layout (run R8) ``scan_en`` reaches the 12 latches through its buffer tree
and a spare inverter and AND2 at each site, and meets the shift mode's timing
at SS and FF with the input delays of the ``shift`` constraints.

The spare flops (section Spare cells) are scan flops too, but they come in
after the stitching and stay off the chains, with every input tied low; the
chain checks leave them out by name.

Spare cells
-----------

After release, the block is mended by metal-only ECOs on the masks already
made, so its layout carries spare cells from release 1.3 on. They are
grouped in clusters, each with the gates that the late fixes of a block
like this one take, and every input is tied low through a tie cell of its
own cluster, with every output open. Their names start with ``spare.``: the
grid's clusters are ``spare.c00`` to ``spare.c30`` and the macros'
``spare.e00`` to ``spare.e09``.

===========  =====  ======  ==================================================
Cell         Grid   Macro   Kept for
===========  =====  ======  ==================================================
INVx2        2      4       an inverted condition or enable; ``scan_en``
                            inverted for a gate on it
NAND2x1      1      2       a gate or a condition, either polarity
NOR2x1       1      2       the same, with the other polarity
AND2x2       2      4       a gate on an enable, such as a clock gate's enable
OR2x2        1      2       an added condition
AOI21x1      1      2       a condition added to a term that exists, inverted
OAI21x1      1      2       the same, with the other polarity
AO22x1       2      4       a select between two fields (the kit has no MUX2)
XOR2x1       1      2       an inversion under control, or a compare bit
BUFx4        1      2       a long new net
SDFHx1       1      2       a new state bit
TIELOx1      2      3       ties, at most 24 inputs each
total        16     31
===========  =====  ======  ==================================================

The spares are RVT, the threshold of most of the logic. A spare flop is a
scan flop, so that it can join a chain by a metal change, but it stays off
the chains as built.

Count and spacing
~~~~~~~~~~~~~~~~~

The rows of the core cover 23,716 um2 of standard-cell area (2,810 rows,
1,626,580 sites of 0.054 by 0.27 um): the core's 35,544 um2 less the
11,828 um2 that the macros and their 2 um keep-outs take from the rows. A change after release needs a spare within a
short wire of the logic that it mends, which we take as 25 um. A square grid
of pitch p puts every point within p/sqrt(2) of a grid point, so p may be up
to 25 x sqrt(2) = 35.4 um: 223.13 / 35.4 rounds up to 7 columns and
159.30 / 35.4 to 5 rows, a pitch of 31.88 by 31.86 um, and every point within
22.5 um of a grid point. Of the 35 grid points, 8 fall on a macro or its
keep-out and move to the nearest site (into the hold row's channels and
beside the digest ring), and 5 lie within 10 um of a macro's cluster and
give way to it. One more cluster stands in the digest ring's channel at
(194.4, 134.3) um, where a site was still 25.5 um from every cluster. That
makes 31 grid clusters, and with the macros' 10 clusters 578 um2 of rows to
a cluster.

Each macro has a cluster of twice the gates and two flops beside its pin
edge, level with its clock and enable pins, since the control logic around
a macro (its enables, its clock gate, its address and write selects) takes
most late fixes. The four hold macros' clusters stand at the top of their
pin edges, west of each macro; the digest ring's at the top of theirs; the
tracker's and the slot-pointer RAM's east of them, in stage T.

The 31 grid clusters of 16 cells and the 10 macro clusters of 31 make 806
cells, 1.06% of the 76,347 other cells placed (run R7).

Where the clusters stand
~~~~~~~~~~~~~~~~~~~~~~~~

The grid takes no account of the units, so each band gets clusters by its
area. By the cells within 8 um of each cluster on run R7's layout (cells
without a unit's name, mostly buffers, aside):

===============================================  =============================
Band and units                                   Clusters
===============================================  =============================
west, south: ingress, hold allocation, length    c02, c03, c09, c10, c14
table
west, north: APB host and counters               c17, c26, e08 (beside the
                                                 slot-pointer RAM)
beside the tracker RAM: stage T                  e09
hold row's channels: hold and repair buffers     c00, c07 (first channel, with
of the macro inputs                              the clock trunk's riser), c04,
                                                 c11, c01, c08; e04 to e07 at
                                                 the macros' control pins
north, west of the middle: resend requester      c27, c28
middle band: window flops and tracker logic      c12, c15, c18 to c21, c24,
                                                 c29, c30, e00, e01
east: CRC and digest unit                        c05, c06, c13, c16, c22, c23,
                                                 e02, e03
east edge: egress                                c25
===============================================  =============================

``doc/spares.png`` shows them on run R7's layout.

How the flow adds them
~~~~~~~~~~~~~~~~~~~~~~

A stage of its own, ``flow/spares.tcl``, adds the spares once the placement
is legal: after global placement and scan stitching, so that the placer
spreads no logic around them and no chain takes them, and after detailed
placement, so that the design's own cells keep the places that they had
without spares (run R7's detailed placement gives the same slack as R6's,
-35.5 ps). It finds free sites by reading which sites the placed cells
cover, row by row, puts each spare on the free sites nearest its cluster's
centre, and fixes it there, so that no later legalization moves it. Each
cluster's inputs are shared out among its tie cells, at most 24 to a tie
cell, and every output is left open.

Gates, tie cells and tie nets are dont_touch, so the repairs after the tree
and in the ECO neither buffer, resize nor remove them. The flops are not
dont_touch, since the tree builder stops on a dont_touch flop; their clock,
data, scan input and scan enable are tied low, so no repair times them, and
the final layout's check finds them as they were placed. The scan stitching
runs before the spares exist and also leaves any ``spare.*`` flop out by
name, and the chain checks (the floorplan check's walk of each chain and the
scan shift's chain tracing) leave them out by name too, failing if a chain
passes one.

The floorplan check holds the spares on the placed layout in CI and on the
final layout in ``make check-targets``: each cluster's cells by kind and
count, every input on a tie net driven by a tie cell of its own cluster
with at most 24 loads, every output open, gates, tie cells and tie nets
dont_touch and the flops not, every spare fixed, every standard-cell site
within 25 um of a cluster's centre, and each macro with a macro cluster
within 10 um of its clock and enable pins. check_setup lists the spare
flops' clock pins as unclocked, and the check allows those and nothing
else. A layout with one grid cluster taken out, one with a spare's input
left floating, and one with a spare flop stitched into a chain must fail
it; the last must also fail the chain tracing.

On run R7's layout the farthest standard-cell site, at (35.66, 97.88) um in
the west band, is 23.74 um from a cluster's centre, and each cluster's
cells lie within 3.0 um of its centre.

ECO 1 (release 1.4) takes 19 of the spares: for each of the 12 SRAM clock
gates the AND2 of the nearest macro cluster, and the first inverter of each
of the seven macro clusters so used, fed from the nearest net of
``scan_en``'s buffer tree that carries ``scan_en`` itself. The final layout's
check reads the ECO's list of the spares it uses, requires every pin of those
to be wired and not tied, and holds every other spare as above. The layout
change is made on the release's routed database by the scripts in
``eco/eco1``. The spares are connected first. Each changed net's wire is cut
back to what still reaches its remaining pins, and only the nets that gained a
pin are routed. In that session every other net's wire is special wiring,
which the router never moves. V5 and M6 are blocked around the routed nets,
but for a hole around each shape already there, so five enables that ran on
M6 keep their M6 wire and get no more. The routed wiring is then drawn into
the connected database. A router that changed a kept wire or added one
above M5 stops the step.

Size
----

The cell counts below are estimates at 16 requester entries.

=============================================  ==========
Unit                                           Cells
=============================================  ==========
ingress, stage registers, egress               9,000
session tracker and window flops               10,500
hold allocation, length table, release         5,000
digest unit (CRC-32C and compare)              9,000
resend requester (about 560 an entry)          9,000
host interface and counters                    3,000
scan, clock tree, repair and hold buffers      10,000
total                                          55,500
=============================================  ==========

The window flops of the gap tracking take 52 bits a session (enable 1,
occupancy 8, requested 9, need 16, covered 16, redo 1, waiting 1), which is
6,656 flops for 128 sessions. With the read mux and the update logic we count
about 10,500 cells for the tracker. Most of the requester's cells are 32-bit
range compares.

The planned size is 50,000 placed cells. Cells are counted at the first
synthesis, and ``RESEND_ENTRIES`` is then set within 8 to 32 to come nearest
that. If the design is still off with the parameter set, the planned size is
corrected here. Nothing is padded or cut.

=================================  ==========================================
Measured                           Value
=================================  ==========================================
first synthesis, 16 entries        57,884 cells, 19,321 registers (run P1)
``RESEND_ENTRIES``                 8
synthesized cells at 8 entries     54,972, 18,529 registers (run P2)
placed cells at 8 entries          73,758 without the 6,939 tap cells (P2)
with the take-over rule            56,261 synthesized, 18,666 registers;
                                   75,168 placed and 87,058 routed, without
                                   the tap and fill cells (run R3)
with every cell named after its    55,979 synthesized, 18,666 registers;
unit                               75,771 placed and 89,902 routed, without
                                   the tap and fill cells (run R4)
with the SRAM clock gates and the  55,949 synthesized; 76,347 placed and
spare cells                        90,320 routed, without the tap and fill
                                   cells and the 806 spare cells (run R7)
=================================  ==========================================

Eight entries is the accepted setting nearest the planned size, and the
design is still well above it, so the planned size is corrected to about
74,000 placed cells. The estimate above missed two things. Each of the 18,529
flops is a DFFHQN with only an inverted output, so synthesis puts an inverter
behind most of them (19,352 inverters at placement), and timing and slew
repair add about 10,600 buffers. The block keeps every cell for its function,
so nothing is cut to reach the old figure.

Known risks
-----------

* The window-advance loop in stage T must close in one cycle under the aging
  derate, with the forwarding mux in it.
* The insertion delay from the corner clock pin is tight with 60 ps slews
  and the trunk held to M6 and M7. Run R7 meets the target with 15.3 ps to
  spare at SS on the worse of the two extractions of the routed wires, and
  the slew limit with 5.6 ps. The tree builder's trees below the taps change
  with any change of the database: the spares alone moved the insertion by
  up to 17 ps in the trials of run R7.
* The two 512-bit buses to and from the hold macros and the in-order bus from
  stage T to the merge cross the core and may crowd the routing around the
  hold row.
* The macro inputs need 50 ps of hold at every corner, on about 1,100 pins.
* The window flops are 6,656 scan flops of 0.36 um2, about 2,400 um2 or a
  quarter of the cell area that the core was sized for (9,499 um2). At 16 entries the
  estimate is 11% over the planned size, which points to ``RESEND_ENTRIES``
  near the low end of its range.
* The SRAM timing rests on typical views, so the margins on the macro paths
  are estimates.
