R7: spare cells for metal-only ECOs
===================================

Run R7 is release 1.3's layout: release 1.2's design (run R6) with 806 spare
cells in 41 clusters, so that the block can be mended after release by
changes in metal alone. The RTL, pins, outline, constraints and targets are
release 1.2's. R7 was built with ``make gds`` (8 threads) on commit f4fee5b
and signed off in full with ``signoff run signoff/isv.toml --record`` on
a663fb8, which adds the views built from it and wrote ``runs/signoff.csv``:
SIGNOFF PASS, 29 checks passed (lock, power goal and die-area goal among
them). ``doc/spares.png`` (``make spare-picture``) shows the spares.

.. image:: ../doc/spares.png

The spares
----------

The specification's section Spare cells gives the clusters' cells and the
reason for each, the count and the spacing. The floorplan check on R7's
placed and final layouts (``make check-floorplan``, ``make check-targets``)
reads::

    spares: 806 cells in 41 clusters (10 beside macros), 1.06% of the 76347 other cells placed
    spares by kind: AND2x2_ASAP7_75t_R 102, AO22x1_ASAP7_75t_R 102, AOI21x1_ASAP7_75t_R 51,
      BUFx4_ASAP7_75t_R 51, INVx2_ASAP7_75t_R 102, NAND2x1_ASAP7_75t_R 51, NOR2x1_ASAP7_75t_R 51,
      OAI21x1_ASAP7_75t_R 51, OR2x2_ASAP7_75t_R 51, SDFHx1_ASAP7_75t_R 51, TIELOx1_ASAP7_75t_R 92,
      XOR2x1_ASAP7_75t_R 51
    spares: the farthest site, at (35.66, 97.88), is 23.74 um from a cluster's centre
    floorplan checks: all passed (placed)

(the final layout's check gives the same lines, with 0.89% of the 90,320
other cells routed). The spare stage's log (``build/flow/placed/isv.log``)
gives each cluster's centre and spread: the grid's 7 by 5 points at
31.88 by 31.86 um, 8 of them moved off a macro, 5 given way to a macro's
cluster, one cluster added in the digest ring's channel at (194.40,
134.32) um, where a site was 25.5 um from every cluster, and every cluster's
cells within 3.0 um of its centre.

Bad inputs, each caught with its own message (``make
check-floorplan-negative``, ``make scan-chains-spare-negative``): the placed
layout with grid cluster c10 taken out ("the site at (56.88, 46.58) is
29.14 um from every spare cluster"), with input B of ``spare.c05_nand2_0``
left floating, and with ``spare.c10_sdfh_0`` stitched into a chain, once
in the layout ("passes spare flop") and once in the netlist for the scan
shift's chain tracing ("chain 7 passes spare flop").

The spares draw leakage only: 0.10 uW at TT, 1.21 uW at SS and 0.07 uW at
FF, from sign-off's power reports per instance (``power/instances.tsv`` of
the record run and of the ``--only power`` runs at SS and FF), against
1.49, 2.61 and 1.42 mW of leakage for the whole block. ``make
power-breakdown`` gives them a kind and a unit of their own (``spare``,
0.000 mW). The sign-off checks needed no entry for them: structure,
equivalence (47,473 compare points in ``make equivalence-final``, as in R6),
the gate simulation and the scan shift (16 chains, the 51 spare flops off
them) pass with them in the netlist.

Trials
------

The spares have no clock, but any change of the database changes the trees
that the tree builder makes below the taps, and so the clock figures. Each
trial was built to GDS and read with the clock check at SS on sign-off's
extraction; setup and hold are the ECO's closing report (the layout tool's
timer on sign-off's extraction, up to 10.5 ps below sign-off), except R6's
and R7's, which are OpenROAD's (``make path-tables``) and equal sign-off's.

=====  ===============================================  ======  ======  =====  =====  =====
Trial  Change                                           Setup   Hold    Ins.   Skew   Slew
                                                        (ps)    (ps)    (ps)   (ps)   (ps)
=====  ===============================================  ======  ======  =====  =====  =====
R6     release 1.2                                      +122.6  +14.1   328.0  45.7   54.3
R7a    spares after global placement and stitching;     +105.5  +13.9   338.6  54.7   55.9
       the placement legalized first, then repair and
       detailed placement around them
R7b    spares after detailed placement: the design's    +106.2  +13.8   344.8  71.0   54.4
       own cells keep R6's places
R7c    R7b with the tie nets named apart from the tie   +106.2  +13.8   344.8  71.0   54.4
       cells
R7d    R7c, the south branch's taps counted 10 ps       +177.7  +14.0   334.7  60.6   54.4
       later in the tap balance
R7e    R7a's order with R7d's balance                   +131.3  +14.0   335.1  52.9   56.4
R7     R7d's flow on its commit                         +178.7  +14.2   334.7  60.6   54.4
=====  ===============================================  ======  ======  =====  =====  =====

R7a and R7b differ from R6 and from each other below four taps (7, 17, 20
and 28), whose trees the tree builder built differently, with the same taps,
sinks and trunk. In R7b the latest register, under tap 20, had a fourth
balance buffer in front of its tap and a 25 um net from the tap to its leaf
buffer (344.8 ps); the earliest, under tap 7, sat 15 ps before that tap's
mean.

Comparing every tap's mean arrival on the placement estimate with the routed
one on sign-off's extraction, in R6, R7a and R7b alike, showed the cause of
the latest taps: the taps of the south branch (the east band's two
repeaters) come out 13 to 25 ps after their estimate, the others 2 to 9 ps.
The south branch's trunk runs along the die's edge with jogs and cuts that
the estimate does not have: its first net is routed over 89.7 um for a
half-perimeter of 82.5 um, and the far repeater's over 98.8 um for
80.8 um. The tree stage therefore gave those taps
balance buffers that the routed wires made up for. The tap balance now
counts them 10 ps later (``south_branch_lag``), which took the insertion
from 344.8 to 334.7 ps (R7d) and from 338.6 to 335.1 ps (R7e).

R7d is built as R7. R7e has the lower skew (52.9 ps) but the higher clock
slew, 56.4 ps against the 60 ps target where R7d has 54.4, on the row with
the least margin, lower setup, and it moves the design's own cells around
the spares; R7d keeps R6's detailed placement. The tie nets were renamed in
R7c because the parasitics reader took a node of a tie net named like its
tie cell (``spare.c05_tie_0:196``) for a pin of that cell and warned; the
layout is the same.

Margins against release 1.2
---------------------------

Each row of the README's targets table that has a margin, R6 against R7
(sign-off's figures; the clock rows on sign-off's extraction):

==================================  ==========  ==========  ===================
Row                                 R6          R7          Margin
==================================  ==========  ==========  ===================
Power at TT (at most 70.0 mW)       66.26 mW    66.37 mW    0.11 mW less
Placed slack (at least -62 ps)      -35.5 ps    -35.5 ps    the same
Setup, SS, functional / shift       +122.6 /    +178.7 /    56.1 / 1.8 ps more
                                    +1021.7 ps  +1023.5 ps
Hold, FF                            +14.1 ps    +14.2 ps    0.1 ps more
Static IR drop, VDD / VSS           1.139% /    1.140% /    0.001 points less
(at most 2.5%)                      1.064%      1.065%      on each
Clock insertion, SS / TT / FF       328.0 /     334.7 /     6.7 / 1.7 / 1.4 ps
(at most 350 ps)                    251.9 /     253.6 /     less
                                    223.2 ps    224.6 ps
Clock skew, SS / TT / FF            45.7 /      60.6 /      14.9 / 6.8 / 5.3 ps
(at most 80 ps)                     50.1 /      56.9 /      less
                                    55.0 ps     60.3 ps
Clock slew, SS / TT / FF            54.3 /      54.4 /      0.1 / 0.1 / 0.3 ps
(at most 60 ps)                     48.8 /      48.9 /      less
                                    48.0 ps     48.3 ps
Trunk on M6 and M7 (at least 95%)   98.0%       98.6%       0.6 points more
SLVT share (at most 35%)            7.2%        9.1%        1.9 points less
Views, model against flat (2 ps)    1.07 ps     1.05 ps     0.02 ps more
Record paths (1 ps)                 0.05 ps     0.05 ps     the same
==================================  ==========  ==========  ===================

The rows that lost margin, and why:

* Clock insertion and skew. At SS the insertion is 15.3 ps below its
  target where R6 had 22.0 ps, and the skew 19.4 ps below where R6 had
  34.3 ps; TT and FF moved the same way by less. The trials above span
  334.7 to 344.8 ps of insertion and 52.9 to 71.0 ps of skew for the same
  design with spares, and the balance correction is what brought R7 to the
  low end of the insertion. The earliest registers hang under tap 7, whose
  tree puts some registers 15 ps before its mean, and the tap stays 35.3 ps
  earlier than the latest one, just inside the ECO's 36 ps gap for another
  balance buffer. The gap is a routed balance buffer's longest delay and a
  little more, so that no tap is pushed past the latest; it was kept.
* Clock slew, 0.1 to 0.3 ps. The worst pin is the same at SS as in R6, the
  input of the northeast tap on the spine's east repeater (``clk_tap_39``),
  80 um from its repeater with release 1.1's pins; the routed net differs by
  a few jogs.
* The SLVT share, the power (0.11 mW, none of it the spares': 0.10 uW of
  leakage) and the static drop (0.001 points): the repairs after the new
  trees took 1,753 more cells to SLVT, which adds 0.02 mW of leakage at TT;
  the logic and buffers draw 0.06 mW more and the clock tree 0.02 mW more.

Before and after
----------------

Sign-off's figures, from the record runs of R6 and R7 unless a row says
otherwise; the power by kind is ``make power-breakdown`` on each (R6's from
release 1.2's ``make signoff``). Clock figures are the project's clock check, on sign-off's
extraction and then the layout tool's.

=========================================  =======================  =======================
Figure                                     R6 (release 1.2)         R7 (release 1.3)
=========================================  =======================  =======================
Power at TT on the workload                66.26 mW                 66.37 mW
clock tree and clock gates                 15.80 mW                 15.82 mW
registers                                  7.71 mW                  7.71 mW
combinational cells and buffers            10.42 mW                 10.48 mW
leakage, all cells                         1.47 mW                  1.49 mW
spares                                                              0.10 uW (leakage)
Power at SS (``-D power_corner=SS``)       61.62 mW                 61.85 mW
Power at FF (``-D power_corner=FF``)       76.97 mW                 77.08 mW
Leakage in the views' models, SS/TT/FF     2.48 / 1.47 / 1.41 mW    2.61 / 1.49 / 1.42 mW
Static IR drop, VDD / VSS                  1.14% / 1.06%            1.14% / 1.07%
Setup, SS, functional / shift              +122.6 / +1021.7 ps      +178.7 / +1023.5 ps
Hold, FF                                   +14.1 ps                 +14.2 ps
Clock-gating checks at the SRAM gates      setup +361 ps, hold      setup +354 ps (SS), hold
                                           +35 ps (FF)              +35.9 ps (FF)
Clock insertion, SS                        328.0 / 328.4 ps         334.7 / 334.1 ps
Clock insertion, TT                        251.9 / 250.1 ps         253.6 / 249.1 ps
Clock insertion, FF                        223.2 / 221.3 ps         224.6 / 217.0 ps
Clock skew, SS / TT / FF                   45.7 / 50.1 / 55.0 ps    60.6 / 56.9 / 60.3 ps
Clock slew, SS (both extractions)          54.3 / 52.6 ps           54.4 / 52.8 ps
Clock slew, TT / FF (sign-off's)           48.8 / 48.0 ps           48.9 / 48.3 ps
Trunk on M6 and M7                         98.0% of 1,675.5 um      98.6% of 1,678.4 um
SLVT share                                 7.2%                     9.1%
Placed slack, ideal clocks, default draw   -35.5 ps                 -35.5 ps
Cells, synthesized / routed                55,949 / 90,320          55,949 / 90,320, and 806
                                                                    spares
Cell area, wire                            14,192 um2, 651,057 um   14,262 um2, 651,390 um
Views, model against flat timing           within 1.07 ps           within 1.05 ps
DRC, LVS, routing                          0, pass, 0               0, pass, 0
Pins, outline                              release 1.1's            release 1.1's (the LEF
                                                                    unchanged)
=========================================  =======================  =======================

The SLVT share rose because the repairs after the tree took 1,753 more
cells to SLVT (8,286 against 6,533); the leakage rose by 0.02 mW at TT and
0.13 mW at SS for it. The cell area grew by 70 um2, of which the spares take
about 90 um2 (the fixed area at the tree stage grew from 9,228.4 to
9,318.7 um2), while the routed design's own cells kept their count.

From the record run (``-v`` items from ``build/signoff/isv/report.json``)::

    PASS  power        4 of 4 items passed, 1150 s
          total: 66.37 mW on the run test=workload,seed=1, mode func, corner TT
    PASS  ir           2 of 2 items passed, 1314 s
          drop/VDD: 1.1399 % (at most 2.5), 7.98 mV at u_tracker.u_tracker_ram.u_macro (42.196, 60.144)
          drop/VSS: 1.0653 % (at most 2.5), 7.46 mV at u_tracker.u_tracker_ram.u_macro (42.196, 59.76)
    PASS  goals        4 of 4 items passed, 0 s
          die_area_um2: 37215 (at most 37300)
          power_mw: 66.366 (at most 70)
    PASS  slack        51 of 51 items passed, 472 s
          setup/func/SS: 0.17868 ns (at least 0), u_host.u_core.counters[9][1]$_DFFE_PP_/QN to u_host.u_core.counters[9][31]$_DFFE_PP_/D
          gating_setup/func/SS: 0.35384 ns (at least 0), u_hold.g_hold_ram[3].u_ram.u_clock_gate.enable_latched$_DLATCH_N_/Q to u_hold.g_hold_ram[3].u_ram._034_/B
          gating_hold/func/FF: 0.035919 ns (at least 0), u_hold.u_pointer_ram.u_read_clock_gate.enable_latched$_DLATCH_N_/Q to u_hold.u_pointer_ram._013_/B
          hold/func/FF: 0.014239 ns (at least 0), u_requester.rr_session[0]$_DFFE_PP_/QN to u_requester.cancelled[0]$_DFFE_PP_/SI
    SIGNOFF PASS isv: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record's ten setup and ten hold paths (``make path-tables``) are within
0.05 ps of sign-off's slack (``make slack-match``).

The start of every ECO
----------------------

R7's routed database (``build/flow/final/isv.odb``, with its DEF) is the
start of every ECO on release 1.3. ``make gds`` rebuilds it from the release
commit's files at 8 threads; runs/release_1.3.rst records the fresh clone's
DEF against R7's.

DRC
---

The sign-off deck reads 79 of the die's 391 windows a run, drawn by the
run's seed. Besides the record run's default draw, further seeds ran on
R7's layout as ``signoff run signoff/isv.toml --only drc --seed N --out
build/drc_r7/sN``, each with its own output folder, two at a time beside the
other runs. The first six are those that release 1.1's runs chose; the
others were picked from 23 sampled seeds (301 to 323), each started and
stopped once its windows were cut, by the windows they would add.
``scripts/drc_windows.py`` places each window file that a run's deck read on
the die's grid and gives the union.

========  =======  ======  ====  ==============================================
Seed      Windows  New     DRC   Markers in rules that stock blocks break too
                                 (not judged)
========  =======  ======  ====  ==============================================
default   79       79      PASS  71,225 in 16 rules (the record run)
117       79       64      PASS  73,542 in 14 rules
109       79       41      PASS  72,822 in 14 rules
113       79       35      PASS  74,285 in 16 rules
119       79       25      PASS  73,438 in 15 rules
126       79       18      PASS  74,812 in 16 rules
108       79       14      PASS  73,513 in 16 rules
311       79       15      PASS  72,911 in 15 rules
320       79       12      PASS  72,681 in 15 rules
316       79       9       PASS  74,916 in 14 rules
304       79       6       PASS  72,382 in 15 rules
301       79       4       PASS  70,852 in 15 rules
318       79       4       PASS  74,477 in 15 rules
305       79       3       PASS  74,235 in 15 rules
========  =======  ======  ====  ==============================================

Fourteen runs read 329 distinct windows of 391 on R7's layout, with no
violation of a judged rule. These 62 were not read (column and row from the
lower left, windows of 9.889 by 9.625 um)::

  2,0 3,9 4,11 7,1 7,3 7,4 7,5 7,6 7,8 7,12 9,5 9,6 9,7 9,16 10,1 10,4 10,5
  10,6 10,7 10,8 12,2 12,3 12,4 12,5 12,6 12,7 12,8 12,13 12,14 13,4 13,6
  13,12 13,13 13,16 14,13 15,0 15,3 15,4 15,5 15,6 15,7 15,8 15,13 15,14
  15,16 16,15 17,14 17,15 18,12 18,13 18,14 18,15 18,16 20,13 20,14 20,16
  21,3 21,8 21,13 21,14 21,15 21,16

53 of them lie more than half over an SRAM (27 wholly), where the macros
are black boxes and the deck has only the routing and the supply straps
above them to check; the draw favours windows with cells, so the last seeds
added few. A fourth batch of eight samples (324 to 331), started at once
beside the release run and a full DRC run, took the machine's memory and
stopped the release run (runs/release_1.3.rst); those samples were stopped
and not used, and the full runs after them ran at most two at a time.

What was not checked
--------------------

* The placed slack was read on the default draw only.
* Power was measured for R7 alone, not for the trials.
* The trials' setup and hold are the ECO's closing report, not sign-off's.
* The spares are not exercised: their function is the kit's cells', and no
  ECO has used them yet.
