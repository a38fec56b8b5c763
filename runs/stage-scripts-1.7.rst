One set of stage scripts
========================

Until release 1.6 the flow held two copies of every stage script: the 1.0
layout ran ``flow/*.tcl`` and the four later layouts (``rdc1200``,
``rdc-compact``, ``rdc-parity`` and ``rdc-lowpower``) ran a copy in
``flow/grade/`` that had grown by up to 176 lines a script. We merged the two
into ``flow/stages/``, which every layout now runs with the settings of its
own folder. Release 1.0 has ``flow/rdc/`` (its settings, and its channel
mouths and unit regions in ``regions.tcl``, as the other layouts have them).
The 1.1 and 1.2 ECO stages moved to ``flow/eco/``. They read the 1.0 settings
and the shared corner list, and the hand-off of 1.1 and 1.2 runs
``flow/stages/handoff.tcl`` and ``handoff_eco.tcl`` with the 1.0 settings.

The rule for each difference was that no layout may move. A difference
became either a setting that only some configurations set, where the
shared script reads it only where it is set, or a step that every layout
runs because it leaves the layouts that did not have it unchanged. Every
layout was then rebuilt from an empty build folder and compared with the
release 1.6 build bit for bit.

What was merged
---------------

Every stage script read ``settings.tcl`` beside itself in ``flow/`` and from
``$FLOW_DIR`` in ``flow/grade/``. All stages now read it from ``$FLOW_DIR``,
and make runs the 1.0 stages with ``FLOW_DIR=flow/rdc``. This is the only
difference in ``pdn.tcl``, ``handoff.tcl`` and ``handoff_eco.tcl``.
``libraries.tcl`` and ``corners.tcl`` were the same in both places.
``port_hold.tcl`` existed only in ``flow/grade/`` and ``picture.tcl`` only
in ``flow/``, and both moved to ``flow/stages/``.

The settings below were already in the derivatives' settings files, so no
configuration needed a new line. The 1.0 settings set none of them.

Floorplan
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - difference
     - what it became
   * - pins: 1.0 spreads its pin groups over their edges (``place_pins``),
       the later layouts copy every pin from the 1.2 abstract
     - setting ``pin_source`` (with ``pin_respread``), set by ``rdc1200``,
       ``rdc-compact`` (respread), ``rdc-parity`` and ``rdc-lowpower``.
       Without it the stage places the 1.0 pin groups.
   * - map slots step by ``map_step``, the map width where
       ``map_own_width`` is set
     - setting ``map_own_width``, set by ``rdc-parity``. Without it the
       step is the bank width, as in 1.0.
   * - map origin raised to the first grid step inside a short band, with an
       error where the maps do not fit
     - step that every layout runs. The 1.0 band is tall enough, so the
       map origin is the same (``2_floorplan.def`` identical).
   * - channel mouths and unit regions inline in the 1.0 script,
       ``regions.tcl`` of the configuration in the copy
     - ``flow/rdc/regions.tcl``, the same lines as the 1.0 script
       (and as ``flow/rdc1200/regions.tcl``)
   * - one blank line
     - dropped

Scan
~~~~

.. list-table::
   :header-rows: 1

   * - difference
     - what it became
   * - chains: 1.0 puts the clk flops on chains 0 to 14 and the pclk flops
       alone on chain 15 (80 flops against 597), the copy balances both
       domains with a lockup latch before the pclk segment of chain 15
     - setting ``lockup_latch`` (with ``scan_balance`` for the floorplan
       check), set by all four later layouts. Without it chain 15 gets no
       clk band, and its pclk segment is threaded alone without a latch.
   * - the first stage of a synchronizer moves to the head of the pclk
       segment on chain 15, of the chain elsewhere
     - step that every layout runs. In 1.0 the segment is the whole of
       chain 15, so the flop moves to the same place.
   * - chain length checked on the clk band only in the copy
     - step that every layout runs, now on the band and the segment
       together. The longest chain is 597 flops against the limit of 800,
       so no layout stops.
   * - 1.0 skips an empty chain
     - dropped. No layout has one (every chain holds 80 to 597 flops).

Placement
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - difference
     - what it became
   * - spare cell sets beside the registers of six units, and the supply
       connection of the new cells
     - setting ``spare_units`` (with ``spare_set``), set by all four later
       layouts. Release 1.0 was placed without spares, and its ECOs add
       their own on the routed database.

Clock tree
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - difference
     - what it became
   * - a macro clock pin driven by a clock gate on the clock net is found
       through the gate, and the gate is fed from the parent of its
       station's leaf
     - step that every layout runs. Only ``rdc-lowpower`` has such gates
       (26 ``gated by`` lines in its log, none in the others), so the list
       stays empty elsewhere.
   * - the leaf choice of a macro inline in 1.0, a procedure in the copy
       (``station_leaf``), which the gated pins call too
     - the procedure, with the same lines
   * - hold margin at the inputs
     - setting ``port_hold_margin`` (with ``port_hold_inputs``), set by
       ``rdc-compact``
   * - input hold timed as sign-off times it
     - setting ``port_hold_signoff``, set by ``rdc-parity`` and
       ``rdc-lowpower``

Routing and finish
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - difference
     - what it became
   * - hold margin at the inputs after global routing
     - setting ``port_hold_margin``, set by ``rdc-compact``
   * - input hold as sign-off times it, in functional mode and in shift
     - settings ``port_hold_signoff`` and ``port_hold_shift``, set by
       ``rdc-parity`` and ``rdc-lowpower``
   * - report of the input hold in the finish stage
     - setting ``port_hold_signoff``, as above

Hand-off, power grid, libraries, corners
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No difference besides the settings line.

ECO stages
~~~~~~~~~~

``eco.tcl``, ``eco12.tcl``, ``eco12_finish.tcl`` and ``eco12_route.tcl``
read ``flow/rdc/settings.tcl`` and ``flow/stages/corners.tcl`` by their own
location, not by ``$FLOW_DIR``, because they work on the frozen 1.0 and 1.1
databases. ``eco12_route.tcl`` and ``picture.tcl`` still read the LEF files
themselves. ``libraries.tcl`` would load the Liberty files as well, which
neither needs.

Make targets keep their names. The other paths moved with the scripts:
``scripts/check_floorplan.tcl``, ``clock_report.tcl`` and
``clock_breakdown.tcl`` default to ``flow/rdc`` and take the library list
from ``flow/stages/``. The first line of every committed view names the new
script (``flow/stages/handoff.tcl`` or ``handoff_eco.tcl``), and nothing
else in ``views/`` changed.

Check
-----

The build is worktree commit 42b8db8 with the uncommitted merge above. The
release 1.6 reference was built from 9285757, whose layout inputs are the
same (the two commits differ in the parity bench, documents and analysis
scripts only). We first rebuilt on a copy of the reference build, where every
layout stage reran because its script path changed in the input checksums,
and compared each stage's DEF with the reference (``2_floorplan``,
``3_1_scan``, ``3_place`` and ``4_cts``, all identical). We then emptied the
build folder and ran the full target list of the sign-off
(``build/rdc/final.gds build/rdc/synth.v handoff eco-gds eco-handoff
eco12-synth eco12-gds eco12-handoff`` and the ``-gds`` and ``-handoff``
targets of the four later layouts) with ``make -j4``, from synthesis on.

.. list-table::
   :header-rows: 1

   * - layout
     - ``final.def``
     - sha256 of the clean build
     - release 1.6
   * - 1.0
     - ``build/rdc/final.def``
     - 539911f8ec0a7764
     - 539911f8
   * - 1.1
     - ``build/eco/layout/final.def``
     - aede0fca71c6d45b
     - aede0fca
   * - 1.2
     - ``build/eco12/layout/final.def``
     - aede0fca71c6d45b12
     - 0096457a
   * - ``rdc1200``
     - ``build/rdc1200/final.def``
     - dea748df1b00f882
     - dea748df
   * - ``rdc-compact``
     - ``build/rdc-compact/final.def``
     - 6ddbfed05399240c
     - 6ddbfed0
   * - ``rdc-parity``
     - ``build/rdc-parity/final.def``
     - 891a7c091dd3b3e7
     - 891a7c09
   * - ``rdc-lowpower``
     - ``build/rdc-lowpower/final.def``
     - 92422d47226f3c07
     - 92422d47

Every later stage output that we compared is the same file as in the
reference: the stage DEFs, ``final.odb``, ``final.v``, and in ``handoff/``
the abstract, netlists, SDC, pin and scan order and timing models. The
files that differ carry a date and nothing else. The GDS files differ only
in their date records (KLayout's ``strmcmp`` finds no difference), and the
SPEF copies of the sign-off's extraction differ only in their ``*DATE``
line.

The views targets (``make views eco-views eco12-views rdc1200-views
rdc-compact-views rdc-parity-views rdc-lowpower-views``) left ``views/`` as
committed here. Against 42b8db8, ``git diff --stat views/`` shows 33 files
with one line changed each, the first, which names the script.

``make ci-flow check-floorplan-bad`` passed (the bad floorplan still fails
with 28 faults), and so did ``<config>-place`` with ``check-floorplan`` for
the four later layouts, ``rdc1200-check-floorplan-bad``,
``rdc1200-scan-order-bad`` and ``check-clock`` on 1.0 and ``rdc1200``.

Not checked
-----------

* No sign-off run, and no ``signoff run --early`` on the placed layouts.
  The parasitics that the hand-off views take come from the sign-off's
  parasitics check alone, as make runs it.
* The scan shift and reset simulations and the equivalence check of the
  placed netlist were not run again. The netlists are the same files as in
  release 1.6.
* ``make picture`` runs the moved script but writes no image
  (GUI-0078), as before the move.
* The other floorplans of ``rdc-compact`` (``COMPACT_FLOORPLAN``) were not
  built.
