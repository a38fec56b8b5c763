# Villach-RDC

Villach-RDC is the defect-recovery and replay unit of one shingled-drive read
channel. It buffers the equalized samples in 16 SRAM banks, marks erasures,
and on a media defect replays the gap and the pattern field after it through a
7-wide phase interpolator while a predictor coasts the timing loop. A trellis
over seven slip hypotheses picks the bit slip, a three-point fit refines the
phase, and the restored loop state goes back to timing recovery. It is one
flat ASAP7 block of about 50,000 standard cells and 21 SRAM macros, in two
speed grades and a compact derivative: clocked at 1.0625 GHz (941 ps), at
1.2 GHz (833 ps) in the grade `rdc1200`, or at 1.0625 GHz in a die 18%
smaller in the derivative `rdc-compact`. This is release 1.4: releases 1.2
and 1.3 unchanged, and `rdc-compact`, a new implementation of the 1.2 RTL
in a 3:2 outline of 22,870 um2 with the pins of 1.2 on the same edges in
the same order, so that the channel top's routing keeps its topology.

![The compact derivative rdc-compact](doc/layout-rdc-compact.png)

**Status: release 1.4 is signed off.** `make signoff SIGNOFF_ARGS=--record`
from a clean checkout of `866097d`, placed so that the `lock` check finds
the locked copies, rebuilt 1.0, 1.1, 1.2, the 1.2 GHz grade `rdc1200` and
the compact derivative `rdc-compact` and ended with SIGNOFF PASS for all
five configurations (`rdc`, `rdc-eco`, `rdc-eco-1.2`, `rdc1200`,
`rdc-compact`), with `lock` passed in each, and every own check passed
(`runs/closing-run-1.4.rst`). The layouts of 1.0, 1.1, 1.2 and the grade
rebuild bit for bit those of 1.3. `signoff/pending` is empty and `tb/pending` does not exist.

## Compact derivative (`rdc-compact`, release 1.4)

The floorplan study is `runs/compact-floorplan.rst`. At 70% and 3:2 the
band between the bank rows is lower than an erasure map, so the macros set
the core height at 119.88 um; floorplan c keeps 3:2 at that height (65%).
Only ingest, the predictor and the drain keep a placement region, and relock
and replay share the column, the band and the bank channels. Every figure
below comes from the closing run of `866097d`; `runs/closing-run-1.4.rst`
sets them beside 1.2 in full.

| target | limit | measured, rdc-compact | source |
|---|---|---|---|
| die area | at most 23,722.0 um2, about 3:2 | 184.14 x 124.20 um, 22,870 um2 (1.2: 27,908); core 179.82 x 119.88 um | sign-off `goals`, `placement` |
| clock, setup at SS with OCV | 941 ps, slack >= 0 | +42.3 ps functional, +222.2 ps shift (1.2: +46.7, +186.7) | sign-off `slack` |
| hold at SS and FF | slack >= 0 with 8 ps uncertainty | +36.1 ps at SS, +11.6 ps at FF (1.2: +39.3, +14.6); 3,870 hold buffers (1.2: 2,816) | sign-off `slack`, final DEF |
| port budgets | `eq_` 376, `dr_` 423, `ls_` 470, `fmt_` 518 ps; APB 2.5 ns | met (within the slacks above) | sign-off `slack`, `sdc` |
| function | that of 1.2, cycle for cycle | the locked bench passes unchanged at 941 ps, 16 of 16; gatesim 24 of 24 | sign-off `bench`, `gatesim` |
| read latency, every lane and bank | at most 7, all equal | 6 on all 16 banks and 3 lanes | sign-off `goals` |
| replay of a 4,096-sample gap; slip decision | 585.1 beats at W = 7; 64 cycles | 586 cycles; 43 cycles | testbench |
| ports and pin order | those of 1.2 | 0 changes | sign-off `frozen` |
| standard cells | ceiling 100,000 | 49,593 synthesized logic cells; 60,027 placed | sign-off `size`, `placement` |
| SLVT share | at most 28% | 0% | `make rdc-compact-checks` |
| clock skew and insertion at SS (own targets) | 40 ps and 350 ps | 26.6 ps and 264.6 ps (1.2: 33.2, 261.8) | `make rdc-compact-checks` |
| port-register skew | 47 ps | 7.5 ps | sign-off `clocks` |
| static IR drop | 3% per rail | 2.22% VDD, 2.04% VSS (estimate) | sign-off `ir` |
| scan | 16 balanced chains, lockup latch at a clock change | 15 of 565 flops and one of 557, chain 15 behind a lockup latch | `make rdc-compact-checks` |
| spare cells | a full set as in 1.1 | 96 in six sets of 16 | flow settings, layout picture |
| density at placement (own report) | none | 56.9% of the free core, 54.5% in the bank channels (1.0: 42.7%, 31.8%) | `make rdc-compact-checks` |
| global route | no overflow | 0 overflow, 20.2% usage (1.0: 15.8%) | route log |
| power and leakage at TT on the workload | none | 131.7 mW (114.1 mW macros, estimate), leakage 2.73 mW (1.2: 131.4, 2.73) | sign-off `power` |
| DRC, LVS, routing, equivalence | clean | clean | sign-off |
| coverage and mutants | 90%; 85% and 70% | 100%; 28 of 30 and 17 of 20 (the RTL of 1.2) | sign-off `coverage`, `mutants` |
| timing models against the flat block | no port more than 1 ps optimistic (own target) | 0 of 2,420 checks over, with the margins of `rdc` | `make rdc-compact-model-check` |

The integration notes say what the channel top changes for the new outline
(`doc/integration.rst`, The compact derivative).

## Changes in 1.4

- The compact derivative `rdc-compact` under its own locked limits
  (`signoff/rdc-compact.limits.toml`): the limits of `rdc` and a die of at
  most 23,722.0 um2 at about 3:2. It is the 1.2 RTL with no change, in a
  new layout (`flow/rdc-compact/`, `constraints/rdc-compact/`).
- The stage scripts of the 1.2 GHz grade moved to `flow/grade/` and serve
  both designs, each with its own settings, regions and `design.json`; the
  grade rebuilds to the `final.def` of 1.3.
- Pins: each pin of 1.2 keeps its layer, width and edge, its offset from
  the edge's middle is scaled to the new edge, and pins that would meet
  take the next free track.
- The flow lowers the minimum delay of the `clk` inputs by 20 ps in the
  derivative's hold repairs, because it reads their hold about 16 ps
  better at FF than sign-off does (`runs/closing-run-1.4.rst`).
- Views in `views/rdc-compact/`: a LEF of the new size with the pins of 1.2
  at new places, the pin order, and four new models.
- The floorplan check reports standard-cell density in the free core and
  the bank channels; `scripts/floorplan_paths.tcl` reports each bank's
  return path and the phase-select fan-out.
- Design review rows C1 to C8 answer the derivative's risks; the
  specification is version 1.4.

## Changes in 1.3

- The 1.2 GHz grade `rdc1200` under its own locked limits
  (`signoff/rdc1200.limits.toml`): `clk` at 833 ps, the core port budgets
  at their share of the period (333, 375, 417 and 458 ps), macro power at
  the 1.2 GHz access rate, and the outline, goals and bars of `rdc`.
- The gap was measured first (`runs/gap-1200.rst`): the routed 1.2 layout
  misses 833 ps by 60.3 ps over 516 endpoints, all logic depth. The RTL is
  therefore unchanged, and the grade is a new layout with SLVT
  (`runs/layout-rdc1200.rst`).
- The grade's flow (`flow/rdc1200/`, `constraints/rdc1200/`) is a copy of
  the 1.0 flow that offers SLVT from synthesis on, builds the clock tree of
  SLVT buffers, reads every pin from the 1.2 abstract, balances the 16 scan
  chains over both clocks with a lockup latch in chain 15, and places the
  96 spare cells of 1.1 in six sets.
- Views of the grade in `views/rdc1200/`: the LEF has the pins, supply
  pins and size of 1.2, the pin order equals 1.2's, and the four models
  are new. The integration notes say what the top changes between the two
  grades (`doc/integration.rst`, The 1.2 GHz grade).
- Design review rows G1 to G7 answer the grade's risks; the specification
  is version 1.3.

## Changes in 1.2

- `STATUS.ABORTED` (bit 5): sticky, write-1-to-clear, set in the cycle in
  which `fmt_busy` falls after an abort that ends a recovery; no interrupt.
  `ID` reads `0x52444327` (`REV` = 2). The interface specification marks
  what is new (Changes in release 1.2) and now states the cycle in which a
  register write counts and that `STATUS` bit 1 is `fmt_busy`.
- The change is made in metal alone on the routed 1.1 database: twelve spare
  cells of the 1.1 `regs` and `relock` sets carry it, the new register is a
  spare scan flop on an existing `clk` leaf in scan chain 10, and no cell is
  added, removed, resized or moved. The 26 changed nets are routed on M2 and
  M3 with every other wire held, so only M1, V1, M2, V2 and M3 change
  (`runs/eco-1.2.rst`, `doc/integration.rst`, Release 1.2).
- Views in `views/1.2/`: the LEF has the pins and shapes of 1.1, the pin
  order is that of 1.1, the models are new; with the integration notes'
  margins no port reads more than 1 ps better than the flat block.
- Bench: `aborted_status`; every sticky bit is read against `fmt_busy` in
  the cycle it is set; the three weaknesses of the 1.1 bench are closed
  (`doc/verification.rst`, Release 1.2).
- Mutants 28, 103, 105 and 111 of the 1.1 draw, which survive in the 1.2
  draw too, are proved unable to change a port of their unit
  (`runs/mutant-proofs.rst`, `make mutant-proofs`); mutant 10 stays open.

## How each release is built

Release 1.0 is frozen: `rtl/`, `tb/`, `model/`, `tests/`, `constraints/`,
`flow/` (but the ECO stages `eco*.tcl` and `handoff_eco.tcl`) and
`tools/hooks.tcl` are those of 1.0, and `make final`, `make gds` and `make
handoff` rebuild its database, GDS and views bit for bit; `signoff/rdc.toml`
signs it off and holds `views/` current. Release 1.1 is built on top: `make
eco-source` applies the patches in `eco/` to a copy of the sources in
`build/eco/source/`, `make eco-synth` synthesizes them, `make eco-layout`
runs the ECO on the routed 1.0 database, and `make eco-gds` and `make
eco-handoff` write its GDS and views; `signoff/rdc_eco.toml` signs it off
against the 1.1 RTL and the 1.0 layout and holds `views/1.1/` current.
Release 1.2 is built on 1.1 the same way: `make eco12-source` applies
`eco/1.2/*.patch` to a copy of the 1.1 sources, `make eco12-synth`
synthesizes them for the equivalence check, `make eco12-layout` makes the
metal change on the routed 1.1 database (`flow/eco12.tcl`,
`scripts/held_route.py` with `flow/eco12_route.tcl`,
`flow/eco12_finish.tcl`), and `make eco12-gds` and `make eco12-handoff`
write its GDS and views; `signoff/rdc_eco_1_2.toml` signs it off against the
1.2 RTL and the 1.1 layout and holds `views/1.2/` current.

The 1.2 GHz grade is built beside them from the 1.2 sources: `make
rdc1200-synth` synthesizes the patched 1.2 RTL of `make eco12-source` with
`tools/synth_rdc1200.tcl` and `constraints/rdc1200/`, `make rdc1200-final`
runs the grade's flow in `flow/rdc1200/` into `build/rdc1200/`, and `make
rdc1200-gds` and `make rdc1200-handoff` write its GDS and views;
`signoff/rdc1200.toml` signs it off against the 1.2 RTL, the grade's limits
and the 1.2 layout (ports, pins, pin order and outline frozen) and holds
`views/rdc1200/` current. The grade changes nothing of 1.0, 1.1 or 1.2.
Since 1.4 its stage scripts are those of `flow/grade/`, with its own
settings in `flow/rdc1200/`.

The compact derivative is built the same way from the same sources: `make
rdc-compact-synth` synthesizes the patched 1.2 RTL with `tools/synth.tcl`
and `constraints/rdc-compact/`, `make rdc-compact-final` runs the stage
scripts of `flow/grade/` with the settings, regions and floorplan of
`flow/rdc-compact/` into `build/rdc-compact/`, and `make rdc-compact-gds`
and `make rdc-compact-handoff` write its GDS and views;
`signoff/rdc-compact.toml` signs it off against the 1.2 RTL, its locked
limits and the ports and pin order of the 1.2 layout, and holds
`views/rdc-compact/` current. `COMPACT_FLOORPLAN=a` or `b` builds the
other floorplans of the study in `build/rdc-compact-a/` and
`build/rdc-compact-b/`.

## Targets and results

### 1.2 GHz grade (`rdc1200`)

Every figure comes from the closing run of commit `35931f9`, on the grade's
layout (sign-off configuration `rdc1200`); `runs/closing-run-1.3.rst` sets
it beside 1.2.

| target | limit | measured, rdc1200 | source |
|---|---|---|---|
| clock, setup at SS with OCV | 833 ps, slack >= 0 | +44.6 ps functional, +334.4 ps shift | sign-off `slack` |
| hold at SS and FF | slack >= 0 with 8 ps uncertainty | +29.9 ps at SS, +10.5 ps at FF (1.2: +39.3, +14.6); 2,027 hold buffers (1.2: 2,816) | sign-off `slack` |
| port budgets | `eq_` 333, `dr_` 375, `ls_` 417, `fmt_` 458 ps; APB 2.5 ns | met (within the setup slack above) | sign-off `slack`, `sdc` |
| read latency, every lane and bank, RTL and netlists | at most 7, all equal | 6 on all 16 banks and 3 lanes | testbench at 833 ps |
| replay of a 4,096-sample gap; slip decision | 585.1 beats at W = 7; 64 cycles | 586 cycles; 43 cycles | testbench |
| function | that of 1.2, cycle for cycle | the locked 1.2 bench passes unchanged at 833 ps, 16 of 16 | sign-off `bench`, `gatesim` |
| standard cells | ceiling 100,000 | 48,678 synthesized logic cells; 56,855 placed | sign-off `size`, `placement` |
| outline, pins, pin order | those of 1.2 | equal | sign-off `frozen`, `goals` |
| SLVT share | at most 28% of cells | 15.9% (9,008 of 56,587) | `make rdc1200-checks` |
| clock skew and insertion at SS (own targets) | 40 ps and 350 ps | 24.2 ps and 238.9 ps (1.2: 33.2, 261.8) | `make rdc1200-checks` |
| port-register skew | 41.7 ps | 7.3 ps | sign-off `clocks` |
| static IR drop | 3% per rail | 2.47% VDD, 2.25% VSS (estimate) | sign-off `ir` |
| scan | 16 balanced chains on the same ports | 15 of 565 flops and one of 557, chain 15 over both clocks behind a lockup latch | `make rdc1200-checks` |
| spare cells | a full set as in 1.1 | 96 in six sets of 16 | `runs/layout-rdc1200.rst` |
| DRC, LVS, routing | clean | clean | sign-off `drc`, `lvs`, `routing` |
| coverage and mutants | 90%; 85% and 70% | 100%; 28 of 30 and 17 of 20 (the RTL of 1.2) | sign-off `coverage`, `mutants` |
| timing models against the flat block | no port more than 1 ps optimistic (own target) | 0 of 2,420 checks over, with the grade's margins | `make rdc1200-model-check` |
| power and leakage at TT on the workload | none | 149.1 mW (128.6 mW macros, estimate), leakage 2.83 mW (1.2: 131.4, 2.73) | sign-off `power` |

### 1.0625 GHz grade (release 1.2)

Every figure comes from the closing run of commit `8fd6198`, on the 1.2
layout (sign-off configuration `rdc-eco-1.2`), and the closing run of
`35931f9` rebuilt that layout bit for bit. The 1.0 and 1.1 layouts
repeated the figures of their own release runs (`runs/closing-run.rst`,
`runs/closing-run-1.1.rst`); the columns differ only where shown.

| target | limit | measured, 1.2 | source |
|---|---|---|---|
| clock, setup at SS with OCV | 941 ps, slack >= 0 | +46.7 ps functional, +186.7 ps shift (1.1: +46.4, +187.2) | sign-off `slack` |
| hold at SS and FF | slack >= 0 with 8 ps uncertainty | +39.3 ps at SS, +14.6 ps at FF | sign-off `slack` |
| read latency, every lane and bank, RTL and netlists | at most 7, all equal | 6 on all 16 banks and 3 lanes | testbench, `FIGURE read_latency_*`; the bench fails any other value |
| replay of a 4,096-sample gap | 4,096 / W beats (585.1 at W = 7) | 586 cycles | testbench `FIGURE replay_cycles` |
| slip decision after the last gap beat | at most 64 cycles | 43 cycles | testbench `FIGURE decision_cycles` |
| replay width | 6 to 8, nearest 50,000 cells | 7 | `runs/first-synthesis.rst` |
| standard cells | plan 50,000, ceiling 100,000 | 49,593 in the layout (as 1.1); 49,788 in the resynthesized 1.2 netlist | sign-off `size` |
| outline | fixed at RTL freeze, die at most 27,908.3 um2 | die 203.472 x 137.160 um (27,908 um2), core 199.152 x 132.840 um | sign-off `goals`, `frozen` |
| ECO size (own goals of `rdc_eco_1_2.toml`) | cells added, removed, resized, moved 0; nets rerouted 26 | 0, 0, 0, 0; 26 | sign-off `frozen`, `goals` |
| masks of 1.2 (own target: metal only) | base layers, cells and fill as 1.1 | as 1.1, and V3 to M9 as 1.1; M1, V1, M2, V2, M3 change | sign-off `frozen` |
| SLVT share | at most 28% of cells | 0% | `make check-clock` |
| static IR drop | 3% per rail | 2.19% VDD, 1.99% VSS (estimate) | sign-off `ir` |
| port-register skew | 47 ps | 8.0 ps | sign-off `clocks` |
| clock skew and insertion at SS (own targets) | 40 ps and 350 ps | 33.2 ps and 261.8 ps | `make check-clock` |
| DRC, LVS, routing | clean | clean | sign-off `drc`, `lvs`, `routing` |
| coverage and mutants | 90%; 85% and 70% | 100% of lines and branches; 28 of 30 and 17 of 20 | sign-off `coverage`, `mutants` |
| timing models against the flat block | no port more than 1 ps optimistic (own target) | 0 of 2,420 checks over, with the notes' margins | `make eco12-model-check` |
| power at TT on the workload | none | 131.4 mW (114.1 mW macros, estimate; 5.2 mW clock) | sign-off `power` |

Figures that touch the SRAMs (their timing paths, power and IR drop) rest on
the kit's typical-only abstract views and are estimates.

## Closed and open

Closed in 1.4:

- The compact derivative is signed off in a 3:2 die of 22,870 um2 (82% of
  the 1.2 die) with the ports and pin order of 1.2, the function of 1.2 and
  the locked bench unchanged, and with no open item in `tb/pending` or
  `signoff/pending`.
- The release run of 1.4 ran with the `lock` check applied in each of the
  five configurations (1.3's run could not apply it).
- The grade and the derivative share one set of stage scripts, and the
  grade still builds to the `final.def` of 1.3.

Open and noticed in the compact derivative, none of them a miss of a
target:

- Floorplan b (21,227 um2, aspect 1.38) also routes clean and closes
  timing in the flow; it is not released, since its aspect is not about
  3:2. Outlines with another macro arrangement, which a smaller 3:2 die
  would need, were not tried.
- The flow's reading of hold at the `clk` inputs is about 16 ps better at
  FF than sign-off's, so the derivative's flow repairs them with 20 ps more
  margin, at the cost of 667 hold buffers. The 1.2 GHz grade, which is
  released and frozen, does not take the setting; its least hold at FF is
  +10.5 ps, on a register path in the crossbar.
- Pins that stood two tracks apart in 1.2 may now stand on adjacent tracks
  (least pitch 0.048 um on every edge).
- Relock and replay have no placement region in this outline, so their
  cells mix with the stations in the bank channels (54.5% full at
  placement).
- CI runs the derivative's lock, design and bench checks and its flow to
  placement, not its coverage and mutants, which are those of the 1.2 RTL.

Closed in 1.3:

- The 1.2 GHz grade is signed off in the outline and with the pins of 1.2,
  with the function of 1.2 and the locked bench unchanged, and with no open
  item in `tb/pending` or `signoff/pending`.
- The grade's scan chains are balanced (1.0 to 1.2 keep chain 15 at 80
  flops), and its spare cells are placed by the flow.

Open and noticed in the 1.2 GHz grade, none of them a miss of a target:

- Its models need 2 ps more setup margin at the top in functional mode
  than those of 1.2: without it 49 input setup checks read up to 1.81 ps
  optimistic, from the same one-capacitance Liberty pin as in 1.1.
- Repair raised the SLVT cells from 6,465 after synthesis to 9,008. No
  threshold recovery was run, since leakage at TT rose by only 0.10 mW, and
  the added cells were not reviewed one by one.
- The lockup latch of chain 15 is timed by the sign-off's shift mode; the
  shift simulation is zero-delay and shows only the chains' order and
  length.
- The stage scripts of the 1.2 GHz grade and the compact derivative are
  shared in `flow/grade/` since 1.4; they still repeat nine stage scripts of
  the 1.0 flow, so a fix to one is not carried into the other.
- CI runs the grade's lock, design and bench checks and its flow to
  placement, not its coverage and mutants, because its RTL and bench are
  those of 1.2, whose coverage and mutants CI runs.

Closed in 1.2:

- An abort that ends a recovery now leaves a sticky record
  (`STATUS.ABORTED`), made in metal alone.
- Mutants 28, 103, 105 and 111 are proved, not argued (103 and 105 with one
  data output by a structure check instead of the miter). Their assumptions
  are assertions in the RTL that every bench run checks.
- The three weaknesses of the 1.1 bench are closed: the write at the first
  pclk edge after `rst_n` is now placed 0 to 4 clk edges after the release
  and both outcomes are checked; the release task works in whole
  picoseconds and checks where the release landed; every sticky bit is read
  in the first cycle with `fmt_busy` low and in the cycle before.
- The interface specification states which cycle of a register write it
  counts, which the 1.1 text left open.

Open and noticed from 1.2, none of them a miss of a target and none
changed by 1.3:

- Mutant 10 (the drain's clock gate enable in monitor mode 1) is neither
  killed nor proved: a proof needs a model of the gated clock and two
  assumptions on the crossbar that the specification does not state. The
  only difference traced is in `dr_sample` while `dr_valid` is low.
- The five nets that lost a pin in 1.2 keep their old wires up to the cut,
  so the router's wiring check counts 75 dead ends on them (0 in 1.1); their
  metal on M4 and M5 was kept so that V3 and above stay as in 1.1. The
  sign-off's routing, DRC and LVS checks pass with them.
- The 1.2 LEF lists the pins of 1.1 in another order, because the 1.2
  database is read back from the spliced DEF; its pins and shapes equal
  those of 1.1.
- Spare cells left: in `regs` two BUF, one AOI22, one XOR2 and one SDFH; a
  change of the size of 1.2 in the register block would now take most of its
  gates from the `relock` and `decide` sets.
- A Liberty pin is one capacitance, so the top's driver into a model pin
  reads up to 7 ps faster than into the flat block's port wire; the
  integration notes give the top a margin of 3 ps of hold in functional
  mode and 2 ps of setup and 8 ps of hold in shift. The reset arcs are
  spliced in from a second model written with ideal clocks and read up to
  6 ps pessimistic.
- Listed miss: `phase_step` held to the 1.0 text's Accuracy figures (290 ppm
  and 0.64 sample within 15%) fails at 0.784 sample; the 1.1 text corrects
  the figures, and `make eco-listed-miss` reproduces the miss
  (`doc/verification.rst`).
- The 1.1 ECO's copied cones repeat some address decode, so the read-data
  bits lost up to 150 ps of margin in 1.1 (shift-mode setup 187 ps, from
  277 ps in 1.0).
- The unused spare cells are not simulated; they are tied and drive
  nothing.
- Relock is 20,349 cells against the plan's 13,000; the block total is on
  plan.

## Using it

The test command, which CI runs as `bash .ci/run`:

    make ci

It runs the reference model's self-test, the sign-off command's lock,
design, bench, coverage and mutant checks on the 1.0 sources and on the
patched 1.1 and 1.2 sources, the proofs of the surviving mutants and their
runs without assumptions, which must fail, synthesis through global
placement with the floorplan and scan checks, the scan shift and four-state
reset simulations with their bad cases, the equivalence of the placed
netlist with the RTL, and the early sign-off run on the placed layout. For
the 1.2 GHz grade it runs, beside those steps, the lock, design and bench
checks at 833 ps and the grade's flow through global placement with its
floorplan check and early sign-off, and then the grade's floorplan and
scan order bad cases. For the compact derivative it runs, in the same way,
the lock, design and bench checks and its flow through global placement
with the floorplan check and early sign-off. It closes with `N passed, N
failed`. The run of commit `87ee82b` from a clean checkout with an empty
`HOME` took 15 minutes (20 passed, 0 failed).

`make signoff` rebuilds everything from synthesis to GDS and the hand-off
views of 1.0, then the ECO, GDS and views of 1.1 and of 1.2, and the
layout, GDS and views of the 1.2 GHz grade and of the compact derivative,
runs the five sign-off configurations and the project's own checks on the
five layouts (floorplan and scan targets on 1.0, the grade and the
derivative, clock skew, insertion and SLVT share, scan shift and
four-state reset on each routed netlist, the comparison of the 1.1, 1.2,
grade and derivative timing models with their flat layouts, and the list
of what the 1.2 change touched); `SIGNOFF_ARGS=--record` records the
figures of the five runs. The run of `866097d` took 124 minutes on 15
cores.

Other targets: `synth`, `floorplan`, `place`, `cts`, `route`, `final`,
`gds`, `layout-picture`, `check-floorplan`, `check-clock`, `scan-shift`,
`reset-x`, `handoff` for the 1.0 views that chip integration takes (GDS,
netlists with and without supplies, SDC of both modes, abstract LEF, Liberty
at SS and FF, SPEF, pin order and scan order; see `doc/integration.rst`),
`views` to copy the 1.0 release views into `views/`; for 1.1 `eco-source`,
`eco-synth`, `eco-layout`, `eco-gds`, `eco-checks`, `eco-handoff`,
`eco-views` (into `views/1.1/`), `eco-model-check`, `eco-layout-picture`,
and `eco-listed-miss`, which runs the listed miss and fails while it stands;
for 1.2 `eco12-source`, `eco12-synth`, `eco12-layout`, `eco12-gds`,
`eco12-checks`, `eco12-handoff`, `eco12-views` (into `views/1.2/`),
`eco12-model-check`, `eco12-changes` and `eco12-layout-picture`; for the
1.2 GHz grade `rdc1200-synth`, `rdc1200-floorplan`, `rdc1200-place`,
`rdc1200-cts`, `rdc1200-route`, `rdc1200-final`, `rdc1200-gds`,
`rdc1200-checks`, `rdc1200-check-floorplan-bad`, `rdc1200-handoff`,
`rdc1200-views` (into `views/rdc1200/`), `rdc1200-model-check` and
`rdc1200-layout-picture`; for the compact derivative `rdc-compact-synth`,
`rdc-compact-floorplan`, `rdc-compact-place`, `rdc-compact-cts`,
`rdc-compact-route`, `rdc-compact-final`, `rdc-compact-gds`,
`rdc-compact-checks`, `rdc-compact-handoff`, `rdc-compact-views` (into
`views/rdc-compact/`), `rdc-compact-model-check` and
`rdc-compact-layout-picture`; and `mutant-proofs` and
`mutant-proofs-bad`.

Tools needed: the installed `signoff` command (the project's sign-off), the
synthesis tool, the router, the simulator and the equivalence checker named in
`tools/README.rst`, with OpenROAD, OpenSTA, Verilator, Yosys, SymbiYosys with
yices, KLayout and `patch`, and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`. The build folder is `build/`.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (version 1.4, with its changes since the RTL freeze and in 1.1 to 1.4), interface specification, design review, verification notes, integration notes, layout pictures of 1.0 (`layout.png`), 1.1, 1.2 (with `layout-1.2-spares.png`, the spare sets near the register block), the 1.2 GHz grade (`layout-rdc1200.png`) and the compact derivative (`layout-rdc-compact.png`) |
| `rtl/` | the RTL, one module per file; `models/` the SRAM simulation models |
| `model/` | the bit-exact reference model |
| `tb/` | the self-checking testbench; `tests/` the model self-test, scan and reset simulations and test inputs |
| `constraints/` | SDC by mode (`func`, `shift`); `constraints/rdc1200/` and `constraints/rdc-compact/` those of the 1.2 GHz grade and the compact derivative |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, finish and hand-off stages; the 1.1 ECO stage and its hand-off models; the 1.2 edit, held-route and finish stages; `flow/grade/` the stage scripts shared by the 1.2 GHz grade and the compact derivative, with their settings, regions and design descriptions in `flow/rdc1200/` and `flow/rdc-compact/` |
| `eco/` | release 1.1: RTL, testbench and test patches, the changed registers, the ECO's design description; `eco/1.2/` those of 1.2 with the assertions of the mutant proofs |
| `formal/` | the proofs of the surviving mutants |
| `scripts/` | the project's own checks, the GDS merge, pictures, pin and scan order, the held route of 1.2, the list of what a layout change touched and the gap report of a layout at another period |
| `views/` | the 1.0 release views: abstract LEF, pin order, SS and FF Liberty models; `views/1.1/`, `views/1.2/`, `views/rdc1200/` and `views/rdc-compact/` those of 1.1, 1.2, the 1.2 GHz grade and the compact derivative with the shift models |
| `tools/` | everything that names the synthesis tool, the router, the simulator and the equivalence checker |
| `signoff/` | sign-off configurations of 1.0 (`rdc.toml`), 1.1 (`rdc_eco.toml`), 1.2 (`rdc_eco_1_2.toml`), the 1.2 GHz grade (`rdc1200.toml`) and the compact derivative (`rdc-compact.toml`), the specification's limits of each, pending items and report excerpts |
| `runs/` | the table of runs and a record of each run that decided something |
