Closing run, release 1.8
========================

The run started from a clean checkout of commit ``d15205d``, the release
commit of 1.8, with an empty ``HOME``, placed where the ``lock`` check finds
the locked copies. ``make -j4`` first built every prerequisite of ``make
signoff``: all eight layouts, with the GDS, the sign-off's extraction and
the views of each, in 22 minutes. The sign-off configurations then ran one
after another with ``SIGNOFF_ARGS=--record``, each followed by the project's
own checks on its layout, in the order of the configurations that 1.8
changed first: ``rdc-eco-1.8``, ``rdc1200``, ``rdc-compact``,
``rdc-parity``, ``rdc-lowpower``, then ``rdc``, ``rdc-eco`` and
``rdc-eco-1.2``.

The run ended after 185 minutes on 15 cores. Every configuration gave
SIGNOFF PASS with ``lock`` applied; the own checks passed but for three,
below. The closing lines, from the run's logs:

.. code-block:: text

   SIGNOFF PASS rdc-eco-1.8: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rdc1200: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rdc-compact: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rdc-parity: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rdc-lowpower: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rdc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rdc-eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rdc-eco-1.2: 30 passed; not applicable: antenna, levels, faults, record
   check_floorplan: pass                                        (5 of 5 flows)
   reset_x: every control output known after power-up, rst_n alone and presetn alone   (RTL and netlist, 8 of 8)
   clock report: all targets met                                (7 of 8; rdc1200 below)
   2420 checks compared, 0 faults, limit 1.0 ps optimistic      (6 of 8; rdc-parity and rdc-lowpower below)
   rdc-parity-lef-check: size and 335 pins as in views/1.2/rdc.lef
   rdc-lowpower-lef-check: size and 335 pins as in views/1.2/rdc.lef
   activity_check: counts pass
   activity_check: power pass
   cells: 0 added, 0 removed, 0 resized, 0 moved or restatused   (make eco18-changes)

Layouts and views
-----------------

The layouts of 1.0, 1.1 and 1.2 are unchanged. ``rdc-eco-1.8`` is the
metal change on the 1.2 layout (``runs/eco-1.8.rst``), and the 1.2 GHz
grade and the three derivatives are new layouts of the 1.8 RTL through the
same flows, settings and macro places as before.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``final.def``
     - sha256, first digits
     - against 1.7
   * - ``rdc`` (1.0)
     - ``build/rdc/final.def``
     - ``539911f8``
     - equal
   * - ``rdc-eco`` (1.1)
     - ``build/eco/layout/final.def``
     - ``aede0fca``
     - equal
   * - ``rdc-eco-1.2`` (1.2)
     - ``build/eco12/layout/final.def``
     - ``0096457a``
     - equal
   * - ``rdc-eco-1.8`` (1.8)
     - ``build/eco18/layout/final.def``
     - ``880406cb``
     - new
   * - ``rdc1200``
     - ``build/rdc1200/final.def``
     - ``69e08b33``
     - new (``dea748df``)
   * - ``rdc-compact``
     - ``build/rdc-compact/final.def``
     - ``7ca45ab3``
     - new (``6ddbfed0``)
   * - ``rdc-parity``
     - ``build/rdc-parity/final.def``
     - ``408e7d6c``
     - new (``891a7c09``)
   * - ``rdc-lowpower``
     - ``build/rdc-lowpower/final.def``
     - ``18a65ccd``
     - new (``92422d47``)

The same eight ``final.def`` files came out of the build of the working
tree before the release commit, so the flows repeat bit for bit. The LEF
and pin order of every new layout equal those of 1.2 on every line but the
first, and each configuration's ``rebuilt`` check held its committed views
equal to those rebuilt from its layout.

Sign-off figures
----------------

From each configuration's ``report.json`` and own checks; 1.7 in
parentheses where the layout changed. Slack in ps at SS with OCV, hold the
least of both corners, power at TT on the workload (estimate).

.. list-table::
   :header-rows: 1

   * - figure
     - ``rdc-eco-1.8``
     - ``rdc1200``
     - ``rdc-compact``
     - ``rdc-parity``
     - ``rdc-lowpower``
   * - setup, functional
     - +46.7 (1.2: +46.7)
     - +42.7 (+44.6)
     - +47.7 (+42.3)
     - +47.6 (+41.2)
     - +48.2 (+38.0)
   * - setup, shift
     - +186.7
     - +228.0
     - +281.2
     - +167.3
     - +178.4
   * - hold, FF
     - +14.6 (+14.6)
     - +9.8 (+10.5)
     - +11.6 (+11.6)
     - +14.3 (+15.0)
     - +14.5 (+10.1)
   * - power, mW
     - 131.4 (131.4)
     - 149.1 (149.1)
     - 131.8 (131.7)
     - 132.7 (132.8)
     - 71.5 (71.7)
   * - IR drop VDD / VSS
     - 2.19 / 1.99%
     - 2.47 / 2.31%
     - 2.22 / 2.03%
     - 1.77 / 2.05%
     - 1.22 / 1.02%
   * - clock skew / insertion, ps
     - 33.2 / 261.8
     - 30.5 / 242.1
     - 32.0 / 266.9
     - 32.4 / 275.6
     - 38.2 / 275.7
   * - SLVT share
     - 0%
     - 18.2%
     - 0%
     - 0%
     - 0%
   * - logic / placed cells
     - 49,514 / 58,057
     - 47,783 / 55,912
     - 49,514 / 59,640
     - 50,415 / 59,458
     - 49,821 / 58,193
   * - mutants, all / control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 27 of 30, 18 of 20

Bench 12 of 12 runs and gatesim 24 of 24 in each; coverage 100% of lines
and branches in each. ``--record`` wrote new rows for ``rdc-eco-1.8`` and
the four new layouts; the rows of ``rdc`` and ``rdc-eco`` came out
unchanged and ``rdc-eco-1.2``. Scan shift through every chain passed on the eight
routed netlists.

Own checks that failed
----------------------

The sign-off passed in every configuration, but three of the project's own
checks failed on new layouts:

.. code-block:: text

   FAIL macro clock pin g_emap[1].u_emap_drain.g_regfile.u_macro/wclk has no arrival or no station flops
   FAIL func FF fmt_relock_req setup: model +1.81 ps optimistic      (rdc-parity, 64 of 2,420)
   FAIL func FF fmt_relock_req setup: model +1.53 ps optimistic      (rdc-lowpower, 30 of 2,420)

* The clock report of ``rdc1200`` traced each macro's input pins back
  through at most four buffers and inverters to its station flops. The new
  layout puts four to seven repair buffers between ``u_ingest.wr_flags``
  and the drain map of erasure map 1, so no station flop was found and the
  check failed, as a check that cannot judge must. The trace now goes 16
  cells deep (``2dec2d8``). On the same layout the report then finds 18
  station flops, the map's clocks +23.1 ps from their mean, and meets every
  target. The report was run again with the new trace on all eight
  layouts, with the skew, insertion and SLVT figures above unchanged.
* The timing models of ``rdc-parity`` and ``rdc-lowpower`` read up to
  1.81 ps optimistic at the functional ``clk`` inputs against the flat
  block, where their earlier layouts read 0. The cause is the one found for
  ``rdc1200`` in 1.3: a Liberty input pin is one capacitance, with no port
  wire behind it. Both take the 2 ps of functional setup margin of
  ``rdc1200`` (``363569d``, stated in the integration notes), and the
  comparison then finds 0 of 2,420 over in each, on the same models and
  parasitics.

The whole run was not repeated after these two commits: neither changes a
layout, a view or a sign-off input.
