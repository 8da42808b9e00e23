Release 1.0
===========

Release 1.0 of Macaque-ISV is commit d28a3c0. Its layout is that of run R4
(``runs/r4_placement_clock.rst``), and its views are the ones committed under
``views/``. Both runs below started from a fresh clone of that commit, with
``build/`` linked to an empty folder under /var/cache, at the pinned 8
threads.

``make signoff``
----------------

The whole flow from synthesis to GDS, the project's own checks, the views and
their checks, and the full sign-off. ``make`` ended with exit 0. Lines from
its output::

  clock clk at SS in func: insertion 334.3 ps, skew 58.1 ps over 17972 sinks, slew 58.9 ps over 28894 pins
  clock clk at TT in func: insertion 245.2 ps, skew 50.4 ps over 17972 sinks, slew 51.6 ps over 28894 pins
  clock clk at FF in func: insertion 206.4 ps, skew 47.9 ps over 17972 sinks, slew 48.5 ps over 28894 pins
  clock trunk: 12 nets, 1480.7 um of wire, 96.5% on M6 and M7
  thresholds: 89902 cells, RVT 80590, LVT 4914, SLVT 4398 (4.9%)
  scan chains: 18654 flops on 16 chains
  reset check: every control output was known in every cycle after reset
  rtl: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
  final: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, ...
  views read: all passed
  pins: all passed
  model at SS: all passed
  bad input caught: ... (24 bad inputs, each with its own message)
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 5 s
  PASS  slack        39 of 39 items passed, 741 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS isv: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/isv.toml --release``
------------------------------------------

The release bars on top of every check; nothing may be open. The run ended
with exit 0::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 4 s
  N/A   antenna      the kit has no antenna rules
  PASS  slack        39 of 39 items passed, 280 s
  PASS  drc          3 of 3 items passed, 977 s
          note: the deck ran on 79 of the die's 391 windows; --seed draws others
  PASS  clocks       16 of 16 items passed, 1336 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS isv: 30 passed; not applicable: frozen, antenna, levels, faults

Its RTL comparison rested on random cycles for 94 of 57,818 compare points,
the CRC outputs, which ``make equivalence-final`` proved in the run above.

DRC on more windows
-------------------

The sign-off's DRC deck runs on a sample of the die's windows, 79 of 391 in
each run. For the release it ran with four more seeds (``signoff run
signoff/isv.toml --only drc --seed N``, each with its own ``--out``) on a
build of the same commit whose final DEF is identical to the release's.

========  =======  ===========  =================================================
Seed      Windows  Result       Markers in rules that stock blocks break too
========  =======  ===========  =================================================
default   79       PASS         70,730 in 16 rules
2         79       PASS         73,351 in 15 rules
3         79       PASS         73,180 in 16 rules
4         79       PASS         71,409 in 15 rules
5         79       PASS         73,608 in 14 rules
========  =======  ===========  =================================================

The five runs read 395 windows, 232 of them distinct (by the extent of each
window's shapes), which is 59% of the die's 391. None found a violation of a
judged rule; the markers in the last column are not judged, since stock
blocks of the kit break the same rules. The other 159 windows have not been
checked against the deck.
