Layout of the 1.2 GHz grade
===========================

The grade ``rdc1200`` is a new implementation of the unchanged 1.2 RTL at
833 ps, chosen from the gap record (``runs/gap-1200.rst``). Its flow is a
copy of the 1.0 flow in ``flow/rdc1200/`` with its own settings, and its
constraints are those of 1.0 with the grade's period and port budgets
(``constraints/rdc1200/``). The stages that differ from 1.0 are these:

* synthesis offers SLVT and runs at high effort (``tools/synth_rdc1200.tcl``);
* every repair after it may take SLVT cells, and the clock tree is built of
  SLVT buffers (``BUFx24`` root, ``BUFx12`` and ``BUFx16f`` below);
* the floorplan reads the shape and layer of every signal pin from the
  committed 1.2 abstract (``views/1.2/rdc.lef``) instead of placing pins;
* the scan stage cuts 16 chains of nearly equal length over both clocks.
  Chain 15 takes the northern clk flops and then the 80 pclk flops, behind a
  lockup latch (``scan_lockup_15``, ``DLLx1``) clocked by the last clk flop's
  leaf, so that the pclk flops take in shift what that flop held before the
  shared edge;
* placement puts the six spare sets of 1.1 (96 cells, inputs and flop clocks
  tied low) at the centre of their units' registers, inside the units'
  regions, before legalization.

Floorplan, macros, unit regions, power grid, tree settings, hold margin and
route stages are those of 1.0. Every stage ran with 4 threads; a rebuild
with 8 threads gave the same ``final.def``.

First run: pins from the pin placer
-----------------------------------

The first run placed the pins with the 1.0 pin groups, as 1.0 does. It
routed with +41.6 ps of setup and +12.9 ps of hold by the flow's timing,
and the sign-off passed 27 checks. It failed two:

.. code-block:: text

   FAIL  frozen       2 of 4 items passed
         fail pins: 263 changes: apb_irq (was M5 119.76 137.076 119.784 137.16,
           is M5 119.856 137.076 119.88 137.16), ...
         fail pin_order: 246 changes: ...
   FAIL  constrained  18 of 19 items passed
         fail crossings/func: clk to pclk: no bound on the paths to
           u_apb_bridge.bus_wdata[0]$_DFFE_PP_/SI

The pin placer spreads each group inside its region by the netlist it is
given, so a new netlist moves the pins although the groups are the same.
The floorplan now reads the 1.2 abstract, and the stage fails on a port
that the abstract lacks or that has two shapes there. The second failure is
the lockup latch: a false path from it to pclk is no bound in the sign-off's
terms. The functional constraints now bound it like the other crossings
(1 ns, no hold check), with the reason written beside it; shift mode times
it in full.

Second run: the release layout
------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - note
   * - synthesis estimate
     - +9
     -
     - 48,822 cells, 6,465 SLVT (13.2%)
   * - placement
     - +34.6
     -
     - ideal clocks; 58% of the core
   * - clock tree
     - +17.4
     - +10.1
     - latency 213.7 to 224.1 ps by the tree builder
   * - global route, before repair
     - +19.7
     - -0.0
     - overflow 0 after one extra pass; tightest area 120% at (173, 96) um
   * - detailed route and repair on extraction
     - +39.6
     - +10.4
     - 0 DRC
   * - sign-off, functional SS
     - +44.6
     - +29.9
     - 30 of 31 checks; ``record`` had no row yet
   * - sign-off, functional FF
     -
     - +10.5
     -
   * - sign-off, shift SS
     - +334.4
     - +29.9
     -

The sign-off's own figures: port-register skew 7.3 ps, power 149.1 mW at TT
on the workload (128.6 mW of it in the macros, estimated from the scaled
figures), leakage 2.83 mW, static drop 2.47%. The project's checks on the
routed layout:

.. code-block:: text

   check_floorplan: pass            (16 chains: 15 of 565 flops, chain 15 of 557 on clk and pclk)
   PASS clk skew             24.2 ps, target 40
   PASS clk insertion       238.9 ps, target 350
   PASS SLVT share           15.9 %, target 28
   scan_chains: 16 chains, lengths and inversions as in the stitch log and the shift simulation
   reset_x: every control output known after power-up, rst_n alone and presetn alone
   2420 checks compared, 0 faults, limit 1.0 ps optimistic

Against the 1.2 layout
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (941 ps)
     - rdc1200 (833 ps)
   * - setup, functional SS
     - +46.7 ps
     - +44.6 ps
   * - hold at FF / SS
     - +14.6 / +39.3 ps
     - +10.5 / +29.9 ps
   * - placed cells (fill and taps aside)
     - 58,057
     - 56,855
   * - cell area
     - 8,635 um2
     - 8,474 um2
   * - SLVT share (own count)
     - 0%
     - 15.9% (9,008 of 56,587)
   * - hold buffers added by repair
     - 2,816
     - 2,027
   * - clock skew and insertion at SS (own report)
     - 33.2 and 261.8 ps
     - 24.2 and 238.9 ps
   * - wire length
     - 421,172 um
     - 447,699 um
   * - power and leakage at TT
     - 131.4 and 2.73 mW
     - 149.1 and 2.83 mW

The SLVT cells sit where the gap record put the deep logic: relock's
trellis, fit and divider, the replay lanes and the predictor
(``doc/layout-rdc1200.png``, SLVT in red). The crossbar, drain and
registers stay almost wholly RVT and LVT. Leakage at TT rose by 0.10 mW
(4%), so no threshold recovery step was added. The tree of SLVT buffers is
23 ps shorter than the LVT tree of 1.2, which the input ports gain through
the 5% derate. Hold repair added 789 fewer buffers than in 1.2; we did not
trace why.

Timing models
-------------

The models are written from the sign-off's extraction, as for 1.2, and
compared with the flat layout at the grade's period and budgets. Without
margins, 49 checks read more than 1 ps optimistic, all of them setup at the
functional inputs (at most +1.81 ps at ``eq_valid`` at FF, +1.42 ps at SS);
1.2 read at most +0.67 ps there. The cause is the one of 1.1: a Liberty pin
is one capacitance with no port wire, and the grade's input buffers stand
30 um from their pins on the mean (27 um in 1.2), ``eq_valid``'s 37 um. The
integration notes give the top 2 ps of setup margin on this grade's model
in functional mode, and with it no check is over.

Not checked
-----------

* The SRAM paths, power and IR drop rest on the typical-only SRAM views and
  are estimates.
* The lockup latch is traced by the floorplan and scan checks and shifted
  in a zero-delay simulation; its half-cycle margin is timed only by the
  sign-off's shift mode.
* No threshold recovery was tried; the SLVT cells that repair added after
  synthesis (from 6,465 to 9,008) were not reviewed one by one.
