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

**Status: not signed off.** The RTL is frozen and passes its testbench, the
block is routed to GDS with no DRC or LVS error, and the whole sign-off run
passes 26 checks but fails on static IR drop (3.015% against 3%) and one
scan-enable slew pin (see Open items).

## Targets and results

Layout figures come from the whole sign-off run of commit `4e794a6` (run C of
`runs/second-layout.rst`), testbench figures from the same run.

| target | limit | measured | source |
|---|---|---|---|
| clock, setup at SS with OCV | 941 ps, slack >= 0 | +48.2 ps functional, +275 ps shift | sign-off run, `signoff/reports/rdc-signoff.txt` |
| hold at SS and FF | slack >= 0 with 8 ps uncertainty | +6.2 ps (FF), +18.4 ps (SS) | sign-off run |
| read latency, every lane and bank | at most 7, all equal | 6 on all 16 banks, 3 lanes | testbench `FIGURE read_latency_*` |
| replay of a 4,096-sample gap | 4,096 / W beats (585.1 at W = 7) | 586 cycles | testbench `FIGURE replay_cycles` |
| slip decision after the last gap beat | at most 64 cycles | 43 cycles | testbench `FIGURE decision_cycles` |
| replay width | 6 to 8, nearest 50,000 cells | 7 | `runs/first-synthesis.rst` |
| standard cells | plan 50,000, ceiling 100,000 | 49,942 after synthesis (49,792 logic), 59,711 placed | sign-off run |
| outline | 56% start, about 3:2 | core 199.152 x 132.840 um, die 203.472 x 137.160 um (27,908 um2); 60.2% after routing | `doc/specification.rst`, sign-off run |
| SLVT share | at most 28% of cells | 0% | `make check-clock` |
| static IR drop | 3% per rail | 3.015% VDD (miss), 2.00% VSS | sign-off run |
| port skew at port registers | 47 ps | 44.3 ps | sign-off run |
| clock skew / insertion (own targets) | 40 ps / 350 ps | 81 ps skew by the sign-off run; 226.7 ps / 368 ps by our own script on a rebuilt layout (miss) | sign-off run, `make check-clock` |
| DRC, LVS | clean | clean | sign-off run |

## Open items

The misses stand in `signoff/pending`:

- Static IR drop on VDD is 3.015% at bank 15 in the north-east corner, which
  has one core M5 strap and no M7 strap near it.
- One scan-enable pin is over the slew limit at SS (0.343 ns against 0.32),
  because scan_en is held by case analysis in both modes and no repair
  touches its tree.
- `runs/signoff.csv` holds no recorded run yet.
- Our own clock targets (40 ps skew, 350 ps insertion) are not met. The late
  sinks sit behind the single relock clock gate; one gate per relock
  sub-block would be the RTL change.

Closed: the full-size RTL and its testbench (eleven runs, all passing, with
100% of lines and branches covered, and 28 of 30 mutants caught), the replay width (7, from
the first synthesis), placement at the 5% mark, routing, DRC, LVS, setup and
hold at both corners in both modes, port skew, crossings, equivalence and
gate-level simulation. RTL freeze is declared in `doc/specification.rst`.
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
`layout-picture`, `check-floorplan`, `check-clock`, `scan-shift`, `reset-x`.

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
