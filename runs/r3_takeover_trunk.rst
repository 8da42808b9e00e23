R3: take-over rule, wide clock backbone
=======================================

Run R3 is the layout of the RTL with the requester's take-over rule (design
review row M1), on the outline frozen at the RTL freeze, with a new clock
trunk. It was built with ``make gds`` (8 threads) on commit 4c6dea1 and signed
off in full with ``signoff run signoff/isv.toml --record``, which wrote
``runs/signoff.csv``.

Placement
---------

The take-over rule adds 1,289 cells to synthesis (56,261 against 54,972) and
137 registers, 128 of them for the mask of sessions that may take an entry.
On the default draw of the placer (run R3a, commit 4a7da14) the placed layout
was 122 ps short at SS. Its worst paths ran through the CRC, whose registers
had spread from x = 55 to 175 um, and the tracker's window flops had moved
from the west band to the east one. The tree stage repaired the layout to
+32.8 ps, but global routing priced the long wires at -336 ps, the repair
that followed overflowed (27,603 over, up to 163% in the channel between the
first two hold macros) and the router stopped with GRT-0232.

We read three draws of global placement on the same netlist.

=====  ==============  ========================  ======================
Draw   Slack (ps)      window flops, x (10-90%)  CRC, x (10-90%)
=====  ==============  ========================  ======================
1      -148.3          76 to 219 um              55 to 175 um
2      -238.2          77 to 219 um              55 to 177 um
3      +13.8           73 to 214 um              78 to 137 um
=====  ==============  ========================  ======================

The same three draws on run R2's netlist put the window flops west twice and
east once (+19.8, -7.1 and -47.8 ps), so R2's arrangement was also a matter
of the draw. We tried to hold the tracker west and the digest unit east with
OpenROAD's regions, but they act as fences. Only registers keep their unit's
name, so the unnamed logic of each unit would have had to stand outside its
own region, and global placement stopped with GPL-0301 (the cells outside
the regions needed 296% of the room left to them). R3 takes draw 3. This is a
choice among draws and not a cure, and the arrangement stays a weakness of the
flow.

Clock trunk
-----------

R2's trunk was routed at the minimum width of M6 and M7, which extracts at
about 25 ohm/um, and needed five buffer stages from the pin to the taps in
the northeast (tap inputs at 242 ps). The balance buffers then delayed every
other tap to match, and insertion reached 399 ps. A non-default width of
0.064 um is not routed, since those layers take only the widths of their
width table (0.032 um, then 0.16 um).

We first tried the trunk at 0.16 um on R2's placement. The trials were judged
by ``make clock-check`` on the routed and extracted layout at SS.

============================================  ==========  ================
Trunk                                         Insertion   Worst slew
============================================  ==========  ================
R2: minimum width, five stages                399.1 ps    61.6 ps
every trunk net 0.16 um                       341.3 ps    80.5 ps at a tap
0.16 um only on the roots and the hub         335.9 ps    60.0 ps at a tap
============================================  ==========  ================

The wide wire has about twice the capacitance per um (0.30 against 0.16 fF/um
extracted), so a repeater with a dozen taps on a wide net could not hold the
slew. The backbone (roots and hub) now feeds no taps and is the only wide
part. On R3's placement the tap repeaters needed more work: the repeater for
the southwest corner came back, the band north of the spine moved behind the
spine's first repeater (its taps were padded anyway), and the spine's east
repeater moved to 2.3 legs from the pin, nearer the middle of its taps. Two
SRAM clocks then broke the targets. A digest macro's buffer, fed at a tap
46 um away, saw a 130 ps slew on the trunk's wire, and once fed at a leaf
59 um away the macro was the latest sink at 361 ps. The SRAM buffers now stand
at their leaf, drive the pin over wide wire, and take their input a level up
the tree where the pin is more than 30 um away.

Results
-------

====================================  ======================  ======================
Figure                                R2 (1f43009)            R3 (4c6dea1)
====================================  ======================  ======================
setup slack, func, SS                 +25.8 ps                +51.8 ps
setup slack, func, TT / FF            +233.4 / +305.5 ps      +240.9 / +311.7 ps
setup slack, shift, SS                +952.6 ps               +1009.6 ps
hold slack, FF (func and shift)       +4.5 ps                 +7.6 ps
hold slack, SS / TT                   +17.9 / +12.8 ps        +19.5 / +14.7 ps
clock latency (sign-off's mean), SS   336.9 ps                297.6 ps
clock skew (sign-off's)               52.0 ps                 59.4 ps
port skew                             29.6 ps                 30.5 ps
IR drop, VDD / VSS                    1.30% / 1.29%           1.37% / 1.44%
power, workload                       82.6 mW                 83.7 mW
router violations, DRC                0, 0                    0, 0
cells, synthesized                    54,972                  56,261
placed cells (no fill or taps)        84,736                  87,058
utilization                           64.1%                   65.1%
wire length                           621,871 um              653,927 um
====================================  ======================  ======================

Project checks on R3 (``make check-targets``, 8 threads)
--------------------------------------------------------

====================================  ======================  ===============
Target                                Measured                Limit
====================================  ======================  ===============
clock insertion, clk, SS / FF         346.5 / 208.8 ps        350 ps
clock skew over every sink, SS / FF   54.3 / 41.3 ps          80 ps
clock slew at every tree pin, SS / FF 55.6 / 43.2 ps          60 ps
pclk, SS                              125.1 ps insertion,
                                      5.6 ps skew, 44.7 ps
                                      slew
trunk wire on M6 and M7               95.6% of 1,480 um       95%
SLVT share                            4.4% of 87,058 cells    35%
outline of the core                   223.13 x 159.30 um,     1.4:1
                                      1.401:1
utilization at the floorplan          52.52%                  52% +- 1
====================================  ======================  ===============

The scan shift passes on all 16 chains, and the four-state reset check finds
no unknown control output. Each of these checks failed on its bad input.

Report lines of R3::

  PASS  slack        39 of 39 items passed, 379 s
  PASS  clocks       16 of 16 items passed, 1643 s
  PASS  routing      6 of 6 items passed, 1009 s
  PASS  drc          3 of 3 items passed, 1056 s
          note: the deck ran on 79 of the die's 391 windows; --seed draws others
  PASS  ir           2 of 2 items passed, 1240 s
  PASS  rtl          7 of 7 items passed, 567 s
          note: not a full proof: 96 of 57818 compare points rest on 20000 random cycles (u_digest.u_crc.crc[0], ...)
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS isv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A second full run, ``signoff run signoff/isv.toml`` on commit 2b8a7da (the
same layout, with the overload run's new bench case), compared the figures
with the file that the first one wrote and ended::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS isv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The setup slack is 26 ps above R2's, and the worst VSS drop
moved to a tap buffer of the clock tree in the northeast (10.1 mV). Two of the
sign-off command's notes bear on what was checked: the RTL comparison rests
on random cycles for 96 CRC outputs, and the DRC deck ran on a sample of the
die's windows.
