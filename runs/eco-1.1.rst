ECO of release 1.1
==================

Release 1.1 adds the sticky ``STATUS.FAILED`` and ``STATUS.LATE`` bits, the
enable ``CTRL.FAIL_IRQ_EN`` and ``ID.REV`` to the signed-off 1.0 layout as a
functional ECO. The 1.0 sources and scripts are unchanged and rebuild the 1.0
database bit for bit (the rebuild on the way was checked against the
checksums of the signed-off ``final.def``, ``final.v`` and ``final.odb``).
The change is the RTL patch ``eco/rtl.patch``, and ``flow/eco.tcl`` applies
it to the routed 1.0 database.

Change set
----------

The patched RTL was synthesized with the 1.0 script (50,429 cells against
50,152 for 1.0). The new netlist is laid out differently in many places,
so a comparison of structure was of no use: 6,469 of 19,663 register and
port inputs had other gates in front of them. A register-by-register
equivalence run between the two netlists found six points that differ, the
ones the RTL change names (``eco/registers.txt``): the read data bits 3 and
4, the interrupt register and the three new registers.

``scripts/eco_import.py`` copies the data cones of these six registers from
the new netlist into the layout. A cone stops at registers, ports, macros and
named cells of the 1.0 layout, whose output nets it takes as they are. Part of
the copy repeats address decode that the old read-back logic already has,
because the new netlist's gates cannot be matched to the old ones by name.
In exchange every old net keeps its function and its wires.

.. list-table:: Edits
   :header-rows: 1

   * - edit
     - count
   * - cells of new logic
     - 76
   * - new registers (scan flops)
     - 3
   * - registers whose data pin moves to new logic
     - 3
   * - cells of the old cones left driving nothing, removed
     - 11 (``_075429_`` to ``_075432_``, ``_081682_``, ``_081683_``,
       ``_083157_`` to ``_083161_``)
   * - spare cells in six sets
     - 96

Layout
------

Each new cell starts at the mean place of the cells it connects to. The
stage then locks every 1.0 cell and lets the router's edit session place
the new cells in free sites and route the changed nets, first globally and
then in detail. The session took out all fillers. The stage puts fillers
back into the gaps, under new names, since the fillers are not logic and
the frozen check does not count them. The new registers take the clock leaf
``clknet_leaf_254_clk`` of the nearest register of the block on ``clk`` and
join scan chain 10 ahead of ``drop_count[15]``, ``drop_count[11]`` and
``drop_count[13]``, so the chain grows from 597 to 600 flops. The whole
stage runs in about two minutes on four threads.

.. code-block:: text

   eco: 79 cells added, 3 registers rewired, 11 cells removed
   eco: route result overflow 0.0 edges 0 violations 0 setup 41.30 hold 14.76 tns 0.0

The detailed route of the changed nets started with 66 violations and ended
with none after five passes. The layout picture ``doc/layout-1.1.png`` shows
the new cells in red and the spare sets in blue. The new logic lies in a
column beside the register block, with a few gates near the APB address
registers at the north edge.

Touched paths
-------------

Slack in ps from the stage's own timing on extracted wires, at the data pins
of the changed and new registers and at the scan inputs around them. The
functional constraints time the scan inputs too, because a scan flop's
check arcs hold whatever its enable is. No path failed, so the repair step
of the stage did not run.

.. list-table::
   :header-rows: 1

   * - pin
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``bus_rdata[3]/D``
     - 418.0
     - 269.7
     - 46.5
     - 65.9
   * - ``bus_rdata[4]/D``
     - 265.3
     - 168.1
     - 41.7
     - 53.0
   * - ``irq/D``
     - 538.7
     - 564.7
     - 67.3
     - 66.0
   * - ``fail_irq_enable/D``, ``/SI``
     - new
     - 193.7, 729.2
     - new
     - 77.4, 24.7
   * - ``failed/D``, ``/SI``
     - new
     - 200.9, 653.9
     - new
     - 53.2, 46.7
   * - ``failed_late/D``, ``/SI``
     - new
     - 244.7, 652.2
     - new
     - 63.3, 47.2
   * - ``drop_count[15]/SI``, ``[11]/SI``, ``[13]/SI``
     - not reported
     - 752.0, 745.9, 747.7
     - not reported
     - 36.7, 39.1, 39.3

The read data bits lost 100 to 150 ps of setup to the longer decode of the
copied cones, and keep more than 160 ps.

Sign-off
--------

The figures of the recorded sign-off run are in ``runs/closing-run-1.1.rst``.

Not checked
-----------

* The shift-mode timing of the touched paths was not reported by the stage;
  the sign-off times both modes.
* The spare cells were not simulated. They are tied and drive nothing, and
  the structure check passes with them.
