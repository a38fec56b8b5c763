Gap to 1.2 GHz
==============

Routed 1.2 layout at 833 ps
---------------------------

We timed the routed layout of release 1.2 against the constraints of the
1.2 GHz grade (``constraints/rdc1200/rdc_func.sdc``, clk at 833 ps) to see
how far the frozen implementation is from that grade and what would close
it. The inputs are those of the release 1.2 closing run of commit
``8fd6198``: its routed layout (``eco12/layout/final.def`` in that run's
build folder) and the sign-off's extraction of it
(``signoff-eco12-parasitics/parasitics/SS.spef``, and ``FF.spef`` for hold).
Nothing was changed or rebuilt.

``scripts/gap_report.tcl`` reads the layout with the SS views of the RVT and
LVT cells and the three SRAM views, sources the constraints from the project
root, sets propagated clocks and on-chip variation as
``scripts/port_slack.tcl`` does, and lists every failing endpoint with its
unit, kind and startpoint. It also writes the 20 worst endpoint groups (one
per register bus) with their full stage detail to a second file. The run
used OpenROAD with 4 threads. It reads the DEF, because OpenROAD cannot read
the schema of the routed database (0.139 against its 0.129).

.. code-block:: text

   GAP_DB=.../eco12/layout/final.def \
   GAP_SPEF=.../signoff-eco12-parasitics/parasitics/SS.spef \
   GAP_SDC=constraints/rdc1200/rdc_func.sdc GAP_OUT=build/gap-1200/setup_ss_833.txt \
   openroad -threads 4 -exit scripts/gap_report.tcl

``PLATFORM_DIR`` is set as the Makefile sets it. ``GAP_CORNER=FF`` with
``FF.spef`` gives hold at the fast corner. The same
script with the 1.0 constraints (941 ps) gives +46.7 ps on ``eq_valid`` to
``u_ingest.field_tick``, and +14.6 ps of hold at FF, which are the sign-off
figures of this layout, so the setup agrees with the sign-off's timing.
It stops with an error when an input is missing.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 941 ps (1.0 constraints)
     - 833 ps
   * - setup WNS, functional SS
     - +46.7 ps
     - -60.3 ps
   * - setup TNS, functional SS
     - 0
     - -10,011.1 ps
   * - failing setup endpoints
     - 0
     - 516
   * - hold WNS, functional FF
     - +14.6 ps
     - +14.6 ps
   * - failing hold endpoints
     - 0
     - 0

Every failing path is in the clk domain, and all but four are register to
register. No path into or out of a macro fails, and no output port fails.

.. list-table:: Failing endpoints by unit and kind
   :header-rows: 1

   * - unit
     - kind
     - endpoints
     - WNS (ps)
     - TNS (ps)
   * - ``u_relock``
     - register to register
     - 288
     - -60.3
     - -5,853.8
   * - ``u_replay``
     - register to register
     - 191
     - -49.0
     - -3,695.5
   * - ``u_predictor``
     - register to register
     - 29
     - -30.5
     - -320.1
   * - ``u_ingest``
     - register to register
     - 4
     - -32.5
     - -96.0
   * - ``u_ingest``
     - input port
     - 4
     - -18.3
     - -45.8
   * - ``u_xbar``, ``u_drain``, maps, snapshot, output ports
     - any
     - 0
     -
     -

Path classes
~~~~~~~~~~~~

The figures are those of the worst path of each class. Cell delay includes
the launching register's clock to output delay. The clock cost is the
launch latency less the capture latency less the pessimism given back on
the common part of the tree, so it holds both the derate of the branches
and their real skew. The uncertainty (28 ps) and the library setup time
(18 to 42 ps) make up the rest of the period.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 7 9 7 8 27

   * - class (worst group)
     - endpoints
     - slack (ps)
     - stages
     - cell (ps)
     - wire (ps)
     - clock (ps)
     - needs
   * - relock gap length (``u_relock.n_gap``)
     - 9
     - -60.3
     - 23
     - 807.0
     - 5.6
     - 15.9
     - SLVT and sizing, 7.5% of cell delay
   * - phase select fan-out into the interpolator multipliers
       (``u_lane.product``)
     - 66
     - -49.0
     - 18
     - 800.0
     - 5.6
     - 7.9
     - SLVT and sizing, 6.1%
   * - relock arithmetic: reciprocal, divider, fit and restore products,
       correlator (``u_reciprocal.remainder``)
     - 140
     - -48.4
     - 29
     - 804.0
     - 5.3
     - 8.4
     - SLVT and sizing, 6.0%
   * - gain stage and interpolator sums (``u_lane.gain_high``)
     - 124
     - -47.6
     - 22
     - 783.5
     - 8.4
     - 19.0
     - SLVT and sizing, 6.1%
   * - add-compare-select loop with branch metrics and decision
       (``u_acs.metric``)
     - 139
     - -44.8
     - 27
     - 810.6
     - 6.2
     - 14.8
     - SLVT and sizing, 5.5%
   * - erasure flags from the amplitude threshold register
       (``u_ingest.er_flags``)
     - 4
     - -32.5
     - 19
     - 758.2
     - 13.3
     - 28.9
     - SLVT and sizing, 4.3%
   * - predictor gap and field distances (``u_predictor.gap_low``)
     - 29
     - -30.5
     - 19
     - 785.1
     - 4.4
     - 7.9
     - SLVT and sizing, 3.9%
   * - equalizer inputs under the 333 ps budget (``eq_valid``)
     - 4
     - -18.3
     - 12
     - 397.3
     - 5.0
     - 36.8
     - SLVT and sizing, 4.6%, or the two hold buffers out
   * - bank to lane return, SRAM address and data, map read enable,
       output ports
     - 0
     - +25.3
     -
     -
     -
     -
     - nothing

Each class is logic depth, not wire or placement. Wire delay is under 2% of
every failing path, and the crossbar and bank paths keep their margin (bank read to
station +503.3 ps, station to bank write data +445.4 ps, crossbar to the
replay window +422.7 ps, inside the crossbar +61.8 ps, erasure map read
enable +25.3 ps, output ports +116.1 ps at ``fmt_done``). No floorplan
change is needed.

The worst class misses by 7.5% of its cell delay, well inside the 20 to 25%
that SLVT can give, so no class needs an RTL change. The multiplier paths
carry the phase select coefficients through a buffer of fanout 25 into
full-adder trees, and the add-compare-select path is a ripple carry of six
majority cells ahead of the compare. Both are already on LVT cells. The
layout has no SLVT cell today (38,127 RVT and 19,930 LVT of 58,057 placed
cells), and 8,014 cells (13.8%) have an output with negative slack. Moving
all of them to SLVT stays under the 28% cap, so the grade looks reachable by
a new implementation run with SLVT allowed and the 833 ps clock.

The clock costs 7 to 19 ps on most register paths. The launch latencies
are 235 to 245 ps late and the capture latencies 197 to 205 ps early, and
the common trunk gives back 14 to 33 ps. The erasure flags cost 28.9 ps,
because their launching register in ``u_regs`` shares only 14.0 ps of
trunk with the capture. The input ports pay the most (36.8 ps), because
their budget counts from a reference register taken late against a capture
taken early, with nothing given back. The derate part of that is about
22 ps (5% of each latency), so halving the insertion would save about 11 ps.
It helps the input ports but does not close them alone. On ``eq_valid`` the path also carries two hold buffers
(``hold10156`` and ``hold12227``, 65.1 ps together), which can go only if
the hold slack of that port at FF allows it.

Report lines
~~~~~~~~~~~~

From ``build/gap-1200/setup_ss_833.txt`` and the stage detail beside it:

.. code-block:: text

   wns  -60.3
   tns  -10011.1
   worst_path  -60.3  u_relock.field_start[3]$_DFFE_PP_/QN  u_relock.n_gap[5]$_DFF_P_/D
   failing_endpoints  516

                   19.4    0.6  242.2 ^ u_relock.field_start[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        3    2.2   38.6   70.6  312.8 v u_relock.field_start[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   ...
                   24.4    0.0 1054.7 ^ u_relock.n_gap[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   ...
                   18.7    0.7 1034.8 ^ u_relock.n_gap[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                         -28.0 1006.8   clock uncertainty
                          24.4 1031.2   clock reconvergence pessimism
                         -36.9  994.3   library setup time
                                -60.3   slack (VIOLATED)

From ``build/gap-1200/hold_ff_833.txt``:

.. code-block:: text

   wns  14.6
   worst_path  14.6  u_relock.ls_out_state[37]$_SDFFE_PP0P_/QN  u_relock.u_fit.u_divider.divisor_3[2]$_DFFE_PP_/SI
   failing_endpoints  0

Not checked
~~~~~~~~~~~

* Only the functional mode was timed, setup at SS and hold at FF. Shift
  mode and hold at SS were not run, and the sign-off command was not run at
  833 ps.
* The SLVT speed-up and the cell count to swap are estimates. No layout with
  SLVT cells was built or timed.
* The macro paths rest on the typical-only SRAM views under their 10%
  derate, so their slacks are estimates.
* The hold slack of ``eq_valid`` without its two hold buffers was not
  measured.

Synthesis of the 1.2 RTL at 833 ps
----------------------------------

The 1.2 sources (``make eco12-source``) were synthesized against
``constraints/rdc1200/rdc_func.sdc`` with the RVT, LVT and SLVT libraries
at SS and the flops' scan-twin rule of 1.0 (``make rdc1200-synth``). At the
default effort synthesis reported the 833 ps clock missed by 15 ps on its
estimate of the layout, on the path from ``u_ingest.rec_active`` to
``fmt_busy``. At high effort it met it with 9 ps to spare, with 385 fewer
cells, so the grade synthesizes at high effort.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 RTL at 941 ps, RVT and LVT
     - 833 ps, default effort
     - 833 ps, high effort (used)
   * - cells
     - 49,788
     - 49,207
     - 48,822
   * - registers
     - 9,036
     - 9,036
     - 9,036
   * - cell area (um2)
     -
     - 13,924.8
     - 13,880.7
   * - RVT / LVT / SLVT cells
     -
     - 32,034 / 10,001 / 7,151
     - 28,445 / 13,891 / 6,465
   * - SLVT share
     - 0
     - 14.5%
     - 13.2%
   * - estimate against 833 ps
     -
     - missed by 15 ps
     - met, 9 ps to spare

.. list-table:: Cells by unit, high effort at 833 ps
   :header-rows: 1

   * - unit
     - 1.2 RTL at 941 ps
     - at 833 ps
     - SLVT at 833 ps
   * - ``u_relock``
     - 20,276
     - 19,612
     - 3,443 (17.6%)
   * - ``u_replay``
     - 14,773
     - 14,331
     - 2,296 (16.0%)
   * - ``u_xbar``
     - 7,773
     - 7,677
     - 102 (1.3%)
   * - ``u_predictor``
     - 2,602
     - 2,516
     - 385 (15.3%)
   * - ``u_ingest``
     - 2,081
     - 2,084
     - 105 (5.0%)
   * - ``u_drain``
     - 1,326
     - 1,629
     - 104 (6.4%)
   * - ``u_regs``
     - 609
     - 612
     - 22 (3.6%)
   * - ``u_apb_bridge``
     - 263
     - 261
     - 4 (1.5%)

SLVT goes where the depth is: the trellis, fit and divider of relock, the
interpolator lanes of replay and the predictor. The crossbar, drain, ingest
and registers stay almost wholly RVT and LVT. The worst paths of the
estimate are the classes that fail on the 1.2 layout, now with slack:

.. code-block:: text

   Path from u_relock.gap_start[19]$_DFFE_PP_/QN to u_relock.n_gap[0]$_DFF_P_/D: ... slack 9.370
   Path from u_replay.u_window.taps[2]$_DFF_P_/QN to u_replay.g_lane[0].u_lane.product[0][15]$_DFF_P_/D: ... slack 12.115
   Path from u_replay.gain_start[10]$_DFFE_PP_/QN to u_replay.g_lane[4].u_lane.gain_high[23]$_DFF_P_/D: ... slack 13.064
   Path from u_ingest.rec_active$_SDFFE_PP0P_/QN to fmt_busy: ... slack 15.631

The relock gap length path runs through 26 cells, 24 of them SLVT, with a
full adder and a majority cell in its carry. The multiplier path of lane 0
keeps RVT cells at its head, where the phase select fans out, and turns to
SLVT in its adder tree. The gain path starts with a 68-pin OR2x6 that fans
the gain select out to the lanes.

Plan
----

Every class that fails on the 1.2 layout is logic depth, with wire under 2%
and clock cost under 20 ps except at the input ports. Synthesis with SLVT
closes each class with 13% of SLVT cells, so the plan is a new
implementation of the unchanged 1.2 RTL:

* the RTL stays as it is, since no path needs more than SLVT and sizing;
* synthesis at 833 ps at high effort with SLVT offered, and SLVT offered to
  every repair after it (the share is held under 28% by the clock report);
* the floorplan of 1.0 (bank clusters, maps, snapshot memory, unit regions)
  and the pins of 1.2, read from its abstract, because no failing class is
  a wire or placement problem and the bank paths keep over 400 ps;
* the clock tree of SLVT buffers, to shorten the insertion whose 5% derate
  the input ports pay in full;
* the hold repair of 1.0, since the 1.2 layout holds +14.6 ps at FF with
  the grade's constraints.

The run that followed is ``runs/layout-rdc1200.rst``.
