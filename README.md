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

![Routed layout of run R6, with cell density](doc/layout.png)

Release 1.2 is commit 7e0e0fb, the layout of run R6. It clocks each SRAM
only in the cycles that access it, which takes the block from 85.7 mW to
66.3 mW at the typical corner on the bench's workload (-22.6%, or -31.5% of
the power that is the design's own), with the outline, the pins, the
function and every target of release 1.1 kept. From a fresh clone of it,
beside the locked files, `make signoff` and `signoff run signoff/isv.toml
--release` both gave SIGNOFF PASS (30 checks passed each, the lock check and
the power goal among them), and the views were built and checked in the same
run ([runs/release_1.2.rst](runs/release_1.2.rst)). Release 1.1,
the layout of run R5, stays buildable from commit c009147
([runs/release_1.1.rst](runs/release_1.1.rst)), and release 1.0, the layout
of run R4, from commit d28a3c0 ([runs/release_1.0.rst](runs/release_1.0.rst)).

## Targets and results

The RTL was frozen at commit 1f43009 (its RTL is that of 32cc91d), and every
later RTL change cites the report, review row or failing test that needs it.
Two have come since: commit 9675f26, for review row M1 (the requester's take-
over rule, which the bench run `+test=entries` fails without), and commit
dea4128, the SRAM clock gates, for the power report of release 1.1 (each SRAM
clock pin drew 2.15 mW whether the macro was accessed or not). The figures
come from run R6, the layout of commit f9c5a30 (the sign-off run with
`--record` was on f60e75d, which adds the views built from it), unless a row
names another run. Runs and their records are in
[runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Message rate | at least 1000 per 1000 cycles | 1000 | R6, bench `+test=workload +seed=1` | met |
| In-order latency | at most 9 cycles | 4 | R6, bench `+test=workload +seed=1` | met |
| Power, TT, bench workload | at most 70.0 mW (release 1.2's goal, at least 10% below release 1.1's 85.7 mW) | 66.3 mW (61.6 mW at SS, 77.0 mW at FF) | R6 | met |
| Placed slack, SS, ideal clocks | at least -62 ps (5% of the period) in every draw read | -35.5 ps on the default draw, the only one read | R6, `make place` | met |
| Setup slack, SS, late cells 1.10 | not negative | +122.6 ps (func), +1021.7 ps (shift) | R6 | met |
| Hold slack, FF, capture clock 1.08 late | not negative | +14.1 ps | R6 | met |
| Static IR drop | at most 2.5% per rail | 1.14% VDD, 1.06% VSS | R6 | met |
| DRC, LVS, routing | no violation | 0, pass, 0 | R6 | met |
| Die area | at most 37,300 um2 | 37,215 um2 (227.45 x 163.62 um) | R6 | met |
| Clock insertion, both extractions | at most 350 ps | 328.0 / 328.4 ps at SS, 251.9 / 250.1 ps at TT, 223.2 / 221.3 ps at FF (sign-off's / layout tool's) | R6, `make check-targets` | met |
| Clock skew over every sink, both extractions | at most 80 ps | 45.7 / 45.5 ps at SS, 50.1 / 48.0 ps at TT, 55.0 / 53.0 ps at FF | R6, `make check-targets` | met |
| Clock slew at every tree pin, both extractions | at most 60 ps | 54.3 / 52.6 ps at SS, 48.8 / 47.5 ps at TT, 48.0 / 46.5 ps at FF | R6, `make check-targets` | met |
| Trunk wire on M6 and M7 | at least 95% | 98.0% of 1,675.5 um | R6, `make check-targets` | met |
| SLVT share | at most 35% of cells | 7.2% | R6, `make check-targets` | met |
| Outline and starting utilization | 1.4:1 at 52% | 223.13 x 159.30 um core (1.401:1), 52.54% | R6 | met |
| Scan shift through every chain | all 16 chains | 16 of 16 | R6, `make scan-shift` | met |
| No unknown control output after reset | none | none | R6, `make reset-x` | met |
| Coverage, lines and branches | 90% each | 99.3%, 99.0% | R6 | met |
| Mutants caught, all and control | 85%, 70% | 96.7%, 95.0% | R6 | met |
| Hand-off views | built and checked | LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, derates; every port's model within 1.07 ps of flat timing | R6, `make views check-views` | met |
| Record paths | the ten worst setup (SS) and hold (FF) paths within 1 ps of sign-off's slack | all twenty within 0.05 ps | R6, `make slack-match` | met |
| Cells | about 50,000 placed (planned) | 55,949 synthesized, 90,320 routed | R6 | planned size corrected |
| `RESEND_ENTRIES` | 8 to 32, nearest the planned size | 8 | P1, P2 | set |

Against release 1.1, setup, hold and the clock's insertion and skew at SS
kept or gained margin. Three figures lost some, and run record R6 says why
each is worth it: the clock slew at SS is 54.3 ps where it was 52.6 ps (the
taps in the northeast lie up to 80 um from their repeater with release 1.1's
pins, which the chip's floorplan depends on), the insertion at FF is 1.2 ps
later, and the shift mode's setup 2.1 ps lower. The placed slack with ideal
clocks fell from +30.7 ps to -35.5 ps, within its limit, and the repairs
after the clock tree close it to +122.6 ps. The clock figures are the
project's own (`make check-targets`), which reads both extractions of the
routed wires, sign-off's (OpenROAD's, from the DEF) and the layout tool's,
and fails where either is over. The power breakdown by unit, kind and cause
is `make power-breakdown`, from sign-off's power check (run record R6).

## What is closed and what is open

The design is signed off and released as 1.2. The sign-off command gives
SIGNOFF PASS on the layout of run R6 with `--record` on commit f60e75d,
which wrote runs/signoff.csv (29 checks passed, the lock check and the power
goal among them), and from a fresh clone of the release commit 7e0e0fb in
`make signoff` and with `--release` (30 checks passed each). The
project's own target checks (the clock on both extractions, with every SRAM
clock pin as a sink), the scan shift and reset checks, the routed netlist's
equivalence, the record tables' match with sign-off's slack, the power
breakdown and the views' checks pass on it, each also failing on its bad
input, so nothing stands in a pending list.

Closed in 1.2: the SRAMs are clocked only in the cycles that access them
(19.4 mW); the power is broken down by unit, kind and cause; every pin stays
where release 1.1 put it; the views' scripts and the ECO read the parasitics
again after the constraints, which release 1.1 listed as open.

These points are open or weak, and none of them is hidden by a waiver:

- The DRC deck samples 79 of the die's 391 windows a run. Release 1.2's
  layout has been read on the default draw's 79 windows, with no violation;
  the other 312 have not been read on it. On release 1.1's layout nine seeds
  read 299 windows (run record R5, section DRC on every window).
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
| `make place` | synthesis, floorplan, scan swap, power grid, placement, stitching, detailed placement |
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