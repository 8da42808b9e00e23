Release 1.1
===========

Release 1.1 of Macaque-ISV is commit c009147. Its layout is that of run R5
(``runs/r5_clock_extraction.rst``), and its views are the ones committed
under ``views/``. Both runs below started from a fresh clone of that commit
in a folder beside the locked files, so that the lock check compares them,
with ``build/`` linked to an empty folder under /var/cache, at the pinned 8
threads. Release 1.0 stays buildable from commit d28a3c0
(``runs/release_1.0.rst``).

The fresh build's final DEF is the same as run R5's, line for line apart from
its date, so the runs on R5's build (the record run and the DRC seeds below)
are runs on the release's layout.

``make signoff``
----------------

The whole flow from synthesis to GDS, the project's own checks, the views and
their checks, the full sign-off and the record's match with its slack.
``make`` ended without an error (its log has no error line). Lines from its
output::

  clock clk at SS in func on the layout extraction: insertion 331.8 ps, skew 55.0 ps over 17972 sinks, slew 50.2 ps over 28566 pins
  clock clk at SS in func on the signoff extraction: insertion 333.8 ps, skew 57.9 ps over 17972 sinks, slew 52.6 ps over 28566 pins
  clock clk at TT in func on the layout extraction: insertion 250.1 ps, skew 52.5 ps over 17972 sinks, slew 45.2 ps over 28566 pins
  clock clk at TT in func on the signoff extraction: insertion 252.0 ps, skew 54.8 ps over 17972 sinks, slew 49.9 ps over 28566 pins
  clock clk at FF in func on the layout extraction: insertion 219.2 ps, skew 54.8 ps over 17972 sinks, slew 44.7 ps over 28566 pins
  clock clk at FF in func on the signoff extraction: insertion 222.0 ps, skew 57.7 ps over 17972 sinks, slew 49.7 ps over 28566 pins
  clock trunk: 15 nets, 1683.5 um of wire, 97.1% on M6 and M7
  thresholds: 90122 cells, RVT 80861, LVT 3212, SLVT 6049 (6.7%)
  scan chains: 18654 flops on 16 chains
  scan shift: all 16 chains passed
  reset check: every control output was known in every cycle after reset
  (equivalence-final: both steps equivalent, 1,820 and 47,449 compare points)
  views read: all passed
  pins: all passed
  model at SS: all passed
  model at TT: all passed
  model at FF: all passed
  bad input caught: ... (26 bad inputs, each with its own message)
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 6 s
  PASS  slack        39 of 39 items passed, 439 s
  PASS  drc          3 of 3 items passed, 1218 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS isv: 30 passed; not applicable: frozen, antenna, levels, faults
  slack match: 10 setup paths within 1.0 ps of sign-off's slack
  slack match: 10 hold paths within 1.0 ps of sign-off's slack

``signoff run signoff/isv.toml --release``
------------------------------------------

The release bars on top of every check; nothing may be open. The run ended
with SIGNOFF PASS::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 4 s
  N/A   antenna      the kit has no antenna rules
  PASS  slack        39 of 39 items passed, 405 s
  PASS  drc          3 of 3 items passed, 1166 s
          note: the deck ran on 79 of the die's 391 windows; --seed draws others
  PASS  clocks       16 of 16 items passed, 1659 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS isv: 30 passed; not applicable: frozen, antenna, levels, faults

Its RTL comparison rested on random cycles for 95 of 57,818 compare points,
the CRC outputs, which ``make equivalence-final`` proved in the run above.

DRC on more windows
-------------------

The deck ran with eight more seeds (117, 109, 113, 119, 126, 108, 201 and
202) on R5's build, each with its own ``--out``: every run PASS, 299
distinct windows of the die's 391 read in all with the default seed's, and
92 unread, most of them over the SRAMs, which the draw rarely picks. The
seeds, the windows each read and the unread ones are in the run record R5,
section DRC on every window.
