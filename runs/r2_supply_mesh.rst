R2: denser supply mesh, and the sign-off figures on record
==========================================================

Run R1 missed the static drop on VDD: 3.48% (24.4 mV) at the tracker RAM,
against 2.5%. The drop map showed the whole core already 15 to 17 mV down,
with the table RAMs adding 5 to 6 mV on top, so the cause was the mesh rather
than the RAMs. M8 and M9 had 1.6 um straps every 25 um, about 6% of each layer
for each net, and at about 0.4 ohm a square the straps lose 0.25 ohm per um
while each VDD bump feeds about 8 mA. No M7 strap crosses the table RAMs, so
their current also ran up to 13 um along M7.

Commit 1f43009 repeats both layers every 6.25 um, with the straps under the
bump columns where they were, so every bump still sits on a strap of its own
net and no feed point moved. The layout was rebuilt with ``make gds`` (8
threads) and signed off in full with ``signoff run signoff/isv.toml --record``,
which wrote ``runs/signoff.csv``.

====================================  ======================  ======================
Figure                                R1 (4d23497)            R2 (1f43009)
====================================  ======================  ======================
IR drop, VDD                          3.48% (24.4 mV)         1.30% (9.08 mV)
IR drop, VSS                          2.31% (16.2 mV)         1.29% (9.01 mV)
power, workload                       82.67 mW                82.56 mW
setup slack, func, SS                 +79.4 ps                +25.8 ps
setup slack, func, TT / FF            +243.1 / +313.0 ps      +233.4 / +305.5 ps
setup slack, shift, SS                +948.9 ps               +952.6 ps
hold slack, FF (func and shift)       +2.5 ps                 +4.5 ps
clock latency (sign-off's mean), SS   334.5 ps                336.9 ps
clock skew (sign-off's)               56.4 ps                 52.0 ps
port skew                             34.1 ps                 29.6 ps
router violations, DRC                0, 0                    0, 0
DRC markers in stock rules            48,725                  72,522
placed cells (no fill or taps)        85,814                  84,736
utilization                           64.1%                   64.1%
wire length                           618,642 um              621,871 um
====================================  ======================  ======================

Report lines of R2::

  PASS  slack        39 of 39 items passed, 443 s
  PASS  electrical   13 of 13 items passed, 438 s
  PASS  clocks       16 of 16 items passed, 1748 s
  PASS  routing      6 of 6 items passed, 1782 s
  PASS  drc          3 of 3 items passed, 1946 s
  FAIL  ir           2 of 3 items passed, 1924 s
          fail pending/drop/VDD: nothing fails under the pending row isv:ir:drop/VDD: remove the row
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row isv:record: remove the row
          note: 16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL isv (not signed off): 27 passed; failed: ir, record

Both failures were pending rows under which nothing failed any more, and the
rows were removed. A second full run on the same layout, with only the
project's own rows left in the pending list, ended::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS isv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 54 ps of setup slack that R2 lost come from the tree and routing, which
the new grid steered differently; placement was identical, and a rerun of the
tree stage on the same input gave the same figures. The worst path at SS now
ends at ``u_digest.u_crc.pad_1[5]``. The extra stock DRC markers are the rule
on V7 cuts under M8, with four times as many V7 arrays; the deck judges none
of them, and M8, M9 and V8 show no marker.

Project checks on R2 (``make check-targets``)
---------------------------------------------

====================================  ======================  ===============
Target                                Measured                Limit
====================================  ======================  ===============
clock insertion, clk, SS              399.1 ps                350 ps (miss)
clock insertion, clk, FF              238.9 ps                350 ps
clock skew over every sink, SS / FF   52.1 / 42.5 ps          80 ps
clock slew at every tree pin, SS      61.6 ps at              60 ps (miss)
                                      clk_tap_21/A
clock slew at every tree pin, FF      52.5 ps                 60 ps
pclk, SS                              160.4 ps insertion,
                                      8.4 ps skew, 49.2 ps
                                      slew
trunk wire on M6 and M7               98.7% of 1,426 um       95%
SLVT share                            4.2% of 84,736 cells    35%
outline, starting utilization         1.401:1, 52.01%         1.4:1, 52%
====================================  ======================  ===============

The tap input ``clk_tap_21/A`` went 1.6 ps over the slew limit with the new
routing. It is the one tree pin over the limit; a stronger driver on that
trunk leg in the ECO stage is the next fix. Insertion still misses for the
reason given in R1.

Not checked in R2: nothing of the sign-off was left out; the scan shift and
reset checks ran on the placed netlist of the same commit (``make signoff``
runs them).
