Closing run, release 1.0
========================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
``6aa861d``, the release commit, with an empty ``HOME``. It rebuilt synthesis, the layout, the GDS
and the hand-off views, ran the whole sign-off and then our own checks, and
ended with exit status 0::

    SIGNOFF PASS rdc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    check_floorplan: pass
    PASS clk skew             33.1 ps, target 40
    PASS clk insertion       261.7 ps, target 350
    PASS SLVT share            0.0 %, target 28
    scan_shift: 16 chains pass
    reset_x: every control output known after power-up, rst_n alone and presetn alone

The same run was made first on ``62c4eea``. The release commit then moved
the router's own commands of the layout stages into ``tools/hooks.tcl``, and
its run rebuilt the same layout bit for bit (equal DEF, views and recorded
figures), so both runs give the figures below.

``record`` is not applicable because the run wrote its figures to
``runs/signoff.csv`` instead of comparing them. ``rebuilt`` passed: the
committed views in ``views/`` equal the ones rebuilt from the clean checkout,
so the layout repeats exactly from the committed files. The excerpt of the
report is ``signoff/reports/rdc-signoff.txt``.

What changed since the last recorded run
----------------------------------------

The last recorded run was on ``539febf``. Since then the RTL gained the late
pattern rule (F5) and the snapshot rule after a recovery (V6) and lost the
dead gap check (L5), the tree stage removes the unit regions and clocks each
macro from the strongest tree buffer (``runs/clock-skew.rst``), the unit
assignment became deterministic, and the testbench, the reset simulation and
the scan shift were brought to the required cases.

.. list-table::
   :header-rows: 1

   * - figure
     - ``539febf``
     - ``6aa861d``
   * - setup at SS, functional
     - +15.3 ps
     - +47.7 ps (``u_relock.field_start[3]`` to ``u_relock.n_gap[5]``)
   * - setup at SS, shift
     - +144.2 ps
     - +277.0 ps
   * - hold, worst (FF)
     - +5.3 ps (``eq_sample[25]``)
     - +14.6 ps (inside relock, a scan path)
   * - hold at SS
     - +20.8 ps
     - +39.3 ps
   * - port-register skew, ``clk`` (limit 47 ps)
     - 24.7 ps
     - 7.9 ps
   * - clock skew, sign-off's figure
     - 93.8 ps
     - 20.6 ps
   * - clock skew and insertion, our report
     - 103.1 ps, 333.9 ps
     - 33.1 ps, 261.7 ps
   * - clock power (TT, workload)
     - 5.30 mW
     - 5.18 mW
   * - largest clock slew at a register (TT)
     - 42.6 ps
     - 15.8 ps
   * - total power (TT, workload, estimate)
     - 131.3 mW
     - 131.4 mW
   * - static IR drop, VDD and VSS
     - 2.17%, 1.97%
     - 2.19%, 1.99%
   * - cells after synthesis
     - 49,942
     - 50,131
   * - standard-cell area after routing
     - 8,742 um2
     - 8,615 um2
   * - DRC, LVS, routing
     - clean
     - clean
   * - coverage, mutants
     - 100%, 28 of 30 and 18 of 20
     - 100%, 28 of 30 and 18 of 20

The setup margin came back from 15 to 48 ps with the shorter clock tree, and
the worst functional path is no longer the APB read data but the gap count in
relock. The macro power and the IR drop rest on the kit's typical-only SRAM
views and are estimates.

Not checked here
----------------

The run covers one flat level at SS, TT and FF with one set of extraction
rules. The comparison of the Liberty models with the flat block is not part of
``make signoff``. It was first made on an earlier layout and then repeated on
this release layout, with the models that ``make handoff`` wrote from it
(``runs/timing-model.rst``).
The scan shift and reset simulations run without cell delays.
