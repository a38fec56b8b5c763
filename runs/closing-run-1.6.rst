Closing run, release 1.6
========================

``make -j4 signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of
commit ``0152c65``, the release commit of 1.6, with an empty ``HOME``,
placed where the ``lock`` check finds the locked copies. The run rebuilt the
1.0 layout, the 1.1 ECO on it, the 1.2 metal change on the 1.1 layout, the
1.2 GHz grade and the compact derivative from the 1.2 RTL, and the parity
and power-recovered derivatives from their patched RTL, with the GDS, the
sign-off's extraction and the views of each, four builds at a time. It then
ran the seven sign-off configurations one after another, each followed by
the project's own checks on its layout, and ended with exit status 0 after
136 minutes on 15 cores. The closing lines, from the run's log:

.. code-block:: text

   SIGNOFF PASS rdc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rdc-eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rdc-eco-1.2: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rdc1200: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rdc-compact: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rdc-parity: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rdc-lowpower: 30 passed; not applicable: antenna, levels, faults, record
   check_floorplan: pass
   PASS clk skew             24.8 ps, target 40
   PASS clk insertion       257.3 ps, target 350
   PASS SLVT share            0.0 %, target 28
   reset_x: every control output known after power-up, rst_n alone and presetn alone
   rdc-lowpower-lef-check: size and 335 pins as in views/1.2/rdc.lef
   2420 checks compared, 0 faults, limit 1.0 ps optimistic
   activity_check: 26 macro clock pins of build/rdc-lowpower/final.v, each behind its gate
   activity_check: counts pass
   activity_check: power pass
   activity_check: u_xbar.u_bank[5].u_sram.u_macro: 0.522 mW, but 1.0000 clock pulses a cycle explain 2.988 mW

The last lines are those of the power-recovered derivative's own checks,
the last of them from the activity check's bad case, which must fail on
bank 5 alone, and its scan shift log ends with ``scan_shift: 16 chains
pass``; each other layout's own checks passed as in 1.5. ``lock``
passed in all seven configurations. ``record`` is not applicable because
the run wrote its figures to ``runs/signoff.csv``: the rows of the six
released configurations came out unchanged, and ``rdc-lowpower`` got its
first rows. The excerpt of the derivative's report is
``signoff/reports/rdc-lowpower-signoff.txt``.

The seven layouts rebuilt bit for bit. The ``final.def`` files of 1.0,
1.1, 1.2, the 1.2 GHz grade, the compact and the parity derivative equal
those of the release run of 1.5 (``539911f8``, ``aede0fca``, ``0096457a``,
``dea748df``, ``6ddbfed0`` and ``891a7c09``, the first digits of sha256),
although the clock-tree stage script of ``flow/grade/`` changed, and that
of the power-recovered derivative (``92422d47``) equals the working build
of ``runs/layout-rdc-lowpower.rst``. Each configuration's ``rebuilt`` check
held its committed views equal to those rebuilt from its layout.

1.2 against the power-recovered derivative
-------------------------------------------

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

The figures that touch the SRAMs rest on the kit's typical-only views and
are estimates. The bank and phase-select figures are the flow's own timing
at SS with OCV on its extraction of the final database. We read the gate timing
(``scripts/macro_gate_timing.tcl`` at SS and FF on this run's parasitics)
and the bank and phase-select paths (``scripts/floorplan_paths.tcl``) again
on this run's layout, and they came out as in the layout record.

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

Power
-----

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

The saving rests on the kit's abstract SRAM views, which charge a full
clock-pin energy on every edge, idle or not, so these figures are estimates.
An SRAM that gates its own clock inside would show a smaller saving.

Function
--------

The derivative's bench (the 1.2 bench with ``lowpower/tb.patch``) passed
its 16 items on the RTL, and every run passed on the synthesized and routed
netlists from three random starts and from all ones (24 of 24). Coverage is
100% of lines and branches. The mutant check caught 27 of 30 over all
modules and 18 of 20 in control logic. Of its five survivors, 10, 28, 104
and 106 are 1.2's mutants 10, 28, 103 and 105 under new numbers, and 23
holds the snapshot memory's read gate enable at 1, which no port shows and
the activity check catches (``doc/verification.rst``, Release 1.6).
