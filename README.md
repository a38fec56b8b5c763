# Villach-RDC

Villach-RDC is the defect-recovery and replay unit of one shingled-drive read
channel. It buffers the equalized samples in 16 SRAM banks, marks erasures,
and on a media defect replays the gap and the pattern field after it through a
7-wide phase interpolator while a predictor coasts the timing loop. A trellis
over seven slip hypotheses picks the bit slip, a three-point fit refines the
phase, and the restored loop state goes back to timing recovery. It is one
flat ASAP7 block of about 50,000 standard cells and 21 SRAM macros, clocked at
1.0625 GHz (941 ps). This is release 1.0.

![Placed and routed layout: banks in the four corners, maps east, snapshot west; cells coloured by unit](doc/layout.png)

**Status: signed off.** `make signoff` from a clean checkout of commit
`6aa861d` rebuilt synthesis, layout, GDS and the hand-off views, and ended
with SIGNOFF PASS (29 passed; not applicable: frozen, antenna, levels, faults,
and record, since the run recorded its figures) and every one of our own
checks passing. The run and its figures are in `runs/closing-run.rst`; the
report excerpt is `signoff/reports/rdc-signoff.txt`. `signoff/pending` is
empty. The commits after `6aa861d` change only documents and run records,
none of the files that the flow or the sign-off reads.

## Targets and results

Every figure comes from that run of commit `6aa861d`.

| target | limit | measured | source |
|---|---|---|---|
| clock, setup at SS with OCV | 941 ps, slack >= 0 | +47.7 ps functional, +277 ps shift | sign-off `slack` |
| hold at SS and FF | slack >= 0 with 8 ps uncertainty | +39.3 ps at SS, +14.6 ps at FF | sign-off `slack` |
| read latency, every lane and bank, RTL and netlists | at most 7, all equal | 6 on all 16 banks and 3 lanes | testbench, `FIGURE read_latency_*`; the bench fails any other value |
| replay of a 4,096-sample gap | 4,096 / W beats (585.1 at W = 7) | 586 cycles | testbench `FIGURE replay_cycles` |
| slip decision after the last gap beat | at most 64 cycles | 43 cycles | testbench `FIGURE decision_cycles` |
| replay width | 6 to 8, nearest 50,000 cells | 7 | `runs/first-synthesis.rst` |
| standard cells | plan 50,000, ceiling 100,000 | 50,131 after synthesis (49,657 without buffers and ties) | sign-off `size` |
| outline | fixed at RTL freeze, die at most 27,908.3 um2 | die 203.472 x 137.160 um (27,908 um2), core 199.152 x 132.840 um | sign-off `goals` |
| SLVT share | at most 28% of cells | 0% | `make check-clock` |
| static IR drop | 3% per rail | 2.19% VDD, 1.99% VSS (estimate) | sign-off `ir` |
| port-register skew | 47 ps | 7.9 ps | sign-off `clocks` |
| clock skew and insertion at SS (our targets) | 40 ps and 350 ps | 33.1 ps and 261.7 ps | `make check-clock` |
| DRC, LVS, routing | clean | clean | sign-off `drc`, `lvs`, `routing` |
| coverage and mutants | 90%; 85% and 70% | 100% of lines and branches; 28 of 30 and 18 of 20 | sign-off `coverage`, `mutants` |
| power at TT on the workload | none | 131.4 mW (114.1 mW macros, estimate; 5.2 mW clock) | sign-off `power` |

Figures that touch the SRAMs (their timing paths, power and IR drop) rest on
the kit's typical-only abstract views and are estimates.

## Closed and open

Closed since the RTL freeze (the specification's change list gives the
reasons):

- Clock skew: 103.1 ps to 33.1 ps. The unit regions had kept the tree's
  buffers and the clock gates out of the central column; the tree stage now
  removes them once the units are placed (`runs/clock-skew.rst`).
- Late pattern delivery (review finding F5): the recovery fails with
  `fmt_fail` and `LAST_RESULT.LATE` when the last pattern byte comes after
  ingest takes word s0/4 + 4,032, so no overwritten sample is replayed.
  The changed specification was reviewed against the requirements, and its
  findings are rows L1 to L8 of `doc/design_review.rst`.
- Snapshots from before a recovery are no longer used after it (row V6).
- The testbench fails any run whose read latency differs from 6 on a bank or
  lane, on the RTL and on both netlists; every run powers up with both
  resets, and each reset is asserted alone over APB transfers in flight.
- The four-state reset simulation and the scan shift through all 16 chains
  run on the routed netlist in `make signoff`.
- Hand-off: pin order and scan order tables, and the abstract LEF, pin order
  and SS and FF models committed in `views/` and held current by the
  sign-off's `rebuilt` check. The timing models were compared with the flat
  block (`runs/timing-model.rst`).

Open and noticed, none of them a miss of a target:

- Mutants 10, 28, 103 and 106 survive; none can change a specified port of
  the RTL, and the reasons are in `doc/verification.rst`. Mutant 28 is caught
  by the netlist-level `make scan-shift-bad`.
- The Liberty models' clock-to-output arcs carry no OCV: the channel top must
  derate the model instance (`doc/integration.rst`). Even so, on the release
  layout the model reads outputs up to 6.5 ps and the equalizer input hold up
  to 2.5 ps better than the flat block (`runs/timing-model.rst`); the output
  part comes from the hand-off SPEF's own extraction, and reading the
  sign-off's SPEF in the hand-off step would remove it (not applied).
- The restore returns a phase step inside the gap partly as a frequency error
  (interface specification, Accuracy; review row V5, not covered by a run).
- A late fail leaves no sticky status bit for software (review row L6).
- Relock is 20,349 cells against the plan's 13,000; the block total is on
  plan.

## Using it

The test command, which CI runs as `bash .ci/run`:

    make ci

It runs the reference model's self-test, the sign-off command's lock,
design, bench, coverage and mutant checks, synthesis through global placement
with the floorplan and scan checks, the scan shift and four-state reset
simulations with their bad cases, the equivalence of the placed netlist with
the RTL, and the early sign-off run on the placed layout, and closes with
`N passed, N failed`.

`make signoff` rebuilds everything from synthesis to GDS and the hand-off
views, then runs the whole sign-off and the project's own checks (floorplan
and scan targets, clock skew, insertion and SLVT share, scan shift and
four-state reset on the routed netlist); `SIGNOFF_ARGS=--record` records the
figures. Other targets: `synth`, `floorplan`, `place`, `cts`, `route`,
`final`, `gds`, `layout-picture`, `check-floorplan`, `check-clock`,
`scan-shift`, `reset-x`, `handoff` for the views that chip integration takes
(GDS, netlists with and without supplies, SDC of both modes, abstract LEF,
Liberty at SS and FF, SPEF, pin order and scan order; see
`doc/integration.rst`), and `views` to copy the release views into `views/`.

Tools needed: the installed `signoff` command (the project's sign-off), the
synthesis tool, the router, the simulator and the equivalence checker named in
`tools/README.rst`, with OpenROAD, Verilator, Yosys and KLayout, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The build folder is
`build/`.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (version 1.0, with its changes since the RTL freeze), interface specification, design review, verification notes, integration notes |
| `rtl/` | the RTL, one module per file; `models/` the SRAM simulation models |
| `model/` | the bit-exact reference model |
| `tb/` | the self-checking testbench; `tests/` the model self-test, scan and reset simulations and test inputs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, finish and hand-off stages |
| `scripts/` | the project's own checks, the GDS merge, pictures, pin and scan order |
| `views/` | the release views: abstract LEF, pin order, SS and FF Liberty models |
| `tools/` | everything that names the synthesis tool, the router, the simulator and the equivalence checker |
| `signoff/` | sign-off configuration, the specification's limits, pending items and report excerpts |
| `runs/` | the table of runs and a record of each run that decided something |
