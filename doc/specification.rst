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
1 <= d <= 8, window slot already full                   dropped, counted as early duplicate
1 <= d <= 8, no free hold slot                          dropped, counted as no-slot drop
1 <= d <= 8                                             held
9 <= d < 32768                                          dropped as beyond the window, counted, event
32768 <= d (positive)                                   dropped as far, counted, event, not requested
-16 <= d <= -1 with ``in_posdup``                       digest compared: dropped on a match (counted);
                                                        dropped, counted and reported on a mismatch
d < -16 with ``in_posdup``, or d < 0 without it         dropped, counted and reported as stale
======================================================  ==============================================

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
occupancy      8       one bit per window slot (seq mod 8); set while a message
                       is held there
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
  by k, the drained occupancy bits clear, requested shifts down by k, and need
  and covered drop by k (not below 0). Positions entering at the top come in
  as requested when they lie below the new covered. If redo is set and the new
  covered is above 0, requested and covered are cleared and redo with them, so
  that the whole range from the new E up to the highest dropped number is
  asked for again.

After the update a request is due when a position is missing, or when need is
above 9 and covered is 0. One request is made per transaction:

* If a position is missing, the request starts at the lowest missing position
  p0 and runs over the following missing positions to p1. If the run reaches
  position 8, need is above 9 and covered is 0, it runs on to E + need - 1 and
  covered becomes need. The requested bits p0 to p1 are set.
* Otherwise it asks for E + 9 to E + need - 1, and covered becomes need.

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
   then arrive while the hold buffer is still full. Each is dropped and asked
   for again alone (101, then 102, and so on), because only its own requested
   bit clears.
5. Every tag is busy when 120 is dropped with d = 20. need becomes 21 and the
   session is marked waiting. When a tag frees, a deferred request
   transaction for the session asks for 100 to 120.

When a request is due and no tag is free, the session's waiting bit is set.
Whenever a tag is free and some session is waiting, the lowest-numbered
waiting session gets a deferred request transaction, which enters the
pipeline at stage I and runs the rule above. Ingress never waits for a tag.

Resend requester
----------------

The requester has ``RESEND_ENTRIES`` entries; the entry index is the tag.
Each entry holds session, first and last number and a state: free, waiting,
presented or open. A request takes the lowest-numbered free entry. Waiting
entries are presented one at a time in the order in which they were made.
``rr_req`` and its fields hold until ``rr_ack`` is sampled high with
``rr_ack_tag`` equal to ``rr_tag``; ``rr_req`` is low in the next cycle and the
next request may be presented in the cycle after that. An acknowledge while
no request is presented, or with another tag, is ignored and counted. An
entry frees when it is open and its session's expected number has passed its
last number. A session set-up frees the session's waiting and open entries;
a presented one completes its handshake first and frees then.
