Villach-RDC integration notes
=============================

Villach-RDC is hardened once as a flat ASAP7 block and placed by the channel
top next to the equalizer, the soft detector, timing recovery and the
formatter of one read channel. Dual-actuator parts carry two instances. Port
functions and register behaviour are in the Villach-RDC interface
specification. These notes cover what the integrator needs beyond it.

The RTL is frozen and the outline is fixed: a die of 203.472 x 137.160 um
around a core of 199.152 x 132.840 um. Release 1.1 is a functional ECO on the
routed layout of release 1.0 (see Release 1.1 below). It keeps the outline,
the pins, their order and every placed cell of 1.0. Release 1.3 adds the
1.2 GHz grade ``rdc1200``, a new layout of the 1.2 RTL for the same slot
(see The 1.2 GHz grade below). Release 1.4 adds the compact derivative
``rdc-compact``, a new layout of the 1.2 RTL at 941 ps in a smaller
outline with the pins of 1.2 on the same edges in the same order (see The
compact derivative below). Release 1.5 adds the parity derivative
``rdc-parity``, the 1.2 function with parity bits in its bank words, for the
1.2 slot with the same outline and pins (see The parity derivative below).
Release 1.6 adds the power-recovered derivative ``rdc-lowpower``, the 1.2
function with its SRAM clocks gated by access, for the same slot (see The
power-recovered derivative below). Release 1.8 mends a fault of the relock
unit in metal alone on the routed 1.2 layout (see Release 1.8 below). The
1.2 GHz grade and the three derivatives take the 1.8 RTL in new layouts of
the same outlines, pins and macro places.
Every figure that the routed block
gives (power, IR drop, clock arrival, chain lengths) is collected once, in
Measured figures at the end, and is refreshed from each whole sign-off run.
The sections before it give the rules and refer to that table. Only the
figures of the 1.2 GHz grade and of the derivatives stand in their own
sections.

Pins
----

The interfaces sit on the edges below. Exact positions are in the hand-off
LEF, and ``make handoff`` also writes the pin order with the other views.

.. list-table::
   :header-rows: 1
   :widths: 10 10 60 10

   * - edge
     - layer
     - ports
     - count
   * - west
     - M4
     - ``eq_valid``, ``eq_sample[31:0]``, ``eq_ta``
     - 34
   * - east
     - M4
     - ``dr_valid``, ``dr_ready``, ``dr_sample[31:0]``, ``dr_erasure[3:0]``
     - 38
   * - south
     - M5
     - ``ls_in_valid``, ``ls_in_state[59:0]``, ``ls_out_valid``,
       ``ls_out_state[59:0]``
     - 122
   * - north
     - M5
     - ``fmt_``, ``apb_``, ``clk``, ``rst_n``, ``pclk``, ``presetn``,
       ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 139

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every
output to see 5 fF. A heavier load or a weaker driver needs a buffer at the
channel top.

Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - clock
     - period
     - relation
   * - ``clk``
     - 941 ps (1.0625 GHz)
     - the channel's sample clock from its sample synthesizer
   * - ``pclk``
     - 5 ns (200 MHz)
     - APB clock, asynchronous to ``clk``
   * - both, in scan shift
     - 10 ns (100 MHz)
     - ``scan_en`` and ``scan_mode`` high

The outside delay of each interface is the share of the cycle taken outside
the block, in both modes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - interface
     - outside delay
     - clock
   * - equalizer (``eq_``), input
     - 376 ps
     - ``clk``
   * - drain (``dr_``), both directions
     - 423 ps
     - ``clk``
   * - loop state (``ls_``), both directions
     - 470 ps
     - ``clk``
   * - formatter (``fmt_``), both directions
     - 518 ps
     - ``clk``
   * - APB (``apb_``), both directions
     - 2.5 ns
     - ``pclk``

The budgets do not count from the ``clk`` pin. The constraints take as
reference the clock pin of the register whose arrival lies nearest the mean
clock arrival over all registers of that clock, at every corner (macros and
clock gates are left out of the mean). A budget therefore starts at the mean
arrival, and the block's insertion delay is not charged to it. The sign-off
check holds every register on a port path within 5% of the period of that
mean (47 ps for ``clk`` in functional mode), at every corner and in both
modes.

For the budgets to hold at the channel top, the neighbours' interface
registers must be clocked with the block's mean arrival, that is, the
arrival at the block's ``clk`` pin plus the mean insertion in Measured
figures. A clock tree tool that balances to the Liberty model's minimum or
maximum clock tree path instead misses the mean by the difference between
those paths and the mean, and that error comes out of the outside delay.
The same holds for ``pclk``, where the 2.5 ns budget leaves ample room.

Hold at the ports is checked with an outside delay of 0 ps, at SS and at FF,
so no neighbour's clock may arrive earlier than the block's mean by more than
its own clock-to-output and wire delay.

A timing run of the channel top with the Liberty model checks the ports
against the clocks as built, whatever they are. The budgets above are what
the neighbours are designed to.

Resets
------

``rst_n`` and ``presetn`` are active low and asynchronous. Each is
synchronized inside with two stages, so the block leaves reset two cycles of
its own clock after the pin rises. The two resets are independent and their
order is free.

* ``rst_n`` alone resets the core. The drain, the loop-state output and the
  formatter outputs are idle, no sample is taken, and every APB transfer ends
  with ``apb_pslverr``. The APB side keeps running.
* ``presetn`` alone resets the APB bridge. The core keeps running with its
  configuration, and no transfer cut by the reset is carried out later.

``scan_mode`` must be low in functional use, because it bypasses the reset
synchronizers.

Requirements on the neighbours
------------------------------

* The formatter must deliver the whole pattern field no later than the
  cycle in which ingest takes the word s0/4 + 4,032 of the recovery. On an
  unbroken stream with the longest gap that is 1,984 ``clk`` cycles after
  ``fmt_relock_req``. A later field ends the recovery in a late fail
  (interface specification, Late pattern), because ingest would otherwise
  overwrite gap words before the replay reads them.
* The equalizer stream must pause between sectors (``eq_valid`` low) long
  enough for the drain to catch up. Each recovery can leave the drain up to
  about 130 words behind, and 4,080 words of lag start an overrun.
* Software sets ``MIN_UNERASED`` for the chosen replay width. Its reset value
  of 64 assumes the 128-sample field of W = 8, while the block is built at
  W = 7 with a 112-sample field.

Scan
----

Every flop but the four of the reset synchronizers is a scan flop. The block
has 16 chains with ports ``scan_in[15:0]`` and ``scan_out[15:0]``. Chains 0 to
14 are on ``clk`` and chain 15 holds the ``pclk`` domain. The chains are
stitched by location and balanced, and none may exceed 800 flops. Their
lengths are in Measured figures. The order of the flops in every chain, from
``scan_in`` to ``scan_out``, is written by ``make handoff`` together with the
other views.

The tester drives both clocks at 10 ns (100 MHz) in shift, so a chain loads
in one 10 ns cycle per flop. The test hookup is as follows:

* ``scan_mode`` is held high for the whole test. It bypasses the reset
  synchronizers, so that ``rst_n`` and ``presetn`` act directly, and it
  opens the gates in front of ``scan_out``, which stay low otherwise.
* ``rst_n`` and ``presetn`` are held high (released) while the chains shift.
* ``scan_en`` high shifts the chains. It is also the test enable of every
  clock gate, so the gated units shift as well. It is low for capture.
* In functional use ``scan_mode``, ``scan_en`` and ``scan_in`` must be held
  low. The functional constraints assume all three low.

The scan ports have a budget of 4.0 ns in shift, from the same mean arrival
as the functional ports, and are not timed in functional mode. Only the shift
is a timed mode. The capture cycle with ``scan_mode`` high is not constrained
on its own.

Power
-----

The supply pins are the block's M9 straps, 18 for ``VDD`` and 19 for
``VSS``, 1.6 um wide and paired at a pitch of 10.8 um, running north to south
over the whole core. Their positions are in the hand-off LEF.

The static drop is limited to 3% per rail (21 mV at 0.7 V) from the chip
supply to the cell rails, and the block's drop and the channel top's drop
add. The block's analysis holds every M9 strap at the supply over its whole
length, so the channel top's share covers everything down to every point of
those straps. Measured figures gives the block's own drop per rail and the
share that it leaves to the channel top. The split is refreshed with each
run, and the chip budget must give the block at least its measured drop.

The channel top feeds the straps from above, through V9 from its supply
layer over M9, along their length. Feeding a strap only at its ends would add
the strap's own drop to the top's share. It would also need the LEF's M9
obstruction cut back between the strap ends and the outline (about 2 um),
which the hand-off LEF does not do yet.

With two instances, each block's own drop depends on its own current only,
so each instance still leaves the top the same share in millivolts. The top's
grid, however, carries twice the supply current in Measured figures wherever
it serves both instances. A shared part of the grid therefore needs half the
resistance that one instance would need for the same share. This assumes that
both instances draw their sign-off workload current at once, which is the
case when both actuators read with recoveries running.

Placement and routing at the channel top
----------------------------------------

The LEF obstructs every layer from M1 to M9 over the whole outline. Inside,
the block routes signals up to M7 across its whole area, and M8 and M9
carry its supply mesh at 10.8 um pitch. The channel top may therefore route
no signal over the block on any layer. A signal between neighbours on
opposite sides of the block goes around it. The top's own M8 and M9 supply
straps stop at the outline, and over the block the top has only its
connections to the block's M9 straps (see Power).

Around the block the top keeps this keep-out:

* Its cells keep 1.08 um from the outline on every side, as the block's
  cells keep from its own macros, so that cell pins next to the block stay
  reachable.
* In front of each pin span it keeps 3.24 um free of cells and of supply
  wires, so that every pin can be entered straight from outside on its own
  layer. The north pins lie as close as 0.096 um apart. The block needed the
  same keep-out in front of its densest macro pin edges.

The pins sit on the M4 and M5 tracks of the block's own origin, and the
outline is a whole number of sites and rows. The top places an R0 copy with
its origin on its own M4 and M5 track grid (0.048 um) and on its rows.

Two instances
-------------

Each instance serves its own actuator. It is hooked up as follows:

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - signal
     - per instance or shared
     - note
   * - ``clk``
     - own
     - from that channel's sample synthesizer; the two are unrelated, and
       no path runs between the instances
   * - ``rst_n``
     - own
     - the channel's core reset
   * - ``pclk``, ``presetn``
     - shared or own
     - one APB subsystem can serve both
   * - ``apb_psel``
     - own
     - each instance decodes 12 address bits, so the top's decoder gives
       each its own 4 KB window
   * - ``apb_paddr``, ``apb_pwrite``, ``apb_penable``, ``apb_pwdata``
     - shared
     - the APB request bus
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - own
     - selected by ``apb_psel`` in the top's APB multiplexer
   * - ``apb_irq``
     - own
     - a level on ``pclk``; each goes to its own interrupt input
   * - ``scan_en``, ``scan_mode``
     - shared
     - from one test controller
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - own
     - 16 chains each; chains of the two instances may be joined at the
       top only where their shift clocks are the same net in test mode

The views describe the block in R0. Mirroring changes no resistance or
capacitance, so the timing models and parasitics hold for every copy.

A copy mirrored about the vertical axis (MY) has its ``eq_`` pins on the
east edge and its ``dr_`` pins on the west edge, and the order of the north
and south pins along their edges is reversed. The top must then place that
channel's equalizer east of the copy and its soft detector west of it.
Routing the two buses around the block instead would add a block width or
height of wire to every bit, out of the neighbours' outside delay. Two more
details follow from the mirror:

* The M5 tracks start a quarter pitch (0.012 um) in from the block's
  origin, and the block is a whole number of pitches wide (4,239), so the
  M5 pins of a mirrored copy fall half a pitch off the tracks. Its x origin
  must therefore lie 0.024 um off the M5 track grid that an R0 copy uses.
* In each pair of M9 straps, VSS lies west of VDD in R0 and east of it in a
  mirrored copy. The top's V9 connections must follow each copy's own
  strap positions.

A copy mirrored about the horizontal axis (MX) swaps the north and south
pins, reverses the order of the west and east pins, and needs no origin
offset. The hand-off LEF states no ``SYMMETRY``. The block may be placed in
R0, MY, MX and R180 (R180 with the offset of MY), so a placer that needs the
statement can take ``SYMMETRY X Y``.

Two copies keep their own keep-outs. Where their pin edges face each other,
the neighbours' logic and routing must fit between them.

Release 1.1
-----------

Release 1.1 adds the sticky ``STATUS.FAILED`` and ``STATUS.LATE`` bits, the
interrupt enable ``CTRL.FAIL_IRQ_EN`` and ``ID.REV`` (interface
specification, Recovery status). No port changes, and ``apb_irq`` keeps its
timing. In the layout the change is 79 cells and three registers placed in
free sites next to the register block, 11 cells of the old read-back logic
removed, and 96 spare cells. No cell of 1.0 moved. The three new registers
are on a leaf of the existing ``clk`` tree and in scan chain 10, which now
holds 600 flops.

.. list-table:: Views to take for 1.1
   :header-rows: 1
   :widths: 30 70

   * - view
     - 1.1 against 1.0
   * - LEF, pin order
     - the same (``views/1.1/rdc.lef`` and ``rdc_pins.txt`` differ from
       ``views/`` only in their first comment line); nothing to replace
   * - SDC of both modes
     - the same; the reference registers of the port budgets did not move
   * - GDS, netlists, SPEF
     - replace
   * - Liberty models
     - replace ``rdc_slow.lib`` and ``rdc_fast.lib``, and add
       ``rdc_shift_slow.lib`` and ``rdc_shift_fast.lib`` for scan shift
       (``views/1.1/``); the top applies the settings of Timing models
       below
   * - scan order
     - replace: chain 10 gains ``u_regs.fail_irq_enable``, ``u_regs.failed``
       and ``u_regs.failed_late``

Spare cells. The 1.0 layout has none, so the ECO places six sets of 16 spare
cells, each beside the registers of a unit whose control logic is the most
likely to change next, so that a later fix of that size can be made in metal
alone. A set is one ``TIELOx1`` and two each of ``INVx2``, ``BUFx2``,
``NAND2x1``, ``NOR2x1``, ``AOI22x1`` and ``SDFHx1``, with one each of
``OAI22x1``, ``AO22x1`` (with an inverter, the 2:1 multiplexer that the kit
lacks) and ``XOR2x1``, all RVT. Every input, the flops' clocks included, is
tied to the set's ``TIELOx1``, and every output is open. The count follows
from the 1.1 change: one sticky bit with its set, clear, enable and read-back
takes a flop and six to eight gates when it can tap nets that exist, so a set
holds two such changes. The cells are named ``spare_UNIT_KIND_N``
(``spare_regs_nand2_0``, for example).

.. list-table:: Spare cell sets (placed, in um)
   :header-rows: 1
   :widths: 18 42 40

   * - set
     - beside
     - x and y span
   * - ``regs``
     - the register block (``u_regs``)
     - 107.5 to 109.9, 87.5 to 90.7
   * - ``relock``
     - the relock result registers
     - 98.1 to 100.5, 70.5 to 72.6
   * - ``decide``
     - the slip decision (``u_relock.u_decide``)
     - 110.4 to 112.5, 73.4 to 76.1
   * - ``restore``
     - the loop state restore (``u_relock.u_restore``)
     - 79.1 to 84.5, 57.0 to 58.9
   * - ``ingest``
     - ingest, with the defect and snapshot control
     - 23.4 to 25.4, 73.2 to 77.0
   * - ``drain``
     - the drain and its overrun control
     - 173.4 to 177.4, 84.8 to 86.9

Release 1.2
-----------

Release 1.2 adds the sticky ``STATUS.ABORTED`` bit and ``ID.REV`` = 2
(interface specification, Aborted recoveries). No port changes. The change
is made in metal alone: every cell of 1.1, its place and the fill are as in
1.1, and twelve spare cells carry the change, ten of the ``regs`` set and two
of the ``relock`` set (``runs/eco-1.2.rst``). The base-layer masks of 1.1
therefore serve, and so do those of V3 and every layer above it: only M1,
V1, M2, V2 and M3 change. The new
register is ``spare_regs_sdfh_0``, which keeps its spare name in the
netlists. It is on a leaf of the existing ``clk`` tree and in scan chain 10,
which now holds 601 flops.

.. list-table:: Views to take for 1.2
   :header-rows: 1
   :widths: 30 70

   * - view
     - 1.2 against 1.1
   * - LEF, pin order
     - the same pins and shapes; nothing to replace. The pin order file
       differs from 1.1 only in its first comment line. The LEF lists the
       same pins in another order (the supply pins first), because the 1.2
       database is read back from the spliced DEF.
   * - SDC of both modes
     - the same
   * - GDS, netlists, SPEF
     - replace (GDS: M1, V1, M2, V2 and M3 only)
   * - Liberty models
     - replace all four with ``views/1.2/``; the settings of Timing models
       below stay, with the reference arrivals of 1.2
   * - scan order
     - replace: chain 10 gains ``spare_regs_sdfh_0`` (``STATUS.ABORTED``)
       ahead of ``u_regs.drop_count[18]``

.. list-table:: Reference arrival of the port budgets in 1.2, in ps
   :header-rows: 1

   * - corner
     - ``clk`` early
     - ``clk`` late
     - ``pclk`` early
     - ``pclk`` late
   * - SS
     - 200.9
     - 240.0
     - 71.9
     - 85.5
   * - FF
     - 120.6
     - 140.3
     - 44.0
     - 51.2

The arrivals are those of the register nearest the mean clock arrival, as
for 1.1. The new register on ``clknet_leaf_152_clk`` moved the mean by a
fraction of a picosecond, so another register is nearest, and its arrivals
differ from the 1.1 table by up to 0.6 ps. Skew and insertion are those of
1.1 (33.2 ps and 261.8 ps).

Spare cells left after 1.2: in ``regs`` two BUF, one AOI22, one XOR2 and one
SDFH; in ``relock`` all but one INV and one NAND2; the ``decide``,
``restore``, ``ingest`` and ``drain`` sets are whole. A change of the size of
1.2 in the register block would now have to take most of its gates from the
``relock`` and ``decide`` sets, 15 to 25 um away.

Release 1.8
-----------

Release 1.8 mends a fault of the relock unit. A request made while no defect
was open took the late limit of the last defect (or of g0 = 0 after a core
reset), and on the words s0/4 + 4,028 and s0/4 + 4,029 it ended as a late
fail (``LATE`` set in ``LAST_RESULT`` and ``STATUS``). It now ends as the early
fail that the interface specification gives (Defects and recovery,
Request). Nothing changes at the ports, pins or registers or for software,
and ``ID`` still reads 0x52444327.

The change is made in metal alone on the routed 1.2 layout
(``runs/eco-1.8.rst``). One gate input, ``_075436_/C``, moves from net
``_019448_`` to ``_013016_``, the output of an inverter already in the
layout. No cell is added, removed, resized or moved, and two nets change,
on M1, V1, M2, V2 and M3 only. The base-layer masks of 1.2 therefore serve,
and so do those of V3 and every layer above it. The clock tree and the scan
chains are those of 1.2.

.. list-table:: Views to take for 1.8
   :header-rows: 1
   :widths: 30 70

   * - view
     - 1.8 against 1.2
   * - LEF, pin order
     - the same (``views/1.8/rdc.lef`` and ``rdc_pins.txt`` differ from
       ``views/1.2/`` only in their first comment line); nothing to replace
   * - SDC of both modes
     - the same
   * - GDS, netlists, SPEF
     - replace (GDS: M1, V1, M2, V2 and M3 only)
   * - Liberty models
     - replace all four with ``views/1.8/``; the settings of Timing models
       below stay
   * - scan order
     - the same as 1.2

The models time as those of 1.2. The functional models differ from 1.2's
only in their first comment line, and the shift models in three values of
the clock-to-output of ``scan_out[4]``, by 0.01 ps. The flat timing of
``make eco18-model-check`` in the closing run of 1.8
(``runs/closing-run-1.8.rst``) reads the reference arrivals of the port
budgets equal to those of 1.2 (table in Release 1.2) to a tenth of a
picosecond, and finds 0 of its 2,420 checks more than 1 ps optimistic.

Spare cells left after 1.8 are those left after 1.2, because the change
used none.

The 1.2 GHz grade (rdc1200)
---------------------------

Release 1.3 adds a second speed grade, ``rdc1200``, for a channel whose
sample clock runs at 1.2 GHz (833 ps, 4.8 GS/s at four samples a cycle). It
is an implementation of the 1.8 RTL (the 1.2 function with the mend of
Release 1.8), so the block behaves as 1.8 cycle for cycle and ``ID`` reads
0x52444327. The floorplan, memories and
macro placement are those of 1.0, and the pins are read from the 1.2
abstract, so the channel top takes the grade into the slot of the 1.2 block.
The outline, the LEF's signal and supply pin shapes, the pin order and the
structure of the constraints stay as in 1.2, and so do the keep-outs, the V9
connections and the rules of Two instances. Release 1.8 lays the grade out
again from the 1.8 RTL with the same flow, outline, pins and macro places,
and a new placement, clock tree and routing. A top that took the grade's
views of an earlier release keeps its LEF and pin order and replaces every
other view. The figures below come from the grade's sign-off in the closing
run of 1.8 (``runs/closing-run-1.8.rst``).

.. list-table:: Views to take for the 1.2 GHz grade
   :header-rows: 1
   :widths: 30 70

   * - view
     - rdc1200 against 1.2
   * - LEF
     - the same 333 signal pin shapes, supply pin shapes and size as
       ``views/1.2/rdc.lef``. The obstructions differ, so the top reads
       ``views/rdc1200/rdc.lef``.
   * - pin order
     - the same (``views/rdc1200/rdc_pins.txt`` equals
       ``views/1.2/rdc_pins.txt``); nothing to replace
   * - SDC of both modes
     - replace with the grade's (``constraints/rdc1200/``, written out
       flat by ``make rdc1200-handoff``)
   * - GDS, netlists, SPEF
     - replace, every layer
   * - Liberty models
     - replace all four with ``views/rdc1200/``, with the grade's margins
       (below)
   * - scan order
     - replace: the chains are rebalanced and chain 15 starts on ``clk``

Clocks and budgets. Of the clocks only ``clk`` changes. Each ``clk``
interface keeps the share of the period that the top's budget split gives
it (40, 45, 50 and 55%), so its outside delay is shorter. ``pclk`` (5 ns),
the shift clocks (10 ns), the APB budget (2.5 ns) and the scan port budget
in shift (4.0 ns) are unchanged.

.. list-table:: Core clock and outside delays, in ps
   :header-rows: 1
   :widths: 40 30 30

   * - clock or interface
     - 1.0 to 1.2 (1.0625 GHz)
     - rdc1200 (1.2 GHz)
   * - ``clk`` period
     - 941
     - 833
   * - equalizer (``eq_``), input
     - 376
     - 333
   * - drain (``dr_``), both directions
     - 423
     - 375
   * - loop state (``ls_``), both directions
     - 470
     - 417
   * - formatter (``fmt_``), both directions
     - 518
     - 458

The sign-off holds the ``clk`` port registers within 41.7 ps (5% of
833 ps) of the mean arrival. The functional constraints add one bound
inside the block, on the path from the lockup latch of chain 15 to ``pclk``
(1 ns, no hold check), which changes no port.

Clock arrival. The grade's tree is built of SLVT buffers and is shorter
than that of 1.2 (table below), so the reference arrivals of the port
budgets move and the 1.2 table does not apply. The top clocks the
neighbours' interface registers at the grade's own reference arrival,
which the flat timing of ``make rdc1200-model-check`` reads as below.

.. list-table:: Reference arrival of the port budgets in rdc1200, in ps
   :header-rows: 1

   * - corner
     - ``clk`` early
     - ``clk`` late
     - ``pclk`` early
     - ``pclk`` late
   * - SS
     - 188.5
     - 218.5
     - 62.8
     - 74.5
   * - FF
     - 116.9
     - 135.9
     - 41.3
     - 48.5

Scan. The ports and their use are as in Scan above, and both clocks still
shift at 10 ns. The chains change:

* chains 0 to 14 hold 565 ``clk`` flops each;
* chain 15 holds 557, first the northern ``clk`` flops and then the 80
  ``pclk`` flops, behind the lockup latch ``scan_lockup_15``;
* ``scan_in[15]`` is now driven in the tester's ``clk`` domain, and
  ``scan_out[15]`` stays on ``pclk``.
* the scan order table (``make rdc1200-handoff``, ``rdc_scan.txt``) lists
  the latch as a row of chain 15 without a position, between the last
  ``clk`` flop and the first ``pclk`` flop, since it holds no bit in shift.

The longest chain loads in 5.65 us at 100 MHz. Where the top joins the
chains of two instances, note that chain 15 starts on ``clk`` and ends on
``pclk``.

Timing models. The settings of Timing models of 1.1 apply, with the margins
of the grade: 2 ps of setup and 3 ps of hold on every path into and out of
the model in functional mode, and 2 ps of setup and 8 ps of hold in shift.
The setup margin in functional mode is new. Without it 2 of the 2,420
checks of ``make rdc1200-model-check`` in the closing run of 1.8 read more
than 1 ps optimistic, both setup at functional inputs at FF (at most
+1.16 ps at ``fmt_relock_req``). On the grade's first layout there were 49,
at most +1.81 ps at ``eq_valid``, with its input buffers 30 um from their
pins on the mean against 27 um in 1.2 (``runs/layout-rdc1200.rst``). The
cause is the one of 1.1, a Liberty pin that is one capacitance with no port
wire behind it. With the margins no check is over.

Power. The macros are priced at the grade's full access rate, 2.26 mW a bank
and 1.13 mW a 1R1W macro. Of the power of one instance in the table below,
128.6 mW is in the macros (estimate), 7.1 mW in the clock network and
2.84 mW is leakage. The total is about 213 mA at 0.7 V, or 426 mA for two
instances, and the block's drop leaves the channel top 0.53% (3.7 mV, an
estimate) of the 3% per rail.

.. list-table:: Figures to keep for the 1.2 GHz grade
   (closing run of 1.8)
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - 1.2
     - rdc1200
   * - setup slack at SS, functional and shift
     - +46.7 and +186.7 ps
     - +42.7 and +228.0 ps
   * - least hold slack, functional, FF and SS
     - +14.6 and +39.3 ps
     - +9.8 and +25.3 ps
   * - ``clk`` skew and latest arrival at SS (our clock report,
       ``make check-clock``)
     - 33.2 and 261.8 ps
     - 30.5 and 242.1 ps
   * - ``clk`` port registers, farthest from the mean, functional
     - 8.0 ps
     - 9.0 ps
   * - power at TT on the workload run, one instance (estimate)
     - 131.4 mW
     - 149.1 mW
   * - static drop (estimate)
     - 2.19%
     - 2.47%
   * - read latency, every bank and lane
     - 6 cycles
     - 6 cycles

The compact derivative (rdc-compact)
------------------------------------

Release 1.4 adds ``rdc-compact``, an implementation of the 1.2 RTL, now of
the 1.8 RTL, at 941 ps in a die of 184.14 x 124.20 um (22,870 um2) around a
core of 179.82 x 119.88 um, against 203.472 x 137.160 um (27,908 um2) for
1.2. The block behaves as 1.8 cycle for cycle and ``ID`` reads 0x52444327.
Every port of 1.2 stays on its edge and layer and in its order along that
edge, so the channel top's routing keeps its topology, but the pins move
along the shorter edges. The rules of Clocks and port timing, Resets,
Requirements on the neighbours, Power and Two instances hold as for 1.2.
Release 1.8 lays the derivative out again from the 1.8 RTL, with the same
flow, outline, pins and macro places. As for the 1.2 GHz grade, a top that
took its views of an earlier release keeps the LEF and pin order and
replaces every other view. The figures below come from the derivative's
sign-off in the closing run of 1.8 (``runs/closing-run-1.8.rst``).

.. list-table:: Views to take for the compact derivative
   :header-rows: 1
   :widths: 30 70

   * - view
     - rdc-compact against 1.2
   * - LEF
     - replace with ``views/rdc-compact/rdc.lef``: a new size, the same 333
       signal pins with the layers and widths of 1.2 at new places, and
       34 M9 supply straps in place of 37
   * - pin order
     - the same pins in the same order on the same edges, at new
       coordinates (``views/rdc-compact/rdc_pins.txt``)
   * - SDC of both modes
     - replace with the derivative's (``constraints/rdc-compact/``, written
       out flat by ``make rdc-compact-handoff``). The budgets are those of
       1.2, and the functional constraints add the lockup latch bound of
       the 1.2 GHz grade.
   * - GDS, netlists, SPEF
     - replace, every layer
   * - Liberty models
     - replace all four with ``views/rdc-compact/``, with the margins of
       1.1 (below)
   * - scan order
     - replace: the chains are those of the 1.2 GHz grade in structure

Pins. Each pin keeps the layer, width and edge of 1.2. Its offset from the
middle of its edge is scaled by the ratio of the two edge lengths and put on
the next free track, so that the order holds. The spans shrink by about a
tenth and pins that stood two tracks apart in 1.2 may now sit on adjacent
tracks.

.. list-table:: Pin spans, in um from the lower or left corner
   :header-rows: 1

   * - edge
     - layer
     - pins
     - span in 1.2
     - span in rdc-compact
     - least pitch, 1.2 and rdc-compact
   * - north
     - M5
     - 139
     - 61.116 to 142.428
     - 55.308 to 128.892
     - 0.096 and 0.048
   * - west
     - M4
     - 34
     - 70.812 to 87.612
     - 64.140 to 79.356
     - 0.096 and 0.048
   * - south
     - M5
     - 122
     - 61.116 to 76.572
     - 55.308 to 69.276
     - 0.096 and 0.048
   * - east
     - M4
     - 38
     - 80.892 to 89.916
     - 73.260 to 81.420
     - 0.096 and 0.048

A pitch of 0.048 um is one track, so every pin can still be entered
straight on its own track. The keep-out of Placement and routing at the
channel top applies unchanged: 1.08 um from the outline on every side and
3.24 um in front of each pin span.

The outline is 3,410 sites wide and 460 rows high, but not a whole number
of M5 pitches wide (3,836.25). The M5 tracks start a quarter pitch
(0.012 um) in from the origin as in 1.2, and in a copy mirrored about the
vertical axis (MY, and R180) they fall on the origin's grid itself. The x
origin of a mirrored copy must therefore lie 0.012 um off the M5 track grid
that an R0 copy uses, where 1.2 needs 0.024 um. A copy mirrored about the
horizontal axis (MX) needs no offset, as in 1.2.

Supply. The M9 straps are 17 for ``VDD`` and 17 for ``VSS``, 1.6 um wide and
paired at a pitch of 10.8 um as in 1.2, over the whole core height. The top
feeds them from above along their length, as in Power.

Clocks and budgets. The clocks, the period and the outside delays are those
of 1.2. The sign-off holds the ``clk`` port registers within 14.3 ps of
the mean arrival in functional mode (limit 47 ps). The reference arrivals
of the port budgets move, ``clk`` 5 to 6 ps later at SS and 2 to 6 ps later
at FF than in 1.1 and 1.2 and ``pclk`` 9 to 17 ps earlier, so their table
does not apply. The top clocks the neighbours' interface registers at the
derivative's own reference arrival, which the flat timing of ``make
rdc-compact-model-check`` reads as below.

.. list-table:: Reference arrival of the port budgets in rdc-compact, in ps
   :header-rows: 1

   * - corner
     - ``clk`` early
     - ``clk`` late
     - ``pclk`` early
     - ``pclk`` late
   * - SS
     - 206.2
     - 245.9
     - 57.1
     - 68.2
   * - FF
     - 123.4
     - 145.4
     - 35.2
     - 41.7

Hold at the inputs. The layout keeps at least +42.8 ps of hold at FF on
every ``clk`` input against the budget's minimum delay of 0, in both modes,
and +11.6 ps on the APB inputs. The first layout of 1.4 kept only +0.1 ps
on ``eq_sample[1]``, and the flow has repaired input hold with a margin
since then (``runs/closing-run-1.4.rst``).

Scan. The chains are built as in the 1.2 GHz grade: chains 0 to 14 hold
565 ``clk`` flops each, chain 15 holds 557, the northern ``clk`` flops and
then the 80 ``pclk`` flops behind the lockup latch ``scan_lockup_15``, and
``scan_in[15]`` is driven in the tester's ``clk`` domain.

Timing models. The settings and margins of Timing models of 1.1 apply (3 ps
of hold in functional mode, 2 ps of setup and 8 ps of hold in shift). With
them ``make rdc-compact-model-check`` finds 0 of its 2,420 checks more than
1 ps optimistic.

Power. Of the 131.8 mW of one instance at TT on the workload, 114.1 mW is
in the macros (estimate), 5.4 mW in the clock network and 2.73 mW is
leakage, against 131.4, 114.1, 5.2 and 2.73 mW for 1.2. The block's drop is
2.22% on ``VDD`` and 2.03% on ``VSS`` (estimate), which leaves the channel
top 0.78% (5.5 mV) and 0.97% (6.8 mV) of the 3% per rail. The same supply
current (188 mA) now comes through a grid of 34 straps in place of 37.

Area. Two instances take 10,076 um2 less than two 1.2 blocks.

The parity derivative (rdc-parity)
----------------------------------

Release 1.5 adds ``rdc-parity``, the 1.2 function, now the 1.8 function,
with two parity bits in every buffer word (interface specification, Buffer
parity). It takes the slot of the 1.2 block: the die (203.472 x 137.160 um),
the ports, the pin shapes, places and order, the clocks, the modes and the
port budgets are those of 1.2, and nothing changes at the pins or in the
top's timing budgets. The rules of Clocks and port timing, Resets,
Requirements on the neighbours, Power and Two instances hold as for 1.2.
Release 1.8 lays the derivative out again from its sources on the 1.8 RTL,
with the same flow, outline, pins and macro places. As for the 1.2 GHz
grade, a top that took its views of an earlier release keeps the LEF and pin
order and replaces every other view. The figures below come from the
derivative's sign-off in the closing run of 1.8
(``runs/closing-run-1.8.rst``).

.. list-table:: Views to take for the parity derivative
   :header-rows: 1
   :widths: 30 70

   * - view
     - rdc-parity against 1.2
   * - LEF
     - ``views/rdc-parity/rdc.lef``: the size, pins and pin shapes of 1.2;
       the obstructions and supply straps are the derivative's own
   * - pin order
     - equal to 1.2's (``views/rdc-parity/rdc_pins.txt``)
   * - SDC of both modes
     - the derivative's (``constraints/rdc-parity/``, written out flat by
       ``make rdc-parity-handoff``), with the budgets of 1.2 and the lockup
       latch bound of the 1.2 GHz grade
   * - GDS, netlists, SPEF
     - replace, every layer
   * - Liberty models
     - replace all four with ``views/rdc-parity/``, with the margins of
       1.1 (Timing models)
   * - scan order
     - replace: the chains are built as in the 1.2 GHz grade

Software. ``ID`` reads 0x52444337 (``REV`` 3), which tells software that
the registers below exist. Every register of 1.2 keeps its offset, fields
and reset value.

.. list-table:: Registers added in rdc-parity
   :header-rows: 1
   :widths: 12 18 70

   * - offset
     - register
     - use
   * - 0x02C
     - ``PARITY``
     - ``CHECK_EN`` (bit 0, reset 1) turns the check on; ``INJECT`` (bits
       2:1) plants one error
   * - 0x030
     - ``PARITY_LOG``
     - address, lane and halves of the last error and a count that
       saturates at 255; any write clears it
   * - 0x020
     - ``STATUS`` bit 6 ``PARITY``
     - sticky, write 1 to clear
   * - 0x004
     - ``CTRL`` bit 5 ``PARITY_IRQ_EN``
     - ``STATUS.PARITY`` raises ``apb_irq``

The count counts reads, not words. The drain reads every word once and a
recovery reads each word of its gap and field once, so a corrupted word
that the drain sends and a recovery replays counts twice, once with lane 2
and once with lane 0 or 1.

Using ``INJECT``. A write of 1 to bit 1 (low half) or bit 2 (high half)
arms one error: the next word that ingest takes is written with that
parity bit inverted, and the bit then reads 0. Each arming write hits
exactly one word, whatever the APB timing, so a self-test can write
``PARITY`` = 0x3 and poll until it reads 0x1, and then expect one flagged
word (two halves) on the drain and a count of 1 (2 if a recovery also
replays the word). Software that writes ``PARITY`` only to change
``CHECK_EN`` writes bits 2:1 as 0, which also cancels an injection that has
not yet hit a word. A ``presetn`` reset alone leaves an armed bit armed; the
core reset disarms it.

Clocks and budgets. The clocks, the period and the outside delays are those
of 1.2. The sign-off holds the ``clk`` port registers within 5.8 ps of the
mean arrival in functional mode (limit 47 ps). The reference arrivals of
the port budgets, as the flat timing of ``make rdc-parity-model-check``
reads them, are below; the top clocks the neighbours' interface registers
at these.

.. list-table:: Reference arrival of the port budgets in rdc-parity, in ps
   :header-rows: 1

   * - corner
     - ``clk`` early
     - ``clk`` late
     - ``pclk`` early
     - ``pclk`` late
   * - SS
     - 216.2
     - 250.1
     - 64.8
     - 77.2
   * - FF
     - 125.3
     - 147.5
     - 40.4
     - 47.6

Hold at the inputs. The flow repairs the inputs' hold against sign-off's
reference register at each corner, so that the block keeps at least
+25.0 ps of hold at FF on every ``clk`` input and +26.0 ps on the APB
inputs against the budgets' minimum delay of 0.

Scan. The chains are built as in the 1.2 GHz grade: chains 0 to 14 hold
587 flops each, chain 15 holds 578, the northern ``clk`` flops and then the
``pclk`` flops behind the lockup latch ``scan_lockup_15``.

Timing models. The settings of Timing models of 1.1 apply, with the margins
of the 1.2 GHz grade: 2 ps of setup and 3 ps of hold in functional mode, and
2 ps of setup and 8 ps of hold in shift. The setup margin in functional mode
is new in 1.8. Without it 64 of the 2,420 checks read more than 1 ps
optimistic in the closing run of 1.8, all setup at the functional ``clk``
inputs, at most +1.81 ps at ``fmt_relock_req`` at FF (the layout of 1.5
read 0). The cause is the one of 1.1, a Liberty pin that is one capacitance
with no port wire behind it. With the margins ``make rdc-parity-model-check``
finds no check over.

Power. Of the 132.7 mW of one instance at TT on the workload, 114.1 mW is in
the macros (estimate), 5.6 mW in the clock network and 2.73 mW is leakage,
against 131.4, 114.1, 5.2 and 2.73 mW for 1.2. The block's drop is 1.77%
on ``VDD`` and 2.05% on ``VSS`` (estimate), which leaves the channel top
1.23% and 0.95% of the 3% per rail, against 0.81% and 1.01% beside 1.2.
The supply straps are those of 1.2.

Area and utilization. The macros take 7,359 um2 (6,976 in 1.2) and the cells
8,861 um2 (8,635), so the core is 61.8% full against 59.5%.

The power-recovered derivative (rdc-lowpower)
---------------------------------------------

Release 1.6 adds ``rdc-lowpower``, the 1.2 block, now the 1.8 block, with
each SRAM clock pin driven by a clock gate of its own that passes an edge
only in a cycle with an access on its port (interface specification, SRAM
clock gating). It is a drop-in for the 1.2 slot. The die, the ports, the pin
shapes, places and order, the clocks, the modes, the port budgets, the
registers and ``ID`` (0x52444327) are those of 1.2, so nothing changes at
the pins, in the top's timing or in software. The rules of Clocks and port
timing, Resets, Requirements on the neighbours and Two instances hold as for
1.2. Release 1.8 lays the derivative out again from its sources on the 1.8
RTL, with the same flow, outline, pins and macro places. As for the 1.2 GHz
grade, a top that took its views of an earlier release keeps the LEF and pin
order and replaces every other view. The figures below come from the
derivative's sign-off in the closing run of 1.8
(``runs/closing-run-1.8.rst``).

.. list-table:: Views to take for the power-recovered derivative
   :header-rows: 1
   :widths: 30 70

   * - view
     - rdc-lowpower against 1.2
   * - LEF
     - ``views/rdc-lowpower/rdc.lef``: the size, pins and pin shapes of
       1.2; the obstructions and supply straps are the derivative's own
   * - pin order
     - equal to 1.2's (``views/rdc-lowpower/rdc_pins.txt``)
   * - SDC of both modes
     - the derivative's (``constraints/rdc-lowpower/``, written out flat by
       ``make rdc-lowpower-handoff``), with the budgets of 1.2 and the
       lockup latch bound of the 1.2 GHz grade
   * - GDS, netlists, SPEF
     - replace, every layer
   * - Liberty models
     - replace all four with ``views/rdc-lowpower/``, with the margins of
       1.1 (Timing models)
   * - scan order
     - replace: the chains are built as in the 1.2 GHz grade

Clocks and budgets. The sign-off holds the ``clk`` port registers within
7.5 ps of the mean arrival in functional mode (limit 47 ps). The reference
arrivals of the port budgets, as the flat timing of ``make
rdc-lowpower-model-check`` reads them, are below.

.. list-table:: Reference arrival of the port budgets in rdc-lowpower, in ps
   :header-rows: 1

   * - corner
     - ``clk`` early
     - ``clk`` late
     - ``pclk`` early
     - ``pclk`` late
   * - SS
     - 209.9
     - 249.8
     - 75.6
     - 89.7
   * - FF
     - 123.9
     - 144.7
     - 46.0
     - 54.4

Hold at the inputs. As in the parity derivative, the flow repairs input hold
against sign-off's reference register at each corner. The block keeps at
least +19.0 ps of hold at FF on every ``clk`` input (``eq_sample[29]``) and
+21.3 ps on the APB inputs against the budgets' minimum delay of 0.

Scan. Chains 0 to 14 hold 565 flops each and chain 15 holds 557, the
northern ``clk`` flops and then the ``pclk`` flops behind the lockup latch
``scan_lockup_15``. In shift every SRAM clock gate passes every edge, so the
macros are clocked as in 1.2 and the tester's shift power is that of 1.2.
In capture each gate follows its port's enable.

Timing models. The margins are those of the parity derivative: 2 ps of
setup and 3 ps of hold in functional mode, and 2 ps of setup and 8 ps of
hold in shift. Without the functional setup margin, new in 1.8, 30 of the
2,420 checks read more than 1 ps optimistic in the closing run of 1.8, all
setup at the functional ``clk`` inputs, at most +1.53 ps at
``fmt_relock_req`` at FF (the layout of 1.6 read 0). With the margins
``make rdc-lowpower-model-check`` finds no check over.

Power. One instance takes 71.5 mW at TT on the workload, against 131.4 mW
for 1.2, so two instances take 143.0 mW against 262.8 mW. Of the 71.5 mW,
54.6 mW is in the macros (114.1 in 1.2), 4.8 mW in the clock network (5.2)
and 2.73 mW is leakage (2.73). The saving is in the macro clock pins, which
draw 14.9 mW against 74.3 mW. These figures are estimates: they rest on the
kit's abstract SRAM views, which charge a full clock-pin energy on every
edge, idle or not. An SRAM that gates its own clock inside would show a
smaller saving, and the top should budget with the SRAM's own figures where
they exist. The block's static drop is 1.22% on ``VDD`` and 1.02% on
``VSS`` (estimate), which leaves the channel top 1.78% and 1.98% of the 3%
per rail, against 0.81% and 1.01% beside 1.2. The supply straps are those
of 1.2, and a top whose grid was sized for two 1.2 instances has room for
two of these.

Area and utilization. The macros take 6,976 um2 and the cells 8,635 um2,
as in 1.2, so the core is 59.5% full.

Hand-off views
--------------

``make handoff`` writes the views of release 1.0 from its routed database
into ``build/rdc/handoff/``, ``make eco-handoff`` those of release 1.1
into ``build/eco/layout/handoff/``, ``make eco12-handoff`` those of
release 1.2 into ``build/eco12/layout/handoff/``, ``make eco18-handoff``
those of release 1.8 into ``build/eco18/layout/handoff/`` and
``make rdc1200-handoff`` those of the 1.2 GHz grade into
``build/rdc1200/handoff/``, ``make rdc-compact-handoff`` those of the
compact derivative into ``build/rdc-compact/handoff/`` and ``make
rdc-parity-handoff`` those of the parity derivative into
``build/rdc-parity/handoff/``. The abstract LEF, the pin order and the Liberty
models are also committed, those of 1.0 in ``views/`` (``make views``),
those of 1.1 in ``views/1.1/`` (``make eco-views``), those of 1.2 in
``views/1.2/`` (``make eco12-views``), those of 1.8 in ``views/1.8/``
(``make eco18-views``), those of the grade in
``views/rdc1200/`` (``make rdc1200-views``) and those of the derivatives in
``views/rdc-compact/`` (``make rdc-compact-views``) and
``views/rdc-parity/`` (``make rdc-parity-views``), and each sign-off
configuration holds them equal to the ones rebuilt from its final layout.
The 1.2, 1.8, rdc1200, rdc-compact and rdc-parity models are written as
those of 1.1 (Timing models of 1.1 below), and ``make eco12-model-check``,
``make eco18-model-check``, ``make rdc1200-model-check``, ``make
rdc-compact-model-check`` and ``make rdc-parity-model-check`` compare them
with their flat blocks. The step is redone only when the
database, its script, the flow settings or the constraints change. The
views describe the block in R0.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - view
     - file
     - content
   * - GDS
     - ``rdc.gds``
     - the merged layout, a copy of the flow's GDS. The SRAM cells are empty,
       because the kit's memory views have no layout.
   * - LEF
     - ``rdc.lef``
     - abstract of 203.472 x 137.160 um with the 333 signal pins on M4 and M5
       and ``VDD`` and ``VSS`` on M9. Every layer from M1 to M9 is blocked
       over the whole outline.
   * - netlist
     - ``rdc.v``, ``rdc_pg.v``
     - routed Verilog with scan flops, chains and clock gates. ``rdc.v`` has
       no supply pins and leaves out the fillers and taps, which have no
       timing view. ``rdc_pg.v`` connects ``VDD`` and ``VSS`` and keeps every
       cell, for LVS at the channel top.
   * - SPEF
     - ``rdc_slow.spef``, ``rdc_fast.spef``
     - parasitics with coupling capacitance, extracted with the kit's rules
       (1.0: the router's extraction; 1.1: a copy of the sign-off's). These
       rules hold a single process corner, so the two files carry the same
       values.
   * - Liberty
     - ``rdc_slow.lib``, ``rdc_fast.lib``; in 1.1 also
       ``rdc_shift_slow.lib``, ``rdc_shift_fast.lib``
     - one cell ``rdc`` at SS (0.63 V, 100 C) and at FF (0.77 V, 0 C), with
       setup and hold at the inputs, clock-to-output at the outputs, the
       clock insertion of ``clk`` and ``pclk``, and their minimum period and
       pulse width; the shift models for scan shift
   * - SDC
     - ``rdc_func.sdc``, ``rdc_shift.sdc``
     - the functional and scan-shift constraints, written out flat
   * - pin order
     - ``rdc_pins.txt``
     - every signal pin and M9 supply strap with its edge, its position in
       order along the edge, layer, coordinates and width
       (``scripts/pin_order.py``)
   * - scan order
     - ``rdc_scan.txt``
     - every chain's flops in order from ``scan_in``, with their clock
       (``scripts/scan_order.py`` on the routed netlist)

Each timing model is written in a session that has only its own corner
loaded, because with both corners loaded the fast model takes the slow
clock-to-output. The models are timed from the constraints without the input
driving cell, since the driver would otherwise be counted into every input
arc. The channel top applies its own drivers and clock uncertainty to the
model.

Timing models of 1.1. ``rdc_slow.lib`` and ``rdc_fast.lib`` describe
functional mode and ``rdc_shift_slow.lib`` and ``rdc_shift_fast.lib`` scan
shift. Each is written from the sign-off's own extraction of its corner, and
the reset pins carry the arcs of a second model written with ideal clocks,
because the writer takes the clock insertion off arcs that are bounded
without clock latency. A timing run of the channel top applies the following
to the model instance:

* a ``BUFx4_ASAP7_75t_R`` or stronger driver and no more than 5 fF of load
  on every pin, with the clocks and uncertainty of the block's constraints;
* ``set_timing_derate -early 0.95 -late 1.05 -cell_delay`` on the instance,
  because the clock-to-output arcs carry no on-chip variation (the check arcs
  already hold it);
* the neighbours' interface registers clocked at the block's reference
  arrival (table below), where the port budgets start;
* ``set_max_delay 1000 -ignore_clock_latency`` on ``rst_n`` and ``presetn``
  in functional mode, with no hold check (both are held high in shift);
* a margin of 3 ps of hold on every path into and out of the model in
  functional mode, and of 2 ps of setup and 8 ps of hold in shift.

.. list-table:: Reference arrival of the port budgets, in ps
   :header-rows: 1

   * - corner
     - ``clk`` early
     - ``clk`` late
     - ``pclk`` early
     - ``pclk`` late
   * - SS
     - 200.7
     - 240.2
     - 71.9
     - 85.5
   * - FF
     - 121.2
     - 139.7
     - 44.0
     - 51.2

The margins are there because a Liberty pin is one capacitance. The top's
driver then sees the model's pin where the flat block has a port wire behind
it, and the flat driver delay comes out longer: 18.9 ps into ``clk`` at SS
against 16.5 ps into the model, and up to 7 ps more on the long scan input
wires. With these settings ``make eco-model-check`` finds no port of the 1.1
models more than 1 ps better than the flat block with the sign-off's
parasitics, in either mode at SS and FF (``runs/timing-model-1.1.rst``).
The models read the loop state input hold up to 20 ps and the equalizer input
setup up to 6 ps worse than the flat block, which costs margin but hides no
miss.

Timing models of 1.0. These describe functional mode only and were written
from the router's own extraction. They need the same instance derate, and
even so read the output checks up to 6.5 ps better than the flat block at SS
and the ``eq_sample`` input hold up to 2.5 ps better at FF
(``runs/timing-model.rst``). Their reset arcs lack the clock insertion and
read ``rst_n`` up to 192 ps optimistic, and their scan ports carry no arcs. A
top that still uses them must not spend the last 7 ps of output margin or the
last 3 ps of equalizer hold margin, and must time the resets from the flat
block. The 1.1 models replace them.

In the functional models the scan ports carry no arcs, because ``scan_en``,
``scan_mode`` and ``scan_in`` are held low there, and the reset pins have a
setup check without a hold check. The crossing bounds
inside the block are not carried into the models, which changes no port arc.

The written SDC names a register clock pin as the reference of every port
budget (the register nearest the mean clock arrival at SS). The files
therefore need no script of ours to be read, but they hold only for this
layout.

Every view was read back in OpenROAD or OpenSTA: the LEF as a block, both
Liberty models linked into a top-level netlist, and the netlist with the SDC
and SPEF in flat timing. Note that ``report_lib_cell`` in OpenSTA stops with
a crash at the clock insertion arcs of the models, while linking and timing
with them work.

Measured figures
----------------

Unless a row names another source, every figure comes from the closing
sign-off run of release 1.0, made from a clean checkout of commit
``6aa861d`` (``runs/closing-run.rst``, recorded in ``runs/signoff.csv``).
The figures of the 1.2 GHz grade and of the three derivatives are not
repeated here (see their sections above).
The closing run of release 1.1, from a clean checkout of ``0b94cc9``
(``runs/closing-run-1.1.rst``), repeated every 1.0 figure and measured the
ECO layout; where 1.1 differs, the 1.1 figure follows the 1.0 one. Figures
that rest on the kit's typical-only SRAM views are estimates.

Release 1.2 changes the 1.1 layout in metal alone, and release 1.8 the 1.2
layout. The sign-off of
1.8 in the closing run of 1.8 (``runs/closing-run-1.8.rst``) reads +46.7 ps
of setup at SS in functional mode and +186.7 ps in shift, +14.6 ps of hold
at FF and +39.3 ps at SS, and 131.4 mW at TT on the workload (114.1 mW in
the macros, 5.2 mW in the clock network, 2.73 mW of leakage). These are the
figures of 1.2, and so are the static drop (2.19% on ``VDD``, 1.99% on
``VSS``), the clock (skew 33.2 ps and latest arrival 261.8 ps at SS, the
``clk`` port registers within 8.0 ps of the mean) and the scan chains
(chain 10 with 601 flops, 9,032 flops in all, the longest loading in
6.01 us).

Power is taken at the typical corner (TT, 0.7 V, 25 C) in functional mode,
with the activity of the testbench's workload run (21,135 cycles of
``clk`` at 941 ps with 20 recoveries, from a simulation without cell delays,
so glitches are left out). Each macro is priced at its Liberty power for that
activity plus the specification's figure at full access rate (2 mW a bank,
1 mW a 1R1W macro). The IR drop is static, at the same power.

.. list-table:: Power and IR drop, one instance
   :header-rows: 1
   :widths: 55 45

   * - figure
     - value
   * - total power (estimate)
     - 131.4 mW
   * - macros (estimate)
     - 114.1 mW
   * - standard cells
     - 17.3 mW, of which the clock network takes 5.2 mW
   * - leakage, included above
     - 2.7 mW, almost all in the macro views
   * - supply current at 0.7 V (estimate)
     - 188 mA (375 mA for two instances)
   * - block's drop on ``VDD`` (estimate)
     - 2.19% (15.3 mV), worst at the snapshot memory
   * - block's drop on ``VSS`` (estimate)
     - 1.99% (13.9 mV), at the same place
   * - share left to the channel top on ``VDD``, 3% less the block's drop
     - 0.81% (5.7 mV) at each instance
   * - share left to the channel top on ``VSS``
     - 1.01% (7.1 mV) at each instance

.. list-table:: Clock arrival and timing
   :header-rows: 1
   :widths: 55 45

   * - figure
     - value
   * - mean ``clk`` arrival at the registers, SS / TT / FF
     - 220.4 / 162.3 / 130.4 ps
   * - mean ``pclk`` arrival at the registers, SS / TT / FF
     - 78.7 / 58.4 / 47.6 ps
   * - ``clk`` port registers, farthest from the mean (limit 47 ps)
     - 7.9 ps functional, 7.9 ps shift
   * - ``pclk`` port registers, farthest from the mean
     - 1.7 ps
   * - ``clk`` clock tree path in the SS model, minimum and maximum at
       the smallest input slew of its table (written by ``make handoff``
       from the same database, ``views/rdc_slow.lib``)
     - 180 and 222 ps
   * - ``clk`` skew and latest arrival at SS, macros included (our clock
       report, ``make check-clock`` in the same run; targets 40 and
       350 ps)
     - 33.1 and 261.7 ps (1.1: 33.2 and 261.8 ps)
   * - setup slack at SS
     - +47.7 ps functional, +277.0 ps shift (1.1: +46.4 ps and
       +187.2 ps)
   * - least hold slack (FF, inside relock on a scan path)
     - +14.6 ps (1.1: the same)

.. list-table:: Scan chains (stitch log, and traced on the routed netlist)
   :header-rows: 1
   :widths: 30 20 20 30

   * - chains
     - clock
     - flops each
     - ``scan_out`` against ``scan_in``
   * - 0 to 13 (1.1: 0 to 9 and 11 to 13)
     - ``clk``
     - 597
     - inverted
   * - 10 in 1.1
     - ``clk``
     - 600
     - true
   * - 14
     - ``clk``
     - 590
     - true
   * - 15
     - ``pclk``
     - 80
     - true

The chains hold 9,028 scan flops in all (9,031 in 1.1), and the longest
loads in 5.97 us at 100 MHz (6.00 us in 1.1).
