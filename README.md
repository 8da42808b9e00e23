# Macaque-ISV

Macaque-ISV is the inbound session sequence validator of our exchange gateway
chip. It takes one order-entry message per cycle from the TCP offload engine,
checks each message's sequence number against its session's expected number,
and passes valid messages on in order. Early messages wait in a hold buffer
until the gap in front of them fills, and the block asks the host once for each
gap on a tagged request/acknowledge port. Possible-duplicate resends are
checked against a CRC-32C digest of the original. It serves 128 sessions and is
implemented flat on ASAP7 at 800 MHz under the long-life derates, with ten SRAM
macros.

![Routed layout of run R8 (ECO 1 on R7), with cell density](doc/layout.png)

Release 1.4 is ECO 1 on release 1.3, the layout of run R8: a metal-only
change that holds the SRAM clocks off while `scan_en` is high, so that the
macros keep their words through a scan shift (specification, section SRAM
clocks in test). Each of the 12 SRAM clock gates takes its enable through a
spare AND2 with `scan_en` inverted by a spare inverter, ahead of its latch:
19 of the 806 spares, 54 nets routed again on M2 to M5, no cell added,
removed, moved or resized, and V5 to M9 (the clock trunk and the supply
mesh) unchanged. The RTL, macro-model and bench changes are patches in
`eco/eco1`, which `make ECO=eco1` applies to a copy, so release 1.3's
sources are untouched and `make gds` still rebuilds its routed database, the
ECO's start, byte for byte. `make signoff` builds both and signs off both
configurations, `signoff/isv.toml` (release 1.3) and `signoff/isv_eco1.toml`
(the ECO). The release commit is b9e9a7c, whose design, flow and check files
are those of 18b3c8d. Release 1.4 is not signed off, because one of the
project's own checks, the record paths' match with sign-off on ECO 1's
layout, fails. `make signoff` therefore ends with an error, and the miss
stands in `signoff/pending` (section What is closed and what is open). From
fresh clones of b9e9a7c and of 589413a, which adds the pending row, beside
the locked files, the sign-off command gave SIGNOFF PASS on both
configurations, in `make signoff` (30 and 31 checks passed, the frozen check
and the ECO's goals among the 31) and with `--release` (30 and 31 checks
passed) ([runs/release_1.4.rst](runs/release_1.4.rst)). It reads only its
own keys in the pending list, so the project's row leaves its verdicts
unchanged. Release 1.3 (run R7) stays buildable from commit ce26023
([runs/release_1.3.rst](runs/release_1.3.rst)), release 1.2 (R6) from
7e0e0fb, release 1.1 (R5) from c009147 and release 1.0 (R4) from d28a3c0.

## Targets and results

The RTL was frozen at commit 1f43009 (its RTL is that of 32cc91d), and every
later RTL change cites the report, review row or failing test that needs it.
Three have come since: commit 9675f26, for review row M1 (the requester's
take-over rule, which the bench run `+test=entries` fails without), commit
dea4128, the SRAM clock gates, for the power report of release 1.1, and ECO
1 (`eco/eco1/rtl.patch`), for review row L5. The figures come from run R8,
ECO 1's layout built by `make ECO=eco1` from R7's routed database (the
release commit b9e9a7c rebuilds it exactly, as 18b3c8d did), and its sign-off with
`--record` on c0e22bf, which wrote the `isv_eco1` rows of runs/signoff.csv,
unless a row names another run. Runs and their records are in
[runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Message rate | at least 1000 per 1000 cycles | 1000 | R8, bench `+test=workload +seed=1` | met |
| In-order latency | at most 9 cycles | 4 | R8, bench `+test=workload +seed=1` | met |
| Power, TT, bench workload | at most 70.0 mW (release 1.2's goal, at least 10% below release 1.1's 85.7 mW) | 66.4 mW (R7: 61.9 mW at SS, 77.1 mW at FF); the ECO adds 0.7 uW | R8 | met |
| Placed slack, SS, ideal clocks | at least -62 ps (5% of the period) in every draw read | -35.5 ps on the default draw, the only one read | R7 (R8 keeps its placement) | met |
| Setup slack, SS, late cells 1.10 | not negative | +159.8 ps (func, R7 +178.7), +1023.5 ps (shift) | R8 | met, 18.9 ps below R7 |
| Hold slack, FF, capture clock 1.08 late | not negative | +14.2 ps | R8 | met |
| Static IR drop | at most 2.5% per rail | 1.14% VDD, 1.07% VSS | R8 (VDD), R7 (VSS) | met |
| DRC, LVS, routing | no violation | 0, pass, 0 | R8 | met |
| Die area | at most 37,300 um2 | 37,215 um2 (227.45 x 163.62 um) | R8 | met |
| Clock insertion, both extractions | at most 350 ps | 334.7 / 334.1 ps at SS, 253.6 / 249.1 ps at TT, 224.6 / 217.0 ps at FF (sign-off's / layout tool's), R7's to 0.1 ps | R8, `make ECO=eco1 check-targets` | met |
| Clock skew over every sink, both extractions | at most 80 ps | 60.6 / 59.6 ps at SS, 56.9 / 52.2 ps at TT, 60.3 / 52.7 ps at FF | R8, `check-targets` | met |
| Clock slew at every tree pin, both extractions | at most 60 ps | 54.4 / 52.8 ps at SS, 48.9 / 47.8 ps at TT, 48.3 / 46.9 ps at FF | R8, `check-targets` | met |
| Trunk wire on M6 and M7 | at least 95% | 98.6% of 1,678.4 um | R8, `check-targets` | met |
| SLVT share | at most 35% of cells | 9.1% | R8, `check-targets` | met |
| Outline and starting utilization | 1.4:1 at 52% | 223.13 x 159.30 um core (1.401:1), 52.54% | R7 | met |
| Spare cells | about 1% of the placed cells, every standard-cell site within about 25 um of a cluster | 806 in 41 clusters; 19 used by ECO 1, the other 787 tied as placed; farthest site 23.74 um from a cluster's centre | R8, `check-targets` | met |
| Scan shift through every chain | all 16 chains | 16 of 16 on the routed netlist, the 51 spare flops off them | R8, `make ECO=eco1 eco-shift` | met |
| SRAM clocks during scan shift | no rising edge at any SRAM clock pin while `scan_en` is high, every word kept | 0 edges at 12 of 12 pins, 2,304 of 2,304 words kept (gate level); 0 edges, 0 words changed (bench `+test=scan_hold`) | R8, `eco-shift`, `eco-bench` | met |
| `scan_en` into the SRAM clock gates, shift mode | not negative | setup met at SS (borrowing up to 202 ps of 4,963 ps) and FF (+375.5 ps), gating +4,611 ps, hold +199.8 ps at SS and +84.2 ps at FF | R8, `make ECO=eco1 eco-scan-en` | met |
| No unknown control output after reset | none | none | R7, `make reset-x` | met |
| Coverage, lines and branches | 90% each | 99.3%, 99.0% | R8 | met |
| Mutants caught, all and control | 85%, 70% | 96.7%, 95.0% | R8 | met |
| Hand-off views | built and checked | LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, derates; every port's model within 1.05 ps of flat timing | R8, `make ECO=eco1 views check-views` | met |
| Record paths | the ten worst setup (SS) and hold (FF) paths within 1 ps of sign-off's slack | hold: 10 of 10 within 0.05 ps; setup: 6 of 10 within 0.05 ps, and the 4 paths into SRAM clock-gate latches, the worst among them, have no row in sign-off's table of end points | R8, `make ECO=eco1 slack-match` | not met, in `signoff/pending` |
| ECO 1 | spares only: no cell added, removed, moved or resized; M6 to M9 unchanged | 0 added, 0 removed, 0 moved, 0 resized; 54 nets routed again; V5 to V8 and M6 to M9 unchanged | R8, sign-off's frozen check | met |
| Cells | about 50,000 placed (planned) | 56,525 synthesized from the patched RTL, 90,320 routed, and the 806 spares | R8 | planned size corrected |
| `RESEND_ENTRIES` | 8 to 32, nearest the planned size | 8 | P1, P2 | set |

Against release 1.3, every figure but one is R7's or within 0.1 ps, 0.05
points or 1 uW: the ECO adds two gates ahead of each SRAM clock gate's latch
and 91 um of wire on M2 to M5. The exception is the setup slack at SS, which
fell from +178.7 to +159.8 ps. The worst path is now the tracker RAM's read
enable, from `u_ingress.i_valid`, which reaches its clock gate's latch
through the spare AND2 43.3 ps later than before (46.8 ps for the AND2,
whose input comes slowly down 17 um of wire). The slack of a latch counts
to its opening edge: the path has the latch's open phase still to go before
anything fails. A metal-only ECO cannot resize or move a cell to win it
back; two other spare placements or tap points were considered and not
tried (run record R8). The clock figures are the project's own (`make check-targets`),
which reads both extractions of the routed wires, sign-off's (OpenROAD's,
from the DEF) and the layout tool's, and fails where either is over. The
power breakdown by unit, kind and cause is `make power-breakdown`, from
sign-off's power check (run record R6 for its method).

## What is closed and what is open

Release 1.4 is ECO 1 on release 1.3, and it is not signed off while
`signoff/pending` holds its one row, `isv_eco1-slack-match`. On ECO 1's
layout `make ECO=eco1 slack-match` fails, so `make signoff` ends with an
error. Four of the ten worst setup paths at SS, the worst among them
(+159.8 ps, at the tracker RAM's read clock gate), end at the D pins of
SRAM clock-gate latches, and sign-off's table of end points has no row for
them. The other six setup paths and all ten hold paths lie within 0.05 ps
of sign-off's slack. The check has not been changed.

The sign-off command gives SIGNOFF PASS on release 1.3's layout and on ECO
1's, from fresh clones of the release commit b9e9a7c and of 589413a, both in
`make signoff` and with `--release` (runs/release_1.4.rst). Every other own
check of `make signoff` passes on both layouts, each also failing on its bad
input: on release 1.3's the target, floorplan, scan shift, reset,
equivalence, record-table, record-path, power-breakdown and view checks; on
the ECO's the same target, equivalence, record-table, power-breakdown and
view checks, the ECO's change list, the `scan_en` timing into the SRAM clock
gates, the bench run `scan_hold` with its mutant and the gate-level shift
with its two bad netlists.

Closed in 1.4: the SRAM clocks are held off while `scan_en` is high, with 19
spares and metal alone, and the macros keep their words through a scan shift
(review rows L5, E1 to E3); the sign-off DRC deck has read all 21 windows
that the ECO changed, over the default draw and 27 seeds, with no
violation. Closed in 1.3: the layout carries spare cells
for metal-only ECOs (806 in 41 clusters, every standard-cell site within
23.74 um of a cluster). Closed in 1.2: the SRAMs are clocked only in the
cycles that access them (19.4 mW); the power is broken down by unit, kind and
cause; every pin stays where release 1.1 put it.

These points are open or weak, and none of them is hidden by a waiver:

- The record paths' match on ECO 1's layout, the pending row above.
- Setup at SS is 18.9 ps below release 1.3's (+159.8 against +178.7 ps), at
  the tracker RAM's read clock gate, whose enable now passes the ECO's AND2
  (section Targets and results), so the ECO's target of giving nothing
  back is not met for setup. It is the slack to the latch's opening edge;
  a metal-only change cannot resize or move a cell. Trial R8a (branch
  `trial-r8a`, run record R8) reads the enable ahead of its last buffer:
  SIGNOFF PASS in a scratch build with setup +178.68 ps, R7's figure, but
  not yet released (no fresh clone, `--release`, own ECO checks or DRC
  seeds for it).
- The DRC deck samples 79 of the die's 391 windows a run. On release 1.3's
  layout 329 windows were read; on the ECO's, 348 over the default draw and
  27 seeds, every one that the ECO changed among them (run record R8,
  section DRC). The 43 windows that no seed read on the ECO's layout, 41 of
  them more than half over an SRAM, have not been checked against the deck.
- The ECO's tests shift with `scan_en` changing while `clk` is low only, and
  the gate-level shift runs without delays, so a glitch through the spare
  AND2 and the latch is not simulated; the timing check covers it.
  The timer infers no gating check at the pointer and tracker RAMs' write
  clock ANDs in the `scan_en` check, whose latches' paths arrive before the
  latches open.
- The bench run `scan_hold` stalls the core within a few cycles of each
  `scan_en` window (the macros are frozen), so the digest and pointer-write
  enables rise only 8 to 11 times over its eight windows; the bench's output
  assertions are off inside the windows, and the core is reset before
  `scan_en` falls.
- The clock insertion and skew at SS lost 6.7 and 14.9 ps of margin against
  release 1.2 (section Targets and results): the tree builder's trees below
  the taps change with any change of the database.
- Registers clocked while they hold (up to 2.6 mW), clock gates that cost
  more than they save (under 0.8 mW) and cells larger than their slack needs
  were broken down but not worked on (run record R6, section Fixes).
- The layout tool's timer reads setup up to 10.5 ps below sign-off's on the
  same parasitics (multi-input AO cells). The flow's repairs use it, which
  errs on the safe side; the record tables are timed by OpenROAD.
- The kit's ICG cell in the RTL stops sign-off's coverage and mutant checks,
  which read the RTL without kit cells, though its bench and gate
  simulations model it. The SRAM clock gates are therefore written in the
  RTL as a latch and an AND gate, which synthesis maps to DLLx1 and AND2,
  and take ``scan_en`` through the ECO's gate ahead of the latch.
- The placement holds only the egress unit in a region, during global
  placement. The other units take their bands from their pins and macros, and
  the three draws read put each in the same band (run R4). The plan places the
  window flops in the middle band, since the west band has no room for them
  beside the units that its pins and RAMs hold there.
- The macro paths rest on typical timing views only, derated by 10%.
- The sign-off's RTL-to-layout comparison rests on 20,000 random cycles for 96
  of its 57,830 compare points, the CRC outputs. `make equivalence-final`
  proves the routed netlist equal to the RTL in full through the synthesized
  netlist, those registers included.
- The stash record's oldest entry can never be needed (review row W1), so
  mutant 97 survives, and mutant 5 changes nothing at the ports.
- The RTL frees a run's hold slots one at each release step, and each slot
  can be allocated two cycles after its own step, where the pipeline model
  frees them all in stage T. The specification states the RTL's behaviour,
  and the bench run `+test=overload` shows the no-slot drop right behind such
  an accept and its repeated request. The models document's own trace of it
  is not built as a bench test.
- The Murphi models were written alongside the RTL, not before it.
- The gap-tracking window is kept in flops, not in the tracker RAM as the
  requirements place it. Its 52 bits a session do not fit beside the expected
  number and the digest stash, and a RAM of its own would put its read into the
  window-advance loop. The flops and their logic take 12,329 cells and 2,812
  um2, 29% of the synthesized cell area of run R3 (specification, section
  Memories and state, Window in flops; review row S6).

Closed: the specification, interface and review table; the RTL, with the
requester's take-over rule and the SRAM clock gates; the reference model and
the self-checking bench (ten runs, all passing, with the model's
counterexamples M1 and M2 as bench tests) with its assertions, coverage and
mutants; the Murphi models (`make model`, outside CI); constraints by mode;
the flow from synthesis to GDS with its floorplan, scan, clock and target
checks; equivalence of the placed and the routed netlist with the RTL; the
scan shift through every chain and the four-state reset check; the power
breakdown; the hand-off views and their checks, and the integration notes.

## Using it

The project needs the sign-off command `signoff`, OpenROAD, KLayout, Verilator,
Python 3 and the tools listed in [tools/README.rst](tools/README.rst), which
also says which tool runs each step.

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: sign-off of the sources and bench and of ECO 1's patched copy, the flow through placement, the floorplan checks, equivalence and the early sign-off |
| `make place` | synthesis, floorplan, scan swap, power grid, placement, stitching, detailed placement, spare cells |
| `make gds` | the flow on to the clock tree, routing, fill, ECO and GDS |
| `make signoff` | release 1.3's checks and sign-off (the project's own target checks, the scan shift and reset checks, the routed netlist's equivalence, the record tables, the hand-off views with their checks, the full sign-off and the power breakdown), then ECO 1's (`make ECO=eco1 eco-signoff`) |
| `make ECO=eco1 eco-layout` | ECO 1 on release 1.3's routed database, in `build/eco1`: the patched sources and their synthesis, the connections, the wire cuts, the routing with every other net held, the final database; `gds`, `views` and the other targets work on it with `ECO=eco1` |
| `make ECO=eco1 eco-signoff` | ECO 1's change list, target, `scan_en` timing, bench, shift, equivalence, record-table and view checks, its sign-off (`signoff/isv_eco1.toml`) and power breakdown |
| `make views` | the hand-off views in `build/views`; `make views-commit` copies the LEF and the Liberty models into `views/` |
| `make check-views` | the views' reading, pin and timing-model checks (`check-views-negative` for the damaged ones) |
| `make equivalence` | the placed netlist against the RTL |
| `make equivalence-final` | the routed netlist against the RTL |
| `make path-tables` | the worst setup and hold paths of a layout, for the run records, timed as sign-off times them |
| `make slack-match` | the record's paths against sign-off's own slack, after a sign-off run |
| `make power-breakdown` | the workload's power by unit, kind and cause, from the sign-off run's power check |
| `make wire-rc` | resistance and capacitance per um of two clock nets on both extractions, against the hand calculation |
| `make unit-picture` | the placement by unit, with the numbers behind it |
| `make picture` | the layout picture |
| `make spare-picture` | the picture of the spare cells (doc/spares.png) |
| `make early` | `signoff run --early` on the placed DEF |
| `make model` | the Murphi models of the ordering and resend rules (not in CI; needs Debian's `rumur`) |

Make `build/` a link to a folder outside the checkout (for example under
/var/cache) before the first run.

## Documents

- [Specification](doc/specification.rst)
- [Interface](doc/interface.rst)
- [Integration notes](doc/integration.rst), with the hand-off views
- [Design review](doc/design_review.rst)
- [Models](doc/models.rst)