Closing run, release 1.1
========================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
``0b94cc9``, the release commit of 1.1. It rebuilt the 1.0 layout from the
unchanged sources and scripts, the 1.0 GDS and views, then the patched 1.1
sources, their synthesis, the ECO on the routed 1.0 database, the ECO's GDS,
the sign-off's extraction of the ECO layout and the 1.1 views. It ran both
sign-off configurations and the project's own checks on both layouts, and
ended with exit status 0. The closing lines, from the run's log:

.. code-block:: text

   SIGNOFF PASS rdc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   check_floorplan: pass
   PASS clk skew             33.1 ps, target 40
   PASS clk insertion       261.7 ps, target 350
   PASS SLVT share            0.0 %, target 28
   reset_x: every control output known after power-up, rst_n alone and presetn alone

   SIGNOFF PASS rdc-eco: 30 passed; not applicable: antenna, levels, faults, record
   PASS clk skew             33.2 ps, target 40
   PASS clk insertion       261.8 ps, target 350
   PASS SLVT share            0.0 %, target 28
   reset_x: every control output known after power-up, rst_n alone and presetn alone
   2420 checks compared, 0 faults, limit 1.0 ps optimistic

The scan shift passed on both routed netlists, all 16 chains with the
lengths of the stitch log (chain 10: 600 flops in 1.1). The 1.0 layout
rebuilt bit for bit: its ``final.def`` equals the one of the ECO's working
build, and the 1.0 configuration's ``rebuilt`` check held the committed
``views/`` equal to the views rebuilt from it. The ECO layout's ``final.def``
also equals the one behind ``runs/eco-1.1.rst`` and
``runs/timing-model-1.1.rst``, and the ECO configuration's ``rebuilt`` check
held ``views/1.1/`` equal to the views rebuilt from it.

``record`` is not applicable in either configuration, because the run wrote
its figures to ``runs/signoff.csv`` (rows ``rdc`` and ``rdc-eco``) instead
of comparing them; the ``rdc`` rows came out unchanged. The excerpts of the
reports are ``signoff/reports/rdc-signoff.txt`` (1.0, from the run of
``6aa861d``, whose figures this run repeated) and
``signoff/reports/rdc-eco-signoff.txt`` (1.1, this run).

Frozen and goals of the ECO
---------------------------

The ``frozen`` check compared the ECO layout with the rebuilt 1.0 layout and
passed: no change to ports, pins, pin order or outline, and no placement
change beyond the 11 removed cells that ``[frozen] except`` names (each of
them matched a change).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal in ``signoff/rdc_eco.toml``
   * - ``cells_added``
     - 175 (79 of new logic with three registers, 96 spare cells)
     - at most 200
   * - ``cells_removed``
     - 11
     - at most 22
   * - ``cells_moved``
     - 0
     - at most 0
   * - ``cells_resized``
     - 0
     - none set
   * - ``nets_rerouted``
     - 191
     - at most 300

Figures of 1.0 and 1.1
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (``6aa861d``)
     - 1.1 (``0b94cc9``)
   * - setup at SS, functional
     - +47.7 ps
     - +46.4 ps (``eq_valid`` to ``u_ingest.field_tick``)
   * - setup at SS, shift
     - +277.0 ps
     - +187.2 ps (``u_apb_bridge.bus_addr[11]`` to
       ``u_regs.bus_rdata[4]``, the 1 ns crossing bound)
   * - hold, worst (FF)
     - +14.6 ps
     - +14.6 ps (inside relock, a scan path)
   * - hold at SS
     - +39.3 ps
     - +39.3 ps
   * - port-register skew, ``clk`` (limit 47 ps)
     - 7.9 ps
     - 8.0 ps
   * - clock skew and insertion, own report
     - 33.1 ps, 261.7 ps
     - 33.2 ps, 261.8 ps
   * - largest clock slew at a register (TT)
     - 15.8 ps
     - 15.8 ps
   * - total power (TT, workload, estimate)
     - 131.4 mW
     - 131.4 mW
   * - static IR drop, VDD and VSS (estimate)
     - 2.19%, 1.99%
     - 2.19%, 1.99%
   * - cells after synthesis (sign-off's count)
     - 50,131
     - 50,408
   * - standard-cell area after routing
     - 8,615 um2
     - 8,635 um2
   * - registers
     - 9,032
     - 9,035
   * - wire length
     - 419,823 um
     - 420,986 um
   * - DRC, LVS, routing
     - clean
     - clean
   * - coverage, mutants
     - 100%, 28 of 30 and 18 of 20
     - 100%, 28 of 30 and 17 of 20

The shift-mode setup margin fell by 90 ps because the read data bits of the
register block now take the copied decode of the 1.1 netlist, which is
longer than the old one (``runs/eco-1.1.rst``, Touched paths); the path is
a crossing from the APB bridge bounded by 1 ns, and keeps 187 ps. The
functional setup path moved by 1.3 ps on untouched logic, from the new
wiring around it. The control mutants are a different draw over the
patched RTL: the three survivors are traced in ``doc/verification.rst``.

Not checked here
----------------

The run covers one flat level at SS, TT and FF with one set of extraction
rules for each layout. The spare cells were not simulated; they are tied and
drive nothing, and the structure, LVS and electrical checks pass with them.
The phase-step case against the 1.0 Accuracy figures is a listed miss
(``make eco-listed-miss``) and is not part of this run. The scan shift and
reset simulations run without cell delays.
