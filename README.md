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

![Routed layout of run R2, with cell density](doc/layout.png)

## Targets and results

The RTL is frozen at commit 1f43009 (its RTL is that of 32cc91d): every later
RTL change cites the report, review row or failing test that needs it. The
figures come from run R2 on commit 1f43009 unless a row names another run.
Runs and their records are in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Message rate | at least 1000 per 1000 cycles | 1000 | R2, bench `+test=workload +seed=1` | met |
| In-order latency | at most 9 cycles | 4 | R2, bench `+test=workload +seed=1` | met |
| Setup slack, SS, late cells 1.10 | not negative | +25.8 ps (func), +952.6 ps (shift) | R2 | met |
| Hold slack, FF, capture clock 1.08 late | not negative | +4.5 ps | R2 | met |
| Static IR drop | at most 2.5% per rail | 1.30% VDD, 1.29% VSS | R2 | met |
| DRC, LVS, routing | no violation | 0, pass, 0 | R2 | met |
| Clock insertion | at most 350 ps | 399.1 ps at SS, 238.9 ps at FF | R2, `make check-targets` | missed |
| Clock skew over every sink | at most 80 ps | 52.1 ps at SS, 42.5 ps at FF | R2, `make check-targets` | met |
| Clock slew at every tree pin | at most 60 ps | 61.6 ps at SS (one tap input), 52.5 ps at FF | R2, `make check-targets` | missed |
| Trunk wire on M6 and M7 | at least 95% | 98.7% of 1,426 um | R2, `make check-targets` | met |
| SLVT share | at most 35% of cells | 4.2% | R2, `make check-targets` | met |
| Outline and starting utilization | 1.4:1 at 52% | 223.13 x 159.30 um core (1.401:1), 52.01% | R2 | met |
| Scan shift through every chain | all 16 chains | 16 of 16 | R2, `make scan-shift` | met |
| No unknown control output after reset | none | none | R2, `make reset-x` | met |
| Coverage, lines and branches | 90% each | 99.3%, 99.0% | R2 | met |
| Mutants caught, all and control | 85%, 70% | 96.7%, 95.0% | R2 | met |
| Cells | about 50,000 placed (planned) | 54,962 synthesized, 84,736 placed | R2 | planned size corrected |
| `RESEND_ENTRIES` | 8 to 32, nearest the planned size | 8 | P1, P2 | set |

The RTL freeze gives a core of 223.13 x 159.30 um (35,544 um2) and a die of
227.45 x 163.62 um (37,215 um2).

## What is closed and what is open

The design is not signed off. The sign-off command gives SIGNOFF PASS on the
layout of commit 1f43009 (its second full run of R2, with the present pending
list: 29 checks passed, 5 not applicable), but the project's own clock checks
miss, and those count too. Three items stay open in
[signoff/pending](signoff/pending):

- clock insertion, 399.1 ps at SS against 350 ps (the trunk's rule is routed at
  the minimum M6 and M7 width, twice the resistance that the budget assumed);
- clock slew, 61.6 ps at one trunk tap input at SS against 60 ps;
- a liveness fault that the message model found in the requester's rules: an
  entry frees only when its session passes its last number, so when every
  entry is open and covers a number that a no-slot drop or redo must ask for
  again, the session can wait for a tag forever. The model passes with a
  changed allocation rule (a request with no free entry takes over its own
  session's lowest open entry), which the RTL does not have yet. No bench run
  reproduces it yet.

Closed: the specification, interface and review table; the RTL (frozen); the
reference model and the self-checking bench (nine runs, all passing) with its
assertions, coverage and mutants; the Murphi models (`make model`, outside
CI); constraints by mode; the flow from synthesis to GDS with its floorplan,
scan, clock and target checks; equivalence of the placed netlist with the RTL;
the scan shift through every chain and the four-state reset check.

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
