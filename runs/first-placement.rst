First placement at 941 ps
=========================

The first full-size run took the W = 7 netlist through the floorplan, the
power grid, the scan swap and stitch, and timing-driven global and detailed
placement with repair at the slow corner (SS, 0.63 V, 100 C, 5% OCV on cells
and nets, 10% on the macros, 28 ps setup uncertainty, scan flops and clock
gates in, clocks still ideal).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 49,389 (9,002 registers), 13,954 um2 with 6,976 um2 of macros
   * - core
     - 202.4 x 135.0 um, derived at 56% and 3:2
   * - placed
     - 53,214 instances with taps, 15,232 um2, 57% utilization
   * - scan
     - 9,002 scan flops, chains 0 to 14 of 590 to 595 flops on clk, chain 15
       of 78 on pclk
   * - setup WNS / TNS
     - +30.9 ps / 0
   * - regions
     - west 38.9%, south 55.9%, centre 52.1%, east 13.4%

An earlier run at W = 8 (51,464 cells) placed with +29 ps, so the width made
no difference to timing. The closest paths are the relock request capture
(``gap_start`` to ``too_far``), the predictor's field distance, one replay
lane's product to its sum and the ingest field counter, each within 40 ps.

The east band is light (13%) because the drain is small; the relock slot and
the centre are near the plan's 55%. The bank stations are not fenced into the
cluster channels, and the placer keeps most of them there.

Two constraint faults were found by the early sign-off run on this layout and
fixed before it: zero-budget delays on the scan ports in functional mode
(refused by the ``sdc`` check) and a false path to the scan outputs that
matched no path. The scan inputs now carry case analysis and each scan output
ends on a gate with ``scan_mode``. The early run then passed lock, placement
(taps), constrained, exceptions and sdc.

Not checked in this run: hold, the clock tree, routing, and any figure that
needs parasitics.
