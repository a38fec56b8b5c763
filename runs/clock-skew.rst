Clock skew
==========

The whole sign-off run of commit ``539febf`` met every check of the sign-off
command, but our own clock report read 103.1 ps of skew at SS against our
target of 40 ps (insertion 333.9 ps against 350). This round found the cause
in the floorplan's unit regions, not in the clock gates, and brought the
routed skew to 34.1 ps.

Skew in these notes is the spread of the late rising-edge arrivals at SS over
every clock pin of ``clk`` (flops and macros, clock gates left out), as
``make check-clock`` measures it. ``scripts/clock_breakdown.tcl`` breaks the
arrivals down by clock gate, by buffer depth from the port and by region of a
4 x 3 grid over the core, and lists the earliest and latest sinks.
``scripts/clock_picture.py`` draws each clock net as lines from its driver to
its loads (trunk nets red, leaf nets blue, tree cells black); the two
pictures below were drawn from the tree stage's DEF.

Breakdown before
----------------

Routed layout of ``539febf``, extracted parasitics::

    sinks 8947, earliest 230.8 ps, latest 333.9 ps, skew 103.1 ps
    group                  sinks      min     mean      max   spread
    free                    3473    230.8    257.9    311.0     80.3
    u_cg_drain.u_icg         388    261.3    266.0    271.6     10.2
    u_cg_predictor.u_icg     330    257.9    263.5    273.6     15.7
    u_cg_relock.u_icg       2715    258.5    283.6    333.4     74.9
    u_cg_replay.u_icg       2041    249.0    275.8    333.9     84.8
    depth 4 (behind a gate)  5474    249.0    278.2    333.9     84.8
    depth 5 (free)           3473    230.8    257.9    311.0     80.3

Every sink had the same depth (five cells from the port), and the spread
inside the free tree alone was 80 ps, so neither the gates nor the level
count explained it. The clock path of the latest sink showed the cause::

    clkbuf_0_clk              BUFx24   79.8 ps  ( 57,  96)
    u_cg_replay.u_icg         ICGx1   122.0 ps  ( 57,  99)
    clkbuf_0__009842_         BUFx24  162.4 ps  ( 57,  98)
    clkbuf_3_5__f__009842_    BUFx12  246.6 ps  (145,  99)
    clkbuf_leaf_82__009842_   BUFx12  324.1 ps  ( 57,  97)   drives flops at x 58 to 101

The last two stages took 84 and 78 ps, against about 37 ps a stage in the
west clusters, because their buffers stood 88 um apart. Nearly every buffer
of the replay and relock trees sat at x = 57 or x = 145 um, the two edges of
the central column (picture). The column is covered by the ``centre`` and
``south`` unit regions, and a region keeps out every cell that is not in its
group. The tree builder's buffers and the clock gates belong to no unit, so
legalization put them on the column edges, and each leaf reached back across
the column to its flops.

.. image:: clock_tree_before.png
   :width: 600

Attempts
--------

Each row is a tree stage run from the placed database of ``539febf`` with
one change, judged on the tree builder's own figures after the tree and on
the stage's slack after repair (SS setup, FF hold).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - latency (ps)
     - skew (ps)
     - clock wire (um)
     - setup, hold (ps)
   * - a
     - none (skew limit 40)
     - 233.4 to 336.4
     - 103.1
     - 22,814
     - +23.8, +10.1
   * - b
     - skew limit 0.04, which the tree builder reads as 0.04 ps
     - 267.3 to 348.4
     - 81.0
     - 23,118
     - +19.5, +10.0
   * - c
     - skew limit as 4% of the period
     - same as a
     - 103.1
     - 22,814
     - +23.8, +10.1
   * - d
     - a, then repair_clock_tree by skew, four rounds
     - 233.4 to 336.4 (110.5 after the repair)
     - 103.1
     - 22,814
     - +9.9, +10.0
   * - e
     - clock gates may be copied
     - same as a
     - 103.1
     - 22,814
     - +23.8, +10.1
   * - g
     - b, then repair_clock_tree by skew
     - 267.3 to 348.4 (96.0 after the repair)
     - 81.0
     - 23,118
     - +26.0, +10.0
   * - h
     - b, with leaves of 12 sinks within 10 um
     - 285.6 to 355.6
     - 69.9
     - 27,924
     - +25.1, +10.0
   * - i
     - regions removed before the tree
     - 235.5 to 247.8
     - 12.3
     - 12,678
     - +26.2, +10.1
   * - j
     - i with the limit of b
     - 265.3 to 274.8
     - 9.5
     - 12,970
     - +25.0, +10.2

The tighter limit and smaller leaves (b, g, h) bought skew with insertion and
stayed far from 40 ps, and h passed the 350 ps insertion target. Copying the
gates (e) changed nothing, since the gates were not the cause. Removing the
regions (i) halved the clock wire and put the leaves among their flops, with
the insertion of a. We took i: the regions have done their work once the
units are placed, and the stages after placement add cells that belong to no
unit. The tree stage (``flow/cts.tcl``) now removes the regions and their
groups before it builds the tree. The floorplan check still reads the
regions on the placed layout.

Routed runs
-----------

The first routed run with i (layout of commit ``b8f842e`` with the late
pattern rule) read 131.1 ps: the flops spread by only 13.7 ps, but two
erasure maps were clocked at 151 ps. The step that hangs each macro's clock
pin beside a leaf of its station's flops took the drain's clock gate for a
flop, because the gate has a scan enable pin too, and hung the two maps on a
net one level below the root. Flops are now told from clock gates by the
gate's GCLK output. The second routed run read::

    clk: 8972 clock pins, earliest u_ingest.snap_wdata[6]$_DFF_P_/CLK,
         latest g_emap[1].u_emap_drain.g_regfile.u_macro/rclk
    PASS clk skew             34.1 ps, target 40
    PASS clk insertion       278.2 ps, target 350

.. list-table:: Before and after, routed
   :header-rows: 1

   * - figure
     - ``539febf``
     - second routed run
   * - skew at SS (our report)
     - 103.1 ps
     - 34.1 ps
   * - insertion at SS (our report)
     - 333.9 ps
     - 278.2 ps
   * - flops alone, spread
     - 103.1 ps
     - about 14 ps
   * - setup at SS, hold at FF
     - +15.3, +5.3 ps (whole sign-off)
     - +42.0, +10.1 ps (the flow's own timer)
   * - clock wire after the tree
     - 22,814 um
     - 12,664 um

The rest of the skew was in the macros. On the layout with the snapshot
fix (commit ``9cf3170`` and the RTL of the closing run) the skew read
39.7 ps, with the flops within 16.5 ps (233.5 to 250.0 ps) and the macros at
246.8 to 273.2 ps. The latest were the four erasure maps and the snapshot
memory, whose two clock pins (read and write) both hang on the macro's own
buffer. The tree stage now gives each macro the strongest tree buffer
(``BUFx16f``) instead of its leaf's cell. Judged at the tree stage with
estimated wires, this took the macros 8 ps earlier (skew 52.2 to 43.7 ps);
placing the buffer halfway to the leaf instead gained nothing. The routed
layout then read::

    PASS clk skew             32.0 ps, target 40
    PASS clk insertion       264.3 ps, target 350

The closing run (``runs/closing-run.rst``) rebuilt this layout from a
clean checkout and read 33.1 ps of skew and 261.7 ps of insertion by our
report, 20.6 ps of skew by the sign-off's own figure, port-register skew of
7.9 ps, and 5.18 mW of clock power at TT on the workload (5.30 mW on
``539febf``).

.. image:: clock_tree_after.png
   :width: 600
