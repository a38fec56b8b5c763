SLVT cells of rdc1200
=====================

The released layout of the 1.2 GHz grade holds 9,008 SLVT cells, 15.9% of
its 56,587 cells, against 6,465 after synthesis. We read where they are and
what they buy, on the layout of release 1.6 (``rdc1200/final.def`` and
``final.v``) and on the sign-off's SS extraction of it
(``signoff-rdc1200-parasitics/parasitics/SS.spef``). Nothing was changed or
rebuilt.

Where the cells are
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - SLVT after synthesis
     - SLVT in the layout
     - of which tree buffers
   * - ``ingest``
     - 105
     - 286
     - 43
   * - ``xbar``
     - 102
     - 533
     - 227
   * - ``predictor``
     - 385
     - 455
     - 23
   * - ``replay``
     - 2,296
     - 3,069
     - 138
   * - ``relock``
     - 3,443
     - 4,277
     - 182
   * - ``drain``
     - 104
     - 257
     - 27
   * - ``regs``, ``apb_bridge``
     - 26
     - 103
     - 26
   * - other
     - 4
     - 28
     - 9
   * - whole block
     - 6,465
     - 9,008
     - 675

The layout count equals the clock report's figure (9,008 of 56,587 core
cells, fill, taps and ties aside). Of the 2,543 SLVT cells that the layout
added, 675 are the clock tree of the grade, 1,322 are repair buffers, 380
are gates that repair remapped and 13 are port buffers. The other 153 are
gates that repair resized to SLVT, net of the SLVT gates that it removed.
The 119 SLVT flops of synthesis became SLVT scan flops. Inside relock the
trellis holds the most (646 in the branch metrics and 992 in the ACS),
then the correlations (740).

What they buy at SS
-------------------

Each SLVT cell was swapped to the LVT master of the same function and size
(``_SL`` to ``_L``) in one timing session, with the SS extraction loaded
and no cell moved. A swap keeps every net with its extracted wire, and the
new pin capacitances and delays come from the LVT library. In a separate
session, ``report_net`` on the output net of one swapped cell gave
0.0523 fF of wire capacitance before and after the swap. The session
reproduces the sign-off's functional setup at SS (+44.6 ps on
``u_relock.n_gap[0]``).

.. list-table::
   :header-rows: 1

   * - cells at LVT (func, SS)
     - WNS
     - TNS
     - failing endpoints
   * - none (as built)
     - +44.6 ps
     - 0
     - 0
   * - every SLVT cell outside the clock tree (8,333)
     - -120.6 ps
     - -14,318 ps
     - 522
   * - those and the 675 tree buffers
     - -123.7 ps
     - -15,949 ps
     - 588
   * - the 3,859 data cells whose paths keep positive slack with all 8,333 at LVT
     - +0.9 ps
     - 0
     - 0

In shift mode the same swaps take the setup slack from +334.4 to +258.3 ps
(+258.1 ps with the tree), and nothing fails.

The worst endpoints with SLVT cells on their paths, one row for each
register, with the slack of the same endpoint before and after the swap of
the 8,333 data cells:

.. code-block:: text

   endpoint                                      SLVT cells  SLVT ps   LVT ps
   u_relock.n_gap[*]/D                              23    25    +44.6   -120.6
   u_ingest.rec_defect_ok/D (from fmt_abort)         4     8    +54.7    +28.6
   u_relock.u_restore.u_reciprocal.remainder[*]/D   24    26    +55.0    -94.5
   u_ingest.defect_words[*]/D (from fmt_abort)       3     7    +55.3    +31.2
   u_drain.u_queue.out_word[*]/D (from dr_ready)     7    11    +57.9    +13.2
   u_replay.g_lane[*].u_lane.interpolated[*]/D       7    21    +58.5     +7.8
   u_relock.u_acs.metric[*]/D                       12    21    +58.8    -45.1
   u_ingest.er_flags[*]/D                            8    20    +60.8     -3.1
   u_replay.g_lane[*].u_lane.product[*][*]/D        10    21    +62.0    -15.9
   u_relock.u_correlator.correlation[*]/D           13    23    +62.2    -22.3
   u_relock.u_fit.u_divider.remainder[*]/D          12    21    +63.2    -24.5
   u_replay.g_lane[*].u_lane.gain_high[*]/D         20    27    +64.1    -52.7

The gap count, the restore's reciprocal divider and the ACS loop cannot
do without SLVT. Of the 628 worst endpoints whose paths hold SLVT, 347 fail with
LVT.

Slack through each cell
-----------------------

A cell's slack is here the worst setup slack of any path through any of its
pins but the clock pin, at SS in functional mode. A flop so counts both its
launch and its capture paths. The clock pin is left out, because in shift
the flops behind the clock gates read about -5.2 ns there, which no data
path shows and which we did not trace.

.. list-table::
   :header-rows: 1

   * - SLVT cells outside the tree
     - func
     - shift
   * - slack of 50 ps or less
     - 87 (all in ``relock``)
     - 0
   * - slack over 50 ps
     - 8,240
     - 640
   * - on no timed path
     - 6
     - 7,693

In shift most cells are on no timed path, because ``scan_en`` holds the
functional inputs of the flops off. The 8,240 cells with more than 50 ps of
slack in functional mode are the power to recover in a later release.
They cannot all go at once, as the table above shows. The 3,859 that keep
positive slack with every data cell at LVT can go together to first order,
since the others only get faster when they stay SLVT. That set timed at
+0.9 ps, which is under the route stage's 10 ps margin, so a recovery step
would choose its cells against that margin and check hold at FF. Nothing is
changed in this release.

How the figures were made
-------------------------

``scripts/slvt_paths.tcl`` reads the grade's settings and SS libraries, the
DEF, the SPEF and the grade's constraints of one mode, and prints every
figure above. The units come from ``scripts/unit_cells.py`` on the layout's
``final.v``, and the synthesis column from ``scripts/unit_sizes.py``::

   scripts/unit_cells.py $REL/rdc1200/final.v $OUT/rdc1200_units.txt
   RESULT_DIR=$REL/rdc1200 FLOW_DIR=flow/rdc1200 \
     SLVT_SPEF=$REL/signoff-rdc1200-parasitics/parasitics/SS.spef \
     SLVT_UNITS=$OUT/rdc1200_units.txt SLVT_MODE=func SLVT_LIST=$OUT/slvt-func.txt \
     openroad -exit scripts/slvt_paths.tcl
   scripts/unit_sizes.py --masters '*_SL' $REL/rdc1200/synth.v $REL/rdc1200/final.v

``$REL`` is the release 1.6 build folder, ``$OUT`` any folder outside the
checkout, and ``PLATFORM_DIR`` is set as the Makefile sets it. ``SLVT_MODE=shift`` gives the shift figures. A run
takes about two minutes and 2 GB with 4 threads. The script stops with an
error before it reports anything when the SPEF or the unit file is missing,
when the layout has no SLVT cell, or when an SLVT master has no LVT master.
It was seen to stop on the 1.2 layout, which has none:

.. code-block:: text

   slvt_paths: no SLVT cells among the 57969 cells of .../eco12/layout/final.def
   exit 1

and on a SPEF path that does not exist (``no parasitics at ...``, exit 1).

Not checked
-----------

* Hold was not timed after the swaps, at SS or FF. The swaps only slow cells
  down, but the set of 3,859 would need hold checked at FF before use.
* The timing session finds 196 drivers without parasitics in the SPEF.
  They were not traced.
* The first-order argument for the set of 3,859 ignores the small change of
  input capacitance between the flavours, which the +0.9 ps run includes but
  does not bound for other sets.
* Leakage and power were not computed for any swap, and the SRAM paths rest
  on the typical-only SRAM views, so their slacks are estimates.
