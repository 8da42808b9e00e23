Release 1.3
===========

Release 1.3 of Macaque-ISV is commit ce26023. Its layout is that of run R7
(``runs/r7_spares.rst``): release 1.2's design with 806 spare cells for
metal-only ECOs. Its views are the ones committed under ``views/``. Both
runs below started from a fresh clone of that commit in a folder beside the
locked files, so that the lock check compares them, with ``build/`` linked
to an empty folder under /var/cache, at the pinned 8 threads. Release 1.2
stays buildable from commit 7e0e0fb (``runs/release_1.2.rst``), release 1.1
from c009147 and release 1.0 from d28a3c0.

The start of every ECO
----------------------

The fresh build's final DEF is byte for byte the same as run R7's (``cmp``
of the two ``build/flow/final/isv.def``), so ``make gds`` at 8 threads
rebuilds R7's routed database from the release commit's files, and the
record run on R7's build is a run on the release's layout.

``make signoff``
----------------

The whole flow from synthesis to GDS, the project's own checks, the views and
their checks, the full sign-off, the record's match with its slack and the
power breakdown. ``make`` ended without an error, and 29 bad inputs were
caught, each with its own message. Lines from its output::

  clock clk at SS in func on the layout extraction: insertion 334.1 ps, skew 59.6 ps over 17984 sinks, slew 52.8 ps over 28674 pins
  clock clk at SS in func on the signoff extraction: insertion 334.7 ps, skew 60.6 ps over 17984 sinks, slew 54.4 ps over 28674 pins
  clock clk at TT in func on the layout extraction: insertion 249.1 ps, skew 52.2 ps over 17984 sinks, slew 47.8 ps over 28674 pins
  clock clk at TT in func on the signoff extraction: insertion 253.6 ps, skew 56.9 ps over 17984 sinks, slew 48.9 ps over 28674 pins
  clock clk at FF in func on the layout extraction: insertion 217.0 ps, skew 52.7 ps over 17984 sinks, slew 46.9 ps over 28674 pins
  clock clk at FF in func on the signoff extraction: insertion 224.6 ps, skew 60.3 ps over 17984 sinks, slew 48.3 ps over 28674 pins
  clock trunk: 15 nets, 1678.4 um of wire, 98.6% on M6 and M7
  thresholds: 91126 cells, RVT 79353, LVT 3487, SLVT 8286 (9.1%)
  floorplan checks: all passed (final)
  scan chains: 18654 flops on 16 chains, 51 spare flops off them
  scan shift: all 16 chains passed
  bad input caught: chain 7 passes spare flop
  reset check: every control output was known in every cycle after reset
  rtl: EQUIVALENT (exit 0) ... 1820 of 1820 compare points
  final: EQUIVALENT (exit 0) ... 47473 of 47473 compare points
  views read: all passed
  model at SS: all passed
  model at TT: all passed
  model at FF: all passed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 11 s
  PASS  slack        51 of 51 items passed, 508 s
  PASS  drc          3 of 3 items passed, 1381 s
  PASS  power        4 of 4 items passed, 1516 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS isv: 30 passed; not applicable: frozen, antenna, levels, faults
  slack match: 10 setup paths within 1.0 ps of sign-off's slack
  slack match: 10 hold paths within 1.0 ps of sign-off's slack
  spares                         806   0.000    0.0
  total                       428479  66.366  100.0

``make check-floorplan check-floorplan-negative``, which CI runs and
``make signoff`` does not, ran afterwards in the same clone: the placed
layout's checks passed with the spare lines of run record R7, and seven bad
inputs were caught, the three spare cases among them.

``signoff run signoff/isv.toml --release``
------------------------------------------

The release bars on top of every check; nothing may be open. It ran in the
same clone after ``make signoff``. A first attempt was stopped by the
kernel for memory (exit 137) 573 s in, when samples of further DRC seeds
ran beside it on the same machine; the samples were stopped, the attempt's
leftover processes ended, and the run was started again with nothing but
one DRC seed beside it. It ended with SIGNOFF PASS::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 9 s
  N/A   antenna      the kit has no antenna rules
  PASS  slack        51 of 51 items passed, 464 s
  PASS  drc          3 of 3 items passed, 1071 s
  PASS  power        4 of 4 items passed, 1233 s
  PASS  ir           2 of 2 items passed, 1401 s
  PASS  clocks       16 of 16 items passed, 1700 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS isv: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal the record run's: power 66.366 mW, setup +178.68 ps, hold
+14.24 ps, cell area 14,262 um2, wire 651,390 um. Its RTL comparison rested
on random cycles for 96 of 57,830 compare points, the CRC outputs, which
``make equivalence-final`` proved in the run above.

What was not run
----------------

Both release runs draw the default DRC windows, the same 79 as the record
run. The 13 further seeds that read R7's layout (329 of 391 windows in all,
no violation) are in run record R7, section DRC.

CI (``.ci/run``) on a clean clone of ce26023 with an empty HOME: 6 passed,
0 failed.
