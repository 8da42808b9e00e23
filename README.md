# Macaque-ISV

Macaque-ISV is the inbound session sequence validator of our exchange gateway
chip. It takes one order-entry message per cycle from the TCP offload engine,
checks each message's sequence number against its session's expected number,
and passes valid messages on in order. Early messages wait in a hold buffer
until the gap in front of them fills, and the block asks the host once for each
gap on a tagged request/acknowledge port. Possible-duplicate resends are checked
against a CRC-32C digest of the original. It serves 128 sessions and is
implemented flat on ASAP7 at 800 MHz under the long-life derates, with ten SRAM
macros.

![Routed layout of run R3, with cell density](doc/layout.png)

## Targets and results

The RTL was frozen at commit 1f43009 (its RTL is that of 32cc91d), and every
later RTL change cites the report, review row or failing test that needs it.
One has come since, commit 9675f26, for review row M1 (the requester's
take-over rule, which the new bench run `+test=entries` fails without). The
figures come from run R3 on commit 4c6dea1 unless a row names another run.
Runs and their records are in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Message rate | at least 1000 per 1000 cycles | 1000 | R3, bench `+test=workload +seed=1` | met |
| In-order latency | at most 9 cycles | 4 | R3, bench `+test=workload +seed=1` | met |
| Placed slack, SS, ideal clocks | at least -62 ps (5% of the period) | -20.7 ps | R3, `make place` | met |
| Setup slack, SS, late cells 1.10 | not negative | +51.8 ps (func), +1009.6 ps (shift) | R3 | met |
| Hold slack, FF, capture clock 1.08 late | not negative | +7.6 ps | R3 | met |
| Static IR drop | at most 2.5% per rail | 1.37% VDD, 1.44% VSS | R3 | met |
| DRC, LVS, routing | no violation | 0, pass, 0 | R3 | met |
| Clock insertion | at most 350 ps | 346.5 ps at SS, 208.8 ps at FF | R3, `make check-targets` | met |
| Clock skew over every sink | at most 80 ps | 54.3 ps at SS, 41.3 ps at FF | R3, `make check-targets` | met |
| Clock slew at every tree pin | at most 60 ps | 55.6 ps at SS, 43.2 ps at FF | R3, `make check-targets` | met |
| Trunk wire on M6 and M7 | at least 95% | 95.6% of 1,480 um | R3, `make check-targets` | met |
| SLVT share | at most 35% of cells | 4.4% | R3, `make check-targets` | met |
| Outline and starting utilization | 1.4:1 at 52% | 223.13 x 159.30 um core (1.401:1), 52.52% | R3 | met |
| Scan shift through every chain | all 16 chains | 16 of 16 | R3, `make scan-shift` | met |
| No unknown control output after reset | none | none | R3, `make reset-x` | met |
| Coverage, lines and branches | 90% each | 99.3%, 99.0% | R3 | met |
| Mutants caught, all and control | 85%, 70% | 96.7%, 95.0% | R3 | met |
| Cells | about 50,000 placed (planned) | 56,261 synthesized, 87,058 placed | R3 | planned size corrected |
| `RESEND_ENTRIES` | 8 to 32, nearest the planned size | 8 | P1, P2 | set |

The outline frozen with the RTL gives a core of 223.13 x 159.30 um
(35,544 um2) and a die of 227.45 x 163.62 um (37,215 um2). Power on the
bench's workload is 83.7 mW at the typical corner, 51.1 mW of it in the
macros.

## What is closed and what is open

The design is signed off. The sign-off command gives SIGNOFF PASS on the
layout of run R3 (29 checks passed, 5 not applicable, with the figures
compared against runs/signoff.csv, on commit 2b8a7da), and the project's own
target checks, scan shift and reset check pass on it, so nothing stands in a
pending list. These points are open or weak, and none of them is hidden by a
waiver:

- The placer keeps only part of the floorplan's plan. Every draw that we read
  of the present netlist puts the tracker's window flops in the east band, and
  R3 uses the one draw of three (draw 3) that kept the CRC together. The
  default draw left the placed layout 122 ps short and overflowed global
  routing (run R3a). OpenROAD's regions can't guide the units, since they act
  as fences.
- Hold at the fast corner has 7.6 ps, and the macro paths rest on typical
  timing views only.
- The sign-off's RTL-to-layout comparison rests on 20,000 random cycles for 96
  of its 57,818 compare points (CRC outputs); the rest are proven. Its DRC deck
  ran on 79 of the die's 391 windows, which is the command's own sampling.
- The stash record's oldest entry can never be needed (review row W1), so
  mutant 97 survives, and mutant 4 changes nothing at the ports.
- The RTL frees a run's hold slots two cycles after the accept, where the
  pipeline model frees them in stage T. The specification states the RTL's
  behaviour, and the bench run `+test=overload` shows the no-slot drop right
  behind such an accept and its repeated request. The models document's own
  trace of it is not built as a bench test.
- The Murphi models were written alongside the RTL, not before it.
- The gap-tracking window is kept in flops, not in the tracker RAM as the
  requirements place it. Its 52 bits a session do not fit beside the expected
  number and the digest stash, and a RAM of its own would put its read into
  the window-advance loop. The flops and their logic take 12,329 cells and
  2,812 um2, 29% of the synthesized cell area (specification, section Memories
  and state, Window in flops; review row S6).

Closed: the specification, interface and review table; the RTL, with the
requester's take-over rule; the reference model and the self-checking bench
(ten runs, all passing, with the model's counterexamples M1 and M2 as bench
tests) with its assertions, coverage and mutants; the Murphi models (`make
model`, outside CI); constraints by mode; the flow from synthesis to GDS with
its floorplan, scan, clock and target checks; equivalence of the placed
netlist with the RTL; the scan shift through every chain and the four-state
reset check.

## Using it

The project needs the sign-off command `signoff`, OpenROAD, Verilator, Python 3
and the tools listed in [tools/README.rst](tools/README.rst), which also says
which tool runs each step.

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: sign-off of the sources and bench, the flow through placement, the floorplan checks, equivalence and the early sign-off |
| `make place` | synthesis, floorplan, scan swap, power grid, placement, stitching, detailed placement |
| `make gds` | the flow on to the clock tree, routing, fill, ECO and GDS |
| `make signoff` | the project's own target checks, the scan shift and reset checks, and the full sign-off |
| `make picture` | the layout picture |
| `make equivalence` | the placed netlist against the RTL |
| `make early` | `signoff run --early` on the placed DEF |
| `make model` | the Murphi models of the ordering and resend rules (not in CI; needs Debian's `rumur`) |

Make `build/` a link to a folder outside the checkout (for example under
/var/cache) before the first run.

## Documents

- [Specification](doc/specification.rst)
- [Interface](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Models](doc/models.rst)
