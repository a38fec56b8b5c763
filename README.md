# Villach-RDC

Villach-RDC is the defect-recovery and replay unit of one shingled-drive read
channel. It buffers the equalized samples in 16 SRAM banks, marks erasures,
and on a media defect replays the gap and the pattern field after it through a
7-wide phase interpolator while a predictor coasts the timing loop. A trellis
over seven slip hypotheses picks the bit slip, a three-point fit refines the
phase, and the restored loop state goes back to timing recovery. It is one
flat ASAP7 block of about 50,000 standard cells and 21 SRAM macros at
1.0625 GHz (941 ps). Release 1.5 adds `rdc-parity`, which protects every
buffered word with two parity bits, so that an SRAM soft error reaches the
soft detector and the trellis as erasures; it takes the slot of the 1.2
block with the same outline, pins, clocks and budgets.

![The parity derivative rdc-parity](doc/layout-rdc-parity.png)

## Configurations

Each configuration is a layout with its own sign-off configuration in
`signoff/`. The closing run of release 1.5, from a clean checkout of
`062ef12`, rebuilt all six and gave SIGNOFF PASS for each with the `lock`
check applied, and every own check passed (`runs/closing-run-1.5.rst`).
The commits after `062ef12` add the run's records, documents, this README
and a CI step for the self-test of the patched reference model; none
changes a layout or a sign-off input.

| configuration | release | what it is | release commit | state |
|---|---|---|---|---|
| `rdc` | 1.0 | the block at 941 ps, frozen at its first hand-off | `6aa861d` | signed off; rebuilt bit for bit in 1.5 |
| `rdc-eco` | 1.1 | sticky record of failed recoveries, a functional ECO on the 1.0 layout | `0b94cc9` | signed off; rebuilt bit for bit in 1.5 |
| `rdc-eco-1.2` | 1.2 | sticky record of aborted recoveries, in metal alone on the 1.1 layout | `8fd6198` | signed off; rebuilt bit for bit in 1.5 |
| `rdc1200` | 1.3 | the 1.2 RTL at 1.2 GHz (833 ps) in the 1.2 outline | `35931f9` | signed off; rebuilt bit for bit in 1.5 |
| `rdc-compact` | 1.4 | the 1.2 RTL at 941 ps in a 3:2 die of 22,870 um2 | `866097d` | signed off; rebuilt bit for bit in 1.5 |
| `rdc-parity` | 1.5 | the 1.2 function with parity-protected banks (`fakeram7_256x34`) in the 1.2 outline | `062ef12` | signed off |

The targets, changes and open items of releases 1.0 to 1.4 are in
`doc/release-notes.rst`.

## Release 1.5: `rdc-parity`

Every figure below comes from the closing run of `062ef12`;
`runs/closing-run-1.5.rst` sets them beside 1.2, and
`runs/layout-rdc-parity.rst` records how the layout was made.

| target | limit | measured, rdc-parity | source |
|---|---|---|---|
| outline, ports, pins, pin order | those of 1.2 (die 203.472 x 137.160 um, 27,908 um2) | equal; 0 changes | sign-off `frozen`, `goals`; `make rdc-parity-lef-check` |
| clock, setup at SS with OCV | 941 ps, slack >= 0 | +41.2 ps functional, +278.1 ps shift (1.2: +46.7, +186.7) | sign-off `slack` |
| hold at SS and FF | slack >= 0 with 8 ps uncertainty | +39.7 ps at SS, +15.0 ps at FF (1.2: +39.3, +14.6); 2,858 hold buffers (1.2: 2,816) | sign-off `slack`, final DEF |
| port budgets | `eq_` 376, `dr_` 423, `ls_` 470, `fmt_` 518 ps; APB 2.5 ns | met; least FF hold on a `clk` input +22.9 ps | sign-off `slack`, `sdc` |
| function | 1.2 with parity: every 1.2 check and the parity cases | bench 16 of 16 items on RTL; gatesim on the synthesized and routed netlists 24 of 24 (every run from three random starts and from all ones) | sign-off `bench`, `gatesim` |
| read latency, every lane and bank | at most 7, all equal | 6 on all 16 banks and 3 lanes | sign-off `goals` |
| replay of a 4,096-sample gap; slip decision | 585.1 beats at W = 7; 64 cycles | 586 cycles; 43 cycles | testbench |
| parity | one planted error gives one flagged half and one count; a field under `MIN_UNERASED` fails | as the specification and the model say, on every bank, half and lane | testbench `parity_*` runs |
| standard cells | ceiling 100,000; plan about 400 flops and 200 gates added | 50,465 synthesized logic cells (1.2: 49,593); 59,456 placed (58,057); first synthesis +351 flops and +431 other cells | sign-off `size`, `placement`; `runs/layout-rdc-parity.rst` |
| utilization and regions at placement (own report) | about 58% at the start; each region under about 60% | 58.5% at the start, 59.8% placed; west 50.7%, south 56.3%, centre 55.5%, east 12.4% | `make rdc-parity-checks` |
| SLVT share | at most 28% | 0% | `make rdc-parity-checks` |
| clock skew and insertion at SS (own targets) | 40 ps and 350 ps | 31.5 ps and 266.4 ps (1.2: 33.2, 261.8) | `make rdc-parity-checks` |
| port-register skew | 47 ps | 5.7 ps | sign-off `clocks` |
| static IR drop | 3% per rail | 1.77% VDD, 2.05% VSS (1.2: 2.19%, 1.99%) (estimate) | sign-off `ir` |
| scan | 16 balanced chains on the same ports, lockup latch at a clock change | 15 of 587 flops and one of 578, chain 15 behind a lockup latch | `make rdc-parity-checks` |
| spare cells | 96 in six sets of 16 | 96 in six sets of 16 | flow settings, layout picture |
| global route | no overflow | 0 overflow, 17.9% usage, tightest 121% at the pin edge of bank 3 | route log |
| farthest bank's return | slack >= 0 | +166.3 ps at bank 0 (1.2: +437.1) | `scripts/floorplan_paths.tcl` |
| power and leakage at TT on the workload | none | 132.8 mW (114.1 mW macros, estimate; 5.7 mW clock), leakage 2.73 mW (1.2: 131.4, 2.73) | sign-off `power` |
| DRC, LVS, routing, equivalence | clean | clean | sign-off |
| coverage and mutants | 90%; 26 of 30 and 14 of 20 | 100% of lines and branches; 28 of 30 and 17 of 20 | sign-off `coverage`, `mutants` |
| timing models against the flat block | no port more than 1 ps optimistic (own target) | 0 of 2,420 checks over | `make rdc-parity-model-check` |

Figures that touch the SRAMs (their timing paths, power and IR drop) rest on
the kit's typical-only abstract views and are estimates.

## Changes in 1.5

- The derivative `rdc-parity` under its own locked limits
  (`signoff/rdc-parity.limits.toml`): the limits of `rdc` with the bank
  macro `fakeram7_256x34` at 2 mW and the 1.2 die as the die goal.
- Function: bits 32 and 33 of a bank word are the even parity of samples 0-1
  and 2-3; a failing half erases its two samples at the lane register, in
  the cycle of the word's map flags. New registers `PARITY` (`CHECK_EN`, the
  one-shot `INJECT`), `PARITY_LOG`, `STATUS` bit 6 and `CTRL` bit 5; `ID`
  reads 0x52444337 (interface specification, Buffer parity).
- RTL, model, bench and test changes are patches in `parity/`, applied by
  make to a copy of the 1.2 sources; `rtl/` and every released layout are
  unchanged.
- The layout uses the stage scripts of `flow/grade/` with the settings and
  regions of `flow/rdc-parity/`. The flow now sets the inputs' minimum delay
  from sign-off's reference register at each corner where a design asks
  for it; `rdc1200` and `rdc-compact` do not and rebuild as before.
- `make -j4 signoff` builds the six layouts four at a time and runs the
  sign-off configurations one at a time, because two sign-off runs side by
  side ran out of memory (`runs/closing-run-1.5.rst`).
- The flows that read the 1.2 pins from `views/1.2/rdc.lef` no longer
  rebuild the 1.0 to 1.2 layouts first, which made parallel flows in CI
  race on those builds.
- Design review rows P1 to P9; the specification is version 1.5.

## Closed and open

Closed in 1.5:

- The parity derivative `rdc-parity` is signed off in the 1.2 slot, with
  its function, registers and resets specified before the RTL, a reference
  model patch with its own self-test (134 cases, in CI), and a bench
  written from the specification that checks each parity case of the
  design review and every check of 1.2 (`doc/verification.rst`, Release
  1.5).
- The flow reads input hold as sign-off does, from the reference register
  at each corner (`runs/layout-rdc-parity.rst`, Hold at the inputs), which
  also explains the gap that the fixed margin of `rdc-compact` covers: the
  stages took an erasure map's clock pin as reference.
- The README is short again; the detail of 1.0 to 1.4 is in
  `doc/release-notes.rst`.

Open and noticed in 1.5:

- The parity check costs the return stage about 270 ps on the farthest
  bank, against the plan's 100 ps; the stage keeps +166.3 ps (review row
  P8).
- The count counts reads, not words (row P4); software that wants a count
  of bad words must use the lane field of the log.
- Not checked by the bench: the drain's read of a word while a `CHECK_EN`
  write is in flight (only lane A's reads are aimed), and which replay lane
  reads a word beyond the first four pairs, which the specification leaves
  open.
- No mutant of the derivative's draw falls in the parity logic; the bad
  copies listed in `doc/verification.rst` show that its checks can fail.
  A second draw, run only as a probe (`--seed 2`), catches 24 of 30 over
  all modules, under the bar of 26: one survivor is in the parity logic
  (lane A's valid stuck at 1 in its own check, which idle lanes carrying
  zeros hide; traced, not proved) and seven are in logic of 1.2. They have
  no better tests yet.
- The frozen table reads the 1.2 layout through a copy whose banks carry
  the 256x34 name (`make rdc-parity-gds`), because the derivative's
  libraries have no 256x32 bank.
- `rdc1200` and `rdc-compact` keep their input-hold settings; only
  `rdc-parity` takes the new method.

Carried from earlier releases, unchanged (details in
`doc/release-notes.rst`): mutant 10 of the 1.2 RTL neither killed nor
proved; 75 dead-end wires on the five nets that lost a pin in 1.2; the
model margins of 1.1 at the top; the listed miss `phase_step` held to the
1.0 text (`make eco-listed-miss`); unused spare cells not simulated; relock
over its planned cell count; the SLVT cells of `rdc1200` not reviewed one
by one; the lockup latch timed only by the shift mode; `flow/` repeating
stage scripts of `flow/grade/`; floorplan b and other macro arrangements of
`rdc-compact` not released or tried; relock and replay without regions in
`rdc-compact`.

## Using it

The test command, which CI runs as `bash .ci/run`:

    make ci

It runs the self-tests of the reference model and of its parity patch; the sign-off command's lock,
design, bench, coverage and mutant checks on the 1.0 sources and on the
patched 1.1 and 1.2 sources, and lock, design, bench and mutants on the
parity sources; the proofs of the surviving mutants and their bad cases;
the 1.0 flow through global placement with the floorplan check, scan shift,
four-state reset and their bad cases, the equivalence of the placed netlist
and the early sign-off; and for `rdc1200`, `rdc-compact` and `rdc-parity`
the lock, design and bench checks and the flow through global placement
with the floorplan check and early sign-off. It closes with `N passed, N
failed`. The run of commit `625dd48` from a clean checkout with an empty `HOME`
took 16 minutes (23 passed, 0 failed).

`make -j4 signoff` rebuilds all six layouts from synthesis to GDS with
their hand-off views, then runs each sign-off configuration with the
project's own checks on its layout (floorplan and scan targets, clock skew,
insertion and SLVT share, scan shift and four-state reset on the routed
netlist, the timing models against the flat layout, and the list of what
the 1.2 change touched); `SIGNOFF_ARGS=--record` records the figures in
`runs/signoff.csv`. The closing run of `062ef12` took 139 minutes on 15 cores.

Each configuration has its own targets: `synth`, `floorplan`, `place`,
`cts`, `route`, `final`, `gds`, `handoff`, `views`, `check-floorplan`,
`check-clock`, `scan-shift`, `reset-x` and `layout-picture` for 1.0;
`eco-*` for 1.1 and `eco12-*` for 1.2 (`source`, `synth`, `layout`, `gds`,
`checks`, `handoff`, `views`, `model-check`, `layout-picture`);
`rdc1200-*`, `rdc-compact-*` and `rdc-parity-*` for the others (`synth`,
`floorplan`, `place`, `cts`, `route`, `final`, `gds`, `checks`, `handoff`,
`views`, `model-check`, `layout-picture`; `rdc-parity-source` and
`rdc-parity-lef-check` too). `eco-listed-miss` runs the listed miss and
fails while it stands; `mutant-proofs` runs the mutant proofs. The views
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
| `doc/` | specification (version 1.5), interface specification, design review, verification notes, integration notes, release notes of 1.0 to 1.4, layout pictures of each configuration |
| `rtl/` | the RTL of 1.0, one module per file; `models/` the SRAM simulation models |
| `model/` | the bit-exact reference model |
| `tb/` | the self-checking testbench of 1.0; `tests/` the model self-test, scan and reset simulations and test inputs |
| `eco/` | the patches of 1.1 and, in `eco/1.2/`, of 1.2 |
| `parity/` | the RTL, model, bench and test patches of `rdc-parity` |
| `constraints/` | SDC by mode (`func`, `shift`), with a folder for each of `rdc1200`, `rdc-compact` and `rdc-parity` |
| `flow/` | the 1.0 stages, the 1.1 and 1.2 ECO stages; `flow/grade/` the stage scripts shared by `rdc1200`, `rdc-compact` and `rdc-parity`, with their settings in folders of their own |
| `formal/` | the proofs of the surviving mutants |
| `scripts/` | the project's own checks, the GDS merge, pictures, pin and scan order, the held route of 1.2 |
| `views/` | the release views of each configuration |
| `tools/` | everything that names the synthesis tool, the router, the simulator and the equivalence checker |
| `signoff/` | sign-off configurations and the specification's limits of each configuration, pending items and report excerpts |
| `runs/` | the table of runs and a record of each run that decided something |
