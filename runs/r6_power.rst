R6: power recovery on the workload
==================================

Run R6 is release 1.2's layout. It adds a clock gate to every SRAM clock pin
and keeps R5's floorplan, trunk and checks. The bench, its workload run and
the power configuration (run ``test=workload,seed=1``, mode func, corner TT)
are those of release 1.1, so before and after are the same activity. R6 was
built with ``make gds`` (8 threads) on commit f9c5a30 and signed off in full
with ``signoff run signoff/isv.toml --record`` on f60e75d, which adds the
views built from it and wrote ``runs/signoff.csv``: SIGNOFF PASS, 29 checks
passed.

Where the power goes
--------------------

Sign-off's power check gave release 1.1's layout (R5) 85.66 mW at TT:
61.66 mW from its report per instance (``power/instances.tsv``) and 24.00 mW
of fixed figures that the limits add for the ten macros. ``make
power-breakdown`` (``scripts/power_breakdown.py``) reads that report, the
activity it was computed with and the final netlist, and gives each cell to
a unit by its name, or, for a cell that layout added, by what it drives.
Kinds are internal plus switching power, with leakage on its own.

================  ======  ======  =========  ===========  ==========  ======  =======  ========
Unit (R5)         Fixed   Macros  Registers  Clock gates  Clock tree  Logic   Leakage  Total mW
================  ======  ======  =========  ===========  ==========  ======  =======  ========
u_hold            14.000  12.922  1.856      0.612        1.282       1.621   0.667    32.960
u_digest          8.000   8.617   1.383      0.499        1.159       2.790   0.533    22.981
u_tracker         2.000   4.323   1.082      0.837        3.982       0.390   0.198    12.812
u_ingress         0       0       1.580      0.495        0.566       1.459   0.013    4.114
clock trunk       0       0       0          0            3.971       0       0.014    3.984
u_egress          0       0       0.792      0.253        0.562       1.513   0.009    3.129
shared            0       0       0          0            0           2.728   0.004    2.732
u_host            0       0       0.704      0.127        1.072       0.030   0.017    1.949
u_requester       0       0       0.285      0.060        0.481       0.068   0.008    0.902
the rest          0       0       0.016      0.027        0.039       0.010   0.002    0.094
all               24.000  25.861  7.698      2.910        13.113      10.610  1.465    85.657
================  ======  ======  =========  ===========  ==========  ======  =======  ========

"Clock trunk" holds the clock buffers whose loads lie in several units, and
"shared" the logic whose loads do, mostly buffers on the 512-bit buses from
the digest unit to egress (2.36 mW).

The macros' own power is almost all clock. Their Liberty charges 1.345 pJ on
each rise and each fall of a clock pin whatever the macro does, and the
report's lines show it: every hold and digest macro draws the same
2.152 mW, and a register file, with two clock pins, twice that.

::

    instance                            cell                internal_w            ...  total_w
    u_digest.g_ring[0].u_ram.u_macro    fakeram_256x64      0.0021541232708841562 ...  0.002283186884596944
    u_hold.g_hold_ram[0].u_ram.u_macro  fakeram_256x128     0.002152650849893689  ...  0.002282249042764306
    u_tracker.u_tracker_ram.u_macro     fakeregfile_128x64  0.004306314513087273  ...  0.00445141363888979

    set "::so::activity(u_digest.g_ring\[0\].u_ram.u_macro.clk)" {1.59999e+09 0.499998}
    set "::so::activity(u_digest.g_ring\[0\].u_ram.u_macro.ce_in)" {1.47656e+08 0.0964653}

The causes, each with the power of the cells concerned (the most that a fix
could save; they overlap, so the column is not a sum):

=========================================  ======  ==================================================
Cause (R5)                                 mW      Lines behind it
=========================================  ======  ==================================================
SRAM clocks with nothing to read or write  19.20   12 clock pins at 2.152 mW each; enables high in
                                                   9.6% (digest), 7.4% (hold), 86.8% (both register
                                                   files' reads), 3.6% and 71.4% (their writes) of
                                                   the cycles
Registers clocked while they hold          2.57    2,695 registers without a gate draw 2.254 mW;
                                                   2,132 of them change in under 5% of cycles
                                                   (1.586 mW), with 0.984 mW of leaf buffers; the
                                                   largest group is u_host's 512 counter bits
Clock-gate grouping and efficiency         0.75    996 of 3,476 gates drive 1 to 3 registers; 896
                                                   gates with enables of 50 to 90% draw 1.627 mW
                                                   and save 0.828 mW
Wide buses toggling with no valid data     5.40    the six 512-bit banks are clocked in 72 to 89% of
                                                   cycles and change 36 to 38% of their bits: they
                                                   carry the workload's messages; the two skid
                                                   buffers are clocked in 7% of cycles
Cells larger than their slack needs        3.30    9,205 logic cells of drive x4 and up; 32,115
                                                   repair cells draw 7.67 mW (rebuffer 4.62)
=========================================  ======  ==================================================

Fixes
-----

The SRAM clocks are the one large cause: 19.0 mW of macro power and 0.2 mW
of their clock buffers are spent in cycles with the macro's enable low. Each
SRAM wrapper now gates each clock pin with the macro's own enable (commit
dea4128, the RTL change that this report calls for). The gate is a latch
that is open while ``clk`` is low and an AND gate, written in the RTL: the
kit's ICG cell in the RTL stopped sign-off's coverage and mutant checks,
which read the RTL without kit cells. The layout puts each AND gate (AND2x6
SLVT) at its pin, clocked a level before the registers nearest it, and the
latch on the nearest leaf buffer with those registers. The locked bench
passes on the changed RTL, as do coverage (99.3% of lines, 99.0% of
branches) and mutants (96.7% of all, 95.0% of control).

The first layout with the gates, R6a, read 66.59 mW, and its timing showed
what else had to change. The new netlist came out of R5's repairs at
+39.8 ps of setup (a port path into the requester, 49 ps slower after
synthesis) and +13.0 ps of hold, and a west tap's net read 54.5 ps of clock
slew. The repairs from the clock tree on now aim setup at 45 ps and the ECO
hold at 14 ps, and the first level under each tap takes BUFx12 for the tree
builder's BUFx12f, whose input has twice the capacitance. The clock check
follows the gates to the SRAM clock pins now: without that it had counted
the gates' inputs as sinks and missed the pointer RAM's clock at 343.8 ps in
R6a.

Placed afresh from the new netlist, 1,309 of the 1,326 pins had moved (R6f),
so the floorplan now places every pin where release 1.1 put it
(``flow/pins.tcl``, written from that release's LEF). With those pins the
taps fell differently on the trunk's repeaters, and the repeaters with the
most or the farthest taps set the slew: a seventh tap on the upper repeater
(R6g), then taps 126 and 130 um from the repeaters they were pushed onto
(R6h). Each tap now takes the nearest repeater within 75 um that has room,
seven at most (six on the upper one), and only a tap that finds none takes
its nearest one (R6i, which R6 repeats).

=====  =================================================  ========  ======  ======  =====  =====  =====
Trial  Change (on the trial before)                       Power     Setup   Hold    Ins.   Skew   Slew
                                                          TT (mW)   (ps)    (ps)    (ps)   (ps)   (ps)
=====  =================================================  ========  ======  ======  =====  =====  =====
R5     release 1.1                                        85.66     +79.5   +13.2   333.8  57.9   52.6
R6a    SRAM clock gates, latch and AND gate at the pin,   66.59     +39.8   +13.0   343.8  67.9   54.5
       both fed at the nearest leaf's input
R6b    setup aimed at 85 ps, hold at 14 ps; spine's                 +144.8  +14.3   346.1  84.6   53.7
       middle repeater seven taps at most
R6c    AND gate fed a level earlier, latch a sink of the                            346.9  53.8   54.1
       tree: one tap grew a level
R6d    latch on the nearest leaf; the tree builder                                  336.8  49.8   60.5
       given BUFx12 in place of BUFx12f
R6e    BUFx12f back, the first level under each tap       66.58     +132.4  +14.2   334.7  58.0   51.9
       swapped to BUFx12
R6f    setup aimed at 45 ps                               66.38     +113.0  +14.1   332.6  51.3   51.9
R6g    release 1.1's pins                                           +81.2   +14.9   344.0  54.9   58.2
R6h    seven taps at most on every repeater, six on the                             338.0  56.0   60.4
       upper one
R6i    taps within 75 um of their repeater                          +122.6  +14.1   328.0  45.7   54.3
R6j    taps shared out for the nearest farthest tap                                 346.2  56.8   57.6
R6     R6i's flow on the release commit                   66.26     +122.6  +14.1   328.0  45.7   54.3
=====  =================================================  ========  ======  ======  =====  =====  =====

Insertion, skew and slew are the clock check's at SS in the functional mode
on sign-off's extraction (from R6b on with the SRAM clock pins as sinks;
R6a's insertion is the pointer RAM's clock, read afterwards). Setup and hold
are OpenROAD's on that extraction (``make path-tables``), and power is
sign-off's power check at TT. Blank cells were not measured. R6, built
from its commit, repeats R6i's figures to the tenth of a ps.

The other causes were not worked on in this release:

* Registers clocked while they hold (up to 2.6 mW). Synthesis turns most
  enables into clock gates, but not those of u_host's counters, whose
  increment it folds into the adder, or of single-bit writes into the
  128-entry session tables. Giving them gates means rewriting the enables in
  five units for at most 3% of the total.
* Clock-gate efficiency (under 0.8 mW). The 896 gates with enables of 50 to
  90% cost about 0.8 mW more than they save, but without them 4,007 flops
  take their multiplexers back.
* Wide buses. The 512-bit banks carry valid data in most cycles of the
  workload, so nothing is clocked for nothing.
* Cells larger than their slack needs. The repairs now aim setup at 45 ps to
  keep release 1.1's setup margin, which is the opposite of giving slack
  away for power. The logic and buffers drew 10.54 mW in R6e against
  10.61 mW in R5.

Before and after
----------------

Sign-off's figures, from the record runs of R5 and R6 unless a row says
otherwise. Clock figures are the project's clock check, on sign-off's
extraction and then the layout tool's.

=========================================  =======================  =======================
Figure                                     R5 (release 1.1)         R6 (release 1.2)
=========================================  =======================  =======================
Power at TT on the workload                85.66 mW                 66.26 mW (-22.6%)
the design's own, fixed macro figures off  61.66 mW                 42.26 mW (-31.5%)
macros (fixed figures, own, leakage)       51.15 mW                 32.15 mW
clock tree and clock gates                 16.17 mW                 15.95 mW
registers                                  7.71 mW                  7.71 mW
combinational cells and buffers            10.63 mW                 10.45 mW
leakage                                    1.47 mW                  1.47 mW
Power at SS (``-D power_corner=SS``)       80.9 mW                  61.62 mW
Power at FF (``-D power_corner=FF``)       96.5 mW                  76.97 mW
Leakage in the views' models, SS/TT/FF     2.46 / 1.47 / 1.41 mW    2.48 / 1.47 / 1.41 mW
Workload energy                            12,884 nJ                9,967 nJ
Static IR drop, VDD / VSS                  1.34% / 1.33%            1.14% / 1.06%
Setup, SS, functional / shift              +79.5 / +1023.8 ps       +122.6 / +1021.7 ps
Hold, FF                                   +13.2 ps                 +14.1 ps
Clock-gating checks at the SRAM gates                               setup +361 ps, hold
                                                                    +35 ps (FF)
Clock insertion, SS                        333.8 / 331.8 ps         328.0 / 328.4 ps
Clock insertion, TT                        252.0 / 250.1 ps         251.9 / 250.1 ps
Clock insertion, FF                        222.0 / 219.2 ps         223.2 / 221.3 ps
Clock skew, SS / TT / FF                   57.9 / 54.8 / 57.7 ps    45.7 / 50.1 / 55.0 ps
Clock slew, SS (both extractions)          52.6 / 50.2 ps           54.3 / 52.6 ps
Clock slew, TT / FF (sign-off's)           49.9 / 49.7 ps           48.8 / 48.0 ps
Trunk on M6 and M7                         97.1% of 1,683.5 um      98.0% of 1,675.5 um
SLVT share                                 6.7%                     7.2%
Placed slack, ideal clocks, default draw   +30.7 ps                 -35.5 ps
Cells, synthesized / routed                55,979 / 90,122          55,949 / 90,320
Cell area, wire                            14,106 um2, 641,300 um   14,192 um2, 651,057 um
DRC, LVS, routing                          0, pass, 0               0, pass, 0
Pins                                       R4's                     R4's (release 1.1's)
=========================================  =======================  =======================

Three rows lose margin against release 1.1:

* Clock slew at SS: 54.3 ps on sign-off's extraction, 5.7 ps below the
  target of 60 ps where release 1.1 had 7.4 ps. The worst net is the
  spine's east repeater's, with eight taps, one of them 80 um away in the
  northeast corner, which lies that far from every repeater. It is worth
  it for the pins: placed afresh, the pins gave 51.9 ps (R6f), but 1,309
  of them moved, and a chip built around release 1.1 keeps its floorplan
  only with release 1.1's pins. The sign-off limit on any slew is 100 ps.
* Clock insertion at FF: 223.2 ps, 1.2 ps later than release 1.1 against
  the 350 ps target, while at SS, the corner that binds, it is 5.8 ps
  earlier.
* Setup in the shift mode: +1021.7 ps, 2.1 ps below release 1.1, of a 10 ns
  shift period.

The placed slack with ideal clocks fell from +30.7 ps to -35.5 ps (the
limit is -62 ps): the new netlist's port path into the requester is 49 ps
slower out of synthesis. The repairs from the clock tree on close it to
+122.6 ps at sign-off.


Goal
----

The sign-off configuration now holds the release's own target as a goal:
``power_mw`` at most 70.0 mW, 18% below release 1.1's 85.66 mW at TT. Of
the 61.66 mW that are the design's (the fixed macro figures aside), R6
recovers 19.40 mW, or 31.5%.

From the record run (``-v`` items from ``build/signoff/isv/report.json``)::

    PASS  power        4 of 4 items passed, 1302 s
          total: 66.26 mW on the run test=workload,seed=1, mode func, corner TT
    PASS  ir           2 of 2 items passed, 1662 s
          drop/VDD: 1.1393 % (at most 2.5), 7.97 mV at u_tracker.u_tracker_ram.u_macro (42.196, 60.144)
          drop/VSS: 1.0641 % (at most 2.5), 7.45 mV at u_tracker.u_tracker_ram.u_macro (42.196, 59.76)
    PASS  goals        4 of 4 items passed, 0 s
          power_mw: 66.259 (at most 70)
    PASS  slack        51 of 51 items passed, 380 s
          setup/func/SS: 0.12264 ns (at least 0), out_ready to u_egress.out_data[26]$_DFFE_PP_/D
          gating_hold/func/FF: 0.035149 ns (at least 0), u_hold.g_hold_ram[3].u_ram.u_clock_gate.enable_latched$_DLATCH_N_/Q to u_hold.g_hold_ram[3].u_ram._034_/B
          hold/func/FF: 0.014063 ns (at least 0), u_digest.session_3[1]$_DFFE_PP_/QN to u_digest.session_3[2]$_DFFE_PP_/SI
    SIGNOFF PASS isv: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record's ten setup and ten hold paths (``make path-tables``) are within
1 ps of sign-off's slack (``make slack-match``), and ``make power-breakdown``
gives the tables above from the record run's power check.

What was not checked
--------------------

* DRC. The sign-off deck reads 79 of the die's 391 windows a run, and R6's
  layout was read only with the default draw (the record run, and the
  release runs, which draw the same windows). Release 1.1's 299 windows
  were read on its own layout; no further seed has run on R6's.
* The placed slack was read on the default draw only.
* Power was measured for the trials R6a, R6e and R6f and for R6; the other
  trials were judged on timing and the clock check alone.
* Registers clocked while they hold, clock gates that cost more than they
  save, and cells larger than their slack needs were broken down but not
  worked on (section Fixes).
* The breakdown's unit of a cell that layout added follows what it drives.
  Logic whose loads lie in several units stays "shared" (2.7 mW), mostly
  buffers on the 512-bit buses from the digest unit to egress.

