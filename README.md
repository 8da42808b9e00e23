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

![Routed layout of run R7, with cell density](doc/layout.png)

Release 1.3 is commit ce26023, the layout of run R7. It is release 1.2's design
with 806 spare cells in 41 clusters, so that the block can be mended by
metal-only ECOs on its masks: every standard-cell site lies within 25 um of a
cluster, and each macro has a cluster of twice the gates beside its clock and
enable pins ([doc/spares.png](doc/spares.png), specification section Spare
cells). Its routed database, which `make gds` rebuilds from the release
commit at 8 threads byte for byte, is the start of every ECO on 1.3. The
RTL, pins, outline, constraints and targets are release 1.2's. From a fresh
clone of the release commit, beside the locked files, `make signoff` and
`signoff run signoff/isv.toml --release` both gave SIGNOFF PASS (30 checks
passed each, the lock check and the power goal among them)
([runs/release_1.3.rst](runs/release_1.3.rst)). Release 1.2, the layout of run
R6, stays buildable from commit 7e0e0fb
([runs/release_1.2.rst](runs/release_1.2.rst)), release 1.1 (R5) from
c009147 and release 1.0 (R4) from d28a3c0.

## Targets and results

The RTL was frozen at commit 1f43009 (its RTL is that of 32cc91d), and every
later RTL change cites the report, review row or failing test that needs it.
Two have come since: commit 9675f26, for review row M1 (the requester's take-
over rule, which the bench run `+test=entries` fails without), and commit
dea4128, the SRAM clock gates, for the power report of release 1.1 (each SRAM
clock pin drew 2.15 mW whether the macro was accessed or not). The figures
come from run R7, the layout of commit f4fee5b (the sign-off run with
`--record` was on a663fb8, which adds the views built from it), unless a row
names another run. Runs and their records are in
[runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Message rate | at least 1000 per 1000 cycles | 1000 | R7, bench `+test=workload +seed=1` | met |
| In-order latency | at most 9 cycles | 4 | R7, bench `+test=workload +seed=1` | met |
| Power, TT, bench workload | at most 70.0 mW (release 1.2's goal, at least 10% below release 1.1's 85.7 mW) | 66.4 mW (61.9 mW at SS, 77.1 mW at FF); the spares draw 0.1 uW of it | R7 | met |
| Placed slack, SS, ideal clocks | at least -62 ps (5% of the period) in every draw read | -35.5 ps on the default draw, the only one read | R7, `make place` | met |
| Setup slack, SS, late cells 1.10 | not negative | +178.7 ps (func), +1023.5 ps (shift) | R7 | met |
| Hold slack, FF, capture clock 1.08 late | not negative | +14.2 ps | R7 | met |
| Static IR drop | at most 2.5% per rail | 1.14% VDD, 1.07% VSS | R7 | met |
| DRC, LVS, routing | no violation | 0, pass, 0 | R7 | met |
| Die area | at most 37,300 um2 | 37,215 um2 (227.45 x 163.62 um) | R7 | met |
| Clock insertion, both extractions | at most 350 ps | 334.7 / 334.1 ps at SS, 253.6 / 249.1 ps at TT, 224.6 / 217.0 ps at FF (sign-off's / layout tool's) | R7, `make check-targets` | met |
| Clock skew over every sink, both extractions | at most 80 ps | 60.6 / 59.6 ps at SS, 56.9 / 52.2 ps at TT, 60.3 / 52.7 ps at FF | R7, `make check-targets` | met |
| Clock slew at every tree pin, both extractions | at most 60 ps | 54.4 / 52.8 ps at SS, 48.9 / 47.8 ps at TT, 48.3 / 46.9 ps at FF | R7, `make check-targets` | met |
| Trunk wire on M6 and M7 | at least 95% | 98.6% of 1,678.4 um | R7, `make check-targets` | met |
| SLVT share | at most 35% of cells | 9.1% | R7, `make check-targets` | met |
| Outline and starting utilization | 1.4:1 at 52% | 223.13 x 159.30 um core (1.401:1), 52.54% | R7 | met |
| Spare cells | about 1% of the placed cells, every standard-cell site within about 25 um of a cluster | 806 in 41 clusters (1.06% of the 76,347 other cells placed); farthest site 23.74 um from a cluster's centre | R7, `make check-floorplan`, `check-targets` | met |
| Scan shift through every chain | all 16 chains | 16 of 16, the 51 spare flops off them | R7, `make scan-shift` | met |
| No unknown control output after reset | none | none | R7, `make reset-x` | met |
| Coverage, lines and branches | 90% each | 99.3%, 99.0% | R7 | met |
| Mutants caught, all and control | 85%, 70% | 96.7%, 95.0% | R7 | met |
| Hand-off views | built and checked | LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, derates; every port's model within 1.05 ps of flat timing | R7, `make views check-views` | met |
| Record paths | the ten worst setup (SS) and hold (FF) paths within 1 ps of sign-off's slack | all twenty within 0.05 ps | R7, `make slack-match` | met |
| Cells | about 50,000 placed (planned) | 55,949 synthesized, 90,320 routed, and the 806 spares | R7 | planned size corrected |
| `RESEND_ENTRIES` | 8 to 32, nearest the planned size | 8 | P1, P2 | set |

Against release 1.2, setup gained 56.1 ps (+178.7 ps: R6's worst path, from
`out_ready` into the egress registers, is no longer among the ten worst)
and hold 0.1 ps. The other rows with a margin lost some, and run record R7
gives each with its reason. The clock insertion at SS is 334.7 ps where it
was 328.0 ps, and the skew at SS 60.6 ps where it was 45.7 ps (TT and FF
moved the same way by less): the tree builder's trees below the taps change
with any change of the database, and the spares, though they have no clock,
changed four taps' trees. In the trials the insertion at SS ranged from
334.7 to 344.8 ps and the skew from 52.9 to 71.0 ps. A correction of the
tap balance for the south branch, whose taps the routed wires make 10 ps
later than the other taps against their estimate, took the insertion from
344.8 to 334.7 ps. The skew's earliest registers hang below one tap (tap
7), 15 ps before that tap's mean, and the tap stays 35.3 ps earlier than the
latest one, just inside the 36 ps at which the ECO gives a tap another
balance buffer. Both rows meet their targets (350 ps and 80 ps) with 15.3
and 19.4 ps to spare. The clock slew lost 0.1 to 0.3 ps (at SS on the same pin as R6's),
the power at TT rose by 0.11 mW (none of it the spares', whose leakage is
0.1 uW), the static drop by 0.001 points and the SLVT share from 7.2% to
9.1%, as the repairs after the new trees took 1,753 more cells to SLVT. The
clock figures are the project's own (`make check-targets`), which reads both
extractions of the routed wires, sign-off's (OpenROAD's, from the DEF) and
the layout tool's, and fails where either is over. The power breakdown by
unit, kind and cause is `make power-breakdown`, from sign-off's power check
(run record R6 for its method).

## What is closed and what is open

The design is signed off and released as 1.3. The sign-off command gives
SIGNOFF PASS on the layout of run R7 with `--record` on commit a663fb8,
which wrote runs/signoff.csv (29 checks passed, the lock check and the power
goal among them), and from a fresh clone of the release commit ce26023 in
`make signoff` and with `--release` (30 checks passed each). The project's own target
checks (the clock on both extractions, with every SRAM clock pin as a sink,
and the spares on the final layout), the floorplan checks with the spares,
the scan shift and reset checks, the routed netlist's equivalence, the
record tables' match with sign-off's slack, the power breakdown and the
views' checks pass on it, each also failing on its bad input, so nothing
stands in a pending list.

Closed in 1.3: the layout carries spare cells for metal-only ECOs (806 in
41 clusters, every standard-cell site within 23.74 um of a cluster), added
after detailed placement, tied, held out of the chains and every repair, and
checked on the placed and the final layout; the tap balance allows for the
south branch's routed delay. Closed in 1.2: the SRAMs are clocked only in
the cycles that access them (19.4 mW); the power is broken down by unit,
kind and cause; every pin stays where release 1.1 put it.

These points are open or weak, and none of them is hidden by a waiver:

- The DRC deck samples 79 of the die's 391 windows a run. On release 1.3's
  layout the default draw and 13 further seeds read 329 windows, with no
  violation (run record R7, section DRC); the other 62, 53 of them more than
  half over an SRAM, have not been read on it.
- The SRAM clock gates have no test control, so a scan shift clocks and
  writes the macros whenever the shifting flops raise their enables (review
  row L5). The spares of release 1.3 are there for the metal-only ECO that
  holds them off while `scan_en` is high; it is not made yet.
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
  and have no test enable.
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
- The RTL frees a run's hold slots two cycles after the accept, where the
  pipeline model frees them in stage T. The specification states the RTL's
  behaviour, and the bench run `+test=overload` shows the no-slot drop right
  behind such an accept and its repeated request. The models document's own
  trace of it is not built as a bench test.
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
| `bash .ci/run` | the test command: sign-off of the sources and bench, the flow through placement, the floorplan checks, equivalence and the early sign-off |
| `make place` | synthesis, floorplan, scan swap, power grid, placement, stitching, detailed placement, spare cells |
| `make gds` | the flow on to the clock tree, routing, fill, ECO and GDS |
| `make signoff` | the project's own target checks, the scan shift and reset checks, the routed netlist's equivalence, the record tables, the hand-off views with their checks, the full sign-off and the power breakdown |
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