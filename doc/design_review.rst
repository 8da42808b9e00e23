Macaque-ISV design review
=========================

This table lists each fault that the reviews of the plan showed with a failing
case, and each fault or weakness that the models and the mutant analysis found
later, with how the specification avoids it and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Only the expected number was forwarded. When session 5 passed 100 and
       101 back to back, 101 read the stash before 100 wrote it, so the ring
       pair of 100 and 101 got the digest of 98 and a true resend of 100 was
       reported as a mismatch. With 20 lost and 21 to 23 back to back, stale
       window flops had 20 requested three times and leaked a hold slot, and
       a stale slot pointer released another session's slot.
     - high
     - Every per-session field read in stage I is forwarded from every writer
       in flight, newest first, as the bypass table in the specification's
       section Pipeline lists.
     - bench runs ``+test=forwarding`` (streams, possible duplicates at d =
       -1 and -2, 101 then 100) and ``+test=gaps`` (stash case), and the
       pipeline model
   * - R2
     - Forwarding broke across a stall. With 100 in M and 101 in T when
       ``out_ready`` fell for ten cycles, 100 wrote back and left while 101's
       select still pointed at it, so 101 took d = 1, was held and never
       released. A release run did the same.
     - high
     - The stalls are listed exactly. A message stalled in I reads again, one
       stalled in T keeps the state that it settled, and a full egress skid
       stalls I, T and M.
     - bench run ``+test=forwarding`` (pauses behind streams and releases),
       and the pipeline model
   * - R3
     - Every hold at the request mark made a request. With 100 lost and 101 to
       108 arriving, 102 to 108 each took a tag for nothing, and a hold at
       d = 8 overflowed the mark's field.
     - high
     - A request is due only for a missing position, and a held position is
       never missing (section Gap tracking, example 1).
     - bench run ``+test=gaps`` (worked examples 1 to 5, single and spaced
       losses)
   * - R4
     - A dropped number could stay unrequested. With 101 to 108 held and 100
       requested, 109 to 500 were dropped beyond the window during the round
       trip, and after the resend of 100 the session dropped everything until
       a set-up. A requested 103 whose resend found the hold buffer full was
       never asked for again, so its entry never freed.
     - high
     - A beyond drop raises need, and one request covers the range up to the
       highest dropped number. A no-slot drop clears its requested bit and
       raises need past it. Entries carry a first and a last number
       (``rr_last``).
     - bench runs ``+test=gaps`` (examples 2 to 5) and ``+test=overload``,
       and the message model's deadlock check
   * - R5
     - Registered handshake inputs broke both handshakes. ``rr_req`` stayed
       high with tag 3 in the cycle after its acknowledge, which the host
       takes as a new request, and a registered ``out_ready`` sent a beat
       twice or halved the rate.
     - high
     - ``rr_ack`` and its tag compare go straight into the request flops, and
       ``out_ready`` drives the egress clock-gate enables directly. Only the
       stall uses a registered copy.
     - the request and acknowledge assertions in every bench run,
       ``+test=traffic`` with random ``out_ready`` and its throughput check
   * - R6
     - The hold write in stage T was too long. The tracker RAM read of 240 ps,
       the forwarding mux, a 32-bit range test, a 90 um drive to the macros,
       55 ps of setup and the macro hold padding came to about 1,065 ps of
       1,250 ps.
     - medium
     - The hold buffer and slot pointer are written in M from T's registers,
       and each macro's launch registers sit beside its pin edge.
     - runs R1 and R2: setup at SS and hold at FF pass at every macro pin,
       with the macros' typical views derated by 10%
   * - R7
     - The farthest sinks are 340 to 390 um of wire from the southwest clock
       pin, about 320 to 345 ps derated before balancing, and late port
       registers would eat the output budgets.
     - medium
     - A second trunk branch along the south edge, an insertion budget by
       level (section Clock tree), and port flops within about 40 um of their
       pins, clocked near the mean.
     - runs R1 and R2 (``make check-targets``): skew 52 ps and port skew 30 ps
       pass, insertion misses at 399 ps
   * - R8
     - ASAP7's scan flop SDFH has no reset pin, so flops with an asynchronous
       reset could not join the 16 chains.
     - medium
     - Every flop takes a synchronous reset. Only the reset synchronizers
       reset asynchronously and stay off the chains, and ``test_mode`` holds
       the resets inactive.
     - ``make scan-shift`` on run R2: all 16 chains shift at their traced
       lengths
   * - R9
     - The kit's fakeram models OR each write into the old word, so a reused
       hold slot or ring word read back merged data in simulation, and the
       register file's model has the wrong pins.
     - medium
     - We write our own behavioural models of all three macros.
     - bench run ``+test=overload`` (slots and ring words reused)
   * - S1
     - A requested number whose resend arrived before the gap in front of it
       filled was dropped beyond the window again, and nothing asked for it
       again.
     - high
     - The redo bit. When E next advances with redo set, requested and
       covered clear and the whole range is asked for again (section Gap
       tracking, example 3).
     - bench run ``+test=gaps`` (example 3)
   * - S2
     - The six-entry stash record could overflow during a release, while
       released messages passed to D4 and a message waited in T, so a stale
       digest was written to the ring.
     - high
     - The record depth ``STASH_RECORD`` is derived from the pipeline,
       counting the released messages that pass during a stall in T. Its
       value is 10.
     - bench run ``+test=gaps`` (stash case)
   * - S3
     - A beyond-window gap found while every tag was busy was forgotten.
     - high
     - The need count keeps the gap and the waiting bit marks the session.
       When a tag frees, a deferred request transaction asks for the range
       (section Gap tracking, example 5).
     - bench run ``+test=gaps`` (example 5)
   * - S4
     - One lost message in a busy session took every tag, because each later
       beyond drop made a request of its own.
     - medium
     - The covered count. While a beyond request is open, later drops above
       it only raise need and join the next request as one range (section Gap
       tracking, example 2).
     - bench run ``+test=gaps`` (example 2)
   * - S5
     - A no-slot drop asked again for numbers that were still open.
     - medium
     - The requested mask. A no-slot drop clears only its own bit, so only
       that number is asked for again (section Gap tracking, example 4).
     - bench run ``+test=gaps`` (example 4)
   * - S6
     - The requirements keep the window in the tracker RAM beside the expected
       number. Its 64-bit word holds the expected number and the stash, and
       the 52 bits that rows S1 to S5 need do not fit beside them. In a RAM of
       its own the window would reach stage T 154 ps later than from its stage
       register, and the window-advance loop, with 55.6 ps of slack in run R3,
       would miss by about 140 ps.
     - medium
     - The window stays in flops, a departure from the requirements
       (specification, section Memories and state, Window in flops). It costs
       12,329 cells and 2,812 um2, 29% of the synthesized cell area.
     - run R3: setup at SS passes with the loop in one cycle; the cell and
       area count of the synthesized and routed netlists in that section
   * - M1
     - Found by the message model. Every requester entry is open and covers a
       number that a no-slot drop or redo must ask for again. An entry frees
       only when its session passes its last number, so the repeat never gets
       a tag and the sessions wait forever.
     - high
     - A request that finds no free entry takes over the lowest open entry of
       its own session, and a waiting session that owns an open entry also
       gets a deferred request (section Resend requester). The model passes
       with this rule.
     - message model run ``messages_spec_entries`` (fails as intended);
       bench run ``+test=entries`` (stops on the RTL without the rule)
   * - M2
     - Found by the message model. An entry acknowledged after its session
       had passed its last number never freed, because the entries compared
       only on a window advance.
     - high
     - The entry keeps a passed flag from the advance, and frees on the
       acknowledge when the flag is set.
     - message model run ``messages_no_ack_free``; bench run
       ``+test=entries``
   * - W1
     - Found by mutant analysis. The stash record's oldest entry can never be
       needed, because the record is searched one cycle early and the write
       landing in D4 is bypassed on its own, so nine of the ten entries
       suffice.
     - low
     - None yet. The entry costs about 40 flops and changes no behaviour.
     - mutant 96 of the sign-off run R2 survives for this reason
   * - L1
     - Found on release 1.0's layout. The clock check read only the layout
       tool's extraction, which prices the 0.16 um trunk backbone at its
       width, and passed with 58.9 ps of slew at SS. On sign-off's extraction
       of the same layout, which prices every width at the minimum width's
       resistance, the north root's 200 um net gave the northwest repeater's
       input 91.1 ps and the hub's 88.0 ps, and the insertion read 349.6 ps.
     - high
     - The clock check reads both extractions and fails where either is over
       (a trunk priced four times too high must fail). The trunk was planned
       again for minimum-width pricing: no net runs more than about 100 um
       from its driver, three roots, SLVT trunk and tap buffers, the whole
       trunk at the minimum width, and the ECO balances the early taps on
       sign-off's extraction (run record R5, which also compares both
       extractions with a hand calculation).
     - ``make check-targets`` and ``check-targets-negative``; run R5
   * - L2
     - Found on release 1.0's record. The worst paths in the run record came
       from the layout tool's extraction: the worst setup path read +25.9 ps
       there and +38.5 ps at sign-off, and others differed by up to 19.7 ps.
     - medium
     - ``make path-tables`` and the ECO's closing report read sign-off's
       extraction of the routed DEF; ``make slack-match`` holds the record's
       ten setup and ten hold paths to sign-off's own slack within 1 ps (a
       record 2 ps off must fail), in ``make signoff``.
     - ``make slack-match`` and ``slack-match-negative``; run R5
   * - L3
     - Found on release 1.0. The DRC deck reads a fifth of the die's 391
       windows a run; the five seeds of the release read 232, and 159 windows
       had never been checked.
     - medium
     - The deck ran with eight further seeds, each with its own output
       folder, partly chosen from sampled draws; ``scripts/drc_windows.py``
       places each window read on the die's grid and gives the union. On
       release 1.1's layout 299 windows have been read with no violation.
       The other 92 stay open: the draw rarely picks windows over the SRAMs,
       where 58 of them lie more than half.
     - run R5, section DRC on every window
   * - P1
     - Found in the review of the SRAM clock gates. The clock check followed
       the clock through buffers, inverters and ICG cells only, so it
       stopped at each SRAM gate's AND gate and counted the AND gate's
       input and the latch as sinks. The 12 SRAM clock pins dropped out of
       the insertion, skew and slew checks: on R6a it read 332.9 ps of
       insertion where the pointer RAM's read clock arrived at 343.8 ps.
     - medium
     - The check follows the AND gates to the SRAM clock pins, with the
       enable's arc cut so that a pin's arrival is the clock's, and fails
       unless all 12 SRAM clock pins are sinks (a gate swapped for an OR
       gate must fail it). The AND gates take their clock a level before
       the registers nearest their pins.
     - ``make check-targets`` and ``check-targets-negative``; run R6
   * - P2
     - Found in the same review. The specification said that the SRAMs see
       the insertion delay of the registers around them, but the AND gate
       takes about 45 ps at SS where a leaf buffer takes 30, and it said
       that every clock gate has its test enable on ``scan_en``, which the
       SRAM gates do not have. In shift mode a digest macro is clocked and
       written whenever the shifted flops happen to enable it.
     - low
     - The specification gives the gates' clocking and says that the SRAM
       gates have no test control and that the macros' contents are not
       kept across a scan test, as with the free clock before.
     - specification, sections Memories and state, Clocks and Scan
   * - L6
     - Found in the review of release 1.2's layout. The layout had no spare
       cells, so a fix after the base masks are made, such as the test
       control that the SRAM clock gates lack, could not be made in metal
       alone and needed a new placement.
     - medium
     - From release 1.3 on, 806 spare cells in 41 clusters: 31 on a grid
       that keeps every standard-cell site within 25 um of a cluster's
       centre, and 10 of twice the gates beside the macros' clock and enable
       pins (specification, section Spare cells). The floorplan check holds
       their count, kinds, ties and spacing on the placed and the final
       layout (a layout with a cluster taken out, and one with a spare input
       floating, must fail it).
     - ``make check-floorplan``, ``check-floorplan-negative`` and
       ``check-targets``; run R7
   * - E4
     - Found in the review of the spares plan. A spare scan flop with a tied
       clock stops the scan stitching, which runs right after global
       placement. Added after the stitching it fails the floorplan check (a
       flop on no chain) and the scan shift's chain tracing, and made
       dont_touch it stops the tree builder.
     - medium
     - The spares go in after the stitching and the detailed placement,
       their flops without dont_touch; the stitching, the floorplan check's
       chain walk and the chain tracing leave ``spare.*`` flops out by name,
       and fail if a chain passes one (a spare flop stitched into a chain
       must fail both).
     - ``make check-floorplan-negative`` and ``scan-chains-spare-negative``;
       the tree stage of run R7
   * - E5
     - Found in the same review. The plan listed MUX2, which the kit does
       not have, so the spare stage would stop on that master. Gating an
       SRAM clock after its AND gate would add about 41 ps to the SRAM clock
       paths at SS, taking them from 328 ps towards 350. A clock gate needs
       an AND2 and an inverted ``scan_en`` at each site, and the four
       register-file gates stand together.
     - low
     - AO22 in place of MUX2. The clusters beside the macros' control pins
       hold twice the gates, four AND2 and four inverters among them; the
       tracker's and the slot-pointer RAM's clusters stand beside their
       clock pins, two gates each. A gate on ``scan_en`` goes ahead of the
       latch, on the enable, which adds nothing to the clock path.
     - specification, section Spare cells; run R7
   * - L5
     - Found in the review of release 1.2's layout. The SRAM clock gates (a
       latch and an AND gate in each SRAM wrapper) have no test control, so
       during scan shift a macro is clocked and written in every cycle in
       which the shifting flops raise its enable. On release 1.3's netlist
       the gate-level shift clocks all 12 SRAM clock pins and leaves 1,387
       of the 2,304 loaded words.
     - medium
     - ECO 1 on release 1.3 (release 1.4): each gate's enable goes through a
       spare AND2 with ``scan_en`` inverted ahead of the latch, made with
       spares and metal alone (specification, sections SRAM clocks in test
       and Spare cells).
     - ``make ECO=eco1 eco-shift eco-shift-negative eco-bench``; run R8
   * - L7
     - Found in the same review. The DRC deck read 79 of the 391 windows of
       release 1.2's layout, the default draw only, and the windows read on
       release 1.1's layout do not carry over, since the layout changed.
     - low
     - Further seeds on each released layout, each with its own output
       folder, with the union recorded: 329 of 391 windows on release 1.3's
       layout, and 348 on ECO 1's, all 21 that the ECO changed among them
       (27 seeds), with no violation.
     - ``scripts/drc_windows.py``; runs R7 and R8
   * - E1
     - Found in the review of the ECO plan. An ECO that wires 11 of the 12
       gates and misses the pointer RAM's read gate passes every check:
       sign-off's equivalence holds ``scan_en`` at 0, the bench ties it to
       0, and the scan shift runs on the placed netlist, which the ECO does
       not change.
     - high
     - The ECO brings its own tests. The patched bench's run ``scan_hold``
       raises ``scan_en`` in mid-traffic and reads the access counts that the
       patched macro models keep, since the bench may not reach inside the
       design: no rising edge at any of the 12 SRAM clock pins, no word
       changed, every enable raised (the clock gate without its ``scan_en``
       term must fail it at all 12 pins). The
       gate-level shift on the ECO's final netlist loads every macro, shifts
       all 16 chains with random data that raises every enable, and reads
       every word back. It must fail on release 1.3's netlist and on a copy
       of the ECO's netlist with one gate left unwired.
     - ``make ECO=eco1 eco-bench eco-bench-mutant eco-shift
       eco-shift-negative``; run R8
   * - E2
     - Found in the same review. The ECO changes wires beside 12 latches,
       and the DRC deck reads about a fifth of the windows a run, so the
       chance that one draw reads every changed window is under 1 in 10^8.
     - medium
     - The windows that hold a changed shape are found by comparing the
       ECO's DEF with the release's, and DRC seeds are run, each with its
       own output folder, until every one of them has been read
       (``drc_windows.py --want`` fails while one is unread).
     - ``make ECO=eco1 eco-changes``, ``scripts/drc_windows.py``; run R8
   * - E3
     - Found in the same review. An incremental route also moves
       neighbouring nets and the clock trunk, whatever their wire type or
       dont_touch, and the [frozen] clock_tree item keeps only the tree's
       cells, places and sinks, so a moved trunk wire would pass it while
       the only repair, a resize, is barred.
     - medium
     - Only the nets that gained a pin are routed, in a session that holds
       every other net as special wiring and blocks V5 and M6 around them,
       and their wiring is spliced back. The splice fails if a kept wire
       changed or a new one lies above M5, the ECO's configuration keeps V5
       to M9 in [frozen] layers, and the clock and target checks run on
       the ECO's database.
     - ``make ECO=eco1 eco-layout check-targets``, sign-off of
       ``signoff/isv_eco1.toml`` (frozen); run R8
