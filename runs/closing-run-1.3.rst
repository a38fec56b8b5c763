Closing run, release 1.3
========================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
``35931f9``, the release commit of 1.3, with an empty ``HOME``. It rebuilt
the 1.0 layout from the unchanged sources and scripts, the 1.1 ECO on it,
the 1.2 metal change on the 1.1 layout, the 1.2 GHz grade from the 1.2 RTL,
the GDS of each, the sign-off's extraction of each layout after 1.0 and the
views of all four. It ran the four sign-off configurations and the
project's own checks on the four layouts, and ended with exit status 0
after 95 minutes on 15 cores. The closing lines, from the run's log:

.. code-block:: text

   SIGNOFF PASS rdc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   check_floorplan: pass
   PASS clk skew             33.1 ps, target 40
   PASS clk insertion       261.7 ps, target 350

   SIGNOFF PASS rdc-eco: 29 passed; not applicable: lock, antenna, levels, faults, record
   2420 checks compared, 0 faults, limit 1.0 ps optimistic

   SIGNOFF PASS rdc-eco-1.2: 29 passed; not applicable: lock, antenna, levels, faults, record
   PASS clk skew             33.2 ps, target 40
   PASS clk insertion       261.8 ps, target 350
   2420 checks compared, 0 faults, limit 1.0 ps optimistic
   layers with changed shapes: V1 74, M1 74, V2 189, M2 386, M3 285

   SIGNOFF PASS rdc1200: 29 passed; not applicable: lock, antenna, levels, faults, record
   chain 15: 557 flops on clk pclk
   check_floorplan: pass
   PASS clk skew             24.2 ps, target 40
   PASS clk insertion       238.9 ps, target 350
   PASS SLVT share           15.9 %, target 28
   cells 56587, SLVT 9008
      15      557   557       557        1     1
   reset_x: every control output known after power-up, rst_n alone and presetn alone
   2420 checks compared, 0 faults, limit 1.0 ps optimistic

Scan shift and the reset simulation passed on the four routed netlists. The
four layouts rebuilt bit for bit: the ``final.def`` files of 1.0, 1.1 and
1.2 equal those of the 1.2 closing run, and that of the grade equals the
working build behind ``runs/layout-rdc1200.rst`` (made there with 4 and
with 8 threads). Each configuration's ``rebuilt`` check held its committed
views equal to those rebuilt from its layout.

``lock`` is not applicable in this run, because the checkout stood outside
the project's folder, where the locked copies are not found. The same
command in the working tree passed ``lock`` for all four configurations
(3, 2, 2 and 3 items), with the locked ``rdc1200`` limits, bench and model.
``record`` is not applicable because the run wrote its figures to
``runs/signoff.csv``: the rows of the three earlier configurations came out
unchanged, and the 22 rows of ``rdc1200`` are new. The excerpt of the grade's
report is ``signoff/reports/rdc1200-signoff.txt``.

The first closing run, of commit ``2d94805``, stopped after 24 minutes of
rebuilding, before any sign-off run: the scan order table of the grade
refused chain 15 for mixing clocks (``scan_order: chain 15 mixes clocks``).
``scripts/scan_order.py`` now lets a chain change clock only behind a
lockup latch, lists the latch as a row without a position, and is seen
failing on the placed netlist with the latch bypassed
(``make rdc1200-scan-order-bad``, in CI).

1.2 against the 1.2 GHz grade
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (941 ps)
     - rdc1200 (833 ps)
     - source
   * - setup slack at SS, functional and shift
     - +46.7 and +186.7 ps
     - +44.6 and +334.4 ps
     - sign-off ``slack``
   * - hold slack at SS and FF
     - +39.3 and +14.6 ps
     - +29.9 and +10.5 ps
     - sign-off ``slack``
   * - hold buffers added by repair
     - 2,816
     - 2,027
     - the final DEF
   * - cells synthesized / placed
     - 49,788 / 58,057
     - 48,801 / 56,855
     - sign-off ``size``, ``placement``
   * - SLVT share
     - 0%
     - 15.9% (9,008 of 56,587)
     - ``make check-clock`` and ``make rdc1200-checks``
   * - cell area, utilization
     - 8,635 um2
     - 8,474 um2, 58.9%
     - sign-off ``placement``
   * - die
     - 203.472 x 137.160 um
     - the same
     - sign-off ``frozen``, ``goals``
   * - clock skew and insertion at SS
     - 33.2 and 261.8 ps
     - 24.2 and 238.9 ps
     - own clock report
   * - port-register skew
     - 8.0 ps
     - 7.3 ps
     - sign-off ``clocks``
   * - static IR drop, VDD and VSS
     - 2.19% and 1.99%
     - 2.47% and 2.25%
     - sign-off ``ir`` (estimate)
   * - power at TT on the workload
     - 131.4 mW
     - 149.1 mW
     - sign-off ``power`` (estimate)
   * - of which macros and clock
     - 114.1 and 5.2 mW
     - 128.6 and 7.0 mW
     - sign-off ``power``
   * - leakage at TT
     - 2.73 mW
     - 2.83 mW
     - sign-off ``power``
   * - scan chains
     - 14 of 597, 590, 80 (chain 10: 601)
     - 15 of 565, 557
     - stitch logs, scan shift
   * - models against the flat block
     - 0 of 2,420 over 1 ps
     - 0 of 2,420 over 1 ps (2 ps more setup margin in functional mode)
     - model comparison

The figures that touch the SRAMs (their paths, power and IR drop) rest on
the kit's typical-only views and are estimates. Power is that of the
sign-off's workload at each grade's own period, with the macros priced at
each grade's access rate.
