Closing run, release 1.2
========================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
``8fd6198``, the release commit of 1.2, with an empty ``HOME``. It rebuilt
the 1.0 layout from the unchanged sources and scripts, the 1.1 ECO on it, the
patched 1.2 sources and their synthesis, the 1.2 metal change on the 1.1
layout (edits, the route with every other wire held, the splice), the GDS of
each, the sign-off's extraction of each ECO layout and the views of all
three. It ran the three sign-off configurations and the project's own checks
on the three layouts, and ended with exit status 0 after 77 minutes on 15
cores. The closing lines, from the run's log:

.. code-block:: text

   SIGNOFF PASS rdc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   check_floorplan: pass
   PASS clk skew             33.1 ps, target 40
   PASS clk insertion       261.7 ps, target 350
   reset_x: every control output known after power-up, rst_n alone and presetn alone

   SIGNOFF PASS rdc-eco: 30 passed; not applicable: antenna, levels, faults, record
   PASS clk skew             33.2 ps, target 40
   PASS clk insertion       261.8 ps, target 350
   reset_x: every control output known after power-up, rst_n alone and presetn alone
   2420 checks compared, 0 faults, limit 1.0 ps optimistic

   SIGNOFF PASS rdc-eco-1.2: 30 passed; not applicable: antenna, levels, faults, record
   PASS clk skew             33.2 ps, target 40
   PASS clk insertion       261.8 ps, target 350
   PASS SLVT share            0.0 %, target 28
   reset_x: every control output known after power-up, rst_n alone and presetn alone
   2420 checks compared, 0 faults, limit 1.0 ps optimistic
   layers with changed shapes: V1 74, M1 74, V2 189, M2 386, M3 285

The scan shift passed on the three routed netlists, all 16 chains with the
lengths of their stitch or stage logs (chain 10: 601 flops in 1.2). The 1.0
and 1.1 layouts rebuilt bit for bit: their ``final.def`` files equal those of
the working builds and, for 1.1, the one that the 1.1 release run signed off.
The 1.2 ``final.def`` equals the one behind ``runs/eco-1.2.rst``. Each
configuration's ``rebuilt`` check held its committed views equal to those
rebuilt from its layout (4, 6 and 6 items).

``record`` is not applicable in the three configurations, because the run
wrote its figures to ``runs/signoff.csv`` instead of comparing them; the rows
of ``rdc`` and ``rdc-eco`` came out unchanged, and the 22 rows of
``rdc-eco-1.2`` are new. The excerpt of the 1.2 report is
``signoff/reports/rdc-eco-1.2-signoff.txt``.

Frozen and goals of 1.2
-----------------------

The ``frozen`` check compared the 1.2 layout with the rebuilt 1.1 layout and
passed all 18 items: ports, pins, pin order, outline, placement, base layers
(the same cells in the same places, fill too) and every wire and via on the
12 layers named, V3 to V8 and M4 to M9. No exception is listed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal in ``signoff/rdc_eco_1_2.toml``
   * - ``cells_added``
     - 0
     - at most 0
   * - ``cells_removed``
     - 0
     - at most 0
   * - ``cells_resized``
     - 0
     - at most 0
   * - ``cells_moved``
     - 0
     - at most 0
   * - ``nets_rerouted``
     - 26
     - at most 26

Figures of 1.1 and 1.2
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - setup, functional SS
     - +46.4 ps
     - +46.7 ps (``eq_valid`` to ``u_ingest.field_tick``)
   * - setup, shift SS
     - +187.2 ps
     - +186.7 ps
   * - hold, SS and FF
     - +39.3 ps, +14.6 ps
     - +39.3 ps, +14.6 ps
   * - port-register skew
     - 8.0 ps
     - 8.0 ps
   * - IR drop, VDD and VSS
     - 2.19%, 1.99%
     - 2.19%, 1.99%
   * - power at TT
     - 131.4 mW
     - 131.4 mW
   * - cells after synthesis (``files.synth``)
     - 50,408
     - 49,788
   * - coverage; mutants
     - 100%, 100%; 28 of 30, 17 of 20
     - 100%, 100%; 28 of 30, 17 of 20
   * - bench figures
     - 586 replay cycles, 43 decision cycles, read latency 6
     - the same

The cell count after synthesis is that of the resynthesized RTL, against
which ``equiv`` holds the layout; the layout takes no cell from it, and has
the 49,593 logic cells of 1.1.

The model comparison of 1.2 without the margins (``--no-margin``, run on the
same layout before the release commit) gave 60 faults of 2,420, at most
+7.0 ps (``scan_in[13]`` hold in shift at SS), as for 1.1.

Not checked
-----------

* The unused spare cells were not simulated.
* Each configuration's gate simulation ran its own bench on its own
  netlists (22, 24 and 24 items); the 1.2 bench was not run on the 1.0 and
  1.1 netlists, whose ``ID`` differs.
