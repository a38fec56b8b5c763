Second layout round
===================

The first whole sign-off run of the routed block failed in the layout on
routing (518 router markers and one VDD to VSS short), DRC (M5.S.2 and
M6.S.2), static IR drop (3.09% on VDD, 3.36% on VSS), setup at SS
(-16.6 ps from ``fmt_abort``), port skew (8 registers) and slew (4 scan
inputs). This round changed the east band of the floorplan, the power grid
over the erasure maps and the repair steps of the route stage. It took three
whole runs of ``make signoff``, A, B and C below.

Erasure-map pin edges
---------------------

Almost all markers lay on the pin edges of the four erasure maps
(``fakeregfile_128x64``). A map has 212 pins on one edge at 0.144 um pitch,
and its M4 supply bars stop 48 nm inside that edge, every 0.384 um. The
router reached some pins with a V4 via dropped straight onto the 24 nm pin,
and the via's M4 enclosure then broke corner, end-of-line and spacing rules
against the bar beside it, or touched it (the short). It did so where an M5
track crossed the pin, and most where one net reached several pins of a map
along its edge, so the count changed from map to map with the position of
the edge on the track grid and with the core M5 straps near it (0.1 to
0.7 um from each pin edge). The snapshot memory has the same
pin pattern, but its bars stop 96 nm inside the edge at twice the pitch and
its pin edge sat 2.5 um from the nearest strap, so it routed clean.

The fix is in the floorplan and the grid:

- The replay copies face the hub with their pins to the west and the drain
  copies face the drain pins with their pins to the east. ``replay1`` and
  ``drain0`` stand back to back in the middle, and each faces the back of
  its outer neighbour across a 4.32 um routing gap, so no two pin edges face
  each other.
- A map pin edge keeps 3.24 um free of cells (the other edges keep the
  1.08 um halo), and the rows are cut back over that keep-out.
- The core M5 and M7 straps are cut back over each map and its pin keep-out.
  Each map has three M5 pairs at 2.7 um pitch, the nearest 1.5 um from the
  pin edge, and two M7 pairs of its own.
- An M5 obstruction 0.2 um either side of each map pin edge keeps vias off
  the pins, so every pin is entered on M4 from outside.
- Banks 1 and 2 of each cluster now abut exactly. Both were snapped to the
  54 nm site before, which left a 10 nm seam between them.

Run A had the new arrangement and grid but not the obstruction. It ended
with 318 markers, all on the east pin edge of ``drain1``, where a rebuffered
write-data net reached 13 of its pins through vias from an M7 trunk along the
edge. With the obstruction the router ends without violations in runs B and
C, and the sign-off routing, DRC and LVS checks pass.

``check_floorplan.tcl`` now also holds every map to its pin keep-out and
refuses two map pin edges that face each other across open space. The stored
bad floorplan fails both new rules as well as the old ones.

Power grid
----------

Sign-off prices the maps at 6.8 mW and the banks at 5.0 mW from the workload,
well above the 1 and 2 mW of the plan, and the worst drop sat in the replay
maps, which had one core M5 pair each and reached the mesh through long M6
runs. The map grids above and an M8 mesh at 10.8 um instead of 21.6 um took
run A to 2.19% and 2.00%. Run B failed again on VDD (3.02% at bank 15),
because the outline, frozen between the two runs, is 1.35 um narrower than
the one that run A derived, and the grid's last VDD straps moved away from
the north-east bank. M9 is now at 10.8 um as well, since M8 and M9 carry no
signals.

Setup, hold and slew
--------------------

The ``fmt_abort`` path is gone since the RTL registers the abort on the
ungated clock. Runs A and B showed two faults that the route stage had
hidden:

- The shift mode had no timing scene, so every repair under ``set_mode
  shift`` timed nothing (``STA-3373``). Setup from ``rst_n`` through the
  synchronizer bypass to 1,032 registers missed the 1 ns bound by 340 ps, and
  the nets from the scan port buffers to the first flop of each chain
  (BUFx2 over 160 um) were over the slew limit. They are constant in
  functional mode, so no functional repair sees them. The route stage now
  defines a shift scene per corner, and repairs setup, hold and slew in shift
  as well.
- The formatter inputs into the gated relock registers read worse on
  extracted wires than on global routes. The route stage repairs setup with
  a 30 ps margin on global routes and once more on extraction after detailed
  routing (10 ps margin, one round).

The slew margin went from 10% to 15% for the scan enable tree, which ended
just over the limit at a few relock flops in run A.

Clock tree
----------

Run A failed port skew on 154 registers of ``u_relock.u_pattern``, which
take ``fmt_pattern`` behind the relock clock gate and were up to 91 ps later
than the mean. Runs B and C met it (41.8 and 44.3 ps against 47.05 ps) with
the trees that their placements gave, so port skew rests on how the gated
relock branch comes out.

Our own target of 40 ps skew is not met. We tried what the tree builder
offers on one placement, with the skew and latency of its own report:

.. list-table::
   :header-rows: 1

   * - setting
     - skew (ps)
     - latency (ps)
   * - as before (``-max_skew 40``)
     - 105
     - 249 to 354
   * - ``-max_skew 4%`` or ``10`` (limits skew on purpose only)
     - 105 to 119
     - 249 to 369
   * - ``repair_clock_tree -max_skew 40``
     - 117, no round kept
     -
   * - ``-clone_clock_gates`` with the ICG cells allowed
     - 115
     - 207 to 321

None of them is kept. The clock report measured 140.7 ps of skew and
380 ps of insertion delay before this round. After run C it measured
226.7 ps and 368 ps, with a drain map's read clock earliest and a relock
correlator register latest, on the layout that the project checks rebuilt
from the clock tree on (see below). The late sinks are the relock correlator, pattern
and branch registers (median 304 to 341 ps against 265 to 285 ps elsewhere),
all behind the one relock clock gate, whose branch spans the whole south
slot. The flow cannot close this alone. The RTL would need either one clock
gate per relock sub-block (pattern, branch, correlator, fit, restore),
placed with its registers, or the formatter-facing registers of relock
(``u_pattern`` bytes) on the ungated clock as ``fmt_abort`` now is.

Results
-------

.. list-table:: Sign-off figures (SS unless stated)
   :header-rows: 1

   * - figure
     - first run
     - run A
     - run B
     - run C
   * - setup, functional (ps)
     - -16.6
     - +13.5
     - +48.2
     - +48.2
   * - setup, shift (ps)
     - +215.4
     - -340.5
     - -37.2
     - +275.4
   * - hold, worst corner (ps)
     - +9.6 (FF)
     - +2.5 (FF)
     - +7.0 (FF)
     - +6.2 (FF)
   * - router markers
     - 518
     - 318
     - 0
     - 0
   * - DRC (rules stock blocks pass)
     - 4
     - 0
     - 0
     - 0
   * - LVS shorts
     - 1
     - 0
     - 0
     - 0
   * - IR drop, VDD / VSS (%)
     - 3.09 / 3.36
     - 2.19 / 2.00
     - 3.02 / 2.00
     - 3.02 / 2.00
   * - port skew (ps, limit 47.05)
     - 70.0 (8 over)
     - 90.8 (154 over)
     - 41.8
     - 44.3
   * - clock skew by sign-off (ps)
     - 126.1
     - 155.9
     - 77.0
     - 81.2
   * - pins over the slew limit
     - 4
     - 8
     - 4
     - 1
   * - standard-cell area (um2) / utilization
     - 8,769 / 59.3%
     - 8,785 / 59.2%
     - 8,805 / 60.2%
     - 8,812 / 60.2%

The exact IR figures of runs B and C are 3.0246% and 3.015% on VDD. Run B
added the M5 obstruction, the repair on extracted wires and the frozen
outline to run A, and run C added the shift scenes and the M9 mesh at
10.8 um. The constraints for shift also changed during run C: both reset
ports are now held released in shift, which takes the reset paths out of
the shift timing.

Sign-off lines of run C::

  SIGNOFF FAIL rdc (not signed off): 26 passed; failed: ir, electrical, record
  fail drop/VDD: 3.015 % (at most 3), 21.1 mV at u_xbar.u_bank[15].u_sram.u_macro (197.068, 114.048)
  fail slew/func/SS: 1 pins over; worst u_xbar.u_hub.read_bank[42]$_SDFF_PP0_/SE 0.3431 ns (at most 0.32)
  error run: runs/signoff.csv has no row for rdc: run once with --record, and commit it

Not checked or still open:

- IR drop on VDD at bank 15 misses by 0.015%. With the frozen outline the
  north-east bank has a single core M5 VDD strap over it and no M7 VDD strap
  within 3 um, so most of its 5 mW reach the mesh through M6. The next step
  is M7 straps over the banks as over the maps, with the strap offsets taken
  from the macro edges rather than from the core origin.
- One scan enable pin (``u_xbar.u_hub.read_bank[42]``) is at 0.343 ns
  against 0.32 ns. A BUFx3 left by the setup repair drives 21 scan enable
  pins over 124 x 83 um. ``scan_en`` is held by case analysis in both modes,
  so the repairs treat this net as a constant and never resize it. It needs
  a slew repair of the scan enable tree with the case analysis lifted.
- Our own clock skew target of 40 ps is not met (see above), and needs one
  of the RTL changes named there.
- The shift constraints changed while run C was signed off, so the project
  checks after it rebuilt the layout from the clock tree on. The clock
  report, the scan shift simulation and the four-state reset simulation
  therefore ran on that rebuilt layout, not on the one signed off. The
  floorplan check, the scan shift through all 16 chains and the reset
  simulation on RTL and netlist pass. The clock report fails both of its
  targets.
- The record check fails until the run is recorded with ``--record``.
- The maps and banks have no drawn layout, so DRC and LVS take their LEF
  pins and obstructions, and the IR and macro timing figures rest on the
  kit's abstract views. They are estimates.

Run D: the last two misses
--------------------------

Both misses of run C were cured in one step, each at its cause:

- Each bank now gets two M7 pairs of its own, placed from its pin edge as
  over the maps, in one grid per orientation, with the M6 to M7 cut pitch
  that already passed DRC over the maps. Bank 15 has M7 VDD straps either
  side of the old hot spot.
- After the last design repair of the route stage, the case analysis on
  ``scan_en`` is lifted for one more slew repair, before detailed placement
  and routing. It found 25 slew violations on the scan-enable tree and added
  33 buffers.

The whole sign-off of this layout was run with ``--record`` (which wrote
``runs/signoff.csv``) and then once more without it, on the same commit.

.. list-table::
   :header-rows: 1

   * - figure
     - run C
     - run D
   * - IR drop VDD / VSS
     - 3.015% / 2.00%
     - 2.17% / 1.97%
   * - worst slew at SS
     - 0.343 ns (over 0.32)
     - 0.267 ns
   * - setup, func SS
     - +48.2 ps
     - +15.3 ps
   * - setup, shift SS
     - +275.4 ps
     - +144.2 ps
   * - hold, FF
     - +6.2 ps
     - +5.3 ps
   * - port skew (limit 47 ps)
     - 44.3 ps
     - 25.0 ps
   * - clock skew and insertion, own script
     - 226.7 / 368 ps (rebuilt layout)
     - 103.1 / 333.9 ps

The functional setup margin fell from 48 to 15 ps, with the worst path now
on the APB side (``u_apb_bridge.bus_addr[5]`` to ``u_regs.bus_rdata[8]``).
The layout was rebuilt from the floorplan on because the grid settings
changed, so placement drift is the likely cause; it was not analysed. Our own
skew target of 40 ps is still missed and stays in the pending list.
