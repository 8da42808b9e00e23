R8: ECO 1, the SRAM clocks held off during scan shift
=====================================================

Run R8 is ECO 1 on release 1.3 (run R7): each of the 12 SRAM clock gates
takes its enable through a spare AND2 whose other input is ``scan_en``
inverted by a spare inverter, ahead of the gate's latch. It is made on R7's
routed database with spares and metal alone, by ``make ECO=eco1
eco-layout`` (the scripts in ``eco/eco1``, 8 threads), and signed off with
``signoff run signoff/isv_eco1.toml``: with ``--record`` on c0e22bf, 29
checks passed and the gate simulation of the new bench run failed (its
checks resumed too early after a window in a netlist with scan flops, and
the host answered the shifted requests), which 4edaddd and 18b3c8d mended;
from fresh clones of 18b3c8d and of the release commit b9e9a7c, SIGNOFF
PASS with 31 checks passed, in ``make signoff`` and, on b9e9a7c, with
``--release`` (runs/release_1.4.rst). The RTL and bench changes are the
patches ``eco/eco1/rtl.patch`` and ``eco/eco1/bench.patch``, which make
applies to a copy in ``build/eco1/src``; release 1.3's own sources are
untouched, so ``make gds`` still rebuilds R7.

``doc/eco1_site.png`` (``make ECO=eco1 eco-picture``) shows one site, the
tracker RAM's two clock gates beside its macro's west edge, with the nets
that the ECO routed again highlighted.

.. image:: ../doc/eco1_site.png

The change
----------

The connection step (``eco/eco1/connect.tcl``) gives each latch the nearest
free AND2 of a macro cluster and each cluster so used its first inverter,
fed from the nearest net of ``scan_en``'s buffer tree that carries
``scan_en`` itself. Its plan (``build/eco1/connect/isv.plan``):

==============================================  ====================  ===================  =======================
Clock gate                                      AND2                  Inverter             scan_en from (distance)
==============================================  ====================  ===================  =======================
``u_digest.g_ring[0].u_ram.u_clock_gate``       ``spare.e00_and2_0``  ``spare.e00_inv_0``  net15899 (2.23 um)
``u_digest.g_ring[1].u_ram.u_clock_gate``       ``spare.e01_and2_3``  ``spare.e01_inv_0``  net16623 (2.09 um)
``u_digest.g_ring[2].u_ram.u_clock_gate``       ``spare.e02_and2_0``  ``spare.e02_inv_0``  net15971 (14.10 um)
``u_digest.g_ring[3].u_ram.u_clock_gate``       ``spare.e03_and2_2``  ``spare.e03_inv_0``  net15670 (21.88 um)
``u_hold.g_hold_ram[0].u_ram.u_clock_gate``     ``spare.e05_and2_3``  ``spare.e05_inv_0``  net23465 (1.86 um)
``u_hold.g_hold_ram[1].u_ram.u_clock_gate``     ``spare.e05_and2_1``  ``spare.e05_inv_0``  net23465
``u_hold.g_hold_ram[2].u_ram.u_clock_gate``     ``spare.e05_and2_0``  ``spare.e05_inv_0``  net23465
``u_hold.g_hold_ram[3].u_ram.u_clock_gate``     ``spare.e05_and2_2``  ``spare.e05_inv_0``  net23465
``u_hold.u_pointer_ram.u_read_clock_gate``      ``spare.e08_and2_1``  ``spare.e08_inv_0``  net17114 (0.78 um)
``u_hold.u_pointer_ram.u_write_clock_gate``     ``spare.e08_and2_2``  ``spare.e08_inv_0``  net17114
``u_tracker.u_tracker_ram.u_read_clock_gate``   ``spare.e09_and2_3``  ``spare.e09_inv_0``  net32177 (0.36 um)
``u_tracker.u_tracker_ram.u_write_clock_gate``  ``spare.e09_and2_1``  ``spare.e09_inv_0``  net32177
==============================================  ====================  ===================  =======================

That is 19 spares: 12 AND2x2 and 7 INVx2. The four hold RAMs' gates stand
together and share cluster e05. The digest's fourth RAM has the farthest
``scan_en`` net, 21.88 um away, because the flops near the digest tops are
few.

54 nets changed: the 12 new gated enables, the 7 inverted ``scan_en`` nets,
the 10 enables that the gates now read (the hold RAMs' two pairs share one
each), the 7 ``scan_en`` tree nets that gained an inverter and the 18 tie
nets that lost the spares' inputs. The wire step (``eco/eco1/wires.py
prepare``) cut each changed net back to what still reaches its remaining
pins; the tie nets, whose wires ran over the pins that they left, are routed
anew. The route step (``eco/eco1/route.tcl``) reads that DEF in a session of
its own, makes every one of the other 91,958 nets special with its shapes as
special wiring, blocks V5 and M6 within 3 um of each routed net's pins but
for a hole 0.08 um wider than each shape already there, and routes the 54
nets on M2 to M5. Five of the enables (``net25808``, ``net7983``,
``net30894``, ``net8789``, ``net5954``) run on M6 between the flops and the
macros, and kept those wires. The splice takes the routed nets' wiring back
and fails if a kept wire changed or a new one lies above M5; it redrew one
patch on M5 of ``net8789`` beside a kept via. The final step draws the
wiring into the connected database, and the DEF written from it equals the
spliced one. The router's log::

    eco route: 91958 nets held, 54 to route
    eco route: 12329 blockages on V5, M6 around the routed nets
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

The 54 nets routed again (``build/eco1/wires/routed.txt``):

- new: ``eco1_enable_0``, ``eco1_enable_1``, ``eco1_enable_10``, ``eco1_enable_11``, ``eco1_enable_2``, ``eco1_enable_3``, ``eco1_enable_4``, ``eco1_enable_5``, ``eco1_enable_6``, ``eco1_enable_7``, ``eco1_enable_8``, ``eco1_enable_9``, ``eco1_scan_en_n_e00``, ``eco1_scan_en_n_e01``, ``eco1_scan_en_n_e02``, ``eco1_scan_en_n_e03``, ``eco1_scan_en_n_e05``, ``eco1_scan_en_n_e08``, ``eco1_scan_en_n_e09``;
- enables and ``scan_en`` tree nets, each keeping its wire and gaining a
  branch: ``net15670``, ``net15899``, ``net15971``, ``net16623``, ``net17114``, ``net20557``, ``net20558``, ``net23465``, ``net25808``, ``net30894``, ``net32177``, ``net5954``, ``net7983``, ``net8789``, ``u_digest.g_ring[3].u_ram._003_``, ``u_hold._02761_``, ``u_tracker.u_tracker_ram._006_``;
- tie nets, routed anew: ``spare.e00_tie_net_0``, ``spare.e00_tie_net_1``, ``spare.e01_tie_net_0``, ``spare.e01_tie_net_1``, ``spare.e02_tie_net_0``, ``spare.e02_tie_net_1``, ``spare.e03_tie_net_0``, ``spare.e03_tie_net_1``, ``spare.e03_tie_net_2``, ``spare.e05_tie_net_0``, ``spare.e05_tie_net_1``, ``spare.e05_tie_net_2``, ``spare.e08_tie_net_0``, ``spare.e08_tie_net_1``, ``spare.e08_tie_net_2``, ``spare.e09_tie_net_0``, ``spare.e09_tie_net_1``, ``spare.e09_tie_net_2``.

Three attempts led there. Routing the changed nets anew with every other net
held reached 0 violations, but the router routed the five M6 enables anew
below M5 (their wire lay above its top layer), so M6 would have lost five
segments. With M6 allowed, the router kept their wire but added new VIA56
and M6 pieces to it. Blocking V5 and M6 over the whole die made the held
nets' own shapes violate the blockages, and the router then rerouted
``net25808`` from scratch. The blockages with holes around every shape,
near the routed nets only, left no violation and no wire above M5.

The change list against R7's DEF (``make ECO=eco1 eco-changes``), in DEF
elements of the 54 nets (a segment split where a new wire joins it counts
as removed and added)::

    changes: M2       311 removed   335 added
    changes: M3       236 removed   269 added
    changes: M4        20 removed    38 added
    changes: M5         5 removed    11 added
    changes: VIA12    135 removed   154 added
    changes: VIA23    251 removed   304 added
    changes: VIA34     28 removed    51 added
    changes: VIA45      2 removed    13 added
    changes: 21 DRC windows of 23 x 17 touched

Every other net's wiring, the components, pins, special nets and the rest of
the DEF are equal to R7's. M6 to M9 and V5 to V8 did not change.

Tests of the change
-------------------

Sign-off's equivalence and the bench hold ``scan_en`` at 0, so the ECO has
tests of its own.

The patched bench's run ``+test=scan_hold +seed=11`` raises ``scan_en`` in
mid-traffic in eight windows of about 100 cycles, and resets the core before
``scan_en`` falls. Sign-off bars a bench from reaching inside the design, so
the ECO's patched macro models count, by instance, each edge of their clock
pins, each rise and the level of each enable, and each write that changes a
word, and the bench compares those counts across each window. In
Verilator::

    scan_hold: 12 SRAM clock pins, 0 words changed, over 8 windows of 832 cycles in all
    BENCH PASS

with 0 rising edges at each of the 12 pins and every enable raised in the
windows (8 to 28 times each). The clock gate without its ``scan_en`` term
(``make ECO=eco1 eco-bench-mutant``) fails the run at all 12 pins, with
1,091 words changed. A first form of the run named the macros' clocks and
words through the design's hierarchy, and then through probes bound into the
macro models; sign-off's design check failed both ("the bench reaches inside
the design"), and its mutant builds could not resolve the names.

The gate-level shift (``make ECO=eco1 eco-shift``, ``eco/eco1/shift_tb.sv``)
loads every macro through its model, holds ``scan_en`` and ``test_mode``
high, shifts all 16 chains with random data for twice the longest chain and
16 cycles more, checks each chain's output, and reads every word back. On
the ECO's final netlist::

    eco shift: 12 of 12 SRAM clock pins quiet, 2304 words kept, enables raised: 12 of 12
      (cycles 305 297 291 302 754 754 754 754 1035 89 1035 1207)

On R7's netlist it fails at all 12 pins (850, 842, 835, 846 edges at the
digest RAMs, 1,747 at each hold RAM, 1,428 and 92 at the pointer RAM, 1,428
and 1,705 at the tracker RAM) with 1,387 of the 2,304 words kept, and on a
copy of the ECO's netlist whose tracker write gate is left unwired at that
one pin (1,705 edges, 2,176 words kept) (``make ECO=eco1
eco-shift-negative``). The project's equivalence of the routed netlist
(``make ECO=eco1 equivalence-final``) proves the patched synthesis equal to
the patched RTL (1,820 of 1,820 compare points) and the ECO's netlist equal
to the patched synthesis register by register (47,473 of 47,473).

Timing and clock
----------------

``scan_en`` into the 12 latches, in the shift mode with ``scan_en`` free
(``make ECO=eco1 eco-scan-en``, sign-off's extraction)::

    scan_en paths at SS: 12 latches, worst setup +0.0 ps, gating +4611.4 ps, hold +199.8 ps
    scan_en paths at FF: 12 latches, worst setup +375.5 ps, gating +4847.3 ps, hold +84.2 ps

At SS the path reaches the digest RAMs' latches after they open and borrows
time: 202.0 ps at the fourth digest RAM, of the 4,963.2 ps that the latch
allows, so the setup slack reads 0.0. The gating column is the clock gate's
check after the latch. The timer infers none at the two AND gates of the
pointer and tracker RAMs' write clocks (shown as a dash); their latches'
paths arrive before the latch opens (+274.3 and +379.8 ps at SS). On R7's
layout the check fails, since no path from ``scan_en`` reaches a latch.

The clock checks on the ECO's database (``make ECO=eco1 check-targets``)
give R7's figures to the tenth of a picosecond at every corner and in both
modes: insertion 334.7 / 334.1 ps at SS, skew 60.6 / 59.6 ps, slew 54.4 /
52.8 ps (sign-off's / layout tool's extraction), and the trunk 98.6% of
1,678.4 um on M6 and M7. The spare check reads 19 spares used by ECOs and
every other one as placed.

DRC on the changed windows
--------------------------

The change list (``make ECO=eco1 eco-changes``) gives 21 of the deck's 391
windows (23 columns by 17 rows of 9.889 by 9.625 um) that hold a changed
shape, or lie within 0.5 um of one: 4,7 4,8 4,12 5,7 5,8 5,12 8,8 8,9 9,8
9,9 10,9 11,16 12,16 14,16 16,15 16,16 17,15 17,16 19,14 19,15 19,16
(column and row from the lower left, ``build/eco1/changed_windows.txt``).
The default draw reads the same 79 windows on R8's layout as on R7's, so the
draws of a seed follow the placement, which the ECO keeps. The seeds that had
read those windows on R7 went first, then new ones (502 to 504). The
default draw is sign-off's own run of R8. Each ran as ``signoff run
signoff/isv_eco1.toml --only drc --seed N --out build/drc_eco1/sN``, and
each passed (no violation):

=======  ================================
Seed     Changed windows read
=======  ================================
default  5,7 8,9
318      4,8 5,7 5,8 8,9 10,9 14,16 17,16
108      5,7 8,8 9,8 9,9
119      5,8 5,12 8,9 11,16 19,15
109      4,12 5,7 8,8 14,16
113      5,12 8,9 9,9 19,14
304      5,8 8,8 16,16
305      4,7 5,7 5,8 9,9
316      5,7 5,8 5,12 8,9 9,8 19,16
320      5,7 12,16
502      4,8 9,9 11,16
503      8,9 9,9
504      5,7 8,8 8,9 14,16
505      4,8 5,7 5,12 8,8 8,9
506      5,12 8,8 10,9 17,15
507      9,8 16,15
508      4,7 4,8 5,12
509      4,8 4,12 5,7 8,8
510      5,8
511      8,9 19,14
605      4,8 4,12 5,7 5,8 8,9 9,9 10,9 12,16 16,16
606      8,8 8,9 10,9
607      5,8 9,8 9,9 10,9
608      4,8 9,9 16,15
609      14,16
610      5,12 10,9 12,16 19,14
611      8,9 11,16 19,16
=======  ================================

The first 13 seeds left two changed windows unread, 16,15 and 17,15, over
the digest RAMs, whose only changed wire is ``net15971``, the ``scan_en``
tree net that gained the inverter of cluster e02 (14.1 um away); the deck's
draw favours windows that hold more wires. Fourteen further seeds (505 to
511 and 605 to 611, in two lanes of 3 cores, 1,154 to 1,774 s a seed) read
both: 17,15 in seed 506, 16,15 in seeds 507 and 608. Each passed with no
violation. ``scripts/drc_windows.py --want build/eco1/changed_windows.txt``
over the default draw and all 27 seeds::

    union: 348 of 391 windows (23 columns by 17 rows of 9.889 by 9.625 um)
    wanted: 21 of 21 read; unread: none

Every window that the ECO changed has been read by the deck, with no
violation. The 43 windows that no draw read have not been checked against
the deck on R8's layout; 41 of them lie more than half over an SRAM (macro
placements of R8's DEF).

Before and after
----------------

Sign-off's figures of R7 (record run of release 1.3) and R8 (``signoff run
signoff/isv_eco1.toml --record``), and the project's clock checks:

========================================  ========================  ========================
Figure                                    R7                        R8
========================================  ========================  ========================
setup slack, func, SS / TT / FF (ps)      +178.7 / +316.4 / +369.3  +159.8 / +316.4 / +366.4
setup slack, shift, SS (ps)               +1023.5                   +1023.5
hold slack, FF (ps)                       +14.2                     +14.2
clock gating setup / hold, func, SS (ps)  not recorded              +353.8 / +70.3
power, TT, workload (mW)                  66.3657                   66.3664
static drop, VDD / VSS                    1.140 / 1.065%            1.140 / 1.065%
wire on M2 / M3 (um)                      97,201.8 / 161,240        97,218.6 / 161,255
wire on M4 / M5 (um)                      152,106 / 103,660         152,122 / 103,704
wire on M6 to M9                                                    unchanged
vias                                      810,951                   811,057
clock insertion, skew, slew at SS (ps)    334.7, 60.6, 54.4         334.7, 60.6, 54.4
trunk on M6 and M7                        98.6%                     98.6%
synthesized cells                         55,949                    56,525 (patched RTL)
cells added, removed, moved, resized                                0, 0, 0, 0
nets routed again                                                   54
========================================  ========================  ========================

The setup slack at SS fell by 18.9 ps. R7's worst path (``u_host`` counters,
+178.7 ps) is unchanged, and the ECO put a new path in front of it, the
tracker RAM's read enable into its clock gate's latch::

    u_ingress.i_valid$_DFFE_PP_/QN ... hold34124/Y 592.6  rebuffer20558/Y 650.9
    spare.e09_and2_3/Y (AND2x2) 46.8  697.6   ..._read_clock_gate.enable_latched/D  697.7
    clock clk (fall edge) ... 857.5 data required time, 159.8 slack

Before the ECO the same path reached the latch at 654.4 ps (203.0 ps of
slack). The AND2 takes 46.8 ps because its input comes down 17 um of wire
from ``rebuffer20558``. A latch's slack counts to its opening edge, so the
path still has the open phase to go before it fails. We considered taking
the enable one buffer earlier (``hold34124``'s output, 29 um away, which
would load the pointer RAM's read enable as well) and putting the AND2 next
to ``rebuffer20558`` (it would then drive the 17 um itself); both leave the
AND2 driving or reading a long wire, and neither was tried for the release.
A metal-only ECO cannot resize or move a cell.

Trial R8a, after the release and not part of it (branch ``trial-r8a``,
commit on top of b9e9a7c, built in a scratch folder from R8's build at 4
threads), tried a third wiring: the tracker read gate's AND2 reads the input
net of ``rebuffer20558`` (``hold34124``'s output, which arrives 58.3 ps
earlier) instead of its output, so the buffer drives only the macro's read
enable and the AND2 takes the 17 um wire from the net ahead of it. Its
record tables (``make ECO=eco1 path-tables``, layout tool's timer on the
trial's extraction): worst setup at SS +178.7 ps, R7's ``u_host`` counter
path, with the tracker latch no longer among the ten worst (all above
+187.2 ps), and worst hold at FF +14.2 ps; 55 nets routed again and 23 DRC
windows changed (R8's 21 and 4,9 and 5,9). Sign-off of the trial in the
same scratch build (``signoff run signoff/isv_eco1.toml -j 8``, with
R8's committed views): SIGNOFF PASS, 31 checks passed, frozen 15 of 15 and
goals 8 of 8, worst setup at SS +178.68 ps and worst hold at FF +14.24 ps
(its timing tables). Not made for R8a: a fresh clone, ``--release``, the
project's own ECO checks (shift simulation, ``scan_en`` paths), the DRC
seeds for its changed windows and views rebuilt from it.

The FF setup slack moved from +369.3 to +366.4 ps on the same kind of path;
every other figure is R7's or within 0.1 ps.
