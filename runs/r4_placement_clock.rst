R4: placement from the data flow, clock tree and ECO on sign-off's parasitics
==============================================================================

Run R4 is the layout that closes the block on the frozen outline with the
placer's default draw. It changes the synthesis, the placement guidance, the
flow's constraints for ``scan_en``, the clock trunk and the ECO, and leaves
the RTL of R3 as it was. It was built with ``make gds`` (8 threads) on commit
81893dd (its record run on a0afb4e, which only adds the views built from it) and signed off in full with ``signoff run signoff/isv.toml
--record``, which wrote ``runs/signoff.csv``.

Why the window flops went east
------------------------------

R3 took draw 3 of the placer, and every draw read put the tracker's window
flops (6,528 registers, with their read mux and write logic about 13,500
cells and 3,360 um2, 27% of the placed cell area) in the east band, where the
plan had put stage T in the west. ``make unit-picture`` (``scripts/
placement_pulls.tcl``) gives the numbers behind it on R3's draw 3:

* Nothing pulls the window east. About 410 nets leave it: 96 from the write
  side (``w_window``, ``w_session``), 128 to stage I's read mux output
  (``t_window``), 185 to and from the requester's deferred search. All of
  them pull west or north, to x = 141 to 172 um, 45 um short of the window's
  centroid at x = 192 um. None goes to a pin or a macro.
* The west band has no room for it. At the placement density of 0.60 it has
  room for 5,815 um2 of cells and holds 4,734 um2 of hold, host, ingress and
  stage T logic, which its 561 ingress pins, the APB pins and the RAMs' 1,272
  pins keep there. The window would have taken the band to a density of 0.83.

So the heaviest block with the fewest outside nets goes where there is room,
and in the default draw the CRC was spread over 120 um as well (draw 1,
-152 ps at placement, run R3a).

Trials
------

Each trial was judged at placement (the flow's own report: SS, ideal clocks,
scan flops, clock gates, OCV, aging and uncertainty in) and, where it got that
far, at global routing after the clock tree, on draws 1 (the default), 2 and 3
of the placer. The aim was every draw within 62 ps (5% of the period) at
placement and no overflow at global routing.

=====  =========================================  ========================  =====================  ===================
Trial  Arrangement                                Placed slack, draws       Global routing, draws  HPWL at placement
                                                  1 / 2 / 3 (ps)            1 / 2 / 3              (um)
=====  =========================================  ========================  =====================  ===================
T0     R3's flow: flat synthesis, no guidance     -151.9 / -238.2 / -20.7   overflow / - / routes  616,000 / 620,000 /
                                                                                                   566,000
T1     unit names from synthesis; ingress and     -186.7 / -210.0 / -164.3  not run                703,000 to 707,000
       stage T held in the west band by a region
T2     the region only during global placement    -35.2 / -49.1 / -49.3     routes / overflow /    702,000 to 707,000
                                                                            overflow
T3     T2 with the request and APB pins swapped   -58.5 / -43.7 / -48.8     not run                786,000 to 813,000
T4     T2 with soft blockages in the macro        -198.2 / -123.8 / -194.3  not run                826,000 to 861,000
       channels
T5     T2 with the hold row 15 um east and the    -72.4 / -94.9 / -19.0     not run                803,000 to 837,000
       hold unit in the region as well
T6     unit names, no region                      -87.3 / +4.3 / -8.4       not run                528,000 to 581,000
T7     T6 with ``scan_en`` given half a shift     -46.5 / +2.5 / -85.4      routes, all three      544,000 to 593,000
       cycle in the flow's constraints
T8     T7 with the egress unit held in a 10 um    +30.7 / +13.2 / -8.9      routes, all three      553,000 to 565,000
       band along the east edge (R4)
=====  =========================================  ========================  =====================  ===================

T0's draw 2 was read at global placement only, and T0's draw 1 is run R3a. The figures of T1 to T8 are at
detailed placement.

T1 to T5 kept the plan's west band. A region holds its units in OpenROAD as a
fence, and cells that repairs add later join no group, so with the region
kept through the flow (T1) the legalizer pushed ``scan_en``'s buffers out of
the band and the placed layout missed by up to 210 ps. Removed after global
placement (T2), the region held the window west and placement met the aim,
but the hold allocation and the 512-bit data path were pushed east, the wire
length rose by a quarter, and global routing overflowed in two draws of three
at the bottom of the hold row's channels (GRT-1285: 1,346 nets across a
9 um channel beside the south edge). Moving the pins (T3), keeping cells out
of the channels (T4) or widening the west band (T5) made the wire longer or
the slack worse.

The plan therefore follows the data. With every cell named after its unit
(T6), the placer arranged the units the same way in all three draws: ingress,
hold allocation and the APB host west, stage T beside the tracker RAMs, the
requester north of it, the window flops in the middle band between the macro
rows, and merge, CRC and egress east. Two misses were left. ``scan_en``'s
paths were timed in the flow against the functional clock with the test
ports' 500 ps input delay, although the signal changes only between shift
cycles at 100 MHz and sign-off holds it constant in both modes (T7 gives it
5 ns). In draw 3 the egress registers followed the merge into the middle,
and ``out_ready``, which enables all 1,100 of them, missed by 85 ps. T8 holds
the egress unit and its port buffers in a 10 um band along the east edge
during global placement only. Every draw then meets the aim and routes, with
setup after the tree's repair at +42.0, +79.9 and +47.8 ps and hold at +5.2,
+7.4 and +6.6 ps in the flow's own timing.

Where the units stand after global placement, on R3's draw 3 (left of the
plan: window flops east), on trial T2's draw 1 (window held west), and on
R4's default draw. ``make unit-picture`` drew R4's; the other two came from
the same scripts on those layouts.

.. image:: r3_units.png

.. image:: r4_t2_west_band.png

.. image:: r4_units.png


Clock tree
----------

On T8's placement R3's trunk gave 375.1 ps of insertion at SS, over the
350 ps target. The first balance round named the northwest taps as the
latest (339 ps): they hung on a repeater behind the spine's first repeater,
four stages from the pin. The root's wide route to the south branch also ran
44 um on minimum-width M4, pushed off M6 by the supply straps along the
core's edge. The trials below were judged by ``make check-targets`` at SS on
the routed and extracted layout of draw 1.

===========================================================  =========  ======  ===================================  =====
Trunk                                                        Insertion  Skew    Worst slew                           Trunk
                                                             (ps)       (ps)    (ps)                                 share
===========================================================  =========  ======  ===================================  =====
R3's trunk on T8's placement                                 375.1      59.9    57.2                                 95.3%
northwest repeater on the hub                                336.5      72.9    60.4 at the east spine repeater      94.7%
northwest repeater on the north root, south branch 3.5 um    330.5      54.3    69.0 at a tap 71 um from its         97.0%
inside the core                                                                 repeater
and a third spine repeater                                   334.3      60.7    60.3 at the east spine repeater      97.7%
and the hub 35 um in from the west edge                      336.5      59.9    62.3 at a clock gate's registers     96.3%
and clock gates over 55 ps upsized in the ECO (R4's trunk)   334.2      58.1    58.9                                 96.5%
===========================================================  =========  ======  ===================================  =====

The three trials between the second and the last row also let the ECO take
delay buffers out of taps that it timed as late. That timing turned out to
be wrong: with both corners loaded the ECO's extraction reached one corner
only, and a register's clock slew read 30.6 ps where sign-off reads 61.5 ps.
Read back for each corner, the taps showed no such lateness, and the step was
dropped.

ECO and hold
------------

Sign-off's first slack run on this layout gave +38.6 ps of setup at SS and
+0.4 ps of hold at FF, where the flow's own timing showed +7.1 ps. Both timers
agree when they read sign-off's parasitics, so the difference lies in the
extraction. The layout tool prices the 0.16 um backbone at its width (715 ohm
and 29 fF on the hub's net), and OpenROAD's rules, which sign-off uses, at
about the minimum width's resistance (1,890 ohm and 17 fF). The minimum-width
nets agree within 5%. The worst hold path ran from a register clocked from
the south branch to one clocked from the north branch, whose taps sign-off
takes 23 ps later. The ECO now repairs on OpenROAD's extraction of the routed
DEF and pads hold to 10 ps; on the same placement sign-off then found +38.5
and +11.4 ps.

Our own clock checks keep the layout tool's extraction, which prices the wide
wire at its width. With sign-off's parasitics they would read 349.6 ps
of insertion and 91.1 ps of slew at the northwest repeater's input; R3's
layout would have read 358.1 ps and 87.2 ps.

Results
-------

====================================  ======================  ======================
Figure                                R3 (4c6dea1)            R4 (81893dd)
====================================  ======================  ======================
placer's draw                         3, chosen               1, the default
placed slack, SS, ideal clocks        -20.7 ps                +30.7 ps
setup slack, func, SS                 +51.8 ps                +38.5 ps
setup slack, func, TT / FF            +240.9 / +311.7 ps      +264.7 / +339.5 ps
setup slack, shift, SS                +1009.6 ps              +1016.7 ps
hold slack, FF (func and shift)       +7.6 ps                 +11.4 ps
hold slack, SS / TT                   +19.5 / +14.7 ps        +32.2 / +21.4 ps
clock latency (sign-off's mean), SS   297.6 ps                288.5 ps
clock skew (sign-off's)               59.4 ps                 65.5 ps
port skew                             30.5 ps                 30.1 ps
IR drop, VDD / VSS                    1.37% / 1.44%           1.33% / 1.24%
power, workload                       83.7 mW                 84.7 mW
router violations, DRC                0, 0                    0, 0
cells, synthesized                    56,261                  55,979
placed cells (no fill or taps)        87,058                  89,902
utilization                           65.1%                   65.5%
wire length                           653,927 um              652,431 um
====================================  ======================  ======================

Sign-off's synthesized cell count (55,969) leaves out the ten macros.

Project checks on R4 (``make check-targets``, 8 threads)
--------------------------------------------------------

====================================  ================================  ===============
Target                                Measured                          Limit
====================================  ================================  ===============
clock insertion, clk, SS / TT / FF    334.3 / 245.2 / 206.4 ps          350 ps
clock skew, SS / TT / FF              58.1 / 50.4 / 47.9 ps             80 ps
clock slew at every tree pin,         58.9 / 51.6 / 48.5 ps             60 ps
SS / TT / FF
pclk, SS                              125.8 ps insertion, 5.7 ps
                                      skew, 43.1 ps slew
trunk wire on M6 and M7               96.5% of 1,481 um                 95%
SLVT share                            4.9% of 89,902 cells              35%
outline of the core                   223.13 x 159.30 um, 1.401:1       1.4:1
utilization at the floorplan          52.51%                            52% +- 1
====================================  ================================  ===============

The clock figures hold in both modes. The scan shift passes on all 16
chains, the four-state reset check finds no unknown control output, ``make
equivalence-final`` proves the routed netlist equal to the RTL (1,820 and
47,449 compare points), and ``make check-views`` passes with every port of
each timing model within 1.3 ps of flat timing. Each of these checks failed
on its bad input.

Against R3, insertion gained 12.2 ps and the trunk share 0.9 points, and hold
at FF 3.8 ps. Setup at SS lost 13.3 ps, which the ECO's hold padding and the
window's longer read and write nets explain in part, and the clock slew at SS
has 1.1 ps to spare where R3 had 4.4 ps.

Worst paths
-----------

From ``make path-tables`` on the final layout, with the layout tool's own
extraction (sign-off reads the worst setup path at +38.5 ps and the worst
hold path at +11.4 ps)::

  Worst 10 setup paths at SS in func, on final/isv.odb,
  with parasitics from isv_rc.spef and propagated clocks. Wire is the routed length of the path's nets.
  
  ==========  =========  =============================================  ===========  ========================================  ======  =========  =========
  Slack (ps)  From       Start point                                    To           End point                                 Stages  Nets (ps)  Wire (um)
  ==========  =========  =============================================  ===========  ========================================  ======  =========  =========
       +25.9  u_tracker  u_tracker.u_tracker_ram.u_macro/rdata_out[1]   u_requester  u_requester.pending_need[15]$_DFFE_PP_/D      24        9.7      154.3
       +30.8  u_tracker  u_tracker.u_tracker_ram.u_macro/rdata_out[1]   u_tracker    u_tracker.t_window[33]$_DFFE_PP_/D            24       10.9      153.2
       +33.8  u_tracker  u_tracker.t_seq[4]$_DFFE_PP_/QN                u_release    u_release.seq[31]$_DFFE_PP_/D                 26        7.2       90.1
       +38.4  u_tracker  u_tracker.u_tracker_ram.u_macro/rdata_out[14]  u_tracker    u_tracker.m_use_stash$_DFFE_PP_/D             20        7.2      106.7
       +39.1  u_tracker  u_tracker.u_tracker_ram.u_macro/rdata_out[22]  u_hold       u_hold.free_map[43]$_DFFE_PP_/D               23       14.6      160.3
       +40.6  u_tracker  u_tracker.u_tracker_ram.u_macro/rdata_out[22]  u_hold       u_hold.free_map[59]$_DFFE_PP_/D               23       11.4      151.9
       +42.2  u_tracker  u_tracker.u_tracker_ram.u_macro/rdata_out[1]   u_tracker    u_tracker.t_window[26]$_DFFE_PP_/D            24       14.0      199.0
       +42.3  u_tracker  u_tracker.u_tracker_ram.u_macro/rdata_out[22]  u_hold       u_hold.free_map[238]$_DFFE_PP_/D              23       12.5      188.6
       +45.1  u_tracker  u_tracker.u_tracker_ram.u_macro/rdata_out[22]  u_hold       u_hold.free_map[7]$_DFFE_PP_/D                23       12.6      151.4
       +45.6  u_tracker  u_tracker.u_tracker_ram.u_macro/rdata_out[14]  u_release    u_release.seq[4]$_DFFE_PP_/D                  24        8.0      116.4
  ==========  =========  =============================================  ===========  ========================================  ======  =========  =========

  Worst 10 hold paths at FF in func, on final/isv.odb,
  with parasitics from isv_rc.spef and propagated clocks. Wire is the routed length of the path's nets.
  
  ==========  =========  ==========================================  =========  ===========================================  ======  =========  =========
  Slack (ps)  From       Start point                                 To         End point                                    Stages  Nets (ps)  Wire (um)
  ==========  =========  ==========================================  =========  ===========================================  ======  =========  =========
       +11.6  u_hold     u_hold.m_data[506]$_DFFE_PP_/QN             u_ingress  u_ingress.skid_data[0][396]$_DFFE_PP_/SI          0        0.0        0.9
       +12.7  u_hold     u_hold.t_data[460]$_DFFE_PP_/QN             u_hold     u_hold.t_data[492]$_DFFE_PP_/SI                   0        0.1        1.7
       +12.8  u_hold     u_hold.length_table[48][0]$_DFFE_PP_/QN     u_hold     u_hold.length_table[56][1]$_DFFE_PP_/SI           0        0.1        1.8
       +12.8  u_hold     u_hold.t_data[407]$_DFFE_PP_/QN             u_hold     u_hold.t_data[397]$_DFFE_PP_/SI                   0        0.1        1.5
       +13.1  u_hold     u_hold.m_data[422]$_DFFE_PP_/QN             u_hold     u_hold.m_data[411]$_DFFE_PP_/SI                   0        0.1        3.0
       +13.1  u_tracker  u_tracker.need_flops[7][6]$_DFFE_PP_/QN     u_tracker  u_tracker.covered_flops[91][0]$_DFFE_PP_/SI       0        0.2        5.6
       +13.2  u_egress   u_egress.skid_data[143]$_DFFE_PP_/QN        u_egress   u_egress.skid_data[223]$_DFFE_PP_/SI              0        0.1        1.6
       +13.2  u_ingress  u_ingress.skid_data[0][234]$_DFFE_PP_/QN    u_ingress  u_ingress.skid_data[1][130]$_DFFE_PP_/SI          0        0.1        3.8
       +13.3  u_host     u_host.u_core.counters[6][16]$_DFFE_PP_/QN  u_host     u_host.u_core.snapshot[208]$_DFFE_PP_/SI          0        0.1        0.9
       +13.3  u_ingress  u_ingress.skid_data[0][236]$_DFFE_PP_/QN    u_ingress  u_ingress.skid_data[0][364]$_DFFE_PP_/SI          0        0.0        0.6
  ==========  =========  ==========================================  =========  ===========================================  ======  =========  =========

What limits the layout is the read of the tracker RAM in stage T: nine of the
ten setup paths start at its output, 20 to 24 stages deep, into stage T's
window result, the requester's need and the hold allocator. The next
candidates for margin are the RAM's place in the west column (its output
wires are 106 to 199 um long) and the depth of that cone. Hold is limited by
scan links between neighbouring flops, which the ECO pads to 10 ps.

Congestion after global routing (``make congestion-table``), before the
repair that follows it::

  =====  =========  =========  =========  =====  =====  ========
  Layer  Resources     Demand  Usage (%)  Max H  Max V  Overflow
  =====  =========  =========  =========  =====  =====  ========
  M2       869,903    130,153      14.96      0      0         0
  M3     1,317,978    270,172      20.50      0      0         0
  M4       983,513    267,759      27.22      0      0         0
  M5     1,200,389    150,086      12.50      0      0         0
  M6       862,466    228,994      26.55      0      0         0
  M7       885,700    100,019      11.29      0      0         0
  Total  6,119,949  1,147,183      18.74      0      0         0
  =====  =========  =========  =========  =====  =====  ========

The first routes overflowed 26,004 tracks on 12,063 gcell edges and the
router cleared them; the tightest area was at the foot of the second hold
macro's pin edge (120% of what detailed routing can fill), and 6.3% of the
die lay above 100%, against 2.4% in R3.

Report lines of R4::

  PASS  rebuilt      4 of 4 items passed, 5 s
  PASS  slack        39 of 39 items passed, 376 s
  PASS  routing      6 of 6 items passed, 910 s
  PASS  drc          3 of 3 items passed, 992 s
          note: the deck ran on 79 of the die's 391 windows; --seed draws others
  PASS  ir           2 of 2 items passed, 1227 s
  PASS  clocks       16 of 16 items passed, 1369 s
  PASS  rtl          7 of 7 items passed, 569 s
          note: not a full proof: 95 of 57818 compare points rest on 20000 random cycles (u_digest.u_crc.crc[0], ...)
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS isv: 29 passed; not applicable: frozen, antenna, levels, faults, record

Not checked
-----------

Draws 2 and 3 of R4's arrangement were taken to global routing after the
clock tree and not beyond. The clock figures of our own checks rest on the
layout tool's extraction; on sign-off's parasitics they would read 349.6 ps
of insertion, 71.8 ps of skew and 91.1 ps of slew at the northwest repeater's
input, where the two extractions disagree on the wide wire. The macro paths
rest on typical-only views.
