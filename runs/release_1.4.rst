Release 1.4
===========

Release 1.4 of Macaque-ISV is commit b9e9a7c, whose design, flow, ECO and
check files are those of commit 18b3c8d; b9e9a7c adds the signoff target's
fix (every part runs even when one fails) and records. It is ECO 1 on
release 1.3, the layout of run R8 (``runs/r8_eco1.rst``): release 1.3's
layout with the SRAM clocks held off while ``scan_en`` is high, made with 19
spare cells and metal alone. Its views are the ones committed under
``views/``, rebuilt from R8's database. Every run below started from a fresh
clone in a folder beside the locked files, so that the lock check compares
them, with ``build/`` linked to an empty folder under /var/cache, at the
pinned 8 threads: the first two clones of 18b3c8d, the third of b9e9a7c.
Release 1.3 stays buildable from commit ce26023 (``runs/release_1.3.rst``),
release 1.2 from 7e0e0fb, release 1.1 from c009147 and release 1.0 from
d28a3c0.

Verdicts
--------

====================================  =============================  ===============================
Configuration                         ``make signoff``               ``signoff run ... --release``
====================================  =============================  ===============================
``signoff/isv.toml`` (release 1.3)    SIGNOFF PASS, 30 checks        SIGNOFF PASS, 30 checks
``signoff/isv_eco1.toml`` (ECO 1)     SIGNOFF PASS, 31 checks        SIGNOFF PASS, 31 checks
====================================  =============================  ===============================

All four come from the third clone, of b9e9a7c, and the fourth clone, of
589413a, gave the same four. ``make signoff`` itself ends with an error in
both, at the record paths' match on the ECO's layout, so release 1.4 is not
signed off (section Pending row, and a fourth clone).

The third clone's runs are in the next two sections; the first two clones'
runs of 18b3c8d follow them, as they were made.

``make signoff`` in the third clone (b9e9a7c)
---------------------------------------------

Run with the machine's environment (``THREADS=8 make signoff``), it built
release 1.3 from synthesis to GDS, ran release 1.3's part, then applied the
ECO's patches, synthesized the patched sources, made the ECO's layout on the
fresh R7 database and ran the ECO's part. Both final DEFs are byte for byte
those of the working tree's R7 and R8 (``cmp``). Every step ran. Sign-off
gave SIGNOFF PASS on both configurations; the project's own checks all
passed, 29 bad inputs caught in release 1.3's part and 27 in the ECO's,
except the ECO's record-path match, which fails on the four latch end points
that sign-off's table lacks, as in the first clone, so the target ended
with an error. Lines from its output::

  scan shift: all 16 chains passed
  reset check: every control output was known in every cycle after reset
  PASS  gatesim      20 of 20 items passed, 1462 s
  PASS  drc          3 of 3 items passed, 1498 s
  SIGNOFF PASS isv: 30 passed; not applicable: frozen, antenna, levels, faults
  slack match: 10 setup paths within 1.0 ps of sign-off's slack
  slack match: 10 hold paths within 1.0 ps of sign-off's slack
  changes: 21 DRC windows of 23 x 17 touched
  scan_en paths at SS: 12 latches, worst setup +0.0 ps, gating +4611.4 ps, hold +199.8 ps
  scan_en paths at FF: 12 latches, worst setup +375.5 ps, gating +4847.3 ps, hold +84.2 ps
  scan_hold: 12 SRAM clock pins, 0 words changed, over 8 windows of 840 cycles in all
  scan_hold: 12 SRAM clock pins, 1230 words changed, over 8 windows of 840 cycles in all
  bad input caught: mutant clocked at 12 of 12 SRAM clock pins
  eco shift: 12 of 12 SRAM clock pins quiet, 2304 words kept, enables raised: 12 of 12
  eco shift: FAIL, 12 of 12 SRAM clock pins clocked, 1387 of 2304 words kept (release 1.3's netlist)
  eco shift: FAIL, 1 of 12 SRAM clock pins clocked, 2176 of 2304 words kept (one gate unwired)
  PASS  frozen       15 of 15 items passed, 621 s
  PASS  gatesim      22 of 22 items passed, 2037 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS isv_eco1: 31 passed; not applicable: antenna, levels, faults
  FAIL: u_tracker.u_tracker_ram.u_read_clock_gate.enable_latched$_DLATCH_N_/D is not an end point in sign-off's table
  slack match: 10 hold paths within 1.0 ps of sign-off's slack

``signoff run ... --release`` in the third clone
------------------------------------------------

After ``make signoff``, in the same clone and build, each configuration ran
with its own output folder (``--out build/signoff/isv_eco1_release`` and
``build/signoff/isv_release``), at 8 cores, one after the other.
``signoff run signoff/isv_eco1.toml --release`` (2,679 s) ended with SIGNOFF
PASS::

  PASS  lock         2 of 2 items passed, 1 s
  PASS  rebuilt      4 of 4 items passed, 6 s
  PASS  bench        15 of 15 items passed, 59 s
  PASS  frozen       15 of 15 items passed, 405 s
  PASS  slack        51 of 51 items passed, 539 s
  PASS  drc          3 of 3 items passed, 2566 s
  PASS  gatesim      22 of 22 items passed, 2626 s
  PASS  mutants      2 of 2 items passed, 2679 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS isv_eco1: 31 passed; not applicable: antenna, levels, faults

``signoff run signoff/isv.toml --release`` (2,275 s) then ended with
SIGNOFF PASS::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 6 s
  PASS  slack        51 of 51 items passed, 387 s
  PASS  ir           2 of 2 items passed, 1852 s
  PASS  gatesim      20 of 20 items passed, 2119 s
  PASS  clocks       16 of 16 items passed, 2138 s
  PASS  drc          3 of 3 items passed, 2167 s
  PASS  mutants      2 of 2 items passed, 2275 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS isv: 30 passed; not applicable: frozen, antenna, levels, faults

Each configuration thus has SIGNOFF PASS both in ``make signoff`` and with
``--release`` from one fresh clone of the release commit.

What chip integration receives
------------------------------

The same LEF and pins as release 1.3 (``views/isv.lef`` is unchanged, byte
for byte), and a new GDS, netlist, SPEF and timing views, built by ``make
ECO=eco1 views`` into ``build/eco1/views``. The timing models differ from
1.3's by at most 0.01 ps and 0.3 uW of leakage at SS. The integration
notes, section Scan, give the DFT team the new test behaviour.

The start of the ECO
--------------------

The fresh build's final DEF of release 1.3 is byte for byte run R7's
(``cmp`` of the two ``build/flow/final/isv.def``), so the ECO started from
R7's routed database. The ECO's steps rebuilt R8 exactly: the final DEF
equals the spliced one, and the route step, run twice on the same inputs,
gave the same wiring.

First clone (18b3c8d): ``make signoff``, release 1.3's part
-----------------------------------------------------------

Run in the first clone (``/work/rel14``), it built release 1.3 from
synthesis to GDS, ran its own checks, the views with their checks, the full
sign-off of ``signoff/isv.toml``, the record's match and the power
breakdown. It was started with ``env -i PATH=... HOME=...``, which dropped
``FLOW_HOME``, so the scan shift's chain tracing found no cell models and
failed ("no cell models under FLOW_HOME ()"); the make target stopped there
and the ECO's part did not start. The target is mended in the commit after
the release, so that a failing release part no longer stops the ECO's; the
rest of the release part ran and passed, 24 bad inputs caught::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 7 s
  PASS  gatesim      20 of 20 items passed, 1813 s
  PASS  slack        51 of 51 items passed, 735 s
  PASS  drc          3 of 3 items passed, 1786 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS isv: 30 passed; not applicable: frozen, antenna, levels, faults
  slack match: 10 setup paths within 1.0 ps of sign-off's slack
  slack match: 10 hold paths within 1.0 ps of sign-off's slack

The simulation checks of the release part (``make scan-shift
scan-shift-negative scan-chains-spare-negative reset-x reset-x-negative``)
ran again in the same clone with the machine's environment and passed,
five bad inputs caught::

  scan chains: 18654 flops on 16 chains, 51 spare flops off them
  scan shift: all 16 chains passed
  bad input caught: scan shift: 1 of 16 chains failed
  bad input caught: chain 7 passes spare flop
  reset check: every control output was known in every cycle after reset

First clone (18b3c8d): ``make signoff``, ECO 1's part
-----------------------------------------------------

``make ECO=eco1 eco-signoff``, the ECO's part of ``make signoff``, ran next
in the same clone with the machine's environment: the patched sources and
their synthesis, the ECO's layout on the fresh R7 database, its GDS and
parasitics, and then its checks and sign-off. Every step ran; the target failed on one own check, the record paths' match with sign-off (below), and 26 bad inputs were caught. Lines from its
output::

  changes: 21 DRC windows of 23 x 17 touched
  scan_en paths at SS: 12 latches, worst setup +0.0 ps, gating +4611.4 ps, hold +199.8 ps
  scan_en paths at FF: 12 latches, worst setup +375.5 ps, gating +4847.3 ps, hold +84.2 ps
  bad input caught: no scan_en path on the release's layout
  scan_hold: 12 SRAM clock pins, 0 words changed, over 8 windows of 840 cycles in all
  scan_hold: 12 SRAM clock pins, 1230 words changed, over 8 windows of 840 cycles in all
  bad input caught: mutant clocked at 12 of 12 SRAM clock pins
  eco shift: 12 of 12 SRAM clock pins quiet, 2304 words kept, enables raised: 12 of 12
  eco shift: FAIL, 12 of 12 SRAM clock pins clocked, 1387 of 2304 words kept (release 1.3's netlist)
  eco shift: FAIL, 1 of 12 SRAM clock pins clocked, 2176 of 2304 words kept (one gate unwired)
  rtl: EQUIVALENT (exit 0) ... 1820 of 1820 compare points
  final: EQUIVALENT (exit 0) ... 47473 of 47473 compare points
  PASS  lock         2 of 2 items passed
  PASS  frozen       15 of 15 items passed
  PASS  gatesim      22 of 22 items passed, 1759 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS isv_eco1: 31 passed; not applicable: antenna, levels, faults
  FAIL: u_tracker.u_tracker_ram.u_read_clock_gate.enable_latched$_DLATCH_N_/D is not an end point in sign-off's table
  slack match: 10 hold paths within 1.0 ps of sign-off's slack

Four of the record's ten worst setup paths end at the D pins of SRAM
clock-gate latches, which sign-off's table of end points does not list, so
``make ECO=eco1 slack-match`` failed on them; the other six matched within
0.05 ps, and sign-off's summary gives the worst one, at the tracker RAM's
read gate, as +0.15975 ns, the record's +159.8 ps. The check was left as it
is, and the miss stands in the README.

Second clone (18b3c8d): ``signoff run ... --release``
-----------------------------------------------------

In a second fresh clone (``/work/rel14b``), after ``make gds views`` of
release 1.3, ``signoff run signoff/isv.toml --release`` ended with SIGNOFF
PASS::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  ir           2 of 2 items passed, 1778 s
  PASS  clocks       16 of 16 items passed, 2408 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS isv: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/isv_eco1.toml --release`` did not run to its end. Its
first start in that clone stopped at once with SIGNOFF ERROR (the output
folder held files of an earlier, stopped build there), and a run with its
own ``--out`` would have ended after the six hours that a session gives to
landing. The ECO's release verdict was therefore open in these clones; it
was made later in the third clone (above).

Pending row, and a fourth clone (589413a)
-----------------------------------------

The record paths' match on the ECO's layout is the one own check of ``make
signoff`` that fails, and from commit 589413a it stands in
``signoff/pending`` as the project's row ``isv_eco1-slack-match``. Release
1.4 is not signed off while the row stands. The design, flow, ECO and check
files of 589413a are those of 18b3c8d.

A fourth fresh clone, of 589413a, ran ``THREADS=8 make signoff`` in 69
minutes and then both configurations with ``--release``, each with its own
``--out``, one after the other. The sign-off command reads only its own
keys (NAME:CHECK) in the pending list, so the project's row leaves its
verdicts as they were::

  SIGNOFF PASS isv: 30 passed; not applicable: frozen, antenna, levels, faults
  slack match: 10 setup paths within 1.0 ps of sign-off's slack
  slack match: 10 hold paths within 1.0 ps of sign-off's slack
  SIGNOFF PASS isv_eco1: 31 passed; not applicable: antenna, levels, faults
  FAIL: u_tracker.u_tracker_ram.u_read_clock_gate.enable_latched$_DLATCH_N_/D is not an end point in sign-off's table
  FAIL: u_hold.g_hold_ram[2].u_ram.u_clock_gate.enable_latched$_DLATCH_N_/D is not an end point in sign-off's table
  FAIL: u_digest.g_ring[0].u_ram.u_clock_gate.enable_latched$_DLATCH_N_/D is not an end point in sign-off's table
  FAIL: u_hold.g_hold_ram[3].u_ram.u_clock_gate.enable_latched$_DLATCH_N_/D is not an end point in sign-off's table
  slack match: 10 hold paths within 1.0 ps of sign-off's slack
  make: *** [Makefile:351: signoff] Error 1

Every other own check passed, and every bad input was caught (29 in release
1.3's part, 27 in the ECO's), as in the third clone. ``signoff run
signoff/isv_eco1.toml --release`` ended with SIGNOFF PASS, 31 passed (1,392
s), and ``signoff run signoff/isv.toml --release`` with SIGNOFF PASS, 30
passed (1,364 s).

Other runs
----------

DRC on the windows that the ECO changed: all 21 read over the default draw
and 27 seeds, each passing with no violation (run record R8, section DRC).
CI (``.ci/run``) on a clean clone of 1f5a76b, which adds only the signoff
target's fix and records to 18b3c8d, with an empty HOME: 7 passed, 0
failed, the new step (sign-off of ECO 1's patched sources: lock, design,
bench, coverage and mutants) among them. CI on a clean clone of 86f7857,
the commit that records the third clone's runs, with an empty HOME: 7
passed, 0 failed. CI on a clean clone of e1b3c3c, which records the fourth
clone's runs, with an empty HOME: 7 passed, 0 failed.

Open
----

Setup at SS on the ECO's layout is +159.8 ps, 18.9 ps below release 1.3's
+178.7 ps, at the tracker RAM's read clock gate, so the ECO's aim of giving
nothing back is not met for setup. Trial R8a (run record R8, section
Before and after) reads that gate's enable ahead of its last buffer and
gives +178.7 ps in the record tables and SIGNOFF PASS (31 checks, setup
+178.68 ps) in a scratch build; it is not part of this release. The record
paths' match with sign-off fails on four latch end points that sign-off's
table lacks, and stands in ``signoff/pending`` (above).
