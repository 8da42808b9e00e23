R1: first routed layout and full sign-off
=========================================

The layout of commit 4d23497 (``RESEND_ENTRIES`` = 8) taken through the clock
tree, global and detailed routing, fill, the ECO stage and GDS with ``make
gds`` (8 threads), then ``signoff run signoff/isv.toml`` in full, both modes.
The verdict was SIGNOFF FAIL: 27 checks passed, and ``ir`` and ``record``
failed.

Sign-off figures
----------------

==================================  =====================  ===============
Figure                              Value                  Limit
==================================  =====================  ===============
setup slack, func, SS               +79.4 ps               >= 0
setup slack, func, TT / FF          +243.1 / +313.0 ps     >= 0
setup slack, shift, SS              +948.9 ps              >= 0
hold slack, func and shift, FF      +2.5 ps                >= 0
hold slack, func, SS / TT           +18.9 / +13.5 ps       >= 0
clock latency (mean), SS            334.5 ps
clock skew (sign-off's)             56.4 ps
clock slew at clock pins, TT        35.5 ps                60 ps
port skew                           34.1 ps
router violations, DRC              0, 0
power, workload                     82.7 mW
IR drop, VDD                        3.48% (24.4 mV)        2.5%
placed cells (no fill or taps)      85,814
utilization                         64.1%
core, die (um)                      223.13 x 159.30,
                                    227.45 x 163.62
lines, branches covered             99.3%, 99.0%
mutants caught, all / control       96.7%, 95.0%
==================================  =====================  ===============

Report lines::

  PASS  slack        39 of 39 items passed, 411 s
  PASS  clocks       16 of 16 items passed, 1816 s
  PASS  routing      6 of 6 items passed, 1289 s
  PASS  drc          3 of 3 items passed, 1275 s
          note: 48725 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed, 516 s
  FAIL  ir           1 of 2 items passed, 1469 s
          fail drop/VDD: 3.4823 % (at most 2.5), 24.4 mV at u_tracker.u_tracker_ram.u_macro (42.196, 60.144)
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL isv (not signed off): 27 passed; failed: ir, record

Project checks (``make check-targets``)
---------------------------------------

==================================  =====================  ===============
Target                              Measured               Limit
==================================  =====================  ===============
clock insertion, clk, SS            398.1 ps               350 ps (miss)
clock insertion, clk, FF            238.3 ps               350 ps
clock skew over every sink, SS/FF   55.6 / 43.0 ps         80 ps
clock slew at every tree pin, SS    58.9 ps                60 ps
clock slew at every tree pin, FF    50.2 ps                60 ps
pclk at SS                          157.9 ps insertion,
                                    7.9 ps skew, 45.5 ps
                                    slew
trunk wire on M6 and M7             99.4% of 1,432 um      95%
SLVT share                          6.6% of 85,814 cells   35%
outline, starting utilization       1.401:1, 52.01%        1.4:1, 52%
==================================  =====================  ===============

Insertion is the latest arrival with late derates. Skew is the spread of
those arrivals over every sink.

How the tree got there
----------------------

==========  ===========================================  =============================================
Try         Before and after                             Cause and fix
==========  ===========================================  =============================================
v1          gate slews up to 349 ps, latency 101 to      18 clock gates drove registers across the whole
            434 ps, 6,879 hold buffers                   core, and one SRAM hung on a ``pclk`` net. Gates
                                                         are split per tap, and each SRAM gets its own
                                                         buffer on the ``clk`` tree.
v2, v3      tap-input slew 70 to 91 ps, routed slew      Too many taps per repeater, and 2.58 kOhm on a
            97 ps at ``clk_south/A``                     105 um leg. Taps per repeater are limited,
                                                         BUFx24 repeaters, two roots, legs of at most
                                                         75 um.
v4          netlist unreadable at sign-off               A net and a cell shared the name ``clk_tap_0``;
                                                         the tap nets were renamed.
v5, v6      298 register clock pins up to 128 ps         A gate stood 40 um from its registers. Gates
            of slew, then none                           are rebuilt beside them.
v6          structure, parasitics and electrical         ``apb_pready`` (tied high) and
            failed; power and IR could not run           ``apb_paddr[1:0]`` (word registers) are listed
                                                         with their reasons. Bracketed scan-input
                                                         buffer names broke the parasitics and are
                                                         renamed. The ECO repairs slew with a 20%
                                                         margin on exact extraction.
v8          SS insertion 425 to 398 ps, skew 95 to       40 taps, a 25 ps balance step, 10 rounds.
            56 ps
==========  ===========================================  =============================================

Why insertion misses 350 ps: the specification's trunk budget assumed about
12 ohm/um for a double-width wire, but the router writes the trunk's rule at
the minimum M6 and M7 width, so the extracted trunk is about 25 ohm/um. Legs
must stay under about 75 um for the 60 ps slew limit, so the far-east taps sit
five repeaters deep, about 240 ps before the tap, and tap balancing on
placement estimates overshot the south and east taps by about 30 ps once
routed.

Review rows
-----------

* R6: every macro input met setup at SS and hold at FF with the derates in
  this run (slack check passes at every corner and mode; the worst hold
  anywhere is +2.5 ps, at egress flops behind ``out_ready``). Macro figures
  rest on typical-only views and are estimates.
* R7: insertion misses its target (398 ps at SS); port registers sit within
  sign-off's bound of the mean arrival (port skew 34 ps), and every port
  budget holds.
* R8: every scan flop (all flops but the eight synchronizer flops) is on one
  of the 16 chains, and the scan shift simulation
  (``make scan-shift``) passes every chain at its traced length.

Not checked in this run: the static drop with a corrected grid (next run), the
record of figures (``runs/signoff.csv`` did not exist).
