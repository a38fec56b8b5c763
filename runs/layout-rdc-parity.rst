Layout of the parity derivative rdc-parity
==========================================

``rdc-parity`` is the 1.2 function with parity bits in its bank words. Its
16 banks are ``fakeram7_256x34`` (8.93 x 42.0 um), and it takes the slot of
the 1.2 block: the die of 203.472 x 137.160 um, the core of 199.152 x
132.840 um, and every pin in the place, layer and order of
``views/1.2/rdc.lef``. The layout is built by the stage scripts of
``flow/grade/`` with the settings and regions of ``flow/rdc-parity/`` and the
constraints of ``constraints/rdc-parity/``, at 941 ps. It differs from the
1.2 GHz grade, whose settings it started from, in these points:

* synthesis and every repair use RVT and LVT only, and the clock tree and
  fill cells are LVT, as in the compact derivative;
* the clusters of the wider banks are 68.12 um wide, the erasure maps step
  by their own width (``map_own_width``), and the regions are cut anew
  (Floorplan);
* the minimum delay of the inputs is set from the register that sign-off
  takes as reference at each corner, in functional mode and for the scan
  inputs in shift (``port_hold_signoff``, ``port_hold_shift`` and
  ``flow/grade/port_hold.tcl``; Hold at the inputs).

The stage scripts take these settings only where a design sets them.
``rdc1200`` and ``rdc-compact`` were rebuilt after the last change to
``flow/grade/`` and gave the same ``final.def`` as before (sha256
``dea748df`` and ``6ddbfed0``).

Floorplan
---------

Synthesis of the patched RTL gives 50,591 cells and 7,293 um2, and the scan
swap takes the cells to 8,115 um2 with the taps. With 7,359 um2 of macros
the starting utilization is 58.5% of the 26,455 um2 core. Placed, with port
buffers, repair and the 96 spare cells, it is 59.8%.

A cluster is 4 x 8.93 + 2 x 16.2 = 68.12 um wide, so the column between the
clusters is 62.91 um and the band across the middle 48.72 um high. The 1.2
region table would put relock's 3,066 um2 into a south slot of 62.91 x 80 um
at 61%. We cut the regions as follows:

.. list-table:: Regions, with density at placement from ``scripts/check_floorplan.tcl``
   :header-rows: 1

   * - region
     - box (um)
     - free area (um2)
     - contents
     - cells (um2)
     - density
   * - west
     - 36.0 x 48.72 (band)
     - 1,520
     - ``ingest``, ``predictor``, ``u_snapshot``
     - 770
     - 50.7%
   * - south
     - 62.91 x 86.0 (column from the south edge)
     - 5,408
     - ``relock``
     - 3,044
     - 56.3%
   * - centre
     - 32.12 x 48.72 (band) and 62.91 x 46.84 (column above the slot)
     - 4,511
     - ``replay``, ``regs``, ``apb_bridge``
     - 2,501
     - 55.5%
   * - east
     - 68.15 x 48.72 (band)
     - 2,197
     - ``drain``, the four erasure maps
     - 273
     - 12.4%

The crossbar takes no region: its stations stand in the bank channels and
its hub between the column and the east band. Cells fill 44.4% of the free
core and 34.6% of the bank channels at placement (42.7% and 31.8% in 1.0).

The maps stand in the slots of 1.2, but a slot that steps by the bank width
left 0.57 um between the two middle maps. On a trial netlist (the 1.2 RTL
with the wider bank behind its wrapper) the grid generator then cut 126 row
slivers with 252 cells and left an M2 channel there::

   [WARNING PDN-0253] Removing 126 slivers of rows that no strap of full width can reach, with 252 cells on them.
   [WARNING PDN-0178] Remaining channel (166.9680, 49.1310) - (167.5080, 83.7090) on M2 for nets: VDD, VSS

The slots now step by the map width where a design sets ``map_own_width``,
so the middle pair stands back to back as in 1.2, and both warnings are gone.

Hold at the inputs
------------------

Sign-off times each corner in a session of its own and counts the input
budgets from the register nearest that corner's mean clock arrival, with the
early derate on its clock path. The stages read the constraints before any
parasitics exist, and the clock pin nearest the mean by those arrivals was
that of an erasure map, which sign-off leaves out with the other macros. We
found this on the released compact layout, timed in one router session with
its own extraction:

.. code-block:: text

   reference read with the constraints   g_emap[0].u_emap_replay.g_regfile.u_macro/rclk
     fast, early                          139.25 ps
   register nearest the mean at FF       u_xbar.u_bank[6].u_station.slot_data[5]$_DFF_P_/CLK
     fast, early                          124.92 ps

The macro clocks hang on buffers of their own and arrive after the
registers, so the flow launched every ``clk`` input 14.3 ps later than
sign-off at FF and read its hold that much better. The early derate was
applied in both readings. This is the gap that the 20 ps
``port_hold_margin`` of the compact derivative covers.

The parity flow sets the minimum input delay again once parasitics exist, in
the tree stage, on the global routes and in the final reports. For each
clock it finds, at each corner, the register nearest the mean of early and
late arrivals (macros and clock gates left out, as sign-off does), takes the
fast corner's register as reference pin, and offsets the delay by the
smaller of the two corners' differences between that corner's register and
the stage's reading, so that neither corner reads better than sign-off. The
route stage does the same for the scan inputs in shift. On the compact
layout, against its sign-off report, the least hold of each input over its
paths moved as follows (flow minus sign-off, 106 ``clk`` inputs):

.. list-table::
   :header-rows: 1

   * - corner
     - reference read with the constraints
     - reference as sign-off
   * - FF
     - +7.2 to +16.4 ps, least input 43.2 ps against 26.8 ps
     - -7.3 to +1.9 ps, least input 28.8 ps against 26.8 ps
   * - SS
     - +8.0 to +25.1 ps
     - -12.2 to +4.9 ps

What remains is the difference between the router's extraction and
sign-off's on the data and capture paths, not the reference, and it is
covered by the 10 ps repair margin.

The scan inputs were left on the constraints' reference in the first
layout, and sign-off read +5.5 ps of hold in shift at FF from ``scan_in[13]``
into the first flop of its chain, where the flow had repaired to 10 ps.
With the scan inputs in the method this became +18.3 ps.

In the released layout, the least hold of each input over its paths at FF
reads as follows in the final stage (router extraction) and in sign-off:

.. list-table:: Input hold at FF, released layout
   :header-rows: 1

   * - inputs
     - count
     - least at sign-off
     - flow at that input
     - flow minus sign-off, over the inputs
   * - ``eq_``
     - 34
     - +22.9 ps (``eq_sample[10]``)
     - +24.9 ps
     - -2.2 to +2.6 ps
   * - ``fmt_`` inputs
     - 11
     - +27.0 ps (``fmt_abort``)
     - +28.5 ps
     - -1.0 to +3.7 ps
   * - ``dr_ready``
     - 1
     - +31.2 ps
     - +32.1 ps
     - +0.9 ps
   * - ``ls_in_``
     - 60
     - +32.7 ps (``ls_in_state[20]``)
     - +28.1 ps
     - -7.9 to -4.2 ps
   * - ``apb_`` inputs (``pclk``)
     - 38
     - +25.9 ps (``apb_paddr[11]``)
     - +25.2 ps
     - -7.2 to +1.5 ps

The final stage found the two corners' references 1.6 ps apart in favour of
SS, so FF was read on its own reference with no offset. At SS the same
inputs read between -19.1 and +3.7 ps of sign-off, and the least of them
keep over 62 ps. The least hold of the block is +15.0 ps at FF on a
register path in relock, against +14.6 ps in 1.2.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup SS, hold FF (sign-off)
     - result
   * - trial netlist
     - 1.2 RTL with the 256x34 bank, map slots by bank width
     - +49.0, +14.3 ps
     - PDN slivers between the middle maps; fixed by ``map_own_width``
   * - 1
     - parity RTL, input method in functional mode
     - +41.4, +5.5 ps
     - frozen table could not read the 1.2 layout; scan input hold +5.5 ps in shift
   * - 2
     - scan inputs in the method, frozen table on a copy of the 1.2 layout
     - +41.5, +9.8 ps
     - static drop 2.83% at the snapshot memory (estimate)
   * - 3
     - west band 36 um
     - +41.2, +15.0 ps
     - released

The first sign-off failed the frozen table before it compared anything::

   error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell
   referenced (fakeram7_256x32) for instance (u_xbar.u_bank\[0\].u_sram.u_macro)

It reads the 1.2 layout with the derivative's libraries, which have no
256x32 bank. ``make rdc-parity-gds`` now writes a copy of the 1.2 layout
with its banks named as the 256x34 macro (``build/rdc-parity/frozen_1.2.def``),
and the frozen table starts from it. Ports, pin shapes, pin order and outline
are those of the 1.2 layout, and all four passed.

The static drop of the second layout was 2.80% on VDD and 2.83% on VSS, at
the snapshot memory, while no other cell passed 1.62%::

   drop/VSS  2.8261 % (at most 3), 19.8 mV at u_snapshot.g_regfile.u_macro (34.312, 67.92)

The snapshot memory stands at the east end of the west band and takes its
supply from the core M5 straps alone (5.4 um pitch). At a band of 38 um it
spanned x = 30.15 to 38.51 um and lay under one VDD strap; at 36 um it spans
28.13 to 36.49 um and lies under two, and the drop fell to 1.77% on VDD
and 2.05% on VSS, still highest at that memory.

Placement and global route
--------------------------

The placed layout holds each unit in its region (``doc/layout-rdc-parity.png``
shows the routed one, with the spare sets in blue). Relock fills the column
up to 86 um, replay the column above it and the band west of it, and the
stations sit in the bank channels. Placement ends at +30.2 ps with ideal
clocks. Its worst paths are the replay lane multipliers
(``u_replay.coefficients[11]`` to ``g_lane[4].u_lane.product[1][15]``) and
relock's gap counter (``field_start`` to ``n_gap``). The bank
return paths have over 350 ps to spare at every stage but the cluster
return, which now holds the parity check (below).

The clock tree ends at +15.1 ps of setup and +10.0 ps of hold. Global
routing of that database overflows on its first routes (11,003 tracks on
5,487 gcell edges) and clears in three more passes::

   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 1 edges short of tracks.
   [INFO GRT-9011] Tightest area (61.6, 5.7) (63.8, 8.0) um: 121% of what detailed routing can fill; 2.9% of the die is above 100%.

Usage is 17.9% over M2 to M7 (15.8% in 1.0, 20.2% in the compact
derivative). We drew the guides of that route over the floorplan, averaged
over the six layers in squares of 2.28 um. The bank channels stay under 55%
but at their mouths, where they reach 55 to 70% in the north-east cluster,
and the tightest area lies at the pin edge of bank 3, at the south edge of
the core. The two squares over 85% are in the band, where replay meets the
mouth of the north-west cluster (63.8, 84.4 um), and in relock's slot
(109.4, 68.4 um). On these global routes setup was +6.8 ps, on the
replay lane gain and product registers and relock's ``n_gap``, and hold
+1.9 ps before repair, so detailed routing went ahead. The route stage
ends with no router violation, +33.8 ps of setup and +15.0 ps of hold.

Released layout
---------------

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
     - sign-off ``ir`` (estimate; first on a local bench copy, then in the closing run)
   * - power at TT on the workload, of which macros and clock
     - 131.4 mW, 114.1 and 5.2 mW
     - 132.8 mW, 114.1 and 5.7 mW
     - sign-off ``power`` (estimate; first on a local bench copy, then in the closing run)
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

Sign-off
--------

The sign-off of the released layout ran in parts, each into an output
folder of its own, because the derivative's testbench patch does not exist
yet. Every check that does not need the testbench ran:

.. code-block:: text

   signoff run signoff/rdc-parity.toml --only lock,design,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
   PASS  frozen       4 of 4 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   figures: synth_cells=50570 die_area_um2=27908 core_area_um2=26455 cell_area_um2=8858.3 wire_length_um=4.7065e+05
     period_ns=0.941 setup_slack_ns=0.041184 hold_slack_ns=0.014953 timed_endpoints=40523 exceptions=16
   SIGNOFF PARTIAL rdc-parity (not signed off): 22 passed; not applicable: antenna; not run: bench, coverage,
     mutants, gatesim, power, ir, rebuilt, levels, goals, faults, record

   signoff run signoff/rdc-parity.toml --only rebuilt,levels,faults,record
   PASS  rebuilt      6 of 6 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed
           error run: the checks that ran gave no figure

``record`` needs a whole run, which writes the derivative's first rows to
``runs/signoff.csv`` with ``--record``.

``power`` and ``ir`` run the workload on the final netlist, and the 1.2
bench stops there on the new revision::

   error run: the workload test=workload fails on the final netlist: BENCH FAIL cycle 56: ID reads 52444337, expected 52444327

We ran the two checks once more with a local copy of the bench and
configuration whose expected ``ID`` is that of REV 3, which is not part of
the project. They passed with the drop and power of the table above, which
are estimates until the derivative's bench replaces that copy. ``bench``,
``coverage``, ``mutants``, ``gatesim`` and ``goals`` were not run, since they
need that bench.

The project's own checks on the released layout (``make
rdc-parity-checks`` and ``make rdc-parity-model-check``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan``
     - pass; regions as in Floorplan, 16 chains, keep-outs, pin edges
   * - ``check-clock``
     - pass; skew 31.5 ps, insertion 266.4 ps, SLVT 0.0%
   * - ``scan-shift``
     - pass; 15 chains of 587 and chain 15 of 578 flops shifted through
   * - ``reset-x``
     - failed on RTL and netlist: three reads of ``ID`` gave 0x52444337,
       where ``tests/reset/reset_x_tb.sv`` of the patched sources expected
       0x52444327 (REV 2); passes on both since ``parity/tests.patch``
       sets REV 3
   * - ``rdc-parity-lef-check``
     - pass; size and 335 pins as in ``views/1.2/rdc.lef``, and the
       compact derivative's abstract is refused (``PARITY_LEF=views/rdc-compact/rdc.lef``)
   * - ``rdc-parity-model-check``
     - pass; 0 of 2,420 checks over 1 ps optimistic

The reset simulation failed until the test's expected ``ID`` followed the
revision. ``parity/tests.patch`` now sets REV 3 in the test, and it passes
on the RTL and on the routed netlist, with every control output known and
96 of 9,395 scan flops unknown at the end.

The models of the second layout compared worse than those of the released
one: 47 of 2,420 checks were between +1.0 and +1.7 ps optimistic, all on
the setup of ``eq_`` and ``fmt_`` inputs. We did not find the cause, and the
released layout's models keep every check within +0.64 ps.

The closing run of 1.5 (``runs/closing-run-1.5.rst``) then ran the whole
sign-off on this layout, rebuilt to the same ``final.def``, with the
derivative's bench: SIGNOFF PASS with 30 checks passed, ``power`` and ``ir``
giving the figures of the table above (132.8 mW, 1.77% and 2.05%), and
every own check passing.
