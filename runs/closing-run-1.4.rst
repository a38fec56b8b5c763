Closing run, release 1.4
========================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
``866097d``, the release commit of 1.4, with an empty ``HOME``. The
checkout was placed where the ``lock`` check finds the locked copies, so
that check ran in every configuration. The run rebuilt the 1.0 layout, the
1.1 ECO on it, the 1.2 metal change on the 1.1 layout, the 1.2 GHz grade and
the compact derivative from the 1.2 RTL, the GDS of each, the sign-off's
extraction of each layout after 1.0 and the views of all five. It ran the
five sign-off configurations and the project's own checks on the five
layouts, and ended with exit status 0 after 124 minutes on 15 cores.
The closing lines, from the run's log:

.. code-block:: text

   SIGNOFF PASS rdc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rdc-eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rdc-eco-1.2: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rdc1200: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rdc-compact: 30 passed; not applicable: antenna, levels, faults, record
   check_floorplan: pass
   PASS clk skew             26.6 ps, target 40
   PASS clk insertion       264.6 ps, target 350
   PASS SLVT share            0.0 %, target 28
   reset_x: every control output known after power-up, rst_n alone and presetn alone
   2420 checks compared, 0 faults, limit 1.0 ps optimistic


The last six lines are those of the derivative's own checks; each other
layout's own checks passed in the same way. ``lock`` passed in all five
configurations (3, 2, 2, 3 and 3 items), so the limits, bench and model in
use are the locked ones. ``record`` is not applicable because the run
wrote its figures to ``runs/signoff.csv``: the rows of the four released
configurations came out unchanged, and five rows of ``rdc-compact`` changed
from the first sign-off of the derivative (hold, setup, cell area, power
and wirelength, see Hold at the core inputs). The excerpt of the
derivative's report is ``signoff/reports/rdc-compact-signoff.txt``.

The five layouts rebuilt bit for bit. The ``final.def`` files of 1.0, 1.1,
1.2 and the 1.2 GHz grade equal those of a build of the 1.3 release commit
``35931f9`` in a separate checkout (1.0 ``539911f8``, 1.1 ``aede0fca``, 1.2
``0096457a``, grade ``dea748df``, the first digits of sha256), and that of
the derivative (``6ddbfed0``) equals the working build behind its
sign-off. Each configuration's ``rebuilt`` check held its committed views
equal to those rebuilt from its layout.

Hold at the core inputs
-----------------------

The first sign-off of ``rdc-compact`` (layout of ``e9edf22``) passed, but
read only +0.1 ps of hold at FF, on the equalizer input into the ingest
input register, where the flow's own timing of the same routed database
read +16.6 ps:

.. code-block:: text

   sign-off, func, FF
     clk reference u_ingest.loop_state[18]/CLK     0.1254   (early, derated)
     eq_sample[1] (in)                             0.1296
     input51/Y (BUFx2_ASAP7_75t_R)                 0.1494
     u_ingest.in_data[1]/D                         0.1528   data arrival
     u_ingest.in_data[1]/CLK                       0.1453
     data required time                            0.1527
     slack                                         0.0001

   flow, fast corner, same database
     clock network delay (propagated)              140.41   input reference
     u_ingest.in_data[1]/D                         168.27   data arrival
     data required time                            151.63
     slack                                         16.64

Every one of the 30 least hold slacks at FF was a ``clk`` input (equalizer,
formatter and ``dr_ready``), between +0.1 and +10.3 ps, while the least
register-to-register path read +10.4 ps, the flow's margin of 10 ps. Two
differences make the gap. The flow times the input budgets from one
reference register chosen for both corners at once, and sign-off picks
the register nearest the mean at each corner on its own. The flow also
leaves the early derate off that reference's clock path, and sign-off
applies it (5% of about 130 ps).

The flow now lowers the minimum input delay of the ``clk`` inputs by
20 ps during its hold repairs after the clock tree and on the routes
(``port_hold_margin`` in ``flow/rdc-compact/settings.tcl``; the shared
stage scripts apply it only where a design sets it, so ``rdc1200`` is
unchanged and still builds to the same ``final.def``). Placement is
unchanged.

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - first layout (``e9edf22``)
     - released layout (``a298064``)
   * - least hold at FF
     - +0.1 ps, ``eq_sample[1]``
     - +11.6 ps, ``apb_paddr[2]``
   * - least hold at FF on a ``clk`` input
     - +0.1 ps
     - +26.8 ps
   * - least hold at SS
     - +12.8 ps
     - +36.1 ps
   * - setup at SS, functional and shift
     - +50.8 and +222.9 ps
     - +42.3 and +222.2 ps
   * - hold buffers
     - 3,203
     - 3,870
   * - cell area
     - 8,757.7 um2
     - 8,784.3 um2
   * - power at TT
     - 131.6 mW
     - 131.7 mW

The repairs added 667 hold buffers. The worst setup path is now a relock
register path with no port on it, 8.5 ps lower than before, since the
added cells changed the legalized placement and the routes around it. The
APB inputs, on ``pclk``, showed no such gap (+11.1 ps at sign-off against
+11.5 ps in the flow) and got no added margin.

1.2 against the compact derivative
----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - rdc-compact
     - source
   * - die
     - 203.472 x 137.160 um, 27,908 um2
     - 184.14 x 124.20 um, 22,870 um2 (82%)
     - sign-off ``placement``, ``goals``
   * - core
     - 199.152 x 132.840 um, 26,455 um2
     - 179.82 x 119.88 um, 21,557 um2
     - sign-off ``placement``
   * - starting utilization; final (cells and macros over the core)
     - 56%; 59.5%
     - 65%; 73.7%
     - floorplan settings; sign-off ``placement``
   * - standard-cell density at placement, free core and bank channels
     - 42.7% and 31.8% (1.0 layout)
     - 56.9% and 54.5%
     - ``scripts/check_floorplan.tcl``
   * - global route: overflow, usage, die above 100%, tightest cell
     - 0, 15.8%, 1.2%, 119% (1.0 layout)
     - 0, 20.2%, 4.3%, 123% (pin edge of bank 13)
     - route logs
   * - wirelength, global route and routed
     - 533,556 um (1.0 layout) and 421,172 um
     - 534,898 um and 422,319 um
     - route logs; sign-off ``routing``
   * - setup slack at SS, functional and shift
     - +46.7 and +186.7 ps
     - +42.3 and +222.2 ps
     - sign-off ``slack``
   * - hold slack at SS and FF
     - +39.3 and +14.6 ps
     - +36.1 and +11.6 ps
     - sign-off ``slack``
   * - hold buffers added by repair
     - 2,816
     - 3,870
     - the final DEF
   * - cells of the synthesized 1.2 RTL (buffers and ties aside), placed
     - 49,593, 58,057
     - 49,593, 60,027
     - sign-off ``size``, ``placement``
   * - cell area
     - 8,634.7 um2
     - 8,784.3 um2
     - sign-off ``placement``
   * - SLVT share
     - 0%
     - 0%
     - ``make check-clock``, ``make rdc-compact-checks``
   * - clock skew and insertion at SS
     - 33.2 and 261.8 ps
     - 26.6 and 264.6 ps
     - own clock report
   * - port-register skew, functional
     - 8.0 ps
     - 7.5 ps
     - sign-off ``clocks``
   * - static IR drop, VDD and VSS
     - 2.19% and 1.99%
     - 2.22% and 2.04%
     - sign-off ``ir`` (estimate)
   * - power at TT on the workload
     - 131.4 mW
     - 131.7 mW
     - sign-off ``power`` (estimate)
   * - of which macros and clock
     - 114.1 and 5.2 mW
     - 114.1 and 5.4 mW
     - sign-off ``power``
   * - leakage at TT
     - 2.73 mW
     - 2.73 mW
     - sign-off ``power``
   * - farthest bank's return path (bank 0): distance to the hub, slack
     - 193.0 um, +437.1 ps
     - 144.5 um, +410.2 ps
     - ``scripts/floorplan_paths.tcl`` with extraction
   * - phase select: widest span, worst slack (36 registers, at most 21
       loads)
     - 57.6 um, +54.2 ps
     - 41.8 um, +51.3 ps
     - ``scripts/floorplan_paths.tcl`` with extraction
   * - scan chains
     - 14 of 597, 590, 80 (chain 10: 601)
     - 15 of 565, 557
     - stitch logs, scan shift
   * - models against the flat block
     - 0 of 2,420 over 1 ps
     - 0 of 2,420 over 1 ps
     - model comparison

The figures that touch the SRAMs (their paths, power and IR drop) rest on
the kit's typical-only views and are estimates. The 1.2 layout is the 1.0
placement with the 1.1 and 1.2 changes, so its density and global-route
figures are those of the 1.0 build. The bank and phase-select figures are
the flow's own timing at SS with OCV on its extraction of each final
database (``FLOW_DIR=flow`` for 1.2).
