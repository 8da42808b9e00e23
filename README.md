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

![Routed layout of run R4, with cell density](doc/layout.png)

Release 1.0 is commit d28a3c0, the layout of run R4. From a fresh clone of
it, `make signoff` and `signoff run signoff/isv.toml --release` both gave
SIGNOFF PASS (30 checks passed, 4 not applicable), and the views were built
and checked in the same run ([runs/release_1.0.rst](runs/release_1.0.rst)).

## Targets and results

The RTL was frozen at commit 1f43009 (its RTL is that of 32cc91d), and every
later RTL change cites the report, review row or failing test that needs it.
One has come since, commit 9675f26, for review row M1 (the requester's take-
over rule, which the bench run `+test=entries` fails without). The figures come
from run R4, the layout of commit 81893dd (the sign-off run with `--record` was
on a0afb4e, which adds only the views built from it), unless a row names
another run. Runs and their records are in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Message rate | at least 1000 per 1000 cycles | 1000 | R4, bench `+test=workload +seed=1` | met |
| In-order latency | at most 9 cycles | 4 | R4, bench `+test=workload +seed=1` | met |
| Placed slack, SS, ideal clocks | at least -62 ps (5% of the period) in every draw read | +30.7 ps on the default draw (+13.2 and -8.9 ps on draws 2 and 3) | R4, `make place` | met |
| Setup slack, SS, late cells 1.10 | not negative | +38.5 ps (func), +1016.7 ps (shift) | R4 | met |
| Hold slack, FF, capture clock 1.08 late | not negative | +11.4 ps | R4 | met |
| Static IR drop | at most 2.5% per rail | 1.33% VDD, 1.24% VSS | R4 | met |
| DRC, LVS, routing | no violation | 0, pass, 0 | R4 | met |
| Die area | at most 37,300 um2 | 37,215 um2 (227.45 x 163.62 um) | R4 | met |
| Clock insertion | at most 350 ps | 334.3 ps at SS, 245.2 ps at TT, 206.4 ps at FF | R4, `make check-targets` | met |
| Clock skew over every sink | at most 80 ps | 58.1 ps at SS, 50.4 ps at TT, 47.9 ps at FF | R4, `make check-targets` | met |
| Clock slew at every tree pin | at most 60 ps | 58.9 ps at SS, 51.6 ps at TT, 48.5 ps at FF | R4, `make check-targets` | met |
| Trunk wire on M6 and M7 | at least 95% | 96.5% of 1,481 um | R4, `make check-targets` | met |
| SLVT share | at most 35% of cells | 4.9% | R4, `make check-targets` | met |
| Outline and starting utilization | 1.4:1 at 52% | 223.13 x 159.30 um core (1.401:1), 52.51% | R4 | met |
| Scan shift through every chain | all 16 chains | 16 of 16 | R4, `make scan-shift` | met |
| No unknown control output after reset | none | none | R4, `make reset-x` | met |
| Coverage, lines and branches | 90% each | 99.3%, 99.0% | R4 | met |
| Mutants caught, all and control | 85%, 70% | 96.7%, 95.0% | R4 | met |
| Hand-off views | built and checked | LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, derates; every port's model within 2 ps of flat timing | R4, `make views check-views` | met |
| Cells | about 50,000 placed (planned) | 55,979 synthesized, 89,902 routed | R4 | planned size corrected |
| `RESEND_ENTRIES` | 8 to 32, nearest the planned size | 8 | P1, P2 | set |

Power on the bench's workload is 84.7 mW at the typical corner, 51.2 mW of it
in the macros. The clock figures are the project's own (`make check-targets`),
on the layout tool's extraction, which prices the 0.16 um clock backbone at its
width; sign-off's extraction gives that wire about 2.6 times the resistance
(see the open points).

## What is closed and what is open

The design is signed off and released as 1.0. The sign-off command gives
SIGNOFF PASS on the layout of run R4: with `--record` on commit a0afb4e, which
wrote runs/signoff.csv, and from a fresh clone of the release commit d28a3c0 in
`make signoff` and with `--release` (30 checks passed each), including the die-
area goal and the committed hand-off views held to the rebuilt ones. The
project's own target checks, the scan shift and reset checks, the routed
netlist's equivalence and the views' checks pass on it, each also failing on
its bad input, so nothing stands in a pending list.

These points are open or weak, and none of them is hidden by a waiver:

- Sign-off's extraction prices the 0.16 um clock backbone at about the minimum
  width's resistance and capacitance (1,890 ohm and 17 fF on the hub's net,
  against 715 ohm and 29 fF from the layout tool, which follows the width). Our
  clock checks use the layout tool's extraction. On sign-off's parasitics they
  would read 349.6 ps of insertion, 71.8 ps of skew and 91.1 ps of slew, over
  the 60 ps slew target at the northwest repeater's input; R3's layout would
  have read 358.1 ps of insertion and 87.2 ps of slew. The ECO repairs on
  OpenROAD's extraction, so sign-off's setup and hold are met on its own
  parasitics.
- The placement holds only the egress unit in a region, during global
  placement. The other units take their bands from their pins and macros, and
  the three draws read put each in the same band (run R4). The plan places the
  window flops in the middle band, since the west band has no room for them
  beside the units that its pins and RAMs hold there.
- Setup at SS has +38.5 ps, less than R3's +51.8 ps, and the clock slew at SS
  has 1.1 ps to spare.
- The macro paths rest on typical timing views only, derated by 10%.
- The DRC deck samples the die's windows. For the release it ran with five
  seeds, on 232 of the 391 windows, with no violation; the other 159 are
  unchecked.
- The sign-off's RTL-to-layout comparison rests on 20,000 random cycles for 94
  to 95 of its 57,818 compare points, the CRC outputs. `make equivalence-final`
  proves the routed netlist equal to the RTL in full through the synthesized
  netlist (1,820 and 47,449 compare points, both steps ending EQUIVALENT),
  those registers included.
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
  number and the digest stash, and a RAM of its own would put its read into the
  window-advance loop. The flops and their logic take 12,329 cells and 2,812
  um2, 29% of the synthesized cell area of run R3 (specification, section
  Memories and state, Window in flops; review row S6).

Closed: the specification, interface and review table; the RTL, with the
requester's take-over rule; the reference model and the self-checking bench
(ten runs, all passing, with the model's counterexamples M1 and M2 as bench
tests) with its assertions, coverage and mutants; the Murphi models (`make
model`, outside CI); constraints by mode; the flow from synthesis to GDS with
its floorplan, scan, clock and target checks; equivalence of the placed and the
routed netlist with the RTL; the scan shift through every chain and the four-
state reset check; the hand-off views and their checks, and the integration
notes.

## Using it

The project needs the sign-off command `signoff`, OpenROAD, KLayout, Verilator,
Python 3 and the tools listed in [tools/README.rst](tools/README.rst), which
also says which tool runs each step.

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: sign-off of the sources and bench, the flow through placement, the floorplan checks, equivalence and the early sign-off |
| `make place` | synthesis, floorplan, scan swap, power grid, placement, stitching, detailed placement |
| `make gds` | the flow on to the clock tree, routing, fill, ECO and GDS |
| `make signoff` | the project's own target checks, the scan shift and reset checks, the routed netlist's equivalence, the record tables, the hand-off views with their checks, and the full sign-off |
| `make views` | the hand-off views in `build/views`; `make views-commit` copies the LEF and the Liberty models into `views/` |
| `make check-views` | the views' reading, pin and timing-model checks (`check-views-negative` for the damaged ones) |
| `make equivalence` | the placed netlist against the RTL |
| `make equivalence-final` | the routed netlist against the RTL |
| `make path-tables` | the worst setup and hold paths of a layout, for the run records |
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