Villach-RDC release notes
=========================

Each release of the block is listed here with its targets table, its
changes, and what was closed and left open with it, newest first. The
README gives the newest release. Every figure names the closing run that
made it, whose record is in ``runs/``.

Release 1.7: one set of stage scripts, proofs and sizes
-------------------------------------------------------

Every figure below comes from the closing run of ``a37d988``
(``runs/closing-run-1.7.rst``).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - source
   * - layouts
     - every released layout bit for bit
     - ``final.def`` sha256 ``539911f8`` (1.0), ``aede0fca`` (1.1), ``0096457a`` (1.2), ``dea748df`` (``rdc1200``), ``6ddbfed0`` (``rdc-compact``), ``891a7c09`` (``rdc-parity``), ``92422d47`` (``rdc-lowpower``)
     - closing run of ``a37d988``
   * - views
     - every rebuilt view equal to its committed copy
     - equal in all seven configurations; the first line of 33 views now names ``flow/stages/``, lines 2 to the end as in 1.6
     - sign-off ``rebuilt``
   * - sign-off
     - SIGNOFF PASS in each configuration
     - SIGNOFF PASS in all seven, ``lock`` applied in each; every own check passed; the rows of ``runs/signoff.csv`` came out unchanged
     - closing run of ``a37d988``
   * - stage scripts
     - one copy, run by every layout
     - ``flow/stages/`` run by all five flows, 0 second copies; each difference of the two 1.6 copies became a setting or a step that every layout runs
     - ``runs/stage-scripts-1.7.rst``
   * - mutant survivors
     - killed by a test, or proved with a failing bad variant
     - 9 proofs pass and 9 bad variants fail (mutant 10 of 1.2, 28, 103, 105, 111, and the probe survivors 20, 28, 102, 108), 21 s with ``-j4``; the parity survivor caught by ``parity_idle_lane``
     - ``make mutant-proofs mutant-proofs-bad``; ``doc/verification.rst``, Release 1.7
   * - plan's unit sizes
     - within a quarter of synthesis
     - plan 53,718 cells at W = 8; ingest, relock, drain and registers now at their synthesized counts, first estimates kept beside them
     - specification, Units and data flow


Changes in 1.7
~~~~~~~~~~~~~~

- Every layout runs the stage scripts of ``flow/stages/``. Each
  configuration keeps its settings and regions in a folder of its own,
  ``flow/rdc/`` for 1.0; the 1.1 and 1.2 ECO stages are in ``flow/eco/`` and
  use the shared hand-off. Make targets keep their names.
- Proofs of mutant 10 of 1.2 and of the probe survivors 20, 28, 102 and
  108 in ``formal/``, run by ``make mutant-proofs`` with their bad variants in
  CI. The proof of 105 compares its start values by the miter.
- The interface specification states the three properties of the
  crossbar, ingest and the replay that the drain's proof uses (Drain
  assumptions used by proofs); the specification is version 1.7, with the
  plan's unit sizes corrected.
- The parity bench adds ``parity_idle_lane`` (``parity/tb.patch``).
- Run records of the stage scripts' merge (``runs/stage-scripts-1.7.rst``)
  and of the SLVT cells of ``rdc1200`` (``runs/slvt-rdc1200.rst``).
- No function, limit or layout changed; the views changed on their first
  line alone.

Closed and open
~~~~~~~~~~~~~~~

Closed in 1.7:

- ``flow/`` no longer repeats the stage scripts of ``flow/grade/``: one set in
  ``flow/stages/`` serves all seven layouts, which rebuild bit for bit.
- Mutant 10 of the 1.2 RTL is proved: ``dr_valid``, and ``dr_sample`` and
  ``dr_erasure`` while ``dr_valid`` is high, equal those of 1.2 with the gated
  clock modelled.
- The probe survivors 20, 102 and 108 are proved, and 28 is proved on all
  outputs but two (below). The parity survivor (lane A's valid stuck at 1)
  is caught in test mode by ``parity_idle_lane``; the probe draw with
  ``--seed 2`` on ``rdc-parity`` now catches 25 of 30.
- The plan's unit sizes: relock's plan is its synthesized count, with its
  parts derived (branch metrics 4,359, ACS 2,724, correlations 3,228, fit
  3,141, restore 3,653), and the other units more than a quarter off are
  corrected the same way.
- The SLVT cells of ``rdc1200`` are read by unit and kind: 9,008 of 56,587,
  and swapping all data SLVT cells to LVT would cost 120.6 ps
  (``runs/slvt-rdc1200.rst``).

Open and noticed in 1.7:

- s2_028's proof leaves ``acc_gap`` and ``acc_field`` uncompared: the
  induction over the products of ``freq`` did not finish with the gate
  modelled.
- s2_108's proof assumes that ``n_snap`` holds while relock runs its final
  steps. The interface specification implies it (Defects and recovery,
  Request and Snapshot choice) but does not state it.
- Mutant 10's miter restates the drain gate's enable from ``rdc.sv`` in both
  forms rather than reading the top, and two of the three drain
  properties are checked by no assertion or bench run (the read latency
  is measured by the latency runs).
- 103's beat samples stay on the structure check of 1.2; the miter's
  induction failed from unreachable lane states.
- Mutant 27 of the probe draw stays listed with the listed miss
  ``apb_release_in_core_reset`` (review row E10): with ``presetn`` released
  before ``rst_n``, a transfer in the next two ``pclk`` edges takes 4 and 3 wait
  states where the Resets table gives 2 (``make rdc-lowpower-listed-miss``
  fails while it stands).
- The parity survivor is caught only in test mode, by a core reset of a
  single edge; in functional mode we found no input that shows it, which is
  traced, not proved. Probe survivors 18 and 21 are caught by runs of the
  ``rdc-lowpower`` bench that the parity bench does not carry.
- ``rdc1200``: 8,240 cells with more than 50 ps of slack are power to recover
  in a later release; hold after a swap and the clock pins in shift were
  not checked.

Carried from earlier releases, unchanged (details in the
sections below): first edge of a core reset without SRAM access in
``rdc-lowpower`` (E8); register files' read and write clock skew reported,
not bounded (E7); the activity check counts the workload alone; gates under
"logic at the top" in the power breakdown by unit; the parity check's cost
on the return stage of ``rdc-parity`` (row P8); its count of reads, not words
(P4); the parity bench's open cases; the frozen start of ``rdc-parity``
through a renamed 1.2 DEF; the input-hold settings of ``rdc1200`` and
``rdc-compact``; 75 dead-end wires on the five nets that lost a pin in 1.2;
the model margins of 1.1 at the top; the listed miss ``phase_step`` held to
the 1.0 text (``make eco-listed-miss``); unused spare cells not simulated;
the lockup latch timed only by the shift mode; floorplan b and other macro
arrangements of ``rdc-compact`` not released or tried; relock and replay
without regions in ``rdc-compact``.

Release 1.6: the power-recovered derivative ``rdc-lowpower``
------------------------------------------------------------

Every figure below comes from the closing run of ``0152c65``;
``runs/closing-run-1.6.rst`` sets them beside 1.2, and
``runs/layout-rdc-lowpower.rst`` records how the layout was made.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured, rdc-lowpower
     - source
   * - power at TT on the workload
     - at most 85 mW
     - 71.7 mW (1.2: 131.4); macros 54.6 mW (114.1), of which the 26 clock pins 14.9 mW (74.3); clock 5.0 mW, leakage 2.73 mW (estimate)
     - sign-off ``power``, ``goals``; ``scripts/power_breakdown.py``
   * - gating saving, estimated and measured
     - none
     - 59.48 mW estimated from the 1.2 access rates, 59.47 mW measured
     - ``runs/layout-rdc-lowpower.rst``
   * - SRAM activity
     - a gated pulse for every access and none without; accesses of 1.2
     - 26 of 26 pins, on the RTL and the routed netlist; every count equal to the 1.2 RTL's; each macro's power line follows from its pulses
     - ``make rdc-lowpower-activity``
   * - outline, ports, pins, pin order
     - those of 1.2 (die 203.472 x 137.160 um)
     - equal; 0 changes; macro places of 1.2
     - sign-off ``frozen``; ``make rdc-lowpower-lef-check``
   * - clock, setup at SS with OCV
     - 941 ps, slack >= 0
     - +38.0 ps functional, +213.8 ps shift (1.2: +46.7, +186.7)
     - sign-off ``slack``
   * - hold at SS and FF
     - slack >= 0 with 8 ps uncertainty
     - +32.1 ps at SS, +10.1 ps at FF (1.2: +39.3, +14.6); 2,392 hold buffers (1.2: 2,816)
     - sign-off ``slack``, final DEF
   * - port budgets
     - ``eq_`` 376, ``dr_`` 423, ``ls_`` 470, ``fmt_`` 518 ps; APB 2.5 ns
     - met; least FF hold on a ``clk`` input +24.9 ps
     - sign-off ``slack``, ``sdc``
   * - function
     - the 1.2 bench unchanged, with added SRAM cases
     - bench 16 of 16 items on RTL; gatesim on the synthesized and routed netlists 24 of 24
     - sign-off ``bench``, ``gatesim``
   * - macro clock pins
     - slew within the electrical limit; arrival with the station flops
     - 36.1 ps at SS (limit 320); +0.6 to +19.2 ps from their stations' mean (1.2: -2.8 to +25.5)
     - ``scripts/macro_gate_timing.tcl``, own clock report
   * - standard cells
     - ceiling 100,000
     - 49,953 synthesized logic cells (1.2: 49,593), 57,634 placed (58,057); first synthesis +342
     - sign-off ``size``, ``placement``
   * - utilization at placement (own report)
     - about 56% at the start
     - 58.0% at the start, 59.5% final
     - ``make rdc-lowpower-checks``
   * - SLVT share
     - at most 28%
     - 0%
     - ``make rdc-lowpower-checks``
   * - clock skew and insertion at SS (own targets)
     - 40 ps and 350 ps
     - 24.8 ps and 257.3 ps (1.2: 33.2, 261.8)
     - ``make rdc-lowpower-checks``
   * - port-register skew
     - 47 ps
     - 10.7 ps
     - sign-off ``clocks``
   * - static IR drop
     - 3% per rail
     - 1.75% VDD, 1.45% VSS (1.2: 2.19%, 1.99%) (estimate)
     - sign-off ``ir``
   * - scan
     - 16 balanced chains on the same ports, lockup latch at a clock change
     - 15 of 565 flops and one of 557, chain 15 behind a lockup latch; shift through every chain with the gates in place
     - ``make rdc-lowpower-checks``
   * - spare cells
     - 96 in six sets of 16
     - 96 in six sets of 16
     - flow settings, layout picture
   * - global route
     - no overflow
     - 0 overflow, 16.1% usage
     - route log
   * - farthest bank's return
     - slack >= 0
     - +332.4 ps at bank 0 (1.2: +437.1)
     - ``scripts/floorplan_paths.tcl``
   * - DRC, LVS, routing, equivalence
     - clean
     - clean
     - sign-off
   * - coverage and mutants
     - 90%; 26 of 30 and 14 of 20
     - 100% of lines and branches; 27 of 30 and 18 of 20 (survivors: four of 1.2 and one gate enable held at 1, which the activity check catches)
     - sign-off ``coverage``, ``mutants``
   * - timing models against the flat block
     - no port more than 1 ps optimistic (own target)
     - 0 of 2,420 checks over
     - ``make rdc-lowpower-model-check``

The power and the saving rest on the kit's abstract SRAM views, which charge
a full clock-pin energy on every edge, idle or not, so they are estimates:
an SRAM that gates its own clock inside would show a smaller saving. The
other figures that touch the SRAMs (their timing paths and IR drop) rest on
typical-only views and are estimates too.

Changes in 1.6
~~~~~~~~~~~~~~

- The derivative ``rdc-lowpower`` under its own locked limits
  (``signoff/rdc-lowpower.limits.toml``): the limits of ``rdc`` with the goal
  ``power_mw`` at most 85 on the workload at TT.
- Function: none. Each SRAM clock pin has a clock gate of its own
  (``ICGx8DC_ASAP7_75t_L`` behind the clock-gate wrapper), enabled by its
  port's access and the core's synchronized reset, with ``scan_en`` as test
  enable (interface specification, SRAM clock gating). Every port sees the
  accesses of 1.2 in the same cycles.
- The RTL and test changes are patches in ``lowpower/``, applied by make to a
  copy of the 1.2 sources; ``rtl/`` and every released layout are unchanged.
- The clock-tree stage of ``flow/grade/`` finds a gated SRAM clock pin
  through its gate and feeds the gate from the parent of its stations'
  leaf, in place of the macro clock buffer; the other layouts rebuild as
  before.
- The own clock report lists each SRAM clock pin beside its station flops.
- The activity check of the gates (``make rdc-lowpower-activity``) is part of
  ``make signoff`` for the derivative.
- Design review rows E1 to E9; the specification is version 1.6.

Closed and open
~~~~~~~~~~~~~~~

Closed in 1.6:

- The power-recovered derivative ``rdc-lowpower`` is signed off in the 1.2
  slot at 71.7 mW against the goal of 85 mW, with the power of 1.2 split by
  class and unit before the RTL (``runs/power-1.2.txt``) and the saving
  measured as estimated.
- Six runs added to the 1.2 bench reach every bank, map and snapshot port
  after idle, back to back, in alternate cycles, at the earliest read after
  a write and after each reset, each seen to fail on a gate fault; of the
  seven survivors in 1.2 logic of the 1.5 probe draw, 18 and 21 are now
  caught (``doc/verification.rst``, Release 1.6).

Open and noticed in 1.6:

- Survivors of the 1.5 probe draw: 20, 102 and 108 are traced as
  equivalent, not proved; 28 is equivalent in the form of an inverted gate
  clock; 27 (the APB reset synchronizer's first stage without reset) is
  open. The parity survivor (lane A's valid stuck at 1 in its own check)
  has no better test yet.
- Listed miss ``apb_release_in_core_reset`` (review row E10): with ``presetn``
  released before ``rst_n``, a transfer set up in the next two ``pclk`` edges
  takes 4 and 3 wait states where the Resets table gives 2. It is a
  behaviour of 1.0 kept by every release; ``make rdc-lowpower-listed-miss``
  fails while it stands.
- At the first edge of a core reset the derivative makes no SRAM access,
  where 1.2 still made those already registered (review row E8). No word
  written then is read again, so no port shows it.
- The skew between a register file's read and write clock is reported
  (within 1 ps), not bounded, since the views have no arc between them
  (row E7).
- The activity check counts the workload alone; shift, which opens every
  gate, is not counted.
- The figures of the power breakdown by unit put the gates of every unit
  under "logic at the top", since synthesis keeps unit names on flops only.

Carried from earlier releases, unchanged (details below): the parity check's
cost on the return stage of ``rdc-parity`` (row P8); its count of reads, not
words (P4); the parity bench's open cases; the frozen start of
``rdc-parity`` through a renamed 1.2 DEF; the input-hold settings of
``rdc1200`` and ``rdc-compact``; mutant 10 of the 1.2 RTL neither killed nor
proved; 75 dead-end wires on the five nets that lost a pin in 1.2; the model
margins of 1.1 at the top; the listed miss ``phase_step`` held to the 1.0
text (``make eco-listed-miss``); unused spare cells not simulated; relock
over its planned cell count; the SLVT cells of ``rdc1200`` not reviewed one
by one; the lockup latch timed only by the shift mode; ``flow/`` repeating
stage scripts of ``flow/grade/``; floorplan b and other macro arrangements
of ``rdc-compact`` not released or tried; relock and replay without regions
in ``rdc-compact``.


Release 1.5: the parity derivative ``rdc-parity``
--------------------------------------------------

Every figure below comes from the closing run of ``062ef12``;
``runs/closing-run-1.5.rst`` sets them beside 1.2, and
``runs/layout-rdc-parity.rst`` records how the layout was made.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured, rdc-parity
     - source
   * - outline, ports, pins, pin order
     - those of 1.2 (die 203.472 x 137.160 um, 27,908 um2)
     - equal; 0 changes
     - sign-off ``frozen``, ``goals``; ``make rdc-parity-lef-check``
   * - clock, setup at SS with OCV
     - 941 ps, slack >= 0
     - +41.2 ps functional, +278.1 ps shift (1.2: +46.7, +186.7)
     - sign-off ``slack``
   * - hold at SS and FF
     - slack >= 0 with 8 ps uncertainty
     - +39.7 ps at SS, +15.0 ps at FF (1.2: +39.3, +14.6); 2,858 hold buffers (1.2: 2,816)
     - sign-off ``slack``, final DEF
   * - port budgets
     - ``eq_`` 376, ``dr_`` 423, ``ls_`` 470, ``fmt_`` 518 ps; APB 2.5 ns
     - met; least FF hold on a ``clk`` input +22.9 ps
     - sign-off ``slack``, ``sdc``
   * - function
     - 1.2 with parity: every 1.2 check and the parity cases
     - bench 16 of 16 items on RTL; gatesim on the synthesized and routed netlists 24 of 24 (every run from three random starts and from all ones)
     - sign-off ``bench``, ``gatesim``
   * - read latency, every lane and bank
     - at most 7, all equal
     - 6 on all 16 banks and 3 lanes
     - sign-off ``goals``
   * - replay of a 4,096-sample gap; slip decision
     - 585.1 beats at W = 7; 64 cycles
     - 586 cycles; 43 cycles
     - testbench
   * - parity
     - one planted error gives one flagged half and one count; a field under ``MIN_UNERASED`` fails
     - as the specification and the model say, on every bank, half and lane
     - testbench ``parity_*`` runs
   * - standard cells
     - ceiling 100,000; plan about 400 flops and 200 gates added
     - 50,465 synthesized logic cells (1.2: 49,593); 59,456 placed (58,057); first synthesis +351 flops and +431 other cells
     - sign-off ``size``, ``placement``; ``runs/layout-rdc-parity.rst``
   * - utilization and regions at placement (own report)
     - about 58% at the start; each region under about 60%
     - 58.5% at the start, 59.8% placed; west 50.7%, south 56.3%, centre 55.5%, east 12.4%
     - ``make rdc-parity-checks``
   * - SLVT share
     - at most 28%
     - 0%
     - ``make rdc-parity-checks``
   * - clock skew and insertion at SS (own targets)
     - 40 ps and 350 ps
     - 31.5 ps and 266.4 ps (1.2: 33.2, 261.8)
     - ``make rdc-parity-checks``
   * - port-register skew
     - 47 ps
     - 5.7 ps
     - sign-off ``clocks``
   * - static IR drop
     - 3% per rail
     - 1.77% VDD, 2.05% VSS (1.2: 2.19%, 1.99%) (estimate)
     - sign-off ``ir``
   * - scan
     - 16 balanced chains on the same ports, lockup latch at a clock change
     - 15 of 587 flops and one of 578, chain 15 behind a lockup latch
     - ``make rdc-parity-checks``
   * - spare cells
     - 96 in six sets of 16
     - 96 in six sets of 16
     - flow settings, layout picture
   * - global route
     - no overflow
     - 0 overflow, 17.9% usage, tightest 121% at the pin edge of bank 3
     - route log
   * - farthest bank's return
     - slack >= 0
     - +166.3 ps at bank 0 (1.2: +437.1)
     - ``scripts/floorplan_paths.tcl``
   * - power and leakage at TT on the workload
     - none
     - 132.8 mW (114.1 mW macros, estimate; 5.7 mW clock), leakage 2.73 mW (1.2: 131.4, 2.73)
     - sign-off ``power``
   * - DRC, LVS, routing, equivalence
     - clean
     - clean
     - sign-off
   * - coverage and mutants
     - 90%; 26 of 30 and 14 of 20
     - 100% of lines and branches; 28 of 30 and 17 of 20
     - sign-off ``coverage``, ``mutants``
   * - timing models against the flat block
     - no port more than 1 ps optimistic (own target)
     - 0 of 2,420 checks over
     - ``make rdc-parity-model-check``

Figures that touch the SRAMs (their timing paths, power and IR drop) rest on
the kit's typical-only abstract views and are estimates.

Changes in 1.5
~~~~~~~~~~~~~~

- The derivative ``rdc-parity`` under its own locked limits
  (``signoff/rdc-parity.limits.toml``): the limits of ``rdc`` with the bank
  macro ``fakeram7_256x34`` at 2 mW and the 1.2 die as the die goal.
- Function: bits 32 and 33 of a bank word are the even parity of samples 0-1
  and 2-3; a failing half erases its two samples at the lane register, in
  the cycle of the word's map flags. New registers ``PARITY`` (``CHECK_EN``, the
  one-shot ``INJECT``), ``PARITY_LOG``, ``STATUS`` bit 6 and ``CTRL`` bit 5; ``ID``
  reads 0x52444337 (interface specification, Buffer parity).
- RTL, model, bench and test changes are patches in ``parity/``, applied by
  make to a copy of the 1.2 sources; ``rtl/`` and every released layout are
  unchanged.
- The layout uses the stage scripts of ``flow/grade/`` with the settings and
  regions of ``flow/rdc-parity/``. The flow now sets the inputs' minimum delay
  from sign-off's reference register at each corner where a design asks
  for it; ``rdc1200`` and ``rdc-compact`` do not and rebuild as before.
- ``make -j4 signoff`` builds the six layouts four at a time and runs the
  sign-off configurations one at a time, because two sign-off runs side by
  side ran out of memory (``runs/closing-run-1.5.rst``).
- The flows that read the 1.2 pins from ``views/1.2/rdc.lef`` no longer
  rebuild the 1.0 to 1.2 layouts first, which made parallel flows in CI
  race on those builds.
- Design review rows P1 to P9; the specification is version 1.5.

Closed in 1.5:

- The parity derivative ``rdc-parity`` is signed off in the 1.2 slot, with
  its function, registers and resets specified before the RTL, a reference
  model patch with its own self-test (134 cases, in CI), and a bench
  written from the specification that checks each parity case of the
  design review and every check of 1.2 (``doc/verification.rst``, Release
  1.5).
- The flow reads input hold as sign-off does, from the reference register
  at each corner (``runs/layout-rdc-parity.rst``, Hold at the inputs), which
  also explains the gap that the fixed margin of ``rdc-compact`` covers: the
  stages took an erasure map's clock pin as reference.
- The README is short again; the detail of 1.0 to 1.4 is in
  ``doc/release-notes.rst``.

Open and noticed in 1.5:

- The parity check costs the return stage about 270 ps on the farthest
  bank, against the plan's 100 ps; the stage keeps +166.3 ps (review row
  P8).
- The count counts reads, not words (row P4); software that wants a count
  of bad words must use the lane field of the log.
- Not checked by the bench: the drain's read of a word while a ``CHECK_EN``
  write is in flight (only lane A's reads are aimed), and which replay lane
  reads a word beyond the first four pairs, which the specification leaves
  open.
- No mutant of the derivative's draw falls in the parity logic; the bad
  copies listed in ``doc/verification.rst`` show that its checks can fail.
  A second draw, run only as a probe (``--seed 2``), catches 24 of 30 over
  all modules, under the bar of 26: one survivor is in the parity logic
  (lane A's valid stuck at 1 in its own check, which idle lanes carrying
  zeros hide; traced, not proved) and seven are in logic of 1.2. They have
  no better tests yet.
- The frozen table reads the 1.2 layout through a copy whose banks carry
  the 256x34 name (``make rdc-parity-gds``), because the derivative's
  libraries have no 256x32 bank.
- ``rdc1200`` and ``rdc-compact`` keep their input-hold settings; only
  ``rdc-parity`` takes the new method.

Carried from earlier releases, unchanged (details below): mutant 10 of
the 1.2 RTL neither killed nor proved; 75 dead-end wires on the five nets that lost a pin in 1.2; the
model margins of 1.1 at the top; the listed miss ``phase_step`` held to the
1.0 text (``make eco-listed-miss``); unused spare cells not simulated; relock
over its planned cell count; the SLVT cells of ``rdc1200`` not reviewed one
by one; the lockup latch timed only by the shift mode; ``flow/`` repeating
stage scripts of ``flow/grade/``; floorplan b and other macro arrangements of
``rdc-compact`` not released or tried; relock and replay without regions in
``rdc-compact``.

Release 1.4: the compact derivative ``rdc-compact``
---------------------------------------------------

The floorplan study is ``runs/compact-floorplan.rst``. At 70% and 3:2 the
band between the bank rows is lower than an erasure map, so the macros set
the core height at 119.88 um; floorplan c keeps 3:2 at that height (65%).
Only ingest, the predictor and the drain keep a placement region, and relock
and replay share the column, the band and the bank channels. Every figure
below comes from the closing run of ``866097d``; ``runs/closing-run-1.4.rst``
sets them beside 1.2 in full.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured, rdc-compact
     - source
   * - die area
     - at most 23,722.0 um2, about 3:2
     - 184.14 x 124.20 um, 22,870 um2 (1.2: 27,908); core 179.82 x 119.88 um
     - sign-off ``goals``, ``placement``
   * - clock, setup at SS with OCV
     - 941 ps, slack >= 0
     - +42.3 ps functional, +222.2 ps shift (1.2: +46.7, +186.7)
     - sign-off ``slack``
   * - hold at SS and FF
     - slack >= 0 with 8 ps uncertainty
     - +36.1 ps at SS, +11.6 ps at FF (1.2: +39.3, +14.6); 3,870 hold buffers (1.2: 2,816)
     - sign-off ``slack``, final DEF
   * - port budgets
     - ``eq_`` 376, ``dr_`` 423, ``ls_`` 470, ``fmt_`` 518 ps; APB 2.5 ns
     - met (within the slacks above)
     - sign-off ``slack``, ``sdc``
   * - function
     - that of 1.2, cycle for cycle
     - the locked bench passes unchanged at 941 ps, 16 of 16; gatesim 24 of 24
     - sign-off ``bench``, ``gatesim``
   * - read latency, every lane and bank
     - at most 7, all equal
     - 6 on all 16 banks and 3 lanes
     - sign-off ``goals``
   * - replay of a 4,096-sample gap; slip decision
     - 585.1 beats at W = 7; 64 cycles
     - 586 cycles; 43 cycles
     - testbench
   * - ports and pin order
     - those of 1.2
     - 0 changes
     - sign-off ``frozen``
   * - standard cells
     - ceiling 100,000
     - 49,593 synthesized logic cells; 60,027 placed
     - sign-off ``size``, ``placement``
   * - SLVT share
     - at most 28%
     - 0%
     - ``make rdc-compact-checks``
   * - clock skew and insertion at SS (own targets)
     - 40 ps and 350 ps
     - 26.6 ps and 264.6 ps (1.2: 33.2, 261.8)
     - ``make rdc-compact-checks``
   * - port-register skew
     - 47 ps
     - 7.5 ps
     - sign-off ``clocks``
   * - static IR drop
     - 3% per rail
     - 2.22% VDD, 2.04% VSS (estimate)
     - sign-off ``ir``
   * - scan
     - 16 balanced chains, lockup latch at a clock change
     - 15 of 565 flops and one of 557, chain 15 behind a lockup latch
     - ``make rdc-compact-checks``
   * - spare cells
     - a full set as in 1.1
     - 96 in six sets of 16
     - flow settings, layout picture
   * - density at placement (own report)
     - none
     - 56.9% of the free core, 54.5% in the bank channels (1.0: 42.7%, 31.8%)
     - ``make rdc-compact-checks``
   * - global route
     - no overflow
     - 0 overflow, 20.2% usage (1.0: 15.8%)
     - route log
   * - power and leakage at TT on the workload
     - none
     - 131.7 mW (114.1 mW macros, estimate), leakage 2.73 mW (1.2: 131.4, 2.73)
     - sign-off ``power``
   * - DRC, LVS, routing, equivalence
     - clean
     - clean
     - sign-off
   * - coverage and mutants
     - 90%; 85% and 70%
     - 100%; 28 of 30 and 17 of 20 (the RTL of 1.2)
     - sign-off ``coverage``, ``mutants``
   * - timing models against the flat block
     - no port more than 1 ps optimistic (own target)
     - 0 of 2,420 checks over, with the margins of ``rdc``
     - ``make rdc-compact-model-check``


The integration notes say what the channel top changes for the new outline
(``doc/integration.rst``, The compact derivative).

Changes in 1.4
~~~~~~~~~~~~~~

- The compact derivative ``rdc-compact`` under its own locked limits
  (``signoff/rdc-compact.limits.toml``): the limits of ``rdc`` and a die of at
  most 23,722.0 um2 at about 3:2. It is the 1.2 RTL with no change, in a
  new layout (``flow/rdc-compact/``, ``constraints/rdc-compact/``).
- The stage scripts of the 1.2 GHz grade moved to ``flow/grade/`` and serve
  both designs, each with its own settings, regions and ``design.json``; the
  grade rebuilds to the ``final.def`` of 1.3.
- Pins: each pin of 1.2 keeps its layer, width and edge, its offset from
  the edge's middle is scaled to the new edge, and pins that would meet
  take the next free track.
- The flow lowers the minimum delay of the ``clk`` inputs by 20 ps in the
  derivative's hold repairs, because it reads their hold about 16 ps
  better at FF than sign-off does (``runs/closing-run-1.4.rst``).
- Views in ``views/rdc-compact/``: a LEF of the new size with the pins of 1.2
  at new places, the pin order, and four new models.
- The floorplan check reports standard-cell density in the free core and
  the bank channels; ``scripts/floorplan_paths.tcl`` reports each bank's
  return path and the phase-select fan-out.
- Design review rows C1 to C8 answer the derivative's risks; the
  specification is version 1.4.

Closed in 1.4:

- The compact derivative is signed off in a 3:2 die of 22,870 um2 (82% of
  the 1.2 die) with the ports and pin order of 1.2, the function of 1.2 and
  the locked bench unchanged, and with no open item in ``tb/pending`` or
  ``signoff/pending``.
- The release run of 1.4 ran with the ``lock`` check applied in each of the
  five configurations (1.3's run could not apply it).
- The grade and the derivative share one set of stage scripts, and the
  grade still builds to the ``final.def`` of 1.3.

Open and noticed in the compact derivative, none of them a miss of a
target:

- Floorplan b (21,227 um2, aspect 1.38) also routes clean and closes
  timing in the flow; it is not released, since its aspect is not about
  3:2. Outlines with another macro arrangement, which a smaller 3:2 die
  would need, were not tried.
- The flow's reading of hold at the ``clk`` inputs is about 16 ps better at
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


Release 1.3: the 1.2 GHz grade ``rdc1200``
------------------------------------------

Every figure comes from the closing run of commit ``35931f9``, on the grade's
layout (sign-off configuration ``rdc1200``); ``runs/closing-run-1.3.rst`` sets
it beside 1.2.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured, rdc1200
     - source
   * - clock, setup at SS with OCV
     - 833 ps, slack >= 0
     - +44.6 ps functional, +334.4 ps shift
     - sign-off ``slack``
   * - hold at SS and FF
     - slack >= 0 with 8 ps uncertainty
     - +29.9 ps at SS, +10.5 ps at FF (1.2: +39.3, +14.6); 2,027 hold buffers (1.2: 2,816)
     - sign-off ``slack``
   * - port budgets
     - ``eq_`` 333, ``dr_`` 375, ``ls_`` 417, ``fmt_`` 458 ps; APB 2.5 ns
     - met (within the setup slack above)
     - sign-off ``slack``, ``sdc``
   * - read latency, every lane and bank, RTL and netlists
     - at most 7, all equal
     - 6 on all 16 banks and 3 lanes
     - testbench at 833 ps
   * - replay of a 4,096-sample gap; slip decision
     - 585.1 beats at W = 7; 64 cycles
     - 586 cycles; 43 cycles
     - testbench
   * - function
     - that of 1.2, cycle for cycle
     - the locked 1.2 bench passes unchanged at 833 ps, 16 of 16
     - sign-off ``bench``, ``gatesim``
   * - standard cells
     - ceiling 100,000
     - 48,678 synthesized logic cells; 56,855 placed
     - sign-off ``size``, ``placement``
   * - outline, pins, pin order
     - those of 1.2
     - equal
     - sign-off ``frozen``, ``goals``
   * - SLVT share
     - at most 28% of cells
     - 15.9% (9,008 of 56,587)
     - ``make rdc1200-checks``
   * - clock skew and insertion at SS (own targets)
     - 40 ps and 350 ps
     - 24.2 ps and 238.9 ps (1.2: 33.2, 261.8)
     - ``make rdc1200-checks``
   * - port-register skew
     - 41.7 ps
     - 7.3 ps
     - sign-off ``clocks``
   * - static IR drop
     - 3% per rail
     - 2.47% VDD, 2.25% VSS (estimate)
     - sign-off ``ir``
   * - scan
     - 16 balanced chains on the same ports
     - 15 of 565 flops and one of 557, chain 15 over both clocks behind a lockup latch
     - ``make rdc1200-checks``
   * - spare cells
     - a full set as in 1.1
     - 96 in six sets of 16
     - ``runs/layout-rdc1200.rst``
   * - DRC, LVS, routing
     - clean
     - clean
     - sign-off ``drc``, ``lvs``, ``routing``
   * - coverage and mutants
     - 90%; 85% and 70%
     - 100%; 28 of 30 and 17 of 20 (the RTL of 1.2)
     - sign-off ``coverage``, ``mutants``
   * - timing models against the flat block
     - no port more than 1 ps optimistic (own target)
     - 0 of 2,420 checks over, with the grade's margins
     - ``make rdc1200-model-check``
   * - power and leakage at TT on the workload
     - none
     - 149.1 mW (128.6 mW macros, estimate), leakage 2.83 mW (1.2: 131.4, 2.73)
     - sign-off ``power``


Changes in 1.3
~~~~~~~~~~~~~~

- The 1.2 GHz grade ``rdc1200`` under its own locked limits
  (``signoff/rdc1200.limits.toml``): ``clk`` at 833 ps, the core port budgets
  at their share of the period (333, 375, 417 and 458 ps), macro power at
  the 1.2 GHz access rate, and the outline, goals and bars of ``rdc``.
- The gap was measured first (``runs/gap-1200.rst``): the routed 1.2 layout
  misses 833 ps by 60.3 ps over 516 endpoints, all logic depth. The RTL is
  therefore unchanged, and the grade is a new layout with SLVT
  (``runs/layout-rdc1200.rst``).
- The grade's flow (``flow/rdc1200/``, ``constraints/rdc1200/``) is a copy of
  the 1.0 flow that offers SLVT from synthesis on, builds the clock tree of
  SLVT buffers, reads every pin from the 1.2 abstract, balances the 16 scan
  chains over both clocks with a lockup latch in chain 15, and places the
  96 spare cells of 1.1 in six sets.
- Views of the grade in ``views/rdc1200/``: the LEF has the pins, supply
  pins and size of 1.2, the pin order equals 1.2's, and the four models
  are new. The integration notes say what the top changes between the two
  grades (``doc/integration.rst``, The 1.2 GHz grade).
- Design review rows G1 to G7 answer the grade's risks; the specification
  is version 1.3.

Closed in 1.3:

- The 1.2 GHz grade is signed off in the outline and with the pins of 1.2,
  with the function of 1.2 and the locked bench unchanged, and with no open
  item in ``tb/pending`` or ``signoff/pending``.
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
  shared in ``flow/grade/`` since 1.4; they still repeat nine stage scripts of
  the 1.0 flow, so a fix to one is not carried into the other.
- CI runs the grade's lock, design and bench checks and its flow to
  placement, not its coverage and mutants, because its RTL and bench are
  those of 1.2, whose coverage and mutants CI runs.


Release 1.2: ``STATUS.ABORTED`` in metal alone
----------------------------------------------

Every figure comes from the closing run of commit ``8fd6198``, on the 1.2
layout (sign-off configuration ``rdc-eco-1.2``), and the closing run of
``35931f9`` rebuilt that layout bit for bit. The 1.0 and 1.1 layouts
repeated the figures of their own release runs (``runs/closing-run.rst``,
``runs/closing-run-1.1.rst``); the columns differ only where shown.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured, 1.2
     - source
   * - clock, setup at SS with OCV
     - 941 ps, slack >= 0
     - +46.7 ps functional, +186.7 ps shift (1.1: +46.4, +187.2)
     - sign-off ``slack``
   * - hold at SS and FF
     - slack >= 0 with 8 ps uncertainty
     - +39.3 ps at SS, +14.6 ps at FF
     - sign-off ``slack``
   * - read latency, every lane and bank, RTL and netlists
     - at most 7, all equal
     - 6 on all 16 banks and 3 lanes
     - testbench, ``FIGURE read_latency_*``; the bench fails any other value
   * - replay of a 4,096-sample gap
     - 4,096 / W beats (585.1 at W = 7)
     - 586 cycles
     - testbench ``FIGURE replay_cycles``
   * - slip decision after the last gap beat
     - at most 64 cycles
     - 43 cycles
     - testbench ``FIGURE decision_cycles``
   * - replay width
     - 6 to 8, nearest 50,000 cells
     - 7
     - ``runs/first-synthesis.rst``
   * - standard cells
     - plan 50,000, ceiling 100,000
     - 49,593 in the layout (as 1.1); 49,788 in the resynthesized 1.2 netlist
     - sign-off ``size``
   * - outline
     - fixed at RTL freeze, die at most 27,908.3 um2
     - die 203.472 x 137.160 um (27,908 um2), core 199.152 x 132.840 um
     - sign-off ``goals``, ``frozen``
   * - ECO size (own goals of ``rdc_eco_1_2.toml``)
     - cells added, removed, resized, moved 0; nets rerouted 26
     - 0, 0, 0, 0; 26
     - sign-off ``frozen``, ``goals``
   * - masks of 1.2 (own target: metal only)
     - base layers, cells and fill as 1.1
     - as 1.1, and V3 to M9 as 1.1; M1, V1, M2, V2, M3 change
     - sign-off ``frozen``
   * - SLVT share
     - at most 28% of cells
     - 0%
     - ``make check-clock``
   * - static IR drop
     - 3% per rail
     - 2.19% VDD, 1.99% VSS (estimate)
     - sign-off ``ir``
   * - port-register skew
     - 47 ps
     - 8.0 ps
     - sign-off ``clocks``
   * - clock skew and insertion at SS (own targets)
     - 40 ps and 350 ps
     - 33.2 ps and 261.8 ps
     - ``make check-clock``
   * - DRC, LVS, routing
     - clean
     - clean
     - sign-off ``drc``, ``lvs``, ``routing``
   * - coverage and mutants
     - 90%; 85% and 70%
     - 100% of lines and branches; 28 of 30 and 17 of 20
     - sign-off ``coverage``, ``mutants``
   * - timing models against the flat block
     - no port more than 1 ps optimistic (own target)
     - 0 of 2,420 checks over, with the notes' margins
     - ``make eco12-model-check``
   * - power at TT on the workload
     - none
     - 131.4 mW (114.1 mW macros, estimate; 5.2 mW clock)
     - sign-off ``power``


Figures that touch the SRAMs (their timing paths, power and IR drop) rest on
the kit's typical-only abstract views and are estimates.

Changes in 1.2
~~~~~~~~~~~~~~

- ``STATUS.ABORTED`` (bit 5): sticky, write-1-to-clear, set in the cycle in
  which ``fmt_busy`` falls after an abort that ends a recovery; no interrupt.
  ``ID`` reads ``0x52444327`` (``REV`` = 2). The interface specification marks
  what is new (Changes in release 1.2) and now states the cycle in which a
  register write counts and that ``STATUS`` bit 1 is ``fmt_busy``.
- The change is made in metal alone on the routed 1.1 database: twelve spare
  cells of the 1.1 ``regs`` and ``relock`` sets carry it, the new register is a
  spare scan flop on an existing ``clk`` leaf in scan chain 10, and no cell is
  added, removed, resized or moved. The 26 changed nets are routed on M2 and
  M3 with every other wire held, so only M1, V1, M2, V2 and M3 change
  (``runs/eco-1.2.rst``, ``doc/integration.rst``, Release 1.2).
- Views in ``views/1.2/``: the LEF has the pins and shapes of 1.1, the pin
  order is that of 1.1, the models are new; with the integration notes'
  margins no port reads more than 1 ps better than the flat block.
- Bench: ``aborted_status``; every sticky bit is read against ``fmt_busy`` in
  the cycle it is set; the three weaknesses of the 1.1 bench are closed
  (``doc/verification.rst``, Release 1.2).
- Mutants 28, 103, 105 and 111 of the 1.1 draw, which survive in the 1.2
  draw too, are proved unable to change a port of their unit
  (``runs/mutant-proofs.rst``, ``make mutant-proofs``); mutant 10 stays open.

Closed in 1.2:

- An abort that ends a recovery now leaves a sticky record
  (``STATUS.ABORTED``), made in metal alone.
- Mutants 28, 103, 105 and 111 are proved, not argued (103 and 105 with one
  data output by a structure check instead of the miter). Their assumptions
  are assertions in the RTL that every bench run checks.
- The three weaknesses of the 1.1 bench are closed: the write at the first
  pclk edge after ``rst_n`` is now placed 0 to 4 clk edges after the release
  and both outcomes are checked; the release task works in whole
  picoseconds and checks where the release landed; every sticky bit is read
  in the first cycle with ``fmt_busy`` low and in the cycle before.
- The interface specification states which cycle of a register write it
  counts, which the 1.1 text left open.

Open and noticed from 1.2, none of them a miss of a target and none
changed by 1.3:

- Mutant 10 (the drain's clock gate enable in monitor mode 1) is neither
  killed nor proved: a proof needs a model of the gated clock and two
  assumptions on the crossbar that the specification does not state. The
  only difference traced is in ``dr_sample`` while ``dr_valid`` is low.
- The five nets that lost a pin in 1.2 keep their old wires up to the cut,
  so the router's wiring check counts 75 dead ends on them (0 in 1.1); their
  metal on M4 and M5 was kept so that V3 and above stay as in 1.1. The
  sign-off's routing, DRC and LVS checks pass with them.
- The 1.2 LEF lists the pins of 1.1 in another order, because the 1.2
  database is read back from the spliced DEF; its pins and shapes equal
  those of 1.1.
- Spare cells left: in ``regs`` two BUF, one AOI22, one XOR2 and one SDFH; a
  change of the size of 1.2 in the register block would now take most of its
  gates from the ``relock`` and ``decide`` sets.
- A Liberty pin is one capacitance, so the top's driver into a model pin
  reads up to 7 ps faster than into the flat block's port wire; the
  integration notes give the top a margin of 3 ps of hold in functional
  mode and 2 ps of setup and 8 ps of hold in shift. The reset arcs are
  spliced in from a second model written with ideal clocks and read up to
  6 ps pessimistic.
- Listed miss: ``phase_step`` held to the 1.0 text's Accuracy figures (290 ppm
  and 0.64 sample within 15%) fails at 0.784 sample; the 1.1 text corrects
  the figures, and ``make eco-listed-miss`` reproduces the miss
  (``doc/verification.rst``).
- The 1.1 ECO's copied cones repeat some address decode, so the read-data
  bits lost up to 150 ps of margin in 1.1 (shift-mode setup 187 ps, from
  277 ps in 1.0).
- The unused spare cells are not simulated; they are tied and drive
  nothing.
- Relock is 20,349 cells against the plan's 13,000; the block total is on
  plan.

Releases 1.1 and 1.0
--------------------

Release 1.1 adds the sticky record of failed recoveries (``STATUS.FAILED``,
``STATUS.LATE``, ``CTRL.FAIL_IRQ_EN``) as a functional ECO on the routed 1.0
layout; release 1.0 is the first hand-off. Their figures are in
``runs/closing-run-1.1.rst`` and ``runs/closing-run.rst``, and their changes
in the specification (Changes after the RTL freeze, Changes in release 1.1).

How each release is built
-------------------------

Release 1.0 is frozen: ``rtl/``, ``tb/``, ``model/``, ``tests/``, ``constraints/``,
``flow/`` (but the ECO stages ``eco*.tcl`` and ``handoff_eco.tcl``) and
``tools/hooks.tcl`` are those of 1.0, and ``make final``, ``make gds`` and ``make
handoff`` rebuild its database, GDS and views bit for bit; ``signoff/rdc.toml``
signs it off and holds ``views/`` current. Release 1.1 is built on top: ``make
eco-source`` applies the patches in ``eco/`` to a copy of the sources in
``build/eco/source/``, ``make eco-synth`` synthesizes them, ``make eco-layout``
runs the ECO on the routed 1.0 database, and ``make eco-gds`` and ``make
eco-handoff`` write its GDS and views; ``signoff/rdc_eco.toml`` signs it off
against the 1.1 RTL and the 1.0 layout and holds ``views/1.1/`` current.
Release 1.2 is built on 1.1 the same way: ``make eco12-source`` applies
``eco/1.2/*.patch`` to a copy of the 1.1 sources, ``make eco12-synth``
synthesizes them for the equivalence check, ``make eco12-layout`` makes the
metal change on the routed 1.1 database (``flow/eco12.tcl``,
``scripts/held_route.py`` with ``flow/eco12_route.tcl``,
``flow/eco12_finish.tcl``), and ``make eco12-gds`` and ``make eco12-handoff``
write its GDS and views; ``signoff/rdc_eco_1_2.toml`` signs it off against the
1.2 RTL and the 1.1 layout and holds ``views/1.2/`` current.

The 1.2 GHz grade is built beside them from the 1.2 sources: ``make
rdc1200-synth`` synthesizes the patched 1.2 RTL of ``make eco12-source`` with
``tools/synth_rdc1200.tcl`` and ``constraints/rdc1200/``, ``make rdc1200-final``
runs the grade's flow in ``flow/rdc1200/`` into ``build/rdc1200/``, and ``make
rdc1200-gds`` and ``make rdc1200-handoff`` write its GDS and views;
``signoff/rdc1200.toml`` signs it off against the 1.2 RTL, the grade's limits
and the 1.2 layout (ports, pins, pin order and outline frozen) and holds
``views/rdc1200/`` current. The grade changes nothing of 1.0, 1.1 or 1.2.
Since 1.4 its stage scripts are those of ``flow/grade/``, with its own
settings in ``flow/rdc1200/``.

The compact derivative is built the same way from the same sources: ``make
rdc-compact-synth`` synthesizes the patched 1.2 RTL with ``tools/synth.tcl``
and ``constraints/rdc-compact/``, ``make rdc-compact-final`` runs the stage
scripts of ``flow/grade/`` with the settings, regions and floorplan of
``flow/rdc-compact/`` into ``build/rdc-compact/``, and ``make rdc-compact-gds``
and ``make rdc-compact-handoff`` write its GDS and views;
``signoff/rdc-compact.toml`` signs it off against the 1.2 RTL, its locked
limits and the ports and pin order of the 1.2 layout, and holds
``views/rdc-compact/`` current. ``COMPACT_FLOORPLAN=a`` or ``b`` builds the
other floorplans of the study in ``build/rdc-compact-a/`` and
``build/rdc-compact-b/``.
