Release 1.2
===========

Release 1.2 of Macaque-ISV is commit 7e0e0fb. Its layout is that of run R6
(``runs/r6_power.rst``), and its views are the ones committed under
``views/``. Both runs below started from a fresh clone of that commit in a
folder beside the locked files, so that the lock check compares them, with
``build/`` linked to an empty folder under /var/cache, at the pinned 8
threads. Release 1.1 stays buildable from commit c009147
(``runs/release_1.1.rst``), and release 1.0 from commit d28a3c0.

The fresh build's final DEF is byte for byte the same as run R6's, so the
record run on R6's build is a run on the release's layout.

Two figures in the release commit's specification, in its known risks,
came from run R6f and not from R6 (17.4 ps of insertion and 8.1 ps of slew
to spare, and 66.4 mW in the load table). The commit that records this
release gives R6's (21.6 ps, 5.7 ps and 66.3 mW). No other file changed.

``make signoff``
----------------

The whole flow from synthesis to GDS, the project's own checks, the views and
their checks, the full sign-off, the record's match with its slack and the
power breakdown. ``make`` ended without an error (its log has no error
line), and 28 bad inputs were caught, each with its own message. Lines from
its output::

  clock clk at SS in func on the layout extraction: insertion 328.4 ps, skew 45.5 ps over 17984 sinks, slew 52.6 ps over 28596 pins
  clock clk at SS in func on the signoff extraction: insertion 328.0 ps, skew 45.7 ps over 17984 sinks, slew 54.3 ps over 28596 pins
  clock clk at TT in func on the layout extraction: insertion 250.1 ps, skew 48.0 ps over 17984 sinks, slew 47.5 ps over 28596 pins
  clock clk at TT in func on the signoff extraction: insertion 251.9 ps, skew 50.1 ps over 17984 sinks, slew 48.8 ps over 28596 pins
  clock clk at FF in func on the layout extraction: insertion 221.3 ps, skew 53.0 ps over 17984 sinks, slew 46.5 ps over 28596 pins
  clock clk at FF in func on the signoff extraction: insertion 223.2 ps, skew 55.0 ps over 17984 sinks, slew 48.0 ps over 28596 pins
  clock trunk: 15 nets, 1675.5 um of wire, 98.0% on M6 and M7
  thresholds: 90320 cells, RVT 80918, LVT 2869, SLVT 6533 (7.2%)
  scan chains: 18654 flops on 16 chains
  scan shift: all 16 chains passed
  reset check: every control output was known in every cycle after reset
  rtl: EQUIVALENT (exit 0) ... final: EQUIVALENT (exit 0)
  views read: all passed
  pins: all passed
  model at SS: all passed
  model at TT: all passed
  model at FF: all passed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 5 s
  PASS  slack        51 of 51 items passed, 358 s
  PASS  drc          3 of 3 items passed, 969 s
  PASS  power        4 of 4 items passed, 1038 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS isv: 30 passed; not applicable: frozen, antenna, levels, faults
  slack match: 10 setup paths within 1.0 ps of sign-off's slack
  slack match: 10 hold paths within 1.0 ps of sign-off's slack
  fixed macro figures             10  24.000   36.2
  macros' own                     10   6.858   10.3
  registers                    18678   7.705   11.6
  clock gates                   3496   2.977    4.5
  clock tree                    1852  12.825   19.4
  combinational and buffers    66294  10.424   15.7

Its power check read 66.26 mW at TT, setup +122.6 ps, hold +14.1 ps and
an IR drop of 1.14%, as the record run did.

``signoff run signoff/isv.toml --release``
------------------------------------------

The release bars on top of every check; nothing may be open. It ran with
its own ``--out`` in the same clone, after ``make signoff``'s views were
built, and partly beside that run's sign-off. It ended with SIGNOFF PASS::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 4 s
  N/A   antenna      the kit has no antenna rules
  PASS  slack        51 of 51 items passed, 362 s
  PASS  drc          3 of 3 items passed, 1021 s
          note: the deck ran on 79 of the die's 391 windows; --seed draws others
  PASS  power        4 of 4 items passed, 1139 s
  PASS  clocks       16 of 16 items passed, 1984 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS isv: 30 passed; not applicable: frozen, antenna, levels, faults

Its RTL comparison rested on random cycles for 96 of 57,830 compare points,
the CRC outputs, which ``make equivalence-final`` proved in the run above.

What was not run
----------------

No DRC seed beyond the default ran on R6's layout, so its deck has read the
default draw's 79 of the die's 391 windows, the same in the record run and
both release runs.

CI (``.ci/run``) on a clean clone of 7e0e0fb with an empty HOME: 6 passed,
0 failed.
