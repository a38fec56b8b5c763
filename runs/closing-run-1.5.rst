Closing run, release 1.5
========================

``make -j4 signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of
commit ``062ef12``, the release commit of 1.5, with an empty ``HOME``, placed
where the ``lock`` check finds the locked copies. The run rebuilt the 1.0
layout, the 1.1 ECO on it, the 1.2 metal change on the 1.1 layout, the
1.2 GHz grade and the compact derivative from the 1.2 RTL, and the parity
derivative from its patched RTL, with the GDS, the sign-off's extraction
and the views of each, four builds at a time. It then ran the six sign-off
configurations one after another, each followed by the project's own
checks on its layout, and ended with exit status 0 after 139
minutes on 15 cores. The closing
lines, from the run's log:

.. code-block:: text

   SIGNOFF PASS rdc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rdc-eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rdc-eco-1.2: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rdc1200: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rdc-compact: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rdc-parity: 30 passed; not applicable: antenna, levels, faults, record
   check_floorplan: pass
   PASS clk skew             31.5 ps, target 40
   PASS clk insertion       266.4 ps, target 350
   PASS SLVT share            0.0 %, target 28
   reset_x: every control output known after power-up, rst_n alone and presetn alone
   rdc-parity-lef-check: size and 335 pins as in views/1.2/rdc.lef
   2420 checks compared, 0 faults, limit 1.0 ps optimistic

The last lines are those of the parity derivative's own checks; each other
layout's own checks passed in the same way. ``lock`` passed in all six
configurations. ``record`` is not applicable because the run wrote its
figures to ``runs/signoff.csv``: the rows of the five released
configurations came out unchanged, and ``rdc-parity`` got its first rows.
The excerpt of the derivative's report is
``signoff/reports/rdc-parity-signoff.txt``.

The six layouts rebuilt bit for bit. The ``final.def`` files of 1.0, 1.1,
1.2, the 1.2 GHz grade and the compact derivative equal those of the
release run of 1.4 (``539911f8``, ``aede0fca``, ``0096457a``, ``dea748df``
and ``6ddbfed0``, the first digits of sha256), and that of the parity
derivative (``891a7c09``) equals the working build of
``runs/layout-rdc-parity.rst``. Each configuration's ``rebuilt`` check held
its committed views equal to those rebuilt from its layout.

Sign-off runs side by side
--------------------------

The first form of the target ran the six configurations side by side under
``make -j``. In a trial from a clean checkout the builds took 20 minutes,
and then the kernel stopped three of the four sign-off runs that had
started, for memory::

   Out of memory: Killed process 27534 (python3) total-vm:7631752kB, anon-rss:3304456kB
   Out of memory: Killed process 27531 (python3) total-vm:7729028kB, anon-rss:3354256kB
   Out of memory: Killed process 27532 (python3) total-vm:7796084kB, anon-rss:3447684kB

A sign-off run starts a timing session for every mode and corner at once
(about 1.3 GB each) beside its own process and the simulator's compiles,
and took about 20 GB at its peak. A second trial with two runs side by side
lost one run the same way while another sign-off ran on the machine. The
target now builds the layouts in parallel and runs one configuration at a
time (``SIGNOFF_JOBS``, 1 by default).

1.2 against the parity derivative
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - rdc-parity
     - source
   * - die and core
     - 203.472 x 137.160 um, 199.152 x 132.840 um
     - the same
     - sign-off ``placement``, ``frozen``
   * - macro area
     - 6,976 um2
     - 7,359 um2
     - sign-off ``placement``
   * - starting utilization; final (cells and macros over the core)
     - 56%; 59.5%
     - 58.5%; 61.8%
     - ``scripts/check_floorplan.tcl`` on the scan database; sign-off ``placement``
   * - region densities at placement: west, south, centre, east
     - 38.6%, 56.0%, 53.3%, 13.7% (1.2 GHz grade, same regions as 1.0)
     - 50.7%, 56.3%, 55.5%, 12.4%
     - ``scripts/check_floorplan.tcl``
   * - standard-cell density at placement, free core and bank channels
     - 42.7% and 31.8% (1.0 layout)
     - 44.4% and 34.6%
     - ``scripts/check_floorplan.tcl``
   * - global route: overflow, usage, die above 100%, tightest cell
     - 0, 15.8%, 1.2%, 119% (1.0 layout)
     - 0, 17.9%, 2.9%, 121% (pin edge of bank 3)
     - route log
   * - wirelength, global route and routed
     - 533,556 um (1.0 layout) and 421,172 um
     - 593,336 um and 470,653 um
     - route log; sign-off ``routing``
   * - setup slack at SS, functional and shift
     - +46.7 and +186.7 ps
     - +41.2 and +278.1 ps
     - sign-off ``slack``
   * - hold slack at SS and FF
     - +39.3 and +14.6 ps
     - +39.7 and +15.0 ps
     - sign-off ``slack``
   * - hold buffers added by repair
     - 2,816
     - 2,858
     - the final DEF
   * - cells of the synthesized RTL (buffers and ties aside), placed
     - 49,593, 58,057
     - 50,465, 59,456
     - sign-off ``size``, ``placement``
   * - cell area
     - 8,634.7 um2
     - 8,858.3 um2
     - sign-off ``placement``
   * - SLVT share
     - 0%
     - 0%
     - ``make rdc-parity-checks``
   * - clock skew and insertion at SS
     - 33.2 and 261.8 ps
     - 31.5 and 266.4 ps
     - own clock report
   * - port-register skew, functional
     - 8.0 ps
     - 5.7 ps
     - sign-off ``clocks``
   * - static IR drop, VDD and VSS
     - 2.19% and 1.99%
     - 1.77% and 2.05%
     - sign-off ``ir`` (estimate)
   * - power at TT on the workload, of which macros and clock
     - 131.4 mW, 114.1 and 5.2 mW
     - 132.8 mW, 114.1 and 5.7 mW
     - sign-off ``power`` (estimate)
   * - leakage at TT
     - 2.73 mW
     - 2.73 mW
     - sign-off ``power`` (estimate)
   * - farthest bank's return path (bank 0): distance to the hub lane registers, slack
     - 193.0 um, +437.1 ps
     - 193.4 um, +166.3 ps
     - ``scripts/floorplan_paths.tcl`` with extraction
   * - phase select: widest span, worst slack (36 registers)
     - 57.6 um, +54.2 ps
     - 34.5 um, +57.6 ps (at most 19 loads)
     - ``scripts/floorplan_paths.tcl`` with extraction
   * - scan chains
     - 14 of 597, 590, 80 (chain 10: 601)
     - 15 of 587, 578 (chain 15, with the lockup latch)
     - stitch log, scan shift
   * - spare cells
     - 96 (1.1 ECO)
     - 96, six sets of 16
     - the final DEF
   * - models against the flat block
     - 0 of 2,420 over 1 ps
     - 0 of 2,420 over 1 ps (at most +0.64 ps)
     - ``make rdc-parity-model-check``

The farthest bank's return now ends in the lane's parity register
(``u_xbar.u_hub.lane_parity[4]``), and its slack fell from +437.1 to
+166.3 ps, so the check costs this stage some 270 ps at SS, more than the
100 ps of the plan. The least cluster return is that of the north-west
cluster, +154.1 ps. The figures that touch the SRAMs rest on
the kit's typical-only views and are estimates. The bank and phase-select
figures are the flow's own timing at SS with OCV on its extraction of the
final database.

The mutants, coverage and gate simulation of the derivative ran on its own
RTL and bench: coverage 100% of lines and branches, 28 of 30 mutants caught
over all modules and 17 of 20 in control logic, with the five survivors of
1.2 (here numbered 11, 28, 103, 105 and 111), and every bench run passing
on the synthesized and routed netlists from three random starts and from
all ones (24 of 24).
