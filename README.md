# Villach-RDC

Villach-RDC is the defect-recovery and replay unit of one shingled-drive read
channel. It buffers the equalized samples in 16 SRAM banks, marks erasures,
and on a media defect replays the gap and the pattern field after it through a
7-wide phase interpolator while a predictor coasts the timing loop. A trellis
over seven slip hypotheses picks the bit slip, a three-point fit refines the
phase, and the restored loop state goes back to timing recovery. It is one
flat ASAP7 block of about 50,000 standard cells and 21 SRAM macros, clocked at
1.0625 GHz (941 ps). This is release 1.1: release 1.0 with a functional ECO
that adds a sticky record of failed recoveries, made on the routed 1.0
layout.

![Release 1.1 layout: the ECO's new cells in red, the spare cell sets in blue](doc/layout-1.1.png)

**Status: signed off.** `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of commit `0b94cc9` rebuilt the 1.0 layout from its unchanged
sources, the ECO on it, the GDS and hand-off views of both, and ended with
SIGNOFF PASS for both configurations: `rdc` (release 1.0; 29 passed, not
applicable: frozen, antenna, levels, faults, record) and `rdc-eco` (release
1.1; 30 passed with `frozen` passing, not applicable: antenna, levels,
faults, record), with every one of the project's own checks passing on both
layouts. The run and its figures are in `runs/closing-run-1.1.rst`; the
report excerpts are `signoff/reports/rdc-signoff.txt` (1.0) and
`signoff/reports/rdc-eco-signoff.txt` (1.1). `signoff/pending` is empty. The
commits after `0b94cc9` change only documents, run records and the CI
script's package list, none of the
files that the flow or the sign-off reads.

## Changes since 1.0

- `STATUS.FAILED` and `STATUS.LATE`: sticky, write-1-to-clear bits set in
  the cycle in which `LAST_RESULT` takes a failed or late result;
  `CTRL.FAIL_IRQ_EN` lets either raise `apb_irq`; `ID` reads `0x52444317`
  (`REV` = 1). The interface specification marks what is new (Changes in
  release 1.1).
- The change is an ECO on the routed 1.0 database (`flow/eco.tcl`): 79 cells
  of new logic with three registers on an existing clock leaf and in scan
  chain 10, 11 cells removed, no 1.0 cell moved, 191 nets routed again, and
  96 spare cells in six sets for later metal-only fixes
  (`runs/eco-1.1.rst`, `doc/integration.rst`, Release 1.1).
- Views in `views/1.1/`: the LEF and pin order are those of 1.0; the SS and
  FF models are written from the sign-off's own extraction, with reset arcs
  that keep the clock insertion and new scan-shift models. With the settings
  in the integration notes no port reads more than 1 ps better than the flat
  block in either mode at SS and FF (`runs/timing-model-1.1.rst`).
- Bench: `recovery_status`, `drop_request` (review row L5) and `phase_step`
  (review row V5). The phase-step case showed that the 1.0 Accuracy
  figures were wrong (review row V7); the text now gives the restore
  formula.

## How each release is built

Release 1.0 is frozen: `rtl/`, `tb/`, `model/`, `tests/`, `constraints/`,
`flow/` (but `eco.tcl` and `handoff_eco.tcl`) and `tools/hooks.tcl` are those
of 1.0, and `make final`, `make gds` and `make handoff` rebuild its database,
GDS and views bit for bit; `signoff/rdc.toml` signs it off and holds
`views/` current. Release 1.1 is built on top: `make eco-source` applies the
patches in `eco/` to a copy of the sources in `build/eco/source/`,
`make eco-synth` synthesizes them, `make eco-layout` runs the ECO on the
routed 1.0 database, and `make eco-gds` and `make eco-handoff` write its
GDS and views; `signoff/rdc_eco.toml` signs it off against the 1.1 RTL and
the 1.0 layout (`[frozen]`) and holds `views/1.1/` current.

## Targets and results

Every figure comes from the closing run of commit `0b94cc9`, on the 1.1
layout (sign-off configuration `rdc-eco`). The 1.0 layout repeated the
figures of its own release run (`runs/closing-run.rst`); the two columns
differ only where shown.

| target | limit | measured, 1.1 | source |
|---|---|---|---|
| clock, setup at SS with OCV | 941 ps, slack >= 0 | +46.4 ps functional, +187.2 ps shift (1.0: +47.7, +277.0) | sign-off `slack` |
| hold at SS and FF | slack >= 0 with 8 ps uncertainty | +39.3 ps at SS, +14.6 ps at FF | sign-off `slack` |
| read latency, every lane and bank, RTL and netlists | at most 7, all equal | 6 on all 16 banks and 3 lanes | testbench, `FIGURE read_latency_*`; the bench fails any other value |
| replay of a 4,096-sample gap | 4,096 / W beats (585.1 at W = 7) | 586 cycles | testbench `FIGURE replay_cycles` |
| slip decision after the last gap beat | at most 64 cycles | 43 cycles | testbench `FIGURE decision_cycles` |
| replay width | 6 to 8, nearest 50,000 cells | 7 | `runs/first-synthesis.rst` |
| standard cells | plan 50,000, ceiling 100,000 | 50,408 after synthesis (1.0: 50,131) | sign-off `size` |
| outline | fixed at RTL freeze, die at most 27,908.3 um2 | die 203.472 x 137.160 um (27,908 um2), core 199.152 x 132.840 um | sign-off `goals`, `frozen` |
| ECO size (own goals of `rdc_eco.toml`) | cells added 200, removed 22, moved 0, nets rerouted 300 | 175, 11, 0, 191 | sign-off `frozen`, `goals` |
| SLVT share | at most 28% of cells | 0% | `make check-clock` |
| static IR drop | 3% per rail | 2.19% VDD, 1.99% VSS (estimate) | sign-off `ir` |
| port-register skew | 47 ps | 8.0 ps | sign-off `clocks` |
| clock skew and insertion at SS (own targets) | 40 ps and 350 ps | 33.2 ps and 261.8 ps | `make check-clock` |
| DRC, LVS, routing | clean | clean | sign-off `drc`, `lvs`, `routing` |
| coverage and mutants | 90%; 85% and 70% | 100% of lines and branches; 28 of 30 and 17 of 20 | sign-off `coverage`, `mutants` |
| timing models against the flat block | no port more than 1 ps optimistic (own target) | 0 of 2,420 checks over, with the notes' margins | `make eco-model-check` |
| power at TT on the workload | none | 131.4 mW (114.1 mW macros, estimate; 5.2 mW clock) | sign-off `power` |

Figures that touch the SRAMs (their timing paths, power and IR drop) rest on
the kit's typical-only abstract views and are estimates.

## Closed and open

Closed in 1.1:

- Review row L6: a late fail now leaves a sticky record (`STATUS.LATE`,
  `STATUS.FAILED`) and can raise the interrupt.
- Review rows L5 and V5 have bench cases (`drop_request`, `phase_step`).
- The 1.1 timing models are written from the sign-off's extraction, carry
  the reset arcs with their clock insertion and have shift-mode versions;
  the 1.0 models' optimism of up to 6.5 ps on outputs and 192 ps on
  `rst_n` is gone. The model comparison runs in `make signoff`.
- The closing run of 1.0 and the timing-model record now agree that the
  model comparison was repeated on the release layout.

Open and noticed, none of them a miss of a target:

- A Liberty pin is one capacitance, so the top's driver into a model pin
  reads up to 7 ps faster than into the flat block's port wire (the long
  `scan_in` wires above all). No writer setting removes this; the
  integration notes give the top a margin of 3 ps of hold in functional
  mode and 2 ps of setup and 8 ps of hold in shift. The reset arcs are
  spliced in from a second model written with ideal clocks and read up to
  6 ps pessimistic.
- Listed miss: `phase_step` held to the 1.0 text's Accuracy figures (290 ppm
  and 0.64 sample within 15%) fails at 0.784 sample; the 1.1 text corrects
  the figures, and `make eco-listed-miss` reproduces the miss
  (`doc/verification.rst`).
- Mutants 10, 28, 103 and 105 (the faults of 1.0's 10, 28, 103 and 106) and
  111 survive in the 1.1 draw; none can change a specified port of the RTL,
  and the reasons are in `doc/verification.rst`. Mutant 28 is caught by the
  netlist-level `make scan-shift-bad`. Weaknesses of the 1.1 bench are
  listed there too.
- The ECO's copied cones repeat some address decode, so the read-data bits
  lost up to 150 ps of margin (shift-mode setup 187 ps, from 277 ps).
- The list of registers that 1.1 changes was confirmed by an equivalence
  run whose list of differences may be cut short; the sign-off's `equiv`
  check holds the whole ECO layout to the 1.1 netlist
  (`tools/README.rst`).
- The spare cells are not simulated; they are tied and drive nothing.
- Relock is 20,349 cells against the plan's 13,000; the block total is on
  plan.

## Using it

The test command, which CI runs as `bash .ci/run`:

    make ci

It runs the reference model's self-test, the sign-off command's lock,
design, bench, coverage and mutant checks on the 1.0 sources and on the
patched 1.1 sources, synthesis through global placement with the floorplan
and scan checks, the scan shift and four-state reset simulations with their
bad cases, the equivalence of the placed netlist with the RTL, and the early
sign-off run on the placed layout, and closes with `N passed, N failed`.
The run of commit `0b94cc9` from a clean checkout with an empty `HOME` took
7.6 minutes (11 passed, 0 failed).

`make signoff` rebuilds everything from synthesis to GDS and the hand-off
views of 1.0, then the ECO, GDS and views of 1.1, runs both sign-off
configurations and the project's own checks on both layouts (floorplan and
scan targets on 1.0, clock skew, insertion and SLVT share, scan shift and
four-state reset on each routed netlist, and the comparison of the 1.1
timing models with the flat ECO layout); `SIGNOFF_ARGS=--record` records
the figures of both runs. The run of `0b94cc9` took 36 minutes on 15 cores.

Other targets: `synth`, `floorplan`, `place`, `cts`, `route`, `final`,
`gds`, `layout-picture`, `check-floorplan`, `check-clock`, `scan-shift`,
`reset-x`, `handoff` for the 1.0 views that chip integration takes (GDS,
netlists with and without supplies, SDC of both modes, abstract LEF, Liberty
at SS and FF, SPEF, pin order and scan order; see `doc/integration.rst`),
`views` to copy the 1.0 release views into `views/`; for 1.1 `eco-source`,
`eco-synth`, `eco-layout`, `eco-gds`, `eco-checks`, `eco-handoff`,
`eco-views` (into `views/1.1/`), `eco-model-check`, `eco-layout-picture`,
and `eco-listed-miss`, which runs the listed miss and fails while it stands.

Tools needed: the installed `signoff` command (the project's sign-off), the
synthesis tool, the router, the simulator and the equivalence checker named in
`tools/README.rst`, with OpenROAD, OpenSTA, Verilator, Yosys, KLayout and
`patch`, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
The build folder is `build/`.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (version 1.1, with its changes since the RTL freeze and in 1.1), interface specification, design review, verification notes, integration notes, layout pictures of 1.0 (`layout.png`) and 1.1 |
| `rtl/` | the RTL, one module per file; `models/` the SRAM simulation models |
| `model/` | the bit-exact reference model |
| `tb/` | the self-checking testbench; `tests/` the model self-test, scan and reset simulations and test inputs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, finish and hand-off stages; the 1.1 ECO stage and its hand-off models |
| `eco/` | release 1.1: RTL, testbench and test patches, the changed registers, the ECO's design description |
| `scripts/` | the project's own checks, the GDS merge, pictures, pin and scan order |
| `views/` | the 1.0 release views: abstract LEF, pin order, SS and FF Liberty models; `views/1.1/` those of 1.1 with the shift models |
| `tools/` | everything that names the synthesis tool, the router, the simulator and the equivalence checker |
| `signoff/` | sign-off configurations of 1.0 (`rdc.toml`) and 1.1 (`rdc_eco.toml`), the specification's limits, pending items and report excerpts |
| `runs/` | the table of runs and a record of each run that decided something |
