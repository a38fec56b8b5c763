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
workload power from 131.4 mW to 71.7 mW (estimate) so that two instances fit
a dual-actuator channel; it is a drop-in for the 1.2 slot with the same
outline, pins, clocks, budgets, registers and software.
Release 1.7 adds no configuration and moves no layout: every layout now
runs one set of stage scripts, the surviving mutants are proved or caught,
and the plan's unit sizes are corrected.

![The power-recovered derivative rdc-lowpower, SRAM clock gates in red](doc/layout-rdc-lowpower.png)

## Configurations

Each configuration is a layout with its own sign-off configuration in
`signoff/`. The closing run of release 1.7, from a clean checkout of
`a37d988`, rebuilt all seven bit for bit and gave SIGNOFF PASS for
each with the `lock` check applied, and every own check passed
(`runs/closing-run-1.7.rst`). The commits after `a37d988` add the
run's records and this README; none changes a layout or a sign-off input.

| configuration | release | what it is | release commit | state |
|---|---|---|---|---|
| `rdc` | 1.0 | the block at 941 ps, frozen at its first hand-off | `6aa861d` | signed off; rebuilt bit for bit in 1.7 |
| `rdc-eco` | 1.1 | sticky record of failed recoveries, a functional ECO on the 1.0 layout | `0b94cc9` | signed off; rebuilt bit for bit in 1.7 |
| `rdc-eco-1.2` | 1.2 | sticky record of aborted recoveries, in metal alone on the 1.1 layout | `8fd6198` | signed off; rebuilt bit for bit in 1.7 |
| `rdc1200` | 1.3 | the 1.2 RTL at 1.2 GHz (833 ps) in the 1.2 outline | `35931f9` | signed off; rebuilt bit for bit in 1.7 |
| `rdc-compact` | 1.4 | the 1.2 RTL at 941 ps in a 3:2 die of 22,870 um2 | `866097d` | signed off; rebuilt bit for bit in 1.7 |
| `rdc-parity` | 1.5 | the 1.2 function with parity-protected banks (`fakeram7_256x34`) in the 1.2 outline | `062ef12` | signed off; rebuilt bit for bit in 1.7 |
| `rdc-lowpower` | 1.6 | the 1.2 function with its 26 SRAM clock pins gated by access, in the 1.2 outline and macro places | `0152c65` | signed off; rebuilt bit for bit in 1.7 |

The targets, changes and open items of releases 1.0 to 1.6 are in
`doc/release-notes.rst`.

## Release 1.7: one set of stage scripts, proofs and sizes

| target | limit | measured | source |
|---|---|---|---|
| layouts | every released layout bit for bit | `final.def` sha256 `539911f8` (1.0), `aede0fca` (1.1), `0096457a` (1.2), `dea748df` (`rdc1200`), `6ddbfed0` (`rdc-compact`), `891a7c09` (`rdc-parity`), `92422d47` (`rdc-lowpower`) | closing run of `a37d988` |
| views | every rebuilt view equal to its committed copy | equal in all seven configurations; the first line of 33 views now names `flow/stages/`, lines 2 to the end as in 1.6 | sign-off `rebuilt` |
| sign-off | SIGNOFF PASS in each configuration | SIGNOFF PASS in all seven, `lock` applied in each; every own check passed; the rows of `runs/signoff.csv` came out unchanged | closing run of `a37d988` |
| stage scripts | one copy, run by every layout | `flow/stages/` run by all five flows, 0 second copies; each difference of the two 1.6 copies became a setting or a step that every layout runs | `runs/stage-scripts-1.7.rst` |
| mutant survivors | killed by a test, or proved with a failing bad variant | 9 proofs pass and 9 bad variants fail (mutant 10 of 1.2, 28, 103, 105, 111, and the probe survivors 20, 28, 102, 108), 21 s with `-j4`; the parity survivor caught by `parity_idle_lane` | `make mutant-proofs mutant-proofs-bad`; `doc/verification.rst`, Release 1.7 |
| plan's unit sizes | within a quarter of synthesis | plan 53,718 cells at W = 8; ingest, relock, drain and registers now at their synthesized counts, first estimates kept beside them | specification, Units and data flow |

## Targets of `rdc-lowpower`

Every figure below comes from the closing run of `0152c65` (release 1.6),
whose layout the closing run of 1.7 rebuilt bit for bit;
`runs/closing-run-1.6.rst` sets them beside 1.2, and
`runs/layout-rdc-lowpower.rst` records how the layout was made.

| target | limit | measured, rdc-lowpower | source |
|---|---|---|---|
| power at TT on the workload | at most 85 mW | 71.7 mW (1.2: 131.4); macros 54.6 mW (114.1), of which the 26 clock pins 14.9 mW (74.3); clock 5.0 mW, leakage 2.73 mW (estimate) | sign-off `power`, `goals`; `scripts/power_breakdown.py` |
| gating saving, estimated and measured | none | 59.48 mW estimated from the 1.2 access rates, 59.47 mW measured | `runs/layout-rdc-lowpower.rst` |
| SRAM activity | a gated pulse for every access and none without; accesses of 1.2 | 26 of 26 pins, on the RTL and the routed netlist; every count equal to the 1.2 RTL's; each macro's power line follows from its pulses | `make rdc-lowpower-activity` |
| outline, ports, pins, pin order | those of 1.2 (die 203.472 x 137.160 um) | equal; 0 changes; macro places of 1.2 | sign-off `frozen`; `make rdc-lowpower-lef-check` |
| clock, setup at SS with OCV | 941 ps, slack >= 0 | +38.0 ps functional, +213.8 ps shift (1.2: +46.7, +186.7) | sign-off `slack` |
| hold at SS and FF | slack >= 0 with 8 ps uncertainty | +32.1 ps at SS, +10.1 ps at FF (1.2: +39.3, +14.6); 2,392 hold buffers (1.2: 2,816) | sign-off `slack`, final DEF |
| port budgets | `eq_` 376, `dr_` 423, `ls_` 470, `fmt_` 518 ps; APB 2.5 ns | met; least FF hold on a `clk` input +24.9 ps | sign-off `slack`, `sdc` |
| function | the 1.2 bench unchanged, with added SRAM cases | bench 16 of 16 items on RTL; gatesim on the synthesized and routed netlists 24 of 24 | sign-off `bench`, `gatesim` |
| macro clock pins | slew within the electrical limit; arrival with the station flops | 36.1 ps at SS (limit 320); +0.6 to +19.2 ps from their stations' mean (1.2: -2.8 to +25.5) | `scripts/macro_gate_timing.tcl`, own clock report |
| standard cells | ceiling 100,000 | 49,953 synthesized logic cells (1.2: 49,593), 57,634 placed (58,057); first synthesis +342 | sign-off `size`, `placement` |
| utilization at placement (own report) | about 56% at the start | 58.0% at the start, 59.5% final | `make rdc-lowpower-checks` |
| SLVT share | at most 28% | 0% | `make rdc-lowpower-checks` |
| clock skew and insertion at SS (own targets) | 40 ps and 350 ps | 24.8 ps and 257.3 ps (1.2: 33.2, 261.8) | `make rdc-lowpower-checks` |
| port-register skew | 47 ps | 10.7 ps | sign-off `clocks` |
| static IR drop | 3% per rail | 1.75% VDD, 1.45% VSS (1.2: 2.19%, 1.99%) (estimate) | sign-off `ir` |
| scan | 16 balanced chains on the same ports, lockup latch at a clock change | 15 of 565 flops and one of 557, chain 15 behind a lockup latch; shift through every chain with the gates in place | `make rdc-lowpower-checks` |
| spare cells | 96 in six sets of 16 | 96 in six sets of 16 | flow settings, layout picture |
| global route | no overflow | 0 overflow, 16.1% usage | route log |
| farthest bank's return | slack >= 0 | +332.4 ps at bank 0 (1.2: +437.1) | `scripts/floorplan_paths.tcl` |
| DRC, LVS, routing, equivalence | clean | clean | sign-off |
| coverage and mutants | 90%; 26 of 30 and 14 of 20 | 100% of lines and branches; 27 of 30 and 18 of 20 (survivors: four of 1.2 and one gate enable held at 1, which the activity check catches) | sign-off `coverage`, `mutants` |
| timing models against the flat block | no port more than 1 ps optimistic (own target) | 0 of 2,420 checks over | `make rdc-lowpower-model-check` |

The power and the saving rest on the kit's abstract SRAM views, which charge
a full clock-pin energy on every edge, idle or not, so they are estimates:
an SRAM that gates its own clock inside would show a smaller saving. The
other figures that touch the SRAMs (their timing paths and IR drop) rest on
typical-only views and are estimates too.

## Changes in 1.7

- Every layout runs the stage scripts of `flow/stages/`. Each
  configuration keeps its settings and regions in a folder of its own,
  `flow/rdc/` for 1.0; the 1.1 and 1.2 ECO stages are in `flow/eco/` and
  use the shared hand-off. Make targets keep their names.
- Proofs of mutant 10 of 1.2 and of the probe survivors 20, 28, 102 and
  108 in `formal/`, run by `make mutant-proofs` with their bad variants in
  CI. The proof of 105 compares its start values by the miter.
- The interface specification states the three properties of the
  crossbar, ingest and the replay that the drain's proof uses (Drain
  assumptions used by proofs); the specification is version 1.7, with the
  plan's unit sizes corrected.
- The parity bench adds `parity_idle_lane` (`parity/tb.patch`).
- Run records of the stage scripts' merge (`runs/stage-scripts-1.7.rst`)
  and of the SLVT cells of `rdc1200` (`runs/slvt-rdc1200.rst`).
- No function, limit or layout changed; the views changed on their first
  line alone.

## Closed and open

Closed in 1.7:

- `flow/` no longer repeats the stage scripts of `flow/grade/`: one set in
  `flow/stages/` serves all seven layouts, which rebuild bit for bit.
- Mutant 10 of the 1.2 RTL is proved: `dr_valid`, and `dr_sample` and
  `dr_erasure` while `dr_valid` is high, equal those of 1.2 with the gated
  clock modelled.
- The probe survivors 20, 102 and 108 are proved, and 28 is proved on all
  outputs but two (below). The parity survivor (lane A's valid stuck at 1)
  is caught in test mode by `parity_idle_lane`; the probe draw with
  `--seed 2` on `rdc-parity` now catches 25 of 30.
- The plan's unit sizes: relock's plan is its synthesized count, with its
  parts derived (branch metrics 4,359, ACS 2,724, correlations 3,228, fit
  3,141, restore 3,653), and the other units more than a quarter off are
  corrected the same way.
- The SLVT cells of `rdc1200` are read by unit and kind: 9,008 of 56,587,
  and swapping all data SLVT cells to LVT would cost 120.6 ps
  (`runs/slvt-rdc1200.rst`).

Open and noticed in 1.7:

- s2_028's proof leaves `acc_gap` and `acc_field` uncompared: the
  induction over the products of `freq` did not finish with the gate
  modelled.
- s2_108's proof assumes that `n_snap` holds while relock runs its final
  steps. The interface specification implies it (Defects and recovery,
  Request and Snapshot choice) but does not state it.
- Mutant 10's miter restates the drain gate's enable from `rdc.sv` in both
  forms rather than reading the top, and two of the three drain
  properties are checked by no assertion or bench run (the read latency
  is measured by the latency runs).
- 103's beat samples stay on the structure check of 1.2; the miter's
  induction failed from unreachable lane states.
- Mutant 27 of the probe draw stays listed with the listed miss
  `apb_release_in_core_reset` (review row E10): with `presetn` released
  before `rst_n`, a transfer in the next two `pclk` edges takes 4 and 3 wait
  states where the Resets table gives 2 (`make rdc-lowpower-listed-miss`
  fails while it stands).
- The parity survivor is caught only in test mode, by a core reset of a
  single edge; in functional mode we found no input that shows it, which is
  traced, not proved. Probe survivors 18 and 21 are caught by runs of the
  `rdc-lowpower` bench that the parity bench does not carry.
- `rdc1200`: 8,240 cells with more than 50 ps of slack are power to recover
  in a later release; hold after a swap and the clock pins in shift were
  not checked.

Carried from earlier releases, unchanged (details in
`doc/release-notes.rst`): first edge of a core reset without SRAM access in
`rdc-lowpower` (E8); register files' read and write clock skew reported,
not bounded (E7); the activity check counts the workload alone; gates under
"logic at the top" in the power breakdown by unit; the parity check's cost
on the return stage of `rdc-parity` (row P8); its count of reads, not words
(P4); the parity bench's open cases; the frozen start of `rdc-parity`
through a renamed 1.2 DEF; the input-hold settings of `rdc1200` and
`rdc-compact`; 75 dead-end wires on the five nets that lost a pin in 1.2;
the model margins of 1.1 at the top; the listed miss `phase_step` held to
the 1.0 text (`make eco-listed-miss`); unused spare cells not simulated;
the lockup latch timed only by the shift mode; floorplan b and other macro
arrangements of `rdc-compact` not released or tried; relock and replay
without regions in `rdc-compact`.

## Using it

The test command, which CI runs as `bash .ci/run`:

    make ci

It runs the self-tests of the reference model and of its parity patch; the
sign-off command's lock, design, bench, coverage and mutant checks on the
1.0 sources and on the patched 1.1 and 1.2 sources, and lock, design, bench
and mutants on the parity and power-recovered sources; the proofs of the
surviving mutants and their bad cases; the 1.0 flow through global
placement with the floorplan check, scan shift, four-state reset and their
bad cases, the equivalence of the placed netlist and the early sign-off;
and for `rdc1200` and `rdc-compact` the lock, design and bench checks, and
for those two and both derivatives the flow through global placement with
the floorplan check and early sign-off.
It closes with `N passed, N failed`. The run of commit `a37d988` from a
clean checkout with an empty `HOME` took 18 minutes (25 passed, 0 failed).

`make -j4 signoff` rebuilds all seven layouts from synthesis to GDS with
their hand-off views, then runs each sign-off configuration with the
project's own checks on its layout (floorplan and scan targets, clock skew,
insertion and SLVT share, scan shift and four-state reset on the routed
netlist, the timing models against the flat layout, the list of what the
1.2 change touched, and the SRAM activity check of `rdc-lowpower`);
`SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv`. The
closing run of `a37d988` took 179 minutes on 15 cores.

Each configuration has its own targets: `synth`, `floorplan`, `place`,
`cts`, `route`, `final`, `gds`, `handoff`, `views`, `check-floorplan`,
`check-clock`, `scan-shift`, `reset-x` and `layout-picture` for 1.0;
`eco-*` for 1.1 and `eco12-*` for 1.2 (`source`, `synth`, `layout`, `gds`,
`checks`, `handoff`, `views`, `model-check`, `layout-picture`);
`rdc1200-*`, `rdc-compact-*`, `rdc-parity-*` and `rdc-lowpower-*` for the
others (`synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds`,
`checks`, `handoff`, `views`, `model-check`, `layout-picture`; `source` and
`lef-check` for the two derivatives, `activity` and `activity-bad` for
`rdc-lowpower`). `eco-listed-miss` and `rdc-lowpower-listed-miss` run the
listed misses and fail while they stand; `mutant-proofs` runs the mutant proofs. The views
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
| `doc/` | specification (version 1.7), interface specification, design review, verification notes, integration notes, release notes of 1.0 to 1.6, layout pictures of each configuration |
| `rtl/` | the RTL of 1.0, one module per file; `models/` the SRAM simulation models |
| `model/` | the bit-exact reference model |
| `tb/` | the self-checking testbench of 1.0; `tests/` the model self-test, scan and reset simulations and test inputs |
| `eco/` | the patches of 1.1 and, in `eco/1.2/`, of 1.2 |
| `parity/` | the RTL, model, bench and test patches of `rdc-parity` |
| `lowpower/` | the RTL, bench and test patches of `rdc-lowpower` and its activity check's make rules |
| `constraints/` | SDC by mode (`func`, `shift`), with a folder for each of `rdc1200`, `rdc-compact`, `rdc-parity` and `rdc-lowpower` |
| `flow/` | `flow/stages/` the stage scripts that every layout runs; the settings and regions of each configuration in a folder of its own (`flow/rdc/` for 1.0); `flow/eco/` the 1.1 and 1.2 ECO stages |
| `formal/` | the proofs of the surviving mutants |
| `scripts/` | the project's own checks, the GDS merge, pictures, pin and scan order, the held route of 1.2 |
| `views/` | the release views of each configuration |
| `tools/` | everything that names the synthesis tool, the router, the simulator and the equivalence checker |
| `signoff/` | sign-off configurations and the specification's limits of each configuration, pending items and report excerpts |
| `runs/` | the table of runs and a record of each run that decided something |
