Runs
====

One row per run that decided something. Timing is at the slow corner unless
a column says otherwise; hold is the worst hold slack at either corner, and
cell area counts standard cells and the 6,976 um2 of macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis, W = 8
     - 91ef1ca
     - synthesis, placement
     - +29
     - 0
     - not run
     - not run
     - not run
     - 14,262 (synthesis)
     - ``first-synthesis.rst``
   * - first synthesis, W = 7
     - 264d9d2
     - synthesis
     - -56 (synthesis estimate)
     - not run
     - not run
     - not run
     - not run
     - 13,954
     - ``first-synthesis.rst``
   * - first placement, W = 7
     - 6306093
     - global and detailed placement
     - +30.9
     - 0
     - not run
     - not run
     - not run
     - 15,232
     - ``first-placement.rst``
   * - second layout, run A
     - aa9efe8 and uncommitted layout scripts
     - sign-off
     - -340.5 (shift), +13.5 (functional)
     - -149,500 (shift)
     - +2.5
     - 0
     - 0 (318 router markers)
     - 15,761
     - ``second-layout.rst``
   * - second layout, run B
     - aa9efe8 and uncommitted layout scripts
     - sign-off
     - -37.2 (shift), +48.2 (functional)
     - -52 (shift)
     - +7.0
     - 0
     - 0
     - 15,780
     - ``second-layout.rst``
   * - second layout, run C
     - 4e794a6
     - sign-off
     - +48.2
     - 0
     - +6.2
     - 0
     - 0
     - 15,787
     - ``second-layout.rst``
   * - second layout, run D
     - 539febf
     - sign-off, recorded
     - +15.3
     - 0
     - +5.3
     - 0
     - 0
     - 15,718
     - ``second-layout.rst``
   * - clock skew, tree stages a to j
     - 539febf placed database
     - clock tree
     - +9.9 to +26.2
     - 0
     - +10.0 to +10.2
     - not run
     - not run
     - not read
     - ``clock-skew.rst``
   * - clock skew, first routed run
     - b8f842e and the tree stage without regions
     - GDS, own clock report
     - +40.1 (flow)
     - 0
     - +14.6 (flow)
     - 0
     - 0
     - 15,754
     - ``clock-skew.rst``
   * - clock skew, second routed run
     - b8f842e and the tree stage with the gate fix
     - GDS, own clock report
     - +42.0 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0
     - 15,737
     - ``clock-skew.rst``
   * - clock skew, macro buffers
     - 9cf3170, snapshot fix and the macro buffer change
     - GDS, own clock report
     - +41.7 (flow)
     - 0
     - +10.2 (flow)
     - 0
     - 0
     - 15,690
     - ``clock-skew.rst``
   * - closing run, release 1.0
     - 6aa861d (and 62c4eea, the same layout), clean checkout
     - sign-off, recorded, own checks
     - +47.7
     - 0
     - +14.6
     - 0
     - 0
     - 15,591
     - ``closing-run.rst``
   * - ECO 1.1 stage on the routed 1.0 database
     - 0b94cc9
     - ECO layout, GDS, own checks
     - +41.3 (stage's timing)
     - 0
     - +14.8 (stage's timing)
     - 0
     - 0
     - not read
     - ``eco-1.1.rst``
   * - timing models 1.1 against the flat ECO layout
     - 0b94cc9
     - hand-off views, model comparison
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - ``timing-model-1.1.rst``
   * - closing run, release 1.1
     - 0b94cc9, clean checkout
     - sign-off of 1.0 and of the ECO, recorded, own checks on both
     - +46.4
     - 0
     - +14.6
     - 0
     - 0
     - 15,610
     - ``closing-run-1.1.rst``
   * - ECO 1.2, router's edit session (four trials)
     - f27412f and earlier, working tree
     - metal layout, sign-off without the bench
     - +41.3 (stage's timing)
     - 0
     - +14.8 (stage's timing)
     - 0
     - 0
     - not read
     - ``eco-1.2.rst`` (Routing)
   * - ECO 1.2, route with every other wire held
     - 1eebad3
     - metal layout, GDS, sign-off without the bench, own checks
     - +41.4 (stage's timing)
     - 0
     - +14.8 (stage's timing)
     - 0
     - 0
     - not read
     - ``eco-1.2.rst``
   * - mutant proofs of the 1.1 survivors
     - 65633e1 to 74482b3
     - formal proofs, bench with the assertions
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - ``mutant-proofs.rst``
   * - closing run, release 1.2
     - 8fd6198, clean checkout
     - sign-off of 1.0, 1.1 and 1.2, recorded, own checks on the three
     - +46.7
     - 0
     - +14.6
     - 0
     - 0
     - 15,610
     - ``closing-run-1.2.rst``
   * - gap of the routed 1.2 layout at 833 ps
     - 8fd6198 layout, scripts of e9fb274
     - timing of the 1.2 layout against the grade's constraints
     - -60.3
     - -10,011
     - +14.6 (FF)
     - not run
     - not run
     - 15,610
     - ``gap-1200.rst``
   * - synthesis of the 1.2 RTL at 833 ps with SLVT, high effort
     - 138e4c8
     - synthesis
     - +9 (synthesis estimate)
     - not run
     - not run
     - not run
     - not run
     - 13,881 (synthesis)
     - ``gap-1200.rst``
   * - 1.2 GHz grade, first run (pins from the pin placer)
     - uncommitted flow of 9d79745
     - sign-off
     - +44.7
     - 0
     - +12.7
     - 0
     - 0
     - 15,464
     - ``layout-rdc1200.rst``
   * - 1.2 GHz grade, release layout
     - 2d94805
     - sign-off, own checks, views, model check
     - +44.6
     - 0
     - +10.5
     - 0
     - 0
     - 15,450
     - ``layout-rdc1200.rst``
   * - closing run, release 1.3, first attempt
     - 2d94805, clean checkout
     - rebuild of the four layouts; stopped at the grade's scan order table
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - ``closing-run-1.3.rst``
   * - closing run, release 1.3
     - 35931f9, clean checkout
     - sign-off of 1.0, 1.1, 1.2 and the 1.2 GHz grade, recorded, own checks on the four
     - +44.6 (rdc1200), +46.7 (1.2)
     - 0
     - +10.5 (rdc1200), +14.6 (1.2)
     - 0
     - 0
     - 15,450 (rdc1200)
     - ``closing-run-1.3.rst``
   * - compact derivative, floorplans a, b, c
     - e9edf22, working tree
     - a stops at the floorplan (band too low); b and c routed; c signed off, recorded
     - +46.1 (b), +50.8 (c, sign-off)
     - 0
     - +10.6 (b), +0.1 (c, sign-off at FF)
     - 0
     - 0
     - 22,870 (c die)
     - ``compact-floorplan.rst``
   * - compact derivative, hold margin at the ``clk`` inputs
     - a298064, working tree
     - c rebuilt from the tree with 20 ps more hold margin at the inputs; signed off
     - +42.3
     - 0
     - +11.6 (FF)
     - 0
     - 0
     - 15,760
     - ``closing-run-1.4.rst``
   * - closing run, release 1.4
     - 866097d, clean checkout with the lock check applied
     - sign-off of 1.0, 1.1, 1.2, the 1.2 GHz grade and the compact derivative, recorded, own checks on the five
     - +42.3 (rdc-compact), +44.6 (rdc1200), +46.7 (1.2)
     - 0
     - +11.6 (rdc-compact), +10.5 (rdc1200), +14.6 (1.2)
     - 0
     - 0
     - 15,760 (rdc-compact)
     - ``closing-run-1.4.rst``
   * - parity derivative, trial netlist (1.2 RTL with the 256x34 bank)
     - d49379b and uncommitted flow, working tree
     - GDS, sign-off timing and layout groups; PDN slivers between the middle maps
     - +49.0
     - 0
     - +14.3 (FF)
     - 0
     - 0
     - 16,031 (with 7,359 of macros)
     - ``layout-rdc-parity.rst``
   * - parity derivative, first layout
     - d49379b, parity/rtl.patch and uncommitted flow, working tree
     - sign-off without the bench; frozen table unreadable, scan input hold +5.5 ps in shift
     - +41.4
     - 0
     - +5.5 (FF, shift)
     - 0
     - 0
     - 16,206 (with 7,359 of macros)
     - ``layout-rdc-parity.rst``
   * - parity derivative, scan inputs timed as sign-off
     - as above
     - sign-off without the bench; static drop 2.83% at the snapshot memory (estimate)
     - +41.5
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 16,207 (with 7,359 of macros)
     - ``layout-rdc-parity.rst``
   * - parity derivative, west band 36 um
     - as above
     - sign-off without the bench, views, own checks (reset simulation misses on ``ID``)
     - +41.2
     - 0
     - +15.0 (FF)
     - 0
     - 0
     - 16,217 (with 7,359 of macros)
     - ``layout-rdc-parity.rst``
   * - closing run, release 1.5
     - 062ef12, clean checkout with the lock check applied
     - sign-off of 1.0, 1.1, 1.2, the 1.2 GHz grade and both derivatives, recorded, own checks on the six
     - +41.2 (rdc-parity), +42.3 (rdc-compact), +44.6 (rdc1200), +46.7 (1.2)
     - 0
     - +15.0 (rdc-parity), +11.6 (rdc-compact), +10.5 (rdc1200), +14.6 (1.2)
     - 0
     - 0
     - 16,217 (rdc-parity, with 7,359 of macros)
     - ``closing-run-1.5.rst``
   * - power-recovered derivative, first layout
     - b694b6f
     - sign-off (all but the unrecorded row), views, own checks
     - +38.0
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 15,593 (with 6,976 of macros)
     - ``layout-rdc-lowpower.rst``
   * - closing run, release 1.6
     - 0152c65, clean checkout with the lock check applied
     - sign-off of all seven configurations, recorded, own checks on the seven
     - +38.0 (rdc-lowpower), +41.2 (rdc-parity), +46.7 (1.2)
     - 0
     - +10.1 (rdc-lowpower), +15.0 (rdc-parity), +14.6 (1.2)
     - 0
     - 0
     - 15,593 (rdc-lowpower, with 6,976 of macros)
     - ``closing-run-1.6.rst``
   * - SLVT cells of the 1.2 GHz grade, read on the layout of release 1.6
     - 9285757
     - analysis of the released layout, nothing rebuilt
     - -120.6 with every data SLVT cell swapped to LVT
     - not run
     - not run
     - not run
     - not run
     - not changed
     - ``slvt-rdc1200.rst``
   * - one set of stage scripts for every layout, clean rebuild of the seven
     - 42b8db8 with the stage scripts of dc89e7e uncommitted
     - GDS and hand-off views of all seven configurations, no sign-off
     - same layouts as release 1.6
     - same as release 1.6
     - same as release 1.6
     - same as release 1.6
     - same as release 1.6
     - not changed
     - ``stage-scripts-1.7.rst``
   * - closing run, release 1.7
     - a37d988, clean checkout with the lock check applied
     - sign-off of all seven configurations, recorded, own checks on the seven
     - +38.0 (rdc-lowpower), +41.2 (rdc-parity), +46.7 (1.2), as in 1.6
     - 0
     - +10.1 (rdc-lowpower), +15.0 (rdc-parity), +14.6 (1.2), as in 1.6
     - 0
     - 0
     - same layouts as release 1.6
     - ``closing-run-1.7.rst``
   * - metal ECO of release 1.8 on the 1.2 database
     - a0fe851
     - edit, held route, splice; sign-off ``frozen``, ``equiv``, ``design``, ``routing``
     - +41.4 (stage timing, as 1.2)
     - 0
     - +14.8 (stage timing, as 1.2)
     - no global route (2 nets routed in a held scratch layout)
     - 0 against other nets
     - as 1.2 (0 cells changed)
     - ``eco-1.8.rst``
   * - closing run, release 1.8
     - d15205d, clean checkout with the lock check applied
     - sign-off of all eight configurations, recorded, own checks on the eight
     - +46.7 (1.8), +42.7 (rdc1200), +47.7 (rdc-compact), +47.6 (rdc-parity), +48.2 (rdc-lowpower)
     - 0
     - +14.6 (1.8), +9.8 (rdc1200), +11.6 (rdc-compact), +14.3 (rdc-parity), +14.5 (rdc-lowpower)
     - 0
     - 0
     - new layouts of the four derivatives; 1.0 to 1.2 unchanged
     - ``closing-run-1.8.rst``
