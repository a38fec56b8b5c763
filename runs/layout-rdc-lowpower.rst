Layout of the power-recovered derivative rdc-lowpower
=====================================================

``rdc-lowpower`` is the 1.2 function with each of its 26 SRAM clock pins
driven by a clock gate of its own (specification, Release 1.6). It takes the
slot of the 1.2 block: the die of 203.472 x 137.160 um, the core of 199.152 x
132.840 um, the 21 macros in the places of the 1.2 layout, and every pin in
the place, layer and order of ``views/1.2/rdc.lef``. The layout is built by
the stage scripts of ``flow/grade/`` with the settings and regions of
``flow/rdc-lowpower/`` and the constraints of ``constraints/rdc-lowpower/``
at 941 ps. The settings are those of the parity derivative with the 1.2
banks, the 1.2 regions (west band 45 um, south slot 80 um) and the maps
stepping by the bank width, as in the 1.2 GHz grade. The constraints are the
1.2 budgets (``rdc_common.sdc`` equal to ``constraints/rdc_common.sdc``) with
the lockup latch bound and the chain 15 timing of the grade flows.

The figures below come from the layout of commit ``b694b6f`` (``final.def``
sha256 ``92422d47``, the same with 4 and 8 threads) and its sign-off run
(``signoff run signoff/rdc-lowpower.toml``), which passed every check but
``record``, since no row was recorded yet. The closing run of 1.6 rebuilt
the same ``final.def`` and gave the same figures
(``runs/closing-run-1.6.rst``).

Clock gates in the tree
-----------------------

In 1.2 each macro had a ``BUFx16f_ASAP7_75t_L`` of its own, placed at its
clock pin and driven from the parent net of the leaf buffer that clocks most
of its station flops, so that the macro's edge came with its station's. The
clock-tree stage (``flow/grade/cts.tcl``) now finds a macro clock pin whose
net is driven by a clock gate on ``clk``, takes the gate's ``CLK`` off the
clock net while the tree is built, and then connects it to that same parent
net and places the gate at the pin. The gate is ``ICGx8DC_ASAP7_75t_L``,
which drives the 25 fF pin in 36 ps with 41 ps of slew at SS, against 36 ps
for the buffer of 1.2, so the gate stands where the buffer stood. The two
gates of a register file hang on one parent net.

The stage takes the new path only where a macro pin is driven by a gate. The
parity derivative's clock-tree stage, rerun with the changed script, wrote the
same ``4_cts.def`` as before (sha256 ``b71ccc2b``).

.. list-table:: Macro clock pins beside their station flops at SS, own clock report on the routed layout, in ps
   :header-rows: 1

   * - pins
     - 1.2: macro minus station mean
     - rdc-lowpower: macro minus station mean
     - rdc-lowpower: arrival
   * - 16 bank ``clk``
     - -2.8 to +3.8
     - +0.6 to +6.3
     - 244.0 to 255.4
   * - 8 erasure map ``rclk`` and ``wclk``
     - +22.6 to +25.5
     - +10.4 to +19.2
     - 251.2 to 255.3
   * - snapshot ``rclk`` and ``wclk``
     - +12.1 and +12.8
     - +8.9 and +8.0
     - 257.3 and 256.4

The read and write clock of each register file arrive within 1.0 ps of each
other (design review E7). The latest pin of the block is the snapshot
memory's read clock, inside the skew of 24.8 ps.

.. list-table:: The gates at SS and FF on sign-off's parasitics (``scripts/macro_gate_timing.tcl``)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - least enable setup slack
     - +131.2 ps (drain map read gate of copy 0)
     - +507.3 ps
   * - least enable setup slack of a bank gate
     - +246.9 ps (bank 6)
     -
   * - slew at a macro clock pin, worst
     - 36.1 ps (electrical limit 320, macro table 227)
     - 19.2 ps
   * - least hold slack at a macro's inputs
     - +91.2 ps (bank 15)
     - +15.1 ps (banks 7 and 15)

The drain's map read enable is the tightest, as design review E6 expected,
and keeps +131.2 ps. With the count of gates wrong (the parity layout, which
has none) the script stops with ``0 macro clock gates found instead of 26``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - rdc-lowpower
     - source
   * - macro places
     - 1.2 layout
     - the same, all 21
     - the placed DEF against ``build/eco12/layout/final.def``
   * - starting utilization; final
     - 56%; 59.5%
     - 58.0%; 59.5%
     - ``scripts/check_floorplan.tcl``; sign-off ``placement``
   * - region densities at placement: west, south, centre, east
     - 38.6%, 56.0%, 53.3%, 13.7% (1.2 GHz grade, same regions)
     - 39.4%, 57.1%, 54.1%, 13.5%
     - ``scripts/check_floorplan.tcl``
   * - global route: overflow, usage, die above 100%, tightest cell
     - 0, 15.8%, 1.2%, 119% (1.0 layout)
     - 0, 16.1%, 1.2%, 121%
     - route log
   * - wirelength, global route and routed
     - 533,556 um (1.0 layout) and 421,172 um
     - 546,330 um and 428,588 um
     - route log; sign-off ``routing``
   * - setup slack at SS, functional and shift
     - +46.7 and +186.7 ps
     - +38.0 and +213.8 ps
     - sign-off ``slack``
   * - hold slack at SS and FF
     - +39.3 and +14.6 ps
     - +32.1 and +10.1 ps
     - sign-off ``slack``
   * - hold buffers added by repair
     - 2,816
     - 2,392
     - the final DEF
   * - cells of the synthesized RTL (buffers and ties aside), placed
     - 49,593, 58,057
     - 49,953, 57,634
     - sign-off ``size``, ``placement``
   * - cell area
     - 8,634.7 um2
     - 8,617.0 um2
     - sign-off ``placement``
   * - SLVT share
     - 0%
     - 0%
     - own clock report
   * - clock skew and insertion at SS
     - 33.2 and 261.8 ps
     - 24.8 and 257.3 ps
     - own clock report
   * - port-register skew, functional
     - 8.0 ps
     - 10.7 ps
     - sign-off ``clocks``
   * - static IR drop, VDD and VSS
     - 2.19% and 1.99%
     - 1.75% and 1.45%
     - sign-off ``ir`` (estimate)
   * - farthest bank's return path (bank 0): distance, slack
     - 193.0 um, +437.1 ps
     - 199.0 um, +332.4 ps
     - ``scripts/floorplan_paths.tcl`` with extraction
   * - phase select: widest span, worst slack (36 registers)
     - 57.6 um, +54.2 ps
     - 44.0 um, +51.5 ps
     - ``scripts/floorplan_paths.tcl`` with extraction
   * - scan chains
     - 14 of 597, 590, 80 (chain 10: 601)
     - 15 of 565, 557 (chain 15, with the lockup latch)
     - stitch log, scan shift
   * - spare cells
     - 96 (1.1 ECO)
     - 96, six sets of 16
     - the final DEF
   * - models against the flat block
     - 0 of 2,420 over 1 ps
     - 0 of 2,420 over 1 ps
     - ``make rdc-lowpower-model-check``

The FF hold of +10.1 ps is the flow's hold margin of 10 ps. The repair added
424 hold buffers fewer than in the 1.2 layout, whose tree was built by the
flow of 1.0, and 466 fewer than in the parity derivative on the same stage
scripts. The figures that touch the SRAMs rest on the kit's typical-only
views and are estimates.

Power
-----

Sign-off's power at TT on the workload of the locked 1.2 bench, split by
``scripts/power_breakdown.py`` (the 1.2 column is ``runs/power-1.2.txt``):

.. list-table:: Power at TT on the workload, in mW
   :header-rows: 1

   * - class
     - 1.2
     - rdc-lowpower
   * - total
     - 131.40
     - 71.68
   * - macros (sign-off's group)
     - 114.13
     - 54.65
   * - clock
     - 5.18
     - 4.96
   * - sequential
     - 7.69
     - 7.70
   * - combinational
     - 4.40
     - 4.36
   * - leakage
     - 2.73
     - 2.73

.. list-table:: Macro clock pins on the workload, in mW
   :header-rows: 1

   * - pins
     - 1.2
     - rdc-lowpower
     - saving estimated
     - saving measured
   * - 16 bank ``clk``
     - 45.74
     - 6.19
     - 39.54
     - 39.55
   * - 4 map ``rclk``
     - 11.43
     - 3.12
     - 8.31
     - 8.31
   * - 4 map ``wclk``
     - 11.43
     - 5.48
     - 5.95
     - 5.95
   * - snapshot ``rclk`` and ``wclk``
     - 5.72
     - 0.05
     - 5.68
     - 5.67
   * - all 26
     - 74.32
     - 14.85
     - 59.48
     - 59.47

The estimate of the specification took each port's access duty from the 1.2
run, and the measured pulses of the gated clocks give the same figures,
because every port is clocked exactly in the cycles of its accesses. The
clock network draws 0.22 mW less, since the 26 gates take the place of the
21 macro clock buffers. The gated pins still draw 1.345 pJ on each passed
edge, and the fixed 37 mW of the macros stays.

These figures are estimates. They rest on the kit's abstract SRAM views,
which charge the full clock-pin energy on an idle edge. An SRAM that gates
its own clock inside draws little on an idle edge, so with such a macro both
the 1.2 figure and the saving would be smaller.

Not checked here
----------------

* The gates' own glitch behaviour: sign-off's activity comes from a run
  without cell delays.
* Skew between a register file's read and write clock is reported, not
  bounded, since the views have no arc between them.
