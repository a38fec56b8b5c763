# Villach-RDC

Villach-RDC is the defect-recovery and replay unit of one shingled-drive read
channel. It buffers the equalized samples in 16 SRAM banks, marks erasures,
and on a media defect replays the gap and the pattern field after it through a
7-wide phase interpolator while a predictor coasts the timing loop. A trellis
over seven slip hypotheses picks the bit slip, a three-point fit refines the
phase, and the restored loop state goes back to timing recovery. It is one
flat ASAP7 block of about 50,000 standard cells and 21 SRAM macros at
1.0625 GHz (941 ps). Release 1.6 adds `rdc-lowpower`, the 1.2 block with
each of its 26 SRAM clock pins gated by its port's access, which brings the
workload power from 131.4 mW to 71.5 mW in its 1.8 layout (estimate) so that two instances fit
a dual-actuator channel; it is a drop-in for the 1.2 slot with the same
outline, pins, clocks, budgets, registers and software.
Release 1.8 mends the relock unit's late fail, which could end a request
with no open defect as a late fail, in every configuration that the build
signs off: as a change in metal alone on the 1.2 layout (`rdc-eco-1.8`), and
as new layouts of `rdc1200`, `rdc-compact`, `rdc-parity` and
`rdc-lowpower` from the 1.8 RTL.

![Release 1.8 on the 1.2 layout: the one gate whose input moved in red, the spare-cell sets in blue](doc/layout-1.8.png)

## Configurations

Each configuration is a layout with its own sign-off configuration in
`signoff/`. The closing run of release 1.8, from a clean checkout of
`d15205d`, rebuilt all eight layouts and gave SIGNOFF PASS for each with the
`lock` check applied (`runs/closing-run-1.8.rst`). Three of the project's
own checks failed in that run on new layouts, each on a limit of the check
or of a model margin rather than of the design, and pass after the commits
that followed (`2dec2d8`, `363569d`; see Release 1.8 below). The commits
after `d15205d` change no layout, view or sign-off input.

| configuration | release | what it is | release commit | state |
|---|---|---|---|---|
| `rdc` | 1.0 | the block at 941 ps, frozen at its first hand-off | `6aa861d` | signed off; rebuilt bit for bit in 1.8; keeps the late-fail fault |
| `rdc-eco` | 1.1 | sticky record of failed recoveries, a functional ECO on the 1.0 layout | `0b94cc9` | signed off; rebuilt bit for bit in 1.8; keeps the fault |
| `rdc-eco-1.2` | 1.2 | sticky record of aborted recoveries, in metal alone on the 1.1 layout | `8fd6198` | signed off; rebuilt bit for bit in 1.8; keeps the fault |
| `rdc-eco-1.8` | 1.8 | the late-fail mend, in metal alone on the 1.2 layout; takes the 1.2 slot | `d15205d` | signed off in 1.8 |
| `rdc1200` | 1.3 | the 1.8 RTL at 1.2 GHz (833 ps) in the 1.2 outline | `d15205d` (new layout; 1.3 at `35931f9`) | signed off in 1.8 |
| `rdc-compact` | 1.4 | the 1.8 RTL at 941 ps in a 3:2 die of 22,870 um2 | `d15205d` (new layout; 1.4 at `866097d`) | signed off in 1.8 |
| `rdc-parity` | 1.5 | the 1.8 function with parity-protected banks (`fakeram7_256x34`) in the 1.2 outline | `d15205d` (new layout; 1.5 at `062ef12`) | signed off in 1.8 |
| `rdc-lowpower` | 1.6 | the 1.8 function with its 26 SRAM clock pins gated by access, in the 1.2 outline and macro places | `d15205d` (new layout; 1.6 at `0152c65`) | signed off in 1.8 |

The layouts of 1.0, 1.1 and 1.2 stay as the frozen starts of the ECO chain
that ends in 1.8, so they keep the fault; `rdc-eco-1.8` replaces 1.2 in its
slot with the same pins, outline, clocks and software. The earlier layouts
of the four derivatives build at their release commits above. No ECO or
metal script became unused: the new derivative layouts never used one.

The targets, changes and open items of releases 1.0 to 1.7 are in
`doc/release-notes.rst`.

## Release 1.8: the late fail of a request with no open defect

| target | limit | measured | source |
|---|---|---|---|
| function | a request with no open defect ends as an early fail: `fmt_fail` in T+7, `LAST_RESULT` 0x10, `STATUS.LATE` clear (interface specification, Defects and recovery) | `no_defect_late_limit` passes in all five configurations; on the 1.2 RTL it fails with 42 errors | sign-off `bench`; `make eco18-unmended` |
| bench | every run passes, RTL and netlists | 12 of 12 runs, gatesim 24 of 24, in each of the five | sign-off `bench`, `gatesim` |
| metal change | cells and base layers of 1.2 | 0 cells added, removed, resized or moved; 2 nets; shapes on M1 to M3 and V1, V2 only | sign-off `frozen`, `goals`; `make eco18-changes` |
| equivalence | layout equal to the RTL | 1.8 layout equal to the resynthesized 1.8 RTL; each new layout equal to its RTL | sign-off `equiv` |
| sign-off | SIGNOFF PASS | all eight configurations, `lock` applied in each | closing run of `d15205d` |
| layouts | repeatable | the eight `final.def` of the run equal those of the build before the release commit; 1.0 to 1.2 as in 1.7 | `runs/closing-run-1.8.rst` |
| coverage and mutants | 90%; 26 of 30 and 14 of 20 | 100% of lines and branches in each; 28 of 30 and 17 of 20 (`rdc-lowpower` 27 and 18); the survivors are those of 1.2 and 1.6, and the nine mutant proofs also pass on the 1.8 RTL | sign-off `coverage`, `mutants`; `doc/verification.rst` |

Figures of the closing run of `d15205d` (1.7 in parentheses; slack in ps at
SS with OCV, hold the least of both corners, power at TT on the workload,
estimates where they rest on the SRAM views):

| figure | limit | `rdc-eco-1.8` | `rdc1200` | `rdc-compact` | `rdc-parity` | `rdc-lowpower` |
|---|---|---|---|---|---|---|
| clock | | 941 ps | 833 ps | 941 ps | 941 ps | 941 ps |
| setup, functional | >= 0 | +46.7 (1.2: +46.7) | +42.7 (+44.6) | +47.7 (+42.3) | +47.6 (+41.2) | +48.2 (+38.0) |
| setup, shift | >= 0 | +186.7 | +228.0 | +281.2 | +167.3 | +178.4 |
| hold at FF | >= 0 | +14.6 (+14.6) | +9.8 (+10.5) | +11.6 (+11.6) | +14.3 (+15.0) | +14.5 (+10.1) |
| power | rdc-lowpower 85 mW | 131.4 (131.4) | 149.1 (149.1) | 131.8 (131.7) | 132.7 (132.8) | 71.5 (71.7) |
| IR drop VDD / VSS | 3% | 2.19 / 1.99% | 2.47 / 2.31% | 2.22 / 2.03% | 1.77 / 2.05% | 1.22 / 1.02% |
| clock skew / insertion (own targets) | 40 / 350 ps | 33.2 / 261.8 | 30.5 / 242.1 | 32.0 / 266.9 | 32.4 / 275.6 | 38.2 / 275.7 |
| SLVT share | 28% | 0% | 18.2% | 0% | 0% | 0% |
| logic cells / placed cells | 100,000 | 49,514 / 58,057 | 47,783 / 55,912 | 49,514 / 59,640 | 50,415 / 59,458 | 49,821 / 58,193 |
| utilization | about 56% at the start | 59.5% | 58.5% | 73.6% | 61.8% | 59.5% |
| timing models, checks over 1 ps (own target) | 0 | 0 of 2,420 | 0 of 2,420 | 0 of 2,420 | 0 of 2,420 with 2 ps setup margin (64 without) | 0 of 2,420 with 2 ps setup margin (30 without) |
| SRAM activity (`rdc-lowpower`) | every count equal to the RTL's | | | | | counts and power pass |
| DRC, LVS, routing, placement, clocks, electrical | clean | clean in each | | | | |

## Changes in 1.8

- `eco/1.8/rtl.patch` limits `late_fail` in the relock unit to a recovery
  that has passed its check, and `eco/1.8/tb.patch` adds the bench run
  `no_defect_late_limit` (requests on s0/4 + 4,028 and 4,029 after a
  recovery, after an aborted defect and after a core reset).
- `rdc-eco-1.8` (`signoff/rdc_eco_1_8.toml`, targets `eco18-*`): the mend
  in metal alone on the routed 1.2 database. The 1.2 metal stage's route
  and finish scripts are shared as `flow/eco/metal_route.tcl` and
  `flow/eco/metal_finish.tcl` (`runs/eco-1.8.rst`).
- `rdc1200`, `rdc-compact`, `rdc-parity` and `rdc-lowpower` take the 1.8
  sources and are laid out again through their unchanged flows; their
  timing models, pictures and integration figures are new, their LEF and
  pin order unchanged.
- The interface specification states the reset outcomes of an APB
  transfer (two to four wait states, a reset of at least three `pclk`
  cycles), the outputs at reset, the monitor after an abort and in the
  first cycle of a mode, the loop state of a snapshot word, `LAST_RESULT`
  after a failed decision, writes during a recovery, the interpolator's
  coefficient rule and the snapshots a request sees. The specification is
  version 1.8.
- `apb_release_in_core_reset` meets the new text and runs among the bench
  entries of `rdc-lowpower`; its listed-miss target is gone.
- The clock report traces station flops through up to 16 buffers, and the
  timing models of `rdc-parity` and `rdc-lowpower` take 2 ps of functional
  setup margin (both found by the closing run).

## Closed and open

Closed in 1.8:

- A request with no open defect on s0/4 + 4,028 or 4,029 of the last
  defect now ends as an early fail in every configuration that the build
  signs off after 1.2.
- The listed miss `apb_release_in_core_reset` (review row E10): the Resets
  table gives two to four wait states, and the run passes.
- The ten statements and gaps of the interface specification listed in
  Changes above.

Open and noticed in 1.8:

- The layouts of 1.0, 1.1 and 1.2 keep the fault; they stay as the frozen
  starts of the ECO chain, and 1.8 takes the 1.2 slot.
- `ID` still reads 0x52444327 in 1.8, so software cannot tell 1.8 from 1.2.
- The 1.8 change leaves three more dead-end wires on `_019448_`, the net
  that lost the moved input (80 in all, on six nets).
- `rdc1200` keeps +9.8 ps of hold at FF, under the flow's 10 ps repair
  margin (sign-off limit 0).
- The closing run's own checks failed on three new layouts: the clock
  report of `rdc1200` (no station flops found behind 4 to 7 repair
  buffers) and the model checks of `rdc-parity` and `rdc-lowpower`. Each
  passes after its fix on the same layouts; the whole run was not repeated.
- The bench aims requests only at the two offsets where the late word
  meets the check; the mutant proofs in CI stay on the 1.2 sources.
- `apb_irq` has no reset of its own, so the Resets rule that every output
  takes its reset value at the first edge does not cover it.

Carried from earlier releases, unchanged (details in
`doc/release-notes.rst`): the open proofs of s2_028 (`acc_gap`,
`acc_field`), s2_108 (its assumption) and 103 (beat samples); mutant 10's
restated enable; mutant 27 of the probe draw; the parity survivor caught in
test mode only; power to recover in `rdc1200`; first edge of a core reset
without SRAM access in `rdc-lowpower` (E8); register files' read and write
clock skew reported, not bounded (E7); the activity check counts the
workload alone; gates under "logic at the top" in the power breakdown by
unit; the parity check's cost on the return stage of `rdc-parity` (row P8);
its count of reads, not words (P4); the parity bench's open cases; the
frozen start of `rdc-parity` through a renamed 1.2 DEF; the input-hold
settings of `rdc1200` and `rdc-compact`; the model margins of 1.1 at the
top; the listed miss `phase_step` held to the 1.0 text (`make
eco-listed-miss`); unused spare cells not simulated; the lockup latch timed
only by the shift mode; floorplan b and other macro arrangements of
`rdc-compact` not released or tried; relock and replay without regions in
`rdc-compact`.

## Using it

The test command, which CI runs as `bash .ci/run`:

    make ci

It runs the self-tests of the reference model and of its parity patch; the
sign-off command's lock, design, bench, coverage and mutant checks on the
1.0 sources and on the patched 1.1, 1.2 and 1.8 sources, the 1.8 bench run
failing on the 1.2 RTL, and lock, design, bench
and mutants on the parity and power-recovered sources; the proofs of the
surviving mutants and their bad cases; the 1.0 flow through global
placement with the floorplan check, scan shift, four-state reset and their
bad cases, the equivalence of the placed netlist and the early sign-off;
and for `rdc1200` and `rdc-compact` the lock, design and bench checks, and
for those two and both derivatives the flow through global placement with
the floorplan check and early sign-off.
It closes with `N passed, N failed`. The run of commit `ccbee2d` from a
clean checkout with an empty `HOME` took 38 minutes on 15 cores (27 passed,
0 failed).

`make -j4 signoff` rebuilds all eight layouts from synthesis to GDS with
their hand-off views, then runs each sign-off configuration with the
project's own checks on its layout (floorplan and scan targets, clock skew,
insertion and SLVT share, scan shift and four-state reset on the routed
netlist, the timing models against the flat layout, the list of what the
1.2 and 1.8 changes touched, and the SRAM activity check of
`rdc-lowpower`); `SIGNOFF_ARGS=--record` records the figures in
`runs/signoff.csv`. The closing run of `d15205d` took 185 minutes on 15
cores.

Each configuration has its own targets: `synth`, `floorplan`, `place`,
`cts`, `route`, `final`, `gds`, `handoff`, `views`, `check-floorplan`,
`check-clock`, `scan-shift`, `reset-x` and `layout-picture` for 1.0;
`eco-*` for 1.1, `eco12-*` for 1.2 and `eco18-*` for 1.8 (`source`,
`synth`, `layout`, `gds`, `checks`, `handoff`, `views`, `model-check`,
`layout-picture`, and `eco18-unmended`, the 1.8 bench run on the 1.2 RTL,
which must fail);
`rdc1200-*`, `rdc-compact-*`, `rdc-parity-*` and `rdc-lowpower-*` for the
others (`synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds`,
`checks`, `handoff`, `views`, `model-check`, `layout-picture`; `source` and
`lef-check` for the two derivatives, `activity` and `activity-bad` for
`rdc-lowpower`). `eco-listed-miss` runs the listed miss and fails while it
stands; `mutant-proofs` runs the mutant proofs. The views
that chip integration takes and how to use them are in
`doc/integration.rst`.

Tools needed: the installed `signoff` command (the project's sign-off), the
synthesis tool, the router, the simulator and the equivalence checker named in
`tools/README.rst`, with OpenROAD, OpenSTA, Verilator, Yosys, SymbiYosys with
yices, KLayout and `patch`, and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`. The build folder is `build/`.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (version 1.8), interface specification, design review, verification notes, integration notes, release notes of 1.0 to 1.7, layout pictures of each configuration |
| `rtl/` | the RTL of 1.0, one module per file; `models/` the SRAM simulation models |
| `model/` | the bit-exact reference model |
| `tb/` | the self-checking testbench of 1.0; `tests/` the model self-test, scan and reset simulations and test inputs |
| `eco/` | the patches of 1.1 and, in `eco/1.2/` and `eco/1.8/`, of 1.2 and 1.8 |
| `parity/` | the RTL, model, bench and test patches of `rdc-parity` |
| `lowpower/` | the RTL, bench and test patches of `rdc-lowpower` and its activity check's make rules |
| `constraints/` | SDC by mode (`func`, `shift`), with a folder for each of `rdc1200`, `rdc-compact`, `rdc-parity` and `rdc-lowpower` |
| `flow/` | `flow/stages/` the stage scripts that every layout runs; the settings and regions of each configuration in a folder of its own (`flow/rdc/` for 1.0); `flow/eco/` the 1.1, 1.2 and 1.8 ECO stages |
| `formal/` | the proofs of the surviving mutants |
| `scripts/` | the project's own checks, the GDS merge, pictures, pin and scan order, the held route of 1.2 |
| `views/` | the release views of each configuration |
| `tools/` | everything that names the synthesis tool, the router, the simulator and the equivalence checker |
| `signoff/` | sign-off configurations and the specification's limits of each configuration, pending items and report excerpts |
| `runs/` | the table of runs and a record of each run that decided something |
