R5: the clock tree on both extractions, records on sign-off's
==============================================================

Run R5 is release 1.1's layout. It keeps R4's RTL, synthesis, floorplan and
placement (the placed slack is R4's, +30.68 ps, to the hundredth) and changes
the clock trunk, the clock buffers, the ECO and the checks and records that
read the routed wires. It was built with ``make gds`` (8 threads) on commit
0007eb4 and signed off in full with ``signoff run signoff/isv.toml
--record`` on 1ef7b23, which wrote ``runs/signoff.csv``.

Which extraction is right
-------------------------

The layout tool's extraction and sign-off's (OpenROAD's, from the routed
DEF, with the kit's one set of rules) disagreed on R4's 0.16 um clock
backbone. ``make wire-rc`` (``scripts/wire_rc.py``) compares them on R4's
routed layout (the build of 81893dd) on two nets that run mostly on M6: the
hub's net ``clk_trunk_north``, 117.55 um of M6 at 0.160 um out of 120.38 um,
and ``clk_trunk_upper``, 74.97 um of M6 at the minimum width, 0.032 um, out of
103.92 um (most of the rest on M7 at the minimum width).

The hand calculation:

* Resistance. The kit's extraction rules give M6 11.88 ohm/um at the minimum
  width of 0.032 um (the platform's wire values say 11.86), a sheet
  resistance of 0.380 ohm/sq, so 2.38 ohm/um at 0.160 um. Each extraction's
  resistance per um is the sum of the net's resistors, less what the same
  calculation gives for the net's other pieces and its cuts (the cut
  resistances that both extractions use), over the M6 length.
* Capacitance. The rules hold the minimum width only. Between M5 and M7 they
  give 0.143 fF/um for an isolated wire and 0.175 fF/um with a neighbour on
  each side at the double spacing of the trunk's rule. For 0.160 um the
  line-over-plane formula (Sakurai and Tamaru), fitted to the rules at the
  minimum width, gives 1.19 to 1.57 times the minimum width's isolated
  ground capacitance over a dielectric constant of 2.5 to 3.9, which the kit
  does not state: 0.171 fF/um with no neighbour to 0.285 fF/um with
  neighbours at the wide rule's 0.072 um.

=================  ==================  ==========  =======  ======  =========  =======  =========  ==============
Net                Layer, width (um)   Extraction  R (ohm)  R/um    Hand R/um  C (fF)   C/um (fF)  Hand C/um (fF)
=================  ==================  ==========  =======  ======  =========  =======  =========  ==============
clk_trunk_north    M6 0.160            layout      715      2.36    2.38       29.4     0.244      0.171 to 0.285
clk_trunk_north    M6 0.160            sign-off    1890     12.36   2.38       17.0     0.141      0.171 to 0.285
clk_trunk_upper    M6 0.032            layout      1707     11.82   11.88      13.2     0.127      0.143 to 0.175
clk_trunk_upper    M6 0.032            sign-off    1725     12.06   11.88      14.0     0.135      0.143 to 0.175
=================  ==================  ==========  =======  ======  =========  =======  =========  ==============

Capacitance per um of the wide net over the minimum-width one: layout 1.92,
sign-off 1.04, hand 1.19 to 1.57 with no neighbour.

What each gets right and wrong:

* The layout tool's extraction prices the wide wire's resistance right
  (2.36 against 2.38 ohm/um). Its capacitance is 1.92 times the minimum
  width's, above the hand range, so it is probably high on the wide wire,
  by up to about 20 to 40%.
* Sign-off's extraction prices the wide wire at the minimum width's
  resistance, 12.36 ohm/um, 5.2 times the hand figure: the rules hold one
  width a layer, and the resistance is not scaled by the drawn width. Its
  capacitance is 1.04 times the minimum width's, below the hand range, so
  low by about 15 to 35%. Its product of the two is about four times the
  hand figure's: on wide wires it is the pessimistic one.
* On the minimum-width wire both agree with the hand resistance within 2%
  and with each other within 6% on capacitance (both below the rules'
  isolated figure, since the planes above and below are not full).

Sign-off's extraction is therefore wrong about wide wires, on the safe side
for setup and slew. It is not wrong about minimum-width wires, and a trunk
that meets on it meets on the layout tool's too. R5's trunk is planned for
sign-off's pricing, and since the width buys nothing that sign-off sees,
the whole trunk now takes the minimum width at double spacing, where the two
extractions agree.

The clock tree on both extractions
----------------------------------

The project's clock check (``make check-targets``) now reads both
extractions of the final layout and fails where either is over. The aim was
every clock-tree pin's slew at most 55 ps, insertion at most 340 ps and skew
at most 80 ps at SS in both modes, on both extractions, with the trunk wire
at least 95% on M6 and M7. R4's trunk, read on both:

================================  ==============  ==========  ==========================================
Extraction of R4's layout, SS     Insertion (ps)  Skew (ps)   Largest slew (ps)
================================  ==============  ==========  ==========================================
layout tool's                     334.3           58.1        58.9 at ``clk_upper/A``
sign-off's                        349.6           71.8        91.1 at ``clk_upper/A``, 88.0 at
                                                              ``clk_north/A``, 62.5 at
                                                              ``clk_spine_east/A``, 60.9 at a digest
                                                              SRAM's clock pin
================================  ==============  ==========  ==========================================

The cause, in the tree. The north root's net ran 200 um from the pin up the
west edge to the northwest repeater (165 um away), the hub (140 um) and the
west column's repeater, and the hub's net 120 um along the spine to three
repeaters. Priced at 12 ohm/um, a 100 um net is about 1.2 kohm, and a
BUFx24 at one end gives about 50 ps at the far end with one load; R4's nets
relied on the wide wire's fifth of that. Each BUFx24 stage takes about 40 ps
at SS in LVT, so the cure (more, shorter nets) costs insertion, which the
stages must win back. The digest SRAMs' clock pins (25 fF each) hung at the
end of 40 to 58 um wires.

Each trial below changed the clock stage and the ECO only, on R4's
placement, and was read by the clock check at SS in the functional mode
(the shift mode reads the same) after the full route and ECO.

=====  ==========================================  ============  ============  ====================================
Trial  Change (on the trial before, unless said)   Insertion     Skew (ps),    Largest slew (ps), layout /
                                                   (ps),         layout /      sign-off, and where
                                                   layout /      sign-off
                                                   sign-off
=====  ==========================================  ============  ============  ====================================
A1     every net at most about 100 um from its     309.1 /       68.8 / 74.4   54.0 / 55.1: leaf buffers under the
       driver: the north root feeds the west       314.5                       west tap 0; a northeast tap 90 um
       column and a southwest repeater, the                                    from its repeater
       south root two repeaters in the hold
       row's first channel, one along the bottom
       edge to the east band, one rising to the
       hub on the spine; hub feeds the spine's
       three repeaters and the northwest one;
       SLVT clock buffers; clock gates upsized
       over 50 ps on either extraction
A2     a third root for the rising repeater;       318.6 /       61.8 / 70.5   63.3 / 65.8: a digest SRAM's clock
       BUFx24 taps; leaf trees aimed at 40 ps;     327.4                       pin, 58 um away on minimum-width
       east repeater lower; the spine's east                                   M5; the spine's east repeater took
       repeater further east                                                   nine taps
A3     A2's roots and taps; SRAM clock buffers     313.3 /       77.0 / 87.0   49.9 / 56.8: a second northeast
       at the pin; A1's east repeater, 9 um        323.1         (over 80)     repeater at the hub's far end
       lower; a second repeater for the
       northeast taps
A4     A3 without the second northeast repeater;   330.8 /       60.7 / 63.6   51.7 / 55.6: the east band's
       the spine's east repeater 5 um above the    333.7                       repeater, 98 um from its driver
       spine; the whole trunk at the minimum
       width; balance buffers from 12 ps early
A5     the east band's repeater at the band's      326.2 /       69.7 / 76.9   51.9 / 55.7: a tap's balance buffer
       lower west corner, 85 um away; the          332.5                       97 um from that repeater
       spine's east repeater seven taps at most;
       balance buffers from 18 ps early
A6     a second east band repeater in the band's   351.2 /       52.3 / 47.5   49.8 / 52.3
       middle for its east taps; the ECO adds      353.3
       balance buffers to taps 18 ps early on      (over 350)
       sign-off's extraction
A7     the ECO's balance buffers only for taps     331.8 /       55.0 / 57.9   50.2 / 52.3: the east band's
       36 ps or more early                         333.8                       repeater
=====  ==========================================  ============  ============  ====================================


A1 met every limit on both extractions, but a northeast tap 90 um from its
repeater had 4.9 ps of slew to spare on sign-off's, short of the 5 ps aim,
and the west leaf buffers 5.6 ps. The later trials show how closely the
slews follow the routing: A2's digest SRAM clock wire, on M6 and M7 in A1,
went to M5, and the spine's east repeater, placed further east, took two
more taps from the east band, each wrecking a net that had met. A3 moved the
SRAM buffers to their pins, which ended that, but its second northeast
repeater loaded the hub's far end, and the clock gates that the ECO upsized
clocked their registers early: skew 87 ps. From A4 on the whole trunk is at
the minimum width, and the two extractions agree within 3 ps on insertion
and skew and 4 ps on slew. A5 and A6 shortened the east band's nets; A6's
ECO balance overshot, since the buffers it adds are timed there without
their wires (routed, they took 19 to 34 ps, not 20), and took the insertion
over 350 ps. A7 keeps the ECO's balance for taps that are a routed buffer's
longest delay early or more, and meets every aim.

A7's first sign-off read (``--only slack,electrical``) found one data net
of the ECO's timing repair at 128 ps of slew at SS, over the 100 ps limit: a
repair buffer had been placed 30 um from the buffer that drives it. The ECO
now extracts its routed wires as sign-off does and, where a slew or
capacitance limit is broken, repairs and routes once more. That round is
R5.

Clock figures before and after, both modes alike:

======  ==========  ===================  ===================  ===================
Corner  Extraction  Insertion (ps),      Skew (ps),           Largest slew (ps),
                    R4 / R5              R4 / R5              R4 / R5
======  ==========  ===================  ===================  ===================
SS      layout      334.3 / 331.8        58.1 / 55.0          58.9 / 50.2
SS      sign-off    349.6 / 333.8        71.8 / 57.9          91.1 / 52.6
TT      layout      245.2 / 250.1        50.4 / 52.5          51.6 / 45.2
TT      sign-off    261.9 / 252.0        62.6 / 54.8          89.5 / 49.9
FF      layout      206.4 / 219.2        47.9 / 54.8          48.5 / 44.7
FF      sign-off    223.5 / 222.0        58.9 / 57.7          90.8 / 49.7
======  ==========  ===================  ===================  ===================

At SS, on the worse of the two extractions, R5 has 16.2 ps of insertion and
7.4 ps of slew to spare (aims 10 and 5) and 22.1 ps of skew. The trunk has
1,683.5 um of wire in 15 nets, 97.1% on M6 and M7 (R4: 96.5% of 1,481 um),
all at the minimum width. The clock's SLVT cells take the SLVT share from
4.9% to 6.7% of 90,122 cells. At TT and FF the layout tool's insertion is up
by 5 and 13 ps: it no longer sees a wide backbone and reads the trunk as
sign-off does. The two extractions now agree within 3 ps on insertion and
skew and within 5 ps on slew at every corner. The ECO added 7 balance
buffers on sign-off's extraction, upsized 15 clock gates and, in its second
round, repaired the 2 pins over their slew limit. The clock check's bad
inputs, a weakened trunk and a trunk with four times its resistance on
sign-off's extraction, each fail with their own message (``make
check-targets-negative``).

Records on sign-off's extraction
--------------------------------

``make path-tables`` now times the worst paths in OpenROAD from the routed
DEF with sign-off's extraction (``isv.routed.spef``, the same file as
sign-off's ``parasitics/SS.spef`` to the byte apart from its date), as
sign-off does. On R4's record, made by the layout tool on its own
extraction, the worst setup path read +25.9 ps where sign-off read +38.5 ps.
On the same parasitics the layout tool's timer still read setup up to
10.5 ps low (on one path, 4 to 5 ps each at the multi-input AO32 and AO332
cells), so the tables are timed by OpenROAD; hold agreed already.

``make slack-match`` compares each path of the record with sign-off's own
slack at its end point (``timing/func/SS/sta.tsv`` and ``FF``), within 1 ps,
after the sign-off run in ``make signoff``; a record 2 ps off fails. On R5
all twenty are within 0.05 ps:

Setup at SS, functional mode (the record run on 1ef7b23):

========================================  ===========  =============  ==========
End point                                 Record (ps)  Sign-off (ps)  Difference
========================================  ===========  =============  ==========
u_host.u_core.increment[12]$_DFF_P_/D     +79.5        +79.47         +0.03     
u_ingress.i_length_ok$_DFFE_PP_/D         +80.0        +80.05         -0.05     
u_hold.free_map[238]$_DFFE_PP_/D          +83.2        +83.24         -0.04     
u_tracker.m_use_stash$_DFFE_PP_/D         +84.9        +84.92         -0.02     
u_requester.pending_need[14]$_DFFE_PP_/D  +98.2        +98.16         +0.04     
u_requester.pending$_DFF_P_/D             +98.8        +98.75         +0.05     
u_requester.pending_last[0]$_DFFE_PP_/D   +101.3       +101.27        +0.03     
u_release.steps[3]$_DFFE_PP_/D            +102.1       +102.05        +0.05     
u_requester.state[0][0]$_DFFE_PP_/D       +102.1       +102.15        -0.05     
u_requester.pending_last[3]$_DFFE_PP_/D   +102.5       +102.51        -0.01     
========================================  ===========  =============  ==========

Hold at FF, functional mode:

============================================  ===========  =============  ==========
End point                                     Record (ps)  Sign-off (ps)  Difference
============================================  ===========  =============  ==========
u_digest.u_crc.padded_2[4]$_DFF_P_/SI         +13.2        +13.17         +0.03     
u_egress.out_data[147]$_DFFE_PP_/SI           +13.4        +13.40         -0.00     
u_tracker.covered_flops[28][12]$_DFFE_PP_/SI  +13.5        +13.47         +0.03     
u_digest.u_crc.data_1[307]$_DFFE_PP_/SI       +13.5        +13.48         +0.02     
u_ingress.skid_data[0][120]$_DFFE_PP_/SI      +13.5        +13.54         -0.04     
u_ingress.skid_data[0][488]$_DFFE_PP_/SI      +13.5        +13.54         -0.04     
u_ingress.skid_data[0][492]$_DFFE_PP_/SI      +13.5        +13.55         -0.05     
u_hold.t_data[350]$_DFFE_PP_/SI               +13.6        +13.55         +0.05     
u_tracker.need_flops[34][7]$_DFFE_PP_/SI      +13.6        +13.56         +0.04     
u_requester.first[2][3]$_DFFE_PP_/SI          +13.6        +13.56         +0.04     
============================================  ===========  =============  ==========

The ECO's closing report (``build/flow/eco/isv.log``) reads sign-off's
extraction too, with the flow's constraints and both corners loaded, and
the layout tool's timer: it read setup +79.30 ps and hold +12.65 ps where
sign-off read +79.47 ps and +13.17 ps.

DRC on every window
-------------------

The sign-off's DRC deck reads a fifth of the die's windows a run (79 of
391, each about 9.9 by 9.6 um), drawn by the run's seed. Each further seed
ran on R5's layout as ``signoff run signoff/isv.toml --only drc --seed N``
with its own ``--out``, beside the other runs within the cores.
``scripts/drc_windows.py`` places each window file that a run's deck read on
the die's grid (by the median of its small shapes' centres, since a window
file also holds the whole straps, pins and outline that reach into it) and
gives the union.

To choose seeds, 27 seeds (102 to 128) were started and stopped once
their windows were cut, before the deck ran; a seed draws the same windows
each time (seed 117's cut windows are those its full run read). The seeds
run in full were then taken greedily by the windows they add, and, once
the sampled seeds had little left to add, two that had not been sampled.

========  =======  ======  ====  ==============================================
Seed      Windows  New     DRC   Markers in rules that stock blocks break too
                                 (not judged)
========  =======  ======  ====  ==============================================
default   79       79      PASS  70,384 in 16 rules (the record run)
117       79       63      PASS  72,484 in 16 rules
109       79       42      PASS  72,826 in 12 rules
113       79       38      PASS  74,365 in 16 rules
119       79       25      PASS  73,162 in 13 rules
126       79       20      PASS  74,040 in 15 rules
108       79       16      PASS  73,956 in 14 rules
201       79       9       PASS  74,210 in 16 rules
202       79       7       PASS  73,352 in 15 rules
========  =======  ======  ====  ==============================================

Nine runs read 299 distinct windows of 391, with no violation of a judged
rule. ``python3 scripts/drc_windows.py 227.448 163.62 default=... 117=...``
on the runs' ``drc`` folders gives each run's windows (column and row from
the lower left) and these unread 92::

  0,16 2,4 3,9 4,7 4,9 4,16 5,0 6,3 6,4 7,1 7,2 7,3 7,4 7,5 7,6 7,8 8,5 8,7
  9,6 9,7 9,16 10,0 10,1 10,2 10,4 10,5 10,6 10,7 10,8 11,5 11,8 12,0 12,1
  12,2 12,4 12,5 12,6 12,7 12,8 12,12 12,14 12,15 12,16 13,3 13,4 13,7 13,12
  13,13 13,16 14,3 14,6 14,7 14,16 15,0 15,4 15,5 15,6 15,7 15,8 15,13 15,14
  15,15 15,16 16,3 16,14 16,15 16,16 17,14 17,15 17,16 18,5 18,12 18,14
  18,15 18,16 19,2 19,14 19,15 19,16 20,0 20,13 20,14 20,16 21,8 21,9 21,13
  21,14 21,15 21,16 22,7 22,10 22,14

The draw is not uniform. It favours windows with cells in them: of the 92
unread windows, 58 lie more than half over an SRAM (28 wholly), against 32
of the 299 read (9 wholly), and over the hold and digest rows the SRAMs are
black boxes with only the routing and the supply straps above them for the
deck to check. The last seeds therefore added few windows: 9 and 7 for two
seeds that had not been sampled, where a uniform draw would have given
about 20. No window is out of reach, since windows wholly over an SRAM were
drawn too, but reading the last 92 this way needs many more runs, at 80 to
160 core-minutes each on this machine, beside the other work of this
release. They stay open.

Before and after
----------------

Sign-off's figures are from the runs with ``--record``: R4's on a0afb4e,
R5's on 1ef7b23 (which adds the views built from R5 and the record scripts
to 0007eb4; the layout is 0007eb4's). The clock rows are the project's
check, SS, both modes alike.

==========================================  ===============  ===============
Figure                                      R4               R5
==========================================  ===============  ===============
Setup slack, SS, functional                 +38.5 ps         +79.5 ps
Setup slack, SS, shift                      +1016.7 ps       +1023.8 ps
Hold slack, FF                              +11.4 ps         +13.2 ps
Clock insertion, sign-off's / layout's      349.6 / 334.3    333.8 / 331.8
extraction (ps)
Clock skew (ps)                             71.8 / 58.1      57.9 / 55.0
Largest clock slew (ps)                     91.1 / 58.9      52.6 / 50.2
Trunk on M6 and M7                          96.5% of 1,481   97.1% of 1,684
                                            um               um
SLVT share                                  4.9%             6.7%
Static IR drop, VDD / VSS                   1.33% / 1.24%    1.34% / 1.33%
Power, TT, bench workload                   84.7 mW          85.7 mW
Power, SS / FF                              79.0 / 94.9 mW   80.9 / 96.5 mW
Cells routed                                89,902           90,122
Cell area (sign-off)                        14,092 um2       14,106 um2
Signal wire                                 652,431 um       641,300 um
DRC, LVS, routing                           0, pass, 0       0, pass, 0
Die area                                    37,215 um2       37,215 um2
==========================================  ===============  ===============

Power at TT rose by 0.9 mW (1.1%); this run does not break it down (sign-off
puts 16.2 mW of R5's total in the clock network). The VSS drop rose by 0.09 points, within the 2.5% target. Every other
row of the README's targets table holds on the same outline.

The sign-off run with ``--record``
----------------------------------

``signoff run signoff/isv.toml --record -j 11`` on 1ef7b23, with the build of
0007eb4's flow; its summary lines::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 1 s
  PASS  rebuilt      4 of 4 items passed, 5 s
  PASS  design       14 of 14 items passed, 13 s
  PASS  bench        14 of 14 items passed, 39 s
  PASS  size         2 of 2 items passed, 49 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 62 s
  PASS  coverage     3 of 3 items passed, 67 s
  PASS  placement    4 of 4 items passed, 78 s
  PASS  grid         7 of 7 items passed, 157 s
  PASS  crossings    5 of 5 items passed, 176 s
  PASS  equiv        6 of 6 items passed, 188 s
  PASS  macros       15 of 15 items passed, 294 s
  PASS  parasitics   3 of 3 items passed, 342 s
  PASS  electrical   13 of 13 items passed, 344 s
  PASS  corners      11 of 11 items passed, 354 s
  PASS  slack        39 of 39 items passed, 355 s
  PASS  lvs          7 of 7 items passed, 415 s
  PASS  rtl          7 of 7 items passed, 538 s
  PASS  routing      6 of 6 items passed, 1316 s
  PASS  drc          3 of 3 items passed, 1401 s
  PASS  mutants      2 of 2 items passed, 1403 s
  PASS  gatesim      20 of 20 items passed, 1404 s
  PASS  exceptions   3 of 3 items passed, 1509 s
  PASS  clocks       16 of 16 items passed, 1509 s
  PASS  constrained  19 of 19 items passed, 1509 s
  PASS  sdc          23 of 23 items passed, 1514 s
  PASS  power        4 of 4 items passed, 1538 s
  PASS  ir           2 of 2 items passed, 1701 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: bench_inorder_latency_cycles=4 bench_messages_per_kcycle=1000 bench_cycles=1.2033e+05 synth_cells=55969 die_area_um2=37215 core_area_um2=35544 cell_area_um2=14106 wire_length_um=6.413e+05 power_mw=85.657 period_ns=1.25 setup_slack_ns=0.079467 hold_slack_ns=0.013167 timed_endpoints=85229 exceptions=20 excepted_endpoints=2504 max_delays_ns=1.25
  SIGNOFF PASS isv: 29 passed; not applicable: frozen, antenna, levels, faults, record
