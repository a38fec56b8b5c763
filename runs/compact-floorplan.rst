Floorplan of the compact derivative rdc-compact
===============================================

The compact derivative is the 1.2 RTL at 941 ps in a smaller die, with the
pins of 1.2 on the same edges in the same order. Synthesis of the 1.2 RTL
gives 7,004 um2 of cells, and with 6,976 um2 of macros that is a core of
19,971 um2 at 70%. We kept the macro arrangement of the plan (four bank
clusters in the corners, the erasure maps in the east band, the snapshot
memory in the west band) and designed three outlines around it. Each is a
setting of ``flow/rdc-compact/settings.tcl`` and builds with
``make rdc-compact-route COMPACT_FLOORPLAN=a|b|c``.

Floorplan a: 70% at 3:2
-----------------------

A core of 172.85 x 115.56 um leaves 31.44 um between the two bank rows on
the 2.16 um macro grid. An erasure map is 33.6 um high, so the floorplan
stage stops::

   floorplan: the middle band is 31.44 um high, too low for the erasure maps

The height is therefore set by the macros: two bank rows of 42 um and a map
between them need 444 rows (119.88 um).

Floorplan b: 70% at the height of the macros
--------------------------------------------

Core 166.59 x 119.88 um, die 170.91 x 124.20 um (21,227 um2), an aspect of
1.38. The column between the clusters is 34.9 um wide. The first placement
run used the region table of 1.2 with the bank channels shared out between
relock and replay, and stopped at the scan placement::

   [ERROR GPL-0303] Region top-level has no free row area for its instances.

A region closes its rows to every other cell, and with the channels in
regions the stations had no rows left. Relock (3,083 um2 placed in 1.0) and
replay (2,473 um2) need more than the column and band hold, so in this
outline only ingest and the predictor (west) and the drain (east) keep a
region. Relock and replay spread over the column, the band and the channels.

Floorplan c: 3:2 at the height of the macros
--------------------------------------------

Core 179.82 x 119.88 um, die 184.14 x 124.20 um (22,870 um2, 82% of the
1.2 die), at 65%. It is the smallest 3:2 outline that holds the plan's
macro arrangement. Regions as in b.

Results
-------

Each floorplan was judged at placement and at global route. Densities come
from ``scripts/check_floorplan.tcl``, the bank return paths and the
phase-select fan-out from ``scripts/floorplan_paths.tcl`` (SS with OCV, after
the repair on global routes), congestion from the router's report. The 1.0
layout, on which 1.2 stands, is given for reference.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 / 1.2
     - b
     - c
   * - die, um2
     - 27,908
     - 21,227
     - 22,870
   * - cell density in the free core at placement
     - 42.7%
     - 63.6%
     - 56.9%
   * - cell density in the bank channels at placement
     - 31.8%
     - 64.1%
     - 54.5%
   * - worst setup slack at placement
     - 
     - +28.5 ps
     - +32.1 ps
   * - global route: overflow, usage, die above 100%
     - 0, 15.8%, 1.2%
     - 0, 21.8%, 3.1%
     - 0, 20.1%, 4.3%
   * - global route wirelength
     - 533,556 um
     - 526,214 um
     - 534,181 um
   * - setup and hold on the first global routes
     - +25.3, -19.8 ps
     - +5.8, -1.6 ps
     - -25.3, +4.0 ps
   * - farthest bank's return (bank 0): distance, slack
     - 
     - 158.4 um, +409.7 ps
     - 144.4 um, +385.4 ps
   * - phase select: 36 registers, loads, span, worst slack
     - 
     - 21, 44.1 um, +54.2 ps
     - 21, 42.0 um, +65.7 ps
   * - routed (flow's own timing): setup, hold, DRC
     - 
     - +46.1, +10.6 ps, 0
     - +43.7, +10.6 ps, 0

Both b and c route without overflow and close timing in the flow. The
tightest global-route cells lie at the pin edges of the banks (119% and
120%), not at the map channels. The return path of the farthest bank has
four of its six stages to spare a whole cycle each, so it sets no limit here.
No RTL change was called for.

We released c, because the specification asks for an outline of about 3:2
and b's 1.38 is not. The 1,643 um2 that b saves remain open for a top that
accepts that aspect. The sign-off of c is ``signoff/reports/rdc-compact-signoff.txt``.

What was not done: floorplans with another macro arrangement (maps in the
column, say), which a smaller 3:2 outline would need, were not tried.

The released layout of c adds one flow setting found after this study: the
``clk`` inputs get 20 ps more hold margin in the flow's repairs, because the
first sign-off of c read only +0.1 ps of hold at FF on ``eq_sample[1]``.
Placement and the densities above are unchanged by it, and the routed
figures of the released layout are in ``runs/closing-run-1.4.rst``.
