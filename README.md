# Villach-RDC

Villach-RDC is the defect-recovery and replay unit of one shingled-drive read
channel. It buffers the equalized samples in 16 SRAM banks, marks erasures,
and on a media defect replays the gap and the pattern field after it through a
7-wide phase interpolator while a predictor coasts the timing loop. A trellis
over seven slip hypotheses picks the bit slip, a three-point fit refines the
phase, and the restored loop state goes back to timing recovery. It is one
flat ASAP7 block of about 50,000 standard cells and 21 SRAM macros, clocked at
1.0625 GHz (941 ps).

![Placed and routed layout: banks in the four corners, maps east, snapshot west; cells coloured by unit](doc/layout.png)

**Status: not signed off.** The RTL is frozen and passes its testbench, and
the routed block passes every check of the installed sign-off command
(SIGNOFF PASS: 29 passed, in the run named below), but one of the project's own targets
is missed: clock skew is 103 ps against our 40 ps (see Open items).

## Targets and results

Figures come from the whole sign-off run of commit `539febf` (run D of
`runs/second-layout.rst`, recorded in `runs/signoff.csv`); the excerpt is
`signoff/reports/rdc-signoff.txt`.

| target | limit | measured | source |
|---|---|---|---|
| clock, setup at SS with OCV | 941 ps, slack >= 0 | +15.3 ps functional, +144 ps shift | sign-off run, `signoff/reports/rdc-signoff.txt` |
| hold at SS and FF | slack >= 0 with 8 ps uncertainty | +5.3 ps at FF | sign-off run |
| read latency, every lane and bank | at most 7, all equal | 6 on all 16 banks, 3 lanes | testbench `FIGURE read_latency_*` |
| replay of a 4,096-sample gap | 4,096 / W beats (585.1 at W = 7) | 586 cycles | testbench `FIGURE replay_cycles` |
| slip decision after the last gap beat | at most 64 cycles | 43 cycles | testbench `FIGURE decision_cycles` |
| replay width | 6 to 8, nearest 50,000 cells | 7 | `runs/first-synthesis.rst` |
| standard cells | plan 50,000, ceiling 100,000 | 49,942 after synthesis (49,792 logic) | sign-off run |
| outline | 56% start, about 3:2 | core 199.152 x 132.840 um, die 203.472 x 137.160 um (27,908 um2); about 60% after routing | `doc/specification.rst`, sign-off run |
| SLVT share | at most 28% of cells | 0% | `make check-clock` |
| static IR drop | 3% per rail | 2.17% VDD, 1.97% VSS | sign-off run |
| port skew at port registers | 47 ps | 25.0 ps | sign-off run |
| clock skew / insertion (own targets) | 40 ps / 350 ps | 103.1 ps (miss) / 333.9 ps | sign-off run, `make check-clock` |
| DRC, LVS | clean | clean | sign-off run |

Figures that touch the SRAMs (their timing paths, power and IR drop) rest on
the kit's typical-only abstract views and are estimates.

## Open items

The miss stands in `signoff/pending`:

- Our own clock skew target (40 ps) is not met: 103.1 ps by
  `scripts/clock_report.tcl`. The late sinks sit behind the single relock
  clock gate; one gate per relock sub-block would be the RTL change. The
  sign-off command's own clock checks (port skew 25 ps against 47 ps, clock
  slew) pass.

Also noted and left open: relock is 20,300 cells against the plan's 13,000
(the block total is on plan); the restore returns a phase step inside the
gap partly as a frequency error (interface specification, Accuracy); the
formatter's pattern delivery is not bounded (review finding F5); the
functional setup margin is 15 ps.

Closed: the full-size RTL and its testbench (eleven runs, all passing, with
100% of lines and branches covered and 28 of 30 mutants caught), the replay
width (7, from the first synthesis), placement at the 5% mark, routing, DRC,
LVS, setup and hold at both corners in both modes, slew, IR drop, port skew,
crossings, equivalence and gate-level simulation, the scan shift through all
16 chains and the four-state reset simulation. RTL freeze is declared in `doc/specification.rst`.
The review findings and their tests are in `doc/design_review.rst`.

## Using it

The test command, which CI runs as `bash .ci/run`:

    make ci

It runs the reference model's self-test, the sign-off command's lock,
design, bench, coverage and mutant checks, synthesis through global placement with the
floorplan and scan checks, the scan shift and four-state reset simulations,
the equivalence of the placed netlist with the RTL, and the early sign-off run
on the placed layout, and closes with `N passed, N failed`.

`make signoff` rebuilds everything from synthesis to GDS and runs the whole
sign-off with the project's own checks (floorplan and scan targets, clock
skew, insertion and SLVT share, scan shift, four-state reset). Other targets:
`synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds`,
`layout-picture`, `check-floorplan`, `check-clock`, `scan-shift`, `reset-x`,
and `handoff` for the views that chip integration takes (abstract LEF,
netlists, SPEF, per-corner Liberty models, SDC and GDS; see
`doc/integration.rst`).

Tools needed: the installed `signoff` command (the project's sign-off), the
synthesis tool, the router, the simulator and the equivalence checker named in
`tools/README.rst`, with OpenROAD, Verilator, Yosys and KLayout, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The build folder is
`build/`.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes |
| `rtl/` | the RTL, one module per file; `models/` the SRAM simulation models |
| `model/` | the bit-exact reference model |
| `tb/` | the self-checking testbench; `tests/` the model self-test, scan and reset simulations and test inputs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and finish stages |
| `scripts/` | the project's own checks, the GDS merge and the layout picture |
| `tools/` | everything that names the synthesis tool, the router, the simulator and the equivalence checker |
| `signoff/` | sign-off configuration, the specification's limits, pending items and report excerpts |
| `runs/` | the table of runs and a record of each run that decided something |
