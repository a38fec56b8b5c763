Villach-RDC specification
=========================

Villach-RDC is the defect-recovery and replay unit of one shingled-drive read
channel. It buffers the equalized sample stream, marks erasures, and on a
media defect replays the buffered samples through a phase interpolator while a
predictor coasts the timing loop. A trellis over seven slip hypotheses then
picks the bit slip from the pattern field that follows the gap, a three-point
fit refines the fractional phase, and the restored loop state goes back to
timing recovery.

The block is one flat level in ASAP7 with about 50,000 standard cells and 21
SRAM macros, clocked at 1.0625 GHz (941 ps), or at 1.2 GHz (833 ps) in the
speed grade ``rdc1200``. The compact derivative ``rdc-compact`` runs at
941 ps in a smaller die. The drive SoC carries one instance per actuator,
so the block is hardened once and placed twice on dual-actuator parts.

Everything seen at the ports and registers, with the exact arithmetic, is in
the Villach-RDC interface specification.

This is version 1.8 of the block. Version 1.0 is the release first handed
to chip integration; 1.1 adds a sticky record of failed recoveries as a
functional ECO on the routed 1.0 layout (see Changes in release 1.1), and 1.2
adds a sticky record of aborted recoveries as a change in metal alone on the
1.1 layout, so that the base-layer masks of 1.1 serve again (see Changes in
release 1.2). Version 1.3 adds the 1.2 GHz grade, a new layout of the 1.2
RTL in the same outline and with the same pins (see Changes in release
1.3). Version 1.4 adds the compact derivative, a new layout of the 1.2 RTL
at 941 ps in a die of 22,870 um2 with the pins of 1.2 on the same edges in
the same order (see Release 1.4). Version 1.5 adds the parity derivative
``rdc-parity``, the 1.2 function with parity bits in its bank words, in the
outline and with the pins of 1.2 (see Release 1.5). Version 1.6 adds the
power-recovered derivative ``rdc-lowpower``, the 1.2 function with its SRAM
clock pins gated by access (see Release 1.6). Version 1.7 changes no
function or layout. It corrects the plan's unit sizes (see Units and
data flow), and the interface specification states the properties of the
crossbar, ingest and the replay that the drain's proof uses (Drain
assumptions used by proofs). Version 1.8 limits the relock unit's late
fail to a recovery that has passed its check, so that a request with no
open defect ends as an early fail. It is a change in metal alone on the 1.2
layout (``rdc-eco-1.8``), and the 1.2 GHz grade and the three derivatives
are laid out again from the 1.8 RTL. With it the interface specification
states more of the reset outcomes of an APB transfer and of the timing of
the monitor, the snapshots, the result and register writes. The RTL of 1.0
is frozen, and the outline is fixed from the synthesized area (see Floorplan). After the freeze an RTL change needs a reason from a report, a
review or a failing test. Figures that rest on
the kit's typical-only SRAM views are marked as estimates.

Units and data flow
-------------------

Samples enter on the west edge, are written into the buffer, and leave on the
east edge through the drain. A recovery reads the same buffer through two more
lanes, and its result leaves on the south and north edges.

.. list-table::
   :header-rows: 1
   :widths: 14 42 11 11 11 11

   * - unit
     - function
     - first estimate
     - plan
     - synthesized
     - 1.2 layout
   * - ``ingest``
     - takes four samples a cycle, marks erasures from ``eq_ta`` and the
       amplitude detector, writes words and their flags, keeps the write and
       committed pointers, tracks defects and requests, writes a loop
       snapshot every 256 samples
     - 3,500
     - 2,077
     - 2,077
     - 2,765
   * - ``xbar``
     - one write lane and three read lanes to 16 banks, central request
       station, bank and cluster stations, posted-write slots
     - 9,000
     - 9,000
     - 7,770
     - 11,345
   * - ``predictor``
     - finds the snapshot for a recovery and provides the phase terms of the
       prediction
     - 3,000
     - 3,000
     - 2,597
     - 2,784
   * - ``replay``
     - replay window, W-wide 4-tap phase interpolator and gain stage
       (W x 4 coefficient multipliers and W gain multipliers)
     - 17,000
     - 17,000
     - 14,780
     - 16,230
   * - ``relock``
     - pattern FIFO, branch metrics for slips -3 to +3, one-cycle ACS,
       correlations at offsets -6 to +4, three-point fit, acceptance checks,
       loop-state restore
     - 13,000
     - 20,349
     - 20,349
     - 21,722
   * - ``drain``
     - reads the buffer in order, attaches erasure flags, valid/ready output,
       overrun skip and count, monitor modes
     - 2,000
     - 1,404
     - 1,404
     - 1,680
   * - ``regs``, ``apb_bridge``
     - registers in the ``clk`` domain, APB bridge in the ``pclk`` domain
     - 3,500
     - 888
     - 888
     - 1,227
   * - other
     - clock gates, reset synchronizers, memory wrappers, scan output gates
     - not planned
     - not planned
     - 77
     - 208
   * - whole block
     -
     - 51,000
     - 53,718
     - 49,942
     - 57,961

The first estimates were made for W = 8 before the RTL was written, and add
up to 51,000 cells. Four units came out of the first synthesis more than a
quarter away from them: ingest 41% under, relock 57% over, the drain 30%
under, and the registers with the bridge 75% under. Their plan is now the
synthesized count, and the first estimate stays beside it. We take the
count of synthesis rather than that of the layout, because the estimates
priced synthesized logic, as the sign-off's ``cells`` ceiling does, and the
layout adds scan, the clock tree and repair, which no estimate included.
The crossbar, the predictor and the replay are 13% to 14% under their
estimates and keep them. The plan now adds up to 53,718 cells with the
replay at W = 8, and the block synthesized at W = 7 has 49,942.

The synthesized counts are the standard cells of the netlist that the whole
sign-off run of commit ``539febf`` took (synthesis at W = 7, before the scan
swap), with buffers and ties included and the 21 macros left out. Each gate
is counted in the unit that reads its output, as in the per-unit report of
the synthesis step. The netlist of the frozen 1.0 RTL is not the same one.
It has 50,131 cells, 189 more, because the RTL gained the late pattern rule
and the snapshot rule after a recovery and lost the dead gap check after
that commit. The largest change is in the replay (+321), whose RTL did not
change, so synthesis alone moves a unit by a few hundred cells. The column
was counted while ties in the unit vote still went by set order. Counted
again with ties in name order, the same netlist gives the same total and
moves no unit by more than 29 cells (relock 20,378). ``scripts/unit_sizes.py``
makes these counts and the layout column.

The layout column counts the routed netlist of release 1.2 (the 1.0 layout
with the changes of 1.1 and 1.2) by the same rule. Fill and tap cells
(318,299), the 96 spare cells and the macros are left out. Every other cell
counts in the unit whose cells it drives, so a buffer counts with the logic
that it serves. The scan swap replaced every flop but the four of the reset
synchronizers with a scan flop in place, which adds no cell. Against the
50,131 cells of the 1.0 synthesis, the layout has 7,830 more:

.. list-table::
   :header-rows: 1

   * - cells added in the layout
     - count
     - largest shares
   * - timing repair buffers
     - 4,231
     - ``xbar`` 1,424, ``replay`` 1,152, ``relock`` 1,085
   * - hold buffers
     - 2,816
     - ``xbar`` 1,945, ``ingest`` 348
   * - clock tree buffers
     - 689
     - ``xbar`` 226, ``relock`` 187
   * - port buffers
     - 315
     - ``ingest`` 103, ``relock`` 76, ``regs`` 73
   * - cells of the 1.1 and 1.2 changes
     - 76
     - ``regs``
   * - gates of synthesis removed, net of the 938 that repair remapped
     - -297
     -

Relock is 7,349 cells over its first estimate. The estimate left out the
arithmetic that does not shrink with W: the fit with its divider, the restore
with its divider and its 20 x 26 multiplier, and the seven 20-bit ACS
metrics, 9,518 cells together. The branch metrics and the correlations, which
do scale with W, take 7,587. Inside relock the parts are counted by the same
vote, with registers in the part that their instance name gives and gates
in the part of the cells that read them:

.. list-table::
   :header-rows: 1

   * - part of ``relock``
     - synthesized
     - 1.2 layout
   * - trellis: branch metrics for slips -3 to +3
     - 4,359
     - 4,793
   * - trellis: one-cycle ACS
     - 2,724
     - 2,783
   * - correlations at offsets -6 to +4
     - 3,228
     - 3,344
   * - three-point fit with its divider (divider alone)
     - 3,141 (849)
     - 3,287 (910)
   * - restore divider
     - 838
     - 859
   * - rest of the restore, with the 20 x 26 multiplier
     - 2,815
     - 2,951
   * - pattern FIFO
     - 566
     - 664
   * - acceptance checks and decision
     - 1,010
     - 1,008
   * - control, held settings and the loop-state output
     - 1,697
     - 2,033
   * - ``relock``
     - 20,378
     - 21,722

The three units under their estimates are mostly registers:

* Ingest has 608 flops and 1,469 gates. The snapshot word with its clean and
  written vectors takes 192 of the flops, and the amplitude detector 89.
* The drain has 388 flops and 1,016 gates. Its output queue of eight 36-bit
  entries takes 288 of the flops.
* The registers and the APB bridge have 240 flops (160 and 80) and 648 gates.

W is ``REPLAY_WIDTH``, planned at 8 and allowed from 6 to 8. It is set after
the first synthesis to bring the logic nearest 50,000 cells, and every size
below that depends on it is given as a function of W.

Sample buffer
-------------

The buffer holds 16,384 samples as 4,096 words of four samples in 16
single-port banks of 256 x 32 bits. Word address bits [3:0] select the bank
and bits [11:4] the row, so a sequential stream visits the banks in rotation
and each bank sees one write every 16 cycles. A sample address is 14 bits.

Each word's four erasure flags are kept in two copies of the erasure map, one
read by the replay and relock and one read by the drain. A copy is two
128 x 64 macros, selected by word bit 4. A map row holds the flags of 16
consecutive words (row = word bits [11:5], flag i of a word at bit
4 x word[3:0] + i). The replay reads two macros in a cycle because its two
words can straddle a 16-word group.

Ingest writes every word's four flags into both copies at once, through the
macro's write mask, in the cycle in which it presents the word's bank write.
A map row is therefore complete for every committed word, the end of a stream
needs no partial-word flush, and no lane ever reads the flags of a group that
is still being assembled.

Crossbar and read latency
-------------------------

A read is granted in the cycle its lane presents it and then runs a fixed
pipeline to the lane register. The register count is the same for every bank
and lane, so the latency does not depend on the distance to the bank.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - cycle
     - stage
     - placed
   * - t
     - request presented and granted
     - lane logic
   * - t+1
     - central request station
     - hub, centre of the block
   * - t+2
     - bank input station, drives the SRAM pins
     - cluster channel beside the bank
   * - t+3
     - SRAM access
     - bank
   * - t+4
     - bank output station
     - cluster channel beside the bank
   * - t+5
     - cluster return station
     - cluster channel, hub side
   * - t+6
     - lane register
     - hub

The read latency is therefore 6 cycles. One spare stage can be added if the
floorplan needs it and still meets the 7-cycle limit, but it must then be added
for every bank.

Every request that is presented is granted, for these reasons:

* Replay lanes A and B always read adjacent words, so they never meet.
* The replay's banks for a cycle are known one cycle ahead. The drain presents
  a request only on a bank that neither replay lane reads in that cycle and
  that holds no pending write.

Writes reach their bank's input station two cycles after ingest presents them.
A write that meets a read there waits in the bank's one-entry slot and commits
in the first later cycle with no read of that bank. Because the drain never
presents on a bank with a pending write, a slot write waits at most as long as
the replay keeps the bank busy, and the bank's next write comes 16 cycles
later, so one entry is enough. The committed pointer stays below every word
that is still in a slot, and lanes read only below the committed pointer, so
no read can return a word older than its last write.

For a write presented in cycle t with no conflict, the committed pointer
passes the word from cycle t+3 on. When ingest pauses, the pointer catches up
with the write pointer, so the tail of a stream drains and can be replayed.

Drain
-----

The drain reads the buffer in word order at up to one word a cycle, attaches
the word's flags from its own map copy and holds its output until
``dr_ready``. With the drain caught up, a word taken on ``eq_sample`` in cycle
T is on ``dr_sample`` in cycle T+13 (3 cycles of ingest, 2 of the write path,
1 to commit, 6 of read latency and 1 of output register).

While a replay runs, the drain loses at most 2 cycles in 16 to the replay
lanes. Because ingest also delivers one word a cycle, the drain can only make
up this lag while ``eq_valid`` is low. A replay of the longest gap at W = 8
leaves it at most about 130 words behind, against the 4,080 words at which an
overrun starts. When a write would overtake an unread word, the drain pointer
is pushed ahead, the word is counted in ``DROP_COUNT`` and ``STATUS.OVERRUN``
is set, so the drained stream has one gap of known size and no repeated word.

In the monitor modes the drain output shows replay lane A, lane B or the
replay beats instead of the stream. These modes exist so that the testbench
can measure the replay lanes' read latency at the ports, since it cannot look
inside the design.

Replay, predictor and relock
----------------------------

A recovery runs in this order:

#. The first erased sample opens a defect at index g0. The defect is dropped if
   no ``fmt_relock_req`` comes within 8,192 samples.
#. ``fmt_relock_req`` starts the recovery. The pattern field starts at sample 0
   of the word taken with the request, whatever the erasures around it do.
   The formatter knows where its field is, whereas the end of the erasures
   moves with the amplitude detector's window.
#. A request with no open defect or no clean snapshot fails at once, with
   ``fmt_fail`` and no loop state. The gap cannot exceed 8,192 samples,
   because a request on the word that drops the defect still starts the
   recovery.
#. The predictor reads the newest clean snapshot taken at or before g0, while
   the pattern FIFO fills from ``fmt_pattern``.
#. The replay starts when the whole pattern field is in the FIFO and ingest
   has taken the field's samples and 16 more. Its first lane requests come 8
   cycles after the later of these two events (T_s in the interface
   specification), by which time those samples are committed. Nothing is
   then left to wait for, so the field beats never pause.
#. The wait for the pattern is bounded in words taken. If the last pattern
   byte comes after the cycle in which ingest takes the word s0/4 + 4,032,
   the recovery fails late instead, with ``fmt_fail``, no loop state and
   ``LAST_RESULT.LATE`` set. Ingest would otherwise overwrite the words that
   the replay still has to read.
#. The replay produces one beat a cycle, first the gap beats from s0 (g0
   rounded down to a word) and then 16 field beats from the field start.
#. Relock runs the trellis and the correlations on the field beats only,
   decides, fits the fraction, checks acceptance and restores the loop state.

Prediction. The phase is coasted as a function of sample index,
phi(n) = phi_snap + f (n - n_snap), from the snapshot. One phase per beat
drives all W outputs. Within a beat the phase error grows to (W - 1) f, which
is 0.014 sample at W = 8 and 2,000 ppm, under the 1/64-sample phase step.

Interpolation. The phase is quantized to 64 steps. A fixed table of 64 x 4
cubic Lagrange coefficients feeds W x 4 multipliers, followed by a 4-tap sum
and the gain multiplier. The 8 x 9 products and their sum take more than one
cycle and are registered. The phase select is replicated in registers, so that
no copy drives more than about eight multipliers.

Replay window. The two replay lanes bring 8 samples a cycle. At W = 8 this is
exactly what a beat consumes at zero frequency offset, so the extra samples
that phase wraps need at +2,000 ppm must come from a lead built up before the
first beat. Over the longest recovery (8,192 gap samples and 128 field
samples) the phase drifts by 16.6 samples. The replay therefore keeps to
these rules:

* The four prefetched pairs (32 samples) have landed before the first beat,
  which comes 15 cycles after T_s. This leaves a lead of at least
  32 - (W + 3) - 3 = 18 samples at W = 8.
* After the prefetch the lanes request a pair in every cycle in which the
  window has room for it when it lands, and the window holds the lead plus
  the six cycles of reads in flight.

At W = 7 and W = 6 the lanes have 1 and 2 samples a cycle to spare.

Trellis and fit. Expected samples come from the pattern bits and a
programmable 3-tap target. Erased samples add nothing to a metric. The ACS over
seven slip states (stay, or step one slip at a programmable penalty) is a
one-cycle loop with 20-bit modulo metrics, and the decision is the state with
the smallest metric at the end of the field. For the fraction the replayed
samples are correlated with the +/-1 pattern bits at offsets -6 to +4, which
needs only adds and subtracts. The target's taps are applied to the three sums
around the decision after the last beat. The peak position is refined by a
parabolic fit through the three points, as in "Architecture SoC-FPGA pour la
mesure temps réel par traitement d'image", section 1.2.3, on locating the
correlation peak. A sequential divider computes it.

Acceptance. A decision is accepted only with a programmable minimum of
unerased field samples, a best metric that beats the second by a programmable
margin, and a strict correlation peak. The fraction is clamped to +/-1/2
sample. Otherwise the recovery ends in ``fmt_fail`` and the predicted state is
returned with no slip.

Sign convention. Slip s means that replayed field sample m carries pattern bit
m + s. The restored phase subtracts the measured offset (s plus the fraction),
so that timing recovery samples earlier by that amount.

Restore. The measured offset at the field centre n_c corrects the frequency.
The correction is the offset divided by the distance from the snapshot to n_c,
and the phase at n_out is extrapolated from n_c with the corrected frequency.
Without the correction, a 500 ppm error in the snapshot's frequency would
leave timing recovery with the same error after the restore. The reciprocal of
that distance is computed by a second sequential divider while the replay
runs.

Snapshots
---------

Ingest writes the loop state every 256 samples into a 64-entry memory, so the
entries cover the last 16,384 samples, the same span as the buffer. A snapshot
is clean only when all of these hold:

* no sample of its 256-sample window was erased,
* no defect was open while its window was taken,
* its window began after the end of the last recovery,
* it was written since the last core reset.

The third rule keeps out states that timing recovery held while it was
coasting or re-acquiring after a restore, and states from before the last
restore, which its slip and phase correction replaced. It is judged when a
snapshot is used: ingest clears every clean flag at the end of each
recovery, so after a recovery the search finds nothing until the second
snapshot after its end. Snapshots taken during an open gap
are never clean, so the search cannot pick an entry that a later snapshot has
overwritten.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 32 22 8 14 24

   * - instance
     - macro
     - count
     - size (um)
     - use
   * - ``u_xbar/u_bank[0..15]``
     - ``fakeram7_256x32``, single port
     - 16
     - 8.36 x 42.0
     - sample buffer
   * - ``g_emap[0..1]/u_emap_replay``
     - ``fakeregfile_128x64``, 1R1W
     - 2
     - 8.36 x 33.6
     - erasure map, replay copy
   * - ``g_emap[0..1]/u_emap_drain``
     - ``fakeregfile_128x64``, 1R1W
     - 2
     - 8.36 x 33.6
     - erasure map, drain copy
   * - ``u_snapshot``
     - ``fakeregfile_64x64``, 1R1W
     - 1
     - 8.36 x 28.0
     - 64 loop snapshots of 60 bits and a clean flag

The macro area is 16 x 351.1 + 4 x 280.9 + 234.1 = 6,976 um2. Every macro sits
behind a wrapper (``rdc_sram_sp``, ``rdc_sram_1r1w``) whose macro instance is
``u_macro``, and the project's own
simulation models stand in for the kit's. A 1R1W read of a row that is being
written in the same cycle returns the old row. Lanes read only flags of
committed words, which were written at least one cycle earlier.

Clocks, resets and test
-----------------------

``clk`` is the channel's sample clock. The block comes in two speed grades,
which differ in its period and in the port budgets that follow from it:

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - grade
     - ``clk`` period
     - samples
     - limits
   * - ``rdc``
     - 941 ps (1.0625 GHz)
     - 4.25 GS/s
     - ``signoff/rdc.limits.toml``
   * - ``rdc1200``
     - 833 ps (1.2 GHz)
     - 4.8 GS/s
     - ``signoff/rdc1200.limits.toml``

``pclk`` is the APB clock at 5 ns and is asynchronous to ``clk``. In scan
shift both run at 10 ns in either grade.

Crossings. The APB bridge passes each access to the core with a four-phase
request and acknowledge through two-flop synchronizers. Address, direction and
write data stay stable while the request is high, and read data and the error
flag stay stable while the acknowledge is high. The core's synchronized reset
and the interrupt are synchronized into ``pclk``. These are the only crossings.

Resets. Each domain has a reset synchronizer (asynchronous assert, synchronous
release, two stages) behind a wrapper. These are the only flops with an
asynchronous reset. Every other flop resets synchronously or has no reset. The
behaviour of each reset alone is given in the interface specification. In
short, a core reset leaves the APB side running and ends every APB access with
``apb_pslverr``, and an APB reset leaves the core running with its
configuration. Neither can leave the handshake able to complete a stale
access.

Clock gates. Four ICG cells behind the ``rdc_clock_gate`` wrapper stop
``replay``, ``predictor`` and ``relock`` outside a recovery and the drain when
it has nothing to do. Their test enable is ``scan_en``. Each enable is forced
on while the core's synchronized reset is asserted, so that the gated
registers see clock edges and their synchronous resets act.

Scan. Every flop but the reset synchronizers' is a scan flop, swapped in after
the floorplan and stitched by location after the first global placement.

* 16 chains. Chains 0 to 14 are on ``clk`` and chain 15 is on ``pclk``.
* At most 800 flops a chain, so the ``clk`` chains hold at most 12,000 flops.
* No chain ends on a synchronizer's first stage.
* ``scan_mode`` bypasses the reset synchronizers, and ``scan_en`` gets its own
  buffer tree.

At 100 MHz an 800-flop chain loads in 8 us.

The ``rdc1200`` grade balances its chains over both clocks. Chains 0 to 14
hold 565 ``clk`` flops each, and chain 15 holds 557, first ``clk`` flops and
then the 80 ``pclk`` flops behind the lockup latch ``scan_lockup_15``, so
``scan_in[15]`` is on ``clk`` there (see Changes in release 1.3).

Floorplan
---------

Frozen outline. At RTL freeze the synthesized netlist, with every flop
swapped to a scan flop, holds 7,827 um2 of standard cells, and the macros take
6,976 um2. At the starting utilization of 56% they need
(7,827 + 6,976) / 0.56 = 26,434 um2 of core. At 3:2 that is 199.1 x 132.7 um,
which we round up to whole rows and sites: 492 rows of 0.27 um and 3,688
sites of 0.054 um, a core of 199.152 x 132.840 um (26,455 um2). With a
2.16 um margin on each side the die is 203.472 x 137.160 um (27,908 um2).

Planning outline. Before the freeze the outline was derived from the cell
estimate and the macros at the same utilization:

* The cells take 50,000 x 0.144 = 7,200 um2. The figure of 0.144 um2 is our
  estimate of the mean cell area with scan flops and the clock tree.
* The macros take 6,976 um2.
* The core needs (7,200 + 6,976) / 0.56 = 25,314 um2, which we round to
  195 x 130 um (25,350 um2) at 3:2.

Clusters. The 16 banks form four clusters of four, one in each corner of the
core and flush with its edges, so that every bank lies at about the same
distance from the hub at the centre. Cluster c holds banks 4c to 4c+3. A
cluster is two facing pairs. In each pair one bank is mirrored, so that the
pins of both face a shared channel of 14 um. Rows under 14 um beside a macro
get no taps, which sets that width. The banks of the two pairs stand back to
back with no channel between them. This gives:

* cluster width 2 x (2 x 8.36 + 14) = 61.4 um, cluster height 42.0 um
* column between the clusters 195 - 2 x 61.4 = 72.1 um
* band across the middle 130 - 2 x 42.0 = 46.0 um

The bank and cluster stations and the posted-write slots are placed in the
channels, next to the bank pins. Soft blockages keep other logic out of the
channel mouths, and macros are placed on the placement grid.

Regions. Each unit is kept near its pins and macros. The south slot reaches
8 um into the band, so that relock stays under about 60% before routing.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 34 12 12

   * - region
     - size (um)
     - area (um2)
     - contents
     - cells and macros (um2)
     - est. use
   * - west middle band
     - 61.4 x 46
     - 2,826
     - ``ingest``, ``predictor``, ``u_snapshot``
     - 936 + 234
     - 41%
   * - east middle band
     - 61.4 x 46
     - 2,826
     - ``drain``, the four map macros, replay copies on the hub side
     - 288 + 1,124
     - 50%
   * - south slot
     - 72.1 x 50
     - 3,606
     - ``relock``, beside the loop-state pins
     - 1,872
     - 52%
   * - centre and north slot
     - 72.1 x 80
     - 5,770
     - crossbar hub (about 750 cells), ``replay``, ``regs``,
       ``apb_bridge``
     - 3,060
     - 53%
   * - cluster channels
     - 8 x (14 x 42)
     - 4,704
     - bank and cluster stations, slots (about 8,250 cells), hold buffers
     - 1,188
     - 25%

The regions and the 16 banks (5,618 um2) add up to the core area. The whole
core is at 56.5% with the 51,000-cell estimate. The channels are kept lightly
filled on purpose, because the station registers, the hold buffers at the
macro inputs and the return buses all meet there.

As built, the channels between facing banks are 16.2 um (14 um of rows after
the 1.08 um halos), and banks that stand back to back abut exactly. The
erasure maps carry 212 pins at 0.144 um pitch on one edge, with their M4
supply bars just inside it, and the router could not reach them cleanly
where two pin edges faced each other. In the east band, from west to east,
the two replay copies therefore face the hub with their pins to the west,
the two drain copies face the drain pins with their pins to the east, the
middle pair stands back to back, and each outer map faces the back of its
neighbour across a 4.32 um routing gap. A map pin edge keeps 3.24 um free of
cells, M5 is closed 0.2 um either side of it, and each map has M5 and M7
straps of its own (see the run record of the second layout round).

Pins. Each interface sits in the middle of its edge, clear of the clusters:

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 18 18

   * - edge
     - groups
     - pins
     - free span
     - mean pitch
   * - west
     - ``eq_``
     - 34
     - 46 um (band)
     - 1.35 um
   * - east
     - ``dr_``
     - 38
     - 46 um (band)
     - 1.21 um
   * - south
     - ``ls_``
     - 122
     - 72 um (column)
     - 0.59 um
   * - north
     - ``fmt_``, ``apb_``, clocks, resets, ``scan_``
     - 139
     - 72 um (column)
     - 0.52 um

Even the north edge leaves about ten M5 tracks (48 nm pitch) per pin. The
``fmt_`` outputs of relock and its ``fmt_pattern`` input cross the whole
height of the block from the south slot, about 130 um.

Power and clock structure
-------------------------

Power grid. Rails run on M1 and M2. Straps on M5 and M6 also cross the macros'
M4 supply pins. The main mesh is on M8 and M9, and the block's supply pins are
its M9 straps. Signals route on M1 to M7.

IR drop. Static drop is at most 3% per rail at the typical corner, which is
21 mV at 0.7 V. For the analysis each bank draws 2 mW and each 1R1W macro
1 mW at the full access rate:

* The macros draw 16 x 2 mW + 5 x 1 mW = 37 mW, or 53 mA at 0.7 V.
* One bank draws 2.9 mA, so each cluster draws 11.4 mA at a corner of the
  core.
* The logic's share comes from the workload run's activity and is not
  measured yet.

The four clusters are the largest local loads, so the M5 and M6 straps run
across every bank, and the M8 and M9 mesh covers the corners as densely as the
centre.

Clock tree. One ``clk`` tree runs from the north pin to the four quadrants.
The bank clock pins are balanced with their stations' flops, because the
macros need 50 ps of hold. Our targets are at most 40 ps of skew and at most
350 ps of insertion delay at the slow corner, measured at the clock tree
stage. The gated branches start at the four clock gates, which are placed at
the root of each unit's region. ``pclk`` drives only the APB bridge and its
synchronizers in the north slot.

Vt mix. Synthesis maps to RVT and LVT. SLVT is used only where the placed
timing needs it, and stays at most 28% of all cells. The ``rdc1200`` grade
offers SLVT from synthesis on (see Changes in release 1.3).

Budgets
-------

Timing at SS, 0.63 V, 100 C, for the ``rdc`` grade. The budgets of the
``rdc1200`` grade are in Changes in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - figure
   * - clock period
     - 941 ps
   * - setup uncertainty
     - 28 ps, which leaves 913 ps
   * - OCV derate
     - 5% early and late on cells and nets, 10% on the macros
   * - logic between flops
     - about 870 ps after the 5% data derate, flops included, or 12 to 14
       gate levels
   * - SRAM access (estimate)
     - 218 ps in the typical view, 240 ps with the 10% derate
   * - SRAM output stage (estimate)
     - 913 - 240 = 673 ps left for the wire to the bank output station and
       its setup
   * - expected critical paths
     - the ACS loop, the interpolator's phase select and products, the
       station-to-station wires of up to about 130 um

The SRAM access has its own cycle, so a slow-corner access up to about three
times the typical figure would still close. The figure rests on the
typical-only view, and no slow-corner value exists for it.

Port budgets. The specification's limits give the outside delay of each
interface. The budgets count from the mean clock arrival at the port registers
(the SDC uses ``at_mean_arrival``), so the tree's insertion delay is not taken
from them.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 40

   * - interface
     - outside
     - inside
     - note
   * - equalizer in (``eq_``)
     - 376 ps
     - 537 ps
     - ingest in the west band
   * - drain (``dr_``)
     - 423 ps
     - 490 ps
     - drain in the east band
   * - loop state (``ls_``)
     - 470 ps
     - 443 ps
     - ``ls_in_state`` runs to ingest in the west band
   * - formatter (``fmt_``)
     - 518 ps
     - 395 ps
     - relock's ports cross the block
   * - APB (``apb_``)
     - 2.5 ns
     - 2.47 ns
     - on ``pclk``

The inside figure is the period less the outside delay and the setup
uncertainty. Had the insertion delay counted, the ``fmt_`` outputs would have
941 - 518 - 28 - 350 = 45 ps for the register's clock-to-output and 130 um of
wire. The port registers must still lie close to the mean arrival. The
sign-off check allows 5% of the period (47 ps), and our 40 ps skew target
keeps them inside it.

Hold. Hold is checked at SS and FF with 8 ps of uncertainty. The macros need
50 ps (55 ps derated, an estimate from the typical view), so we leave room for
about five hold buffers at every macro input in the channels.

Cells. About 50,000 are planned and reported from the first synthesis. The
sign-off limit ``cells`` is a ceiling at twice that, because synthesis
settings alone move the count by half. W is the means to reach the estimate.

Latency and throughput.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - figure
   * - read latency, request to lane register
     - 6 cycles for every lane and bank (limit 7)
   * - ``eq_sample`` to ``dr_sample``, drain caught up
     - 13 cycles
   * - replay of a 4,096-sample gap, first to last gap beat
     - ceil(4,096 / W) cycles (512 at W = 8, 586 at W = 7, 683 at W = 6)
   * - decision, last gap beat to ``ls_out_valid``
     - at most 64 cycles, at a fixed distance
   * - pattern field
     - 16 beats, ``FIELD_LEN`` = 16 W samples (128, 112 or 96) in 2 W bytes

Decision pipeline. The field is 16 beats at every width, so the budget after
the gap does not depend on W. The 64 cycles after the last gap beat are spent
as follows. The figures are our allocation, and relock's fixed delay is
measured by the testbench.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycles
   * - 16 field beats
     - 16
   * - branch metrics of the last beat
     - 3
   * - last ACS update
     - 1
   * - best and second metric, tie order
     - 2
   * - R(d-1), R(d), R(d+1) with three serial multiplies
     - 5
   * - peak test and fit operands
     - 1
   * - fit division, one quotient bit a cycle
     - 17
   * - sign, clamp and measured offset
     - 1
   * - frequency correction (product with the precomputed reciprocal),
       saturation
     - 2
   * - phase extrapolation to n_out and sum
     - 3
   * - output register, ``ls_out_valid``
     - 1
   * - total
     - 52

This leaves 12 cycles of margin. n_out is sampled 8 cycles before
``ls_out_valid``, early enough for the extrapolation. The reciprocal needs
about 25 quotient bits and starts when the snapshot is known, at least 40
cycles before the first gap beat.

Verification figures
--------------------

The testbench prints these lines, and the specification's goals read them.
Each run that exercises an item prints it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - line
     - meaning
   * - ``FIGURE replay_width W``
     - ``REPLAY_WIDTH`` of the design under test
   * - ``FIGURE replay_cycles N``
     - cycles from the first to the last gap beat of a 4,096-sample gap,
       inclusive
   * - ``FIGURE decision_cycles N``
     - cycles from the last gap beat to ``ls_out_valid``, for recoveries whose
       pattern was complete before the replay started
   * - ``FIGURE read_latency_max N``
     - longest read latency measured in the run, over all lanes and banks
   * - ``FIGURE read_latency_min N``
     - shortest such latency in the run

The goals require ``replay_cycles`` less than one cycle above 4,096 / W, a
decision within 64 cycles, a read latency of at most 7 cycles, and the same
latency on every lane and bank.

Changes after the RTL freeze
----------------------------

* Late pattern (design review, finding F5). A recovery now fails late when
  its last pattern byte is taken after the cycle in which ingest takes the
  word s0/4 + 4,032, and the new ``LAST_RESULT`` bit 5 (``LATE``) marks such
  a fail. Without the limit a pattern that came late let ingest overwrite the
  first gap words, and the replay interpolated the new samples with no flag.
  With it the replay reads no word that has been replaced, including the
  words below s0. The relock unit adds the limit word, a registered compare
  and the result bit, and the register file the ``LATE`` bit, 25 flops in
  all. The rule and its margin are in the interface specification (Late
  pattern).
* Snapshots after a recovery (design review, row V6). Ingest clears every
  clean flag of the snapshot memory at the end of each recovery, so a defect
  soon after a recovery no longer coasts from a loop state that the restore
  replaced. It fails early until the second snapshot after the end. One
  clear term on the 64 clean flags.
* Gap length check removed (design review, row L5). A request on the word
  that drops the defect still starts the recovery with a gap of exactly
  8,192 samples, so the relock unit's compare of the gap against 8,192 could
  never decide an outcome. Its compare and flop are gone.
* Clock tree (flow only, ``runs/clock-skew.rst``). The tree stage removes the
  unit regions before it builds the tree, because they kept the tree's
  buffers and clock gates out of the units' bands. The RTL is unchanged by
  this.

Changes in release 1.1
----------------------

Firmware polls the block between tracks, and a failed recovery, a late fail
above all, was overwritten in ``LAST_RESULT`` by the next recovery (design
review, row L6). Release 1.1 keeps a record:

* ``STATUS.FAILED`` and ``STATUS.LATE``, sticky and cleared by writing 1,
  set in the cycle in which ``LAST_RESULT`` takes a failed or a late result;
* ``CTRL.FAIL_IRQ_EN``, with which either bit raises ``apb_irq`` as
  ``OVERRUN`` does with ``IRQ_EN``;
* ``ID.REV`` = 1, so that software can tell 1.1 from 1.0.

The interface specification gives the cycle of each bit, the same-cycle
cases and what an abort and each reset leave.

The change was made as an ECO, so that the 1.0 layout and its views stay as
they were signed off. The 1.0 sources and scripts are unchanged and rebuild
the 1.0 database. The RTL, testbench and test changes are patches in
``eco/`` that ``make eco-source`` applies to a copy, and ``flow/eco/eco.tcl``
changes the routed 1.0 database:

* The patched RTL is synthesized with the 1.0 script. Its netlist differs
  from the 1.0 netlist in three registers of the register block
  (``bus_rdata[3]``, ``bus_rdata[4]``, ``irq``) and in three new ones
  (``fail_irq_enable``, ``failed``, ``failed_late``), listed in
  ``eco/registers.txt``. An equivalence run between the two netlists found
  exactly these six points.
* ``scripts/eco_import.py`` copies the data cones of these registers from the
  new netlist into the layout, down to registers, ports and named cells of
  the 1.0 layout: 79 cells with the three registers. The 11 cells of the old
  cones that then drive nothing are removed.
* The new cells are placed in free sites near the cells they connect to, with
  every 1.0 cell locked, and only the changed nets are routed again. The new
  registers take the clock leaf and scan enable of the nearest register of
  the block and join scan chain 10 ahead of it.
* 96 spare cells in six sets are placed beside the units whose control logic
  is the most likely to change (integration notes, Release 1.1).

The sign-off configuration ``signoff/rdc_eco.toml`` holds the ECO layout to
the resynthesized 1.1 RTL, the locked limits and a frozen table against the
1.0 layout (pins, pin order, outline and placement, with the 11 removed
cells named), and sets its own bounds on cells added and removed, cells
moved and nets rerouted. The run record is ``runs/eco-1.1.rst``. The hand-off
views of 1.1 are written from the sign-off's extraction and come with shift
models (``runs/timing-model-1.1.rst``).

Changes in release 1.2
----------------------

An abort leaves ``LAST_RESULT``, ``FAILED`` and ``LATE`` as they were, so
firmware could not tell that ``fmt_abort`` had ended a recovery. Release 1.2
adds:

* ``STATUS.ABORTED`` (bit 5), sticky and cleared by writing 1, set in the
  cycle in which ``fmt_busy`` falls after an abort that ends a recovery; it
  raises no interrupt;
* ``ID.REV`` = 2, so ``ID`` reads 0x52444327.

The interface specification gives the phases in which an abort wins, the
same-cycle cases and what each reset leaves (Aborted recoveries). In the RTL
the relock unit already ends a recovery without a result only on an abort,
so the bit is set when ``rec_end`` is high and ``result_valid`` is low.

The change is made in metal alone, so that every cell of the 1.1 layout, its
place and the fill stay as they are. The 1.0 and 1.1 sources, patches and
scripts are unchanged and rebuild both databases. The RTL and test changes
are patches in ``eco/1.2/``, which ``make eco12-source`` applies to a copy of
the 1.1 sources, and ``make eco12-layout`` changes the routed 1.1 database:

* Twelve spare cells of the 1.1 sets carry the change: ten of the register
  block's set and two of the relock set. The new register is the set's spare
  scan flop, on an existing leaf of the ``clk`` tree, with its reset in its
  data logic as in the RTL. It joins a scan chain ahead of its nearest
  register, so the chain count and the scan ports stay as they are.
* Bit 4 of the read data loses the ID term, which a spare inverter with its
  input tied low replaces by a constant 1. Bit 5 gains the ID term and the
  ``ABORTED`` term through two NAND and two NOR gates.
* Only the changed nets are routed, on M2 and M3, in a scratch layout in
  which every other wire is held, and the new wires are spliced into the
  1.1 wiring. No other net moves, and every layer from V3 up is as in 1.1.

The sign-off configuration ``signoff/rdc_eco_1_2.toml`` holds the layout to
the resynthesized 1.2 RTL, the locked limits and a frozen table against the
1.1 layout (ports, pins, pin order, outline, placement and base layers, with
every layer from V3 up unchanged), with no cell added, removed, resized or
moved. The run record is ``runs/eco-1.2.rst``.

Changes in release 1.3
----------------------

Release 1.3 adds the speed grade ``rdc1200`` for a channel whose sample
clock runs at 1.2 GHz (833 ps), 4.8 GS/s at four samples a cycle. The
1.0625 GHz grade of releases 1.0 to 1.2 stays as it is. Timed at 833 ps,
the routed 1.2 layout missed by 60.3 ps over 516 endpoints, all in the
``clk`` domain and all logic depth, with wire under 2% of every failing
path. Synthesis of the 1.2 RTL with SLVT offered met the period on its
estimate (``runs/gap-1200.rst``). The grade is therefore a new
implementation of the unchanged 1.2 RTL.

The limits of the grade are in ``signoff/rdc1200.limits.toml``:

* ``clk`` at 833 ps in functional mode, ``pclk`` at 5 ns and both at 10 ns
  in shift, with 28 ps of setup and 8 ps of hold uncertainty;
* the ``clk`` port budgets at the share of the period that they have at
  941 ps (table below), APB at 2.5 ns and the scan ports at 4.0 ns in shift;
* macro power at the 1.2 GHz access rate, 2.26 mW a bank and 1.13 mW a 1R1W
  macro, which are the figures of Power and clock structure scaled by
  1.2 / 1.0625;
* the static drop, the signal layers, the cell ceiling, the latency and
  throughput goals and the outline of the ``rdc`` grade.

.. list-table:: Port budgets of ``rdc1200``
   :header-rows: 1
   :widths: 30 14 16 40

   * - interface
     - outside
     - inside
     - share of the period
   * - equalizer in (``eq_``)
     - 333 ps
     - 472 ps
     - 40%
   * - drain (``dr_``)
     - 375 ps
     - 430 ps
     - 45%
   * - loop state (``ls_``)
     - 417 ps
     - 388 ps
     - 50%
   * - formatter (``fmt_``)
     - 458 ps
     - 347 ps
     - 55%
   * - APB (``apb_``)
     - 2.5 ns
     - 2.47 ns
     - on ``pclk``

The inside figure is 833 ps less the outside delay and the setup
uncertainty, and the budgets count from the mean clock arrival at the port
registers as in the ``rdc`` grade.

The RTL and the testbench are those of 1.2, with no patch, and the
interface specification holds with the grade's period. The block behaves
as 1.2 cycle for cycle and ``ID`` reads 0x52444327. At 833 ps the testbench
measures a read latency of 6 cycles on all 16 banks and 3 lanes, 586 cycles
for a 4,096-sample gap and 43 cycles to the decision, as in 1.2.

The grade runs the stage scripts of ``flow/stages/``, shared with every
other layout, and its settings are in ``flow/rdc1200/``, with the
constraints in ``constraints/rdc1200/``. The floorplan, macro placement,
unit regions, power grid, clock tree settings, hold margin and routing are
those of 1.0. The flow differs in these points:

* Synthesis runs at high effort with SLVT offered, and every repair after it
  may take SLVT cells. The layout has 15.9% SLVT cells, 13.2% after
  synthesis.
* The clock tree is built of SLVT buffers (``BUFx24`` at the root,
  ``BUFx12`` and ``BUFx16f`` below), and the fill cells include SLVT ones.
* The floorplan places no pins. It reads the shape and layer of every signal
  pin from the 1.2 abstract (``views/1.2/rdc.lef``), so a new netlist cannot
  move them (design review, row G7).
* The scan stage balances 16 chains over both clocks, with the lockup latch
  ``scan_lockup_15`` where chain 15 passes from ``clk`` to ``pclk`` (design
  review, row G6). The functional constraints bound the latch's path to
  ``pclk`` to 1 ns with no hold check, because the latch feeds only the scan
  input of the first ``pclk`` flop, which functional mode never selects.
  Shift mode times it in full.
* Placement puts the 96 spare cells of 1.1, six sets of 16, at the centre of
  each unit's registers inside its region, with their inputs and flop clocks
  tied low. In 1.1 the ECO placed them.

The clock tree targets of Power and clock structure, at most 40 ps of skew
and 350 ps of insertion at SS, hold for the grade unchanged. Our clock
report measures 24.2 ps and 238.9 ps on its layout, against 33.2 ps and
261.8 ps in 1.2, so the specification needs no correction there. The
shorter tree also lowers the derate that the input ports pay (design review,
row G5).

The sign-off configuration ``signoff/rdc1200.toml`` holds the layout to the
1.2 RTL, the grade's limits and a frozen table against the 1.2 layout
(ports, pins, pin order and outline), and holds the committed views in
``views/rdc1200/`` equal to those rebuilt from the layout. The closing run
of release 1.3 (``runs/closing-run-1.3.rst``) ended with SIGNOFF PASS for
it, with +44.6 ps of setup at SS and +10.5 ps of hold at FF.
The run record is ``runs/layout-rdc1200.rst``, and the design review's rows
G1 to G7 give the grade's risks.

Release 1.4: the compact derivative ``rdc-compact``
----------------------------------------------------

``rdc-compact`` is the 1.2 RTL with no change at 941 ps, in a die of
184.14 x 124.20 um (22,870 um2, 82% of the 1.0625 GHz die), with every port
and the edge and order of every pin of 1.2. Its limits are those of ``rdc``
with a die of at most 23,722.0 um2 (``signoff/rdc-compact.limits.toml``).
The interface specification holds unchanged, ``ID`` included.

The outline is set by the macros. At 70% and 3:2 the band between the two
bank rows would be 31.44 um, lower than an erasure map, so the core is 444
rows (119.88 um) high and 3:2 wide at 65%. The macros stand as in 1.2: four
bank clusters in the corners with the stations in their channels, the
erasure maps in the east band and the snapshot memory in the west band.
Ingest and the predictor keep the west band and the drain the east band.
Relock, replay and the hub take no region, because the column between the
clusters is too narrow to hold them apart from the stations, and the
placer puts them over the column, the band and the channels.

Each pin keeps its layer and shape and the edge of 1.2. Its offset from the
middle of the edge shrinks with the edge, and pins that would meet take the
next free track. Scan has 16 balanced chains with a lockup latch where
chain 15 passes from ``clk`` to ``pclk``, and 96 spare cells stand in six
sets of 16, as in the 1.2 GHz grade. The flow is RVT and LVT with LVT clock
buffers, and no SLVT cell was needed. The study is
``runs/compact-floorplan.rst``.

The flow repairs hold at the ``clk`` inputs with 20 ps more margin than
elsewhere. It times the input budgets from one reference register for both
corners and without the early derate on that register's clock, and so
reads their hold about 16 ps better at FF than sign-off does. Without the
margin the first layout kept +0.1 ps at FF on ``eq_sample[1]``; with it the
inputs keep at least +26.8 ps, and the least hold of the block is +11.6 ps
at FF, on an APB input. The closing run of 1.4 is
``runs/closing-run-1.4.rst``.

Release 1.5: the parity derivative ``rdc-parity``
--------------------------------------------------

``rdc-parity`` is the 1.2 function with a parity-protected sample buffer,
for drive families that must see SRAM soft errors in the buffered samples.
It takes the slot of the 1.2 block in the channel top: the same ports,
outline (203.472 x 137.160 um), pin places and pin order, clocks, modes and
port budgets. Its limits are those of ``rdc`` with the bank macro
``fakeram7_256x34`` at 2 mW and the 1.2 die as the die goal
(``signoff/rdc-parity.limits.toml``).

Function. The 16 banks are ``fakeram7_256x34`` (8.93 x 42.0 um), with bits
32 and 33 the even parity of samples 0-1 and 2-3. Ingest computes both bits
in its erasure stage and writes them with the word. The write lane, the
central request station, the posted-write slots, the bank input and output
stations and the cluster return stations carry 34 bits. Each read lane
checks its word in the cluster return station, on the way into the lane
register, so a failing half erases its two samples in the same cycle as the
word's map flags, and the read latency stays 6 on every lane and bank. The
registers ``PARITY`` and ``PARITY_LOG``, ``STATUS`` bit 6, ``CTRL`` bit 5 and
``ID.REV`` 3 are given in the interface specification (Buffer parity). The
RTL is the 1.2 RTL and the patches in ``parity/``, which make applies to a
copy. ``rtl/`` does not change, and every released layout rebuilds as
before.

Budgets. The parity tree of a half is 17 inputs, about five XOR levels, in
the return stage, which has over 400 ps of slack in 1.2. The plan allowed
about 100 ps at SS for it; on the farthest bank's return the check costs
about 270 ps, because the tree and its qualifying gates follow the lane
merge of the four clusters, and the slack falls from +437.1 to +166.3 ps
(``runs/layout-rdc-parity.rst``). The plan allows about 400 flops and 200
gates more: 2 bits in each of the 16 slots, bank input and output stations,
6 in the cluster and lane registers, and the 12-bit read address of each
lane carried to the lane register for the log. The first synthesis added
351 flops (192 of them the address carry, which reuses the row registers of
the request station) and 431 other cells, about 300 of them the output
inverters of the new flops, for 782 cells in all (49,809 to 50,591).

Macros and utilization. The macro area grows from 6,976 to 7,359 um2. With
8,115 um2 of cells after the scan swap, taps included, in the 1.2 core of
199.152 x 132.840 um (26,455 um2) the starting utilization is 58.5%, and
59.8% at placement. Each bank cluster is 68.12 um wide with its two 16.2 um
channels, so the column between the clusters narrows from 67.5 to 62.91 um.
The regions are re-cut for that column so that none passes 60% at
placement: relock's south slot is 86 um tall (56.3%), the west band is
36 um wide (50.7%), and the centre holds replay, the registers and the APB
bridge (55.5%). The erasure maps step by their own width, so the middle
pair stands back to back as in 1.2.

Release 1.6: the power-recovered derivative ``rdc-lowpower``
------------------------------------------------------------

``rdc-lowpower`` is the 1.2 block with its SRAM clocks gated by access, for
dual-actuator parts whose channel budget has no room for two instances at
131.4 mW. Function, registers, ``ID``, ports, outline, pin places and pin
order, clocks, modes and budgets are those of 1.2, so it takes the 1.2 slot
and runs its software. Its limits are those of ``rdc`` with the goal
``power_mw`` at most 85 on the workload at TT
(``signoff/rdc-lowpower.limits.toml``). Only the power changes.

Where the power goes. We split the 1.2 sign-off run of the release 1.5
closing run (configuration ``rdc-eco-1.2``, from a clean checkout of
``062ef12``, see ``runs/closing-run-1.5.rst``) by instance with
``scripts/power_breakdown.py``. Its output is ``runs/power-1.2.txt``, and the
classes add up to the report's 131.40 mW:

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - class
     - mW
     - share
     - contents
   * - macro clock pins
     - 74.32
     - 56.6%
     - the 26 SRAM clock pins, 2.86 mW each
   * - fixed macro power
     - 37.00
     - 28.2%
     - added by the limits, 2 mW a bank and 1 mW a 1R1W macro
   * - sequential
     - 7.69
     - 5.9%
     - flops, 4.00 mW of them in the crossbar
   * - clock tree
     - 5.18
     - 3.9%
     - clock buffers (the 21 macro clock buffers take 0.52 mW) and the four
       clock gates
   * - combinational
     - 4.38
     - 3.3%
     - gates, repair and hold buffers
   * - leakage
     - 2.73
     - 2.1%
     - 2.71 mW of it in the macros
   * - macro data pins
     - 0.10
     - 0.1%
     - the macros' other pins

The clock-pin figure comes from the views that the run used (``macro0.lib``
to ``macro2.lib`` in its ``power`` folder, the kit's Liberty of the three
macros). Every macro clock pin has a rise and a fall internal power of 1.345
at every input slew, in the views' unit of capacitance times voltage squared,
1 pF x (1 V)^2 = 1 pJ. The workload toggles each clock pin 2.1254 times a
nanosecond (``clk`` at 941 ps, 1.0627 GHz), so a pin takes
1.345 pJ x 2.1254/ns = 2.859 mW whether its port is accessed or not.

By unit, where "macros" holds the clock pins, data pins, fixed power and
leakage of the macros:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - macros (mW)
     - cells (mW)
     - total (mW)
   * - ``u_xbar`` (16 banks)
     - 79.89
     - 4.00
     - 83.89
   * - ``g_emap`` (4 maps)
     - 27.39
     - 0.00
     - 27.39
   * - ``u_snapshot``
     - 6.85
     - 0.00
     - 6.85
   * - clock tree at the top
     -
     - 5.17
     - 5.17
   * - gates without a unit name
     -
     - 2.34
     - 2.34
   * - repair, port and hold buffers
     -
     - 2.06
     - 2.06
   * - ``u_ingest``, ``u_replay``, ``u_relock``
     -
     - 2.82
     - 2.82
   * - ``u_drain``, ``u_regs``, ``u_predictor``, the rest
     -
     - 0.89
     - 0.89

Synthesis keeps the unit in the names of flops but not of gates, so a unit's
cells here are its flops, and its gates are counted under gates without a unit
name. Replay, relock and the predictor are small because their clock stops
outside a recovery.

Measures. The macro clock pins are the only large share that the design can
change, so the derivative gates them. Each SRAM clock pin gets its own clock
gate, and the gate passes an edge only in a cycle with an access on its port.
The saving on a pin is its 2.859 mW times the share of cycles without an
access, which we take from the run's activity (the duty of ``ce_in``,
``ren_in`` and ``wen_in`` on the workload):

.. list-table::
   :header-rows: 1
   :widths: 32 8 20 20 20

   * - port
     - pins
     - cycles with an access
     - 1.2 (mW)
     - saving (mW)
   * - banks
     - 16
     - 13.5%
     - 45.74
     - 39.54
   * - replay map reads
     - 2
     - 6.6%
     - 5.72
     - 5.34
   * - drain map reads
     - 2
     - 48.0%
     - 5.72
     - 2.97
   * - map writes
     - 4
     - 48.0%
     - 11.43
     - 5.95
   * - snapshot read
     - 1
     - 0.1%
     - 2.86
     - 2.86
   * - snapshot write
     - 1
     - 1.5%
     - 2.86
     - 2.82
   * - all
     - 26
     -
     - 74.32
     - 59.48

The banks thus save 39.5 mW, the maps 14.3 mW and the snapshot memory
5.7 mW. The 26 gates replace the 21 macro clock buffers of 1.2 (0.52 mW),
and their Liberty gives them about 0.3 mW at these access rates. We expect
about 131.4 - 59.5 - 0.2 = 71.7 mW on the workload, 13 mW under the goal.

These figures rest on the kit's abstract SRAM views, which charge the full
1.345 pJ on every clock edge, idle or not, so they are estimates. An SRAM
that gates its own clock inside draws little on an idle edge and would show
a much smaller saving, and its 1.2 figure would be lower too.

We considered these further measures and took none of them. The gating
alone leaves 13 mW of margin, and the only one of any size would change the
RTL of the crossbar:

* Crossbar stations that load only on an access. The bank input stations'
  address and write-data flops (640 flops, 1.26 mW) load the write data,
  which goes to all 16 stations, in every cycle, while their bank is
  accessed in 13.5% of them. A gate per station would save about 1.2 mW
  with its share of the leaf buffers. The slot and bank output station data
  flops (1,152 flops, 1.42 mW) and the cluster return stations (384 flops,
  0.55 mW) pay their clock pins in every cycle as well, so all the stations
  together could give at most about 3.5 mW. This is the first measure to
  take if the layout's figure comes near the goal. We leave it out for now,
  because the gates would move the clock of the flops that drive the 672
  bank input pins, whose hold the macro gates already balance (design review
  E2).
* The fixed macro power (37 mW) is set by the limits and does not depend on
  the access rate.
* Leakage. 2.71 of the 2.73 mW is the macros' own (128.9 uW each in the
  views), and the cells leak 0.03 mW at TT, so no change of threshold voltage
  pays.
* The macro data pins (0.10 mW), the drain's output queue (0.38 mW) and the
  flops of the other units are too small for a change. The hold and repair
  buffers (2.06 mW) follow from the layout.
* Merged map writes are ruled out (design review E4). The drain reads a
  word's flags as early as three edges after their write, so a write held
  back until its row is complete would give ``dr_erasure`` the flags of the
  word 4,096 earlier, or lengthen the drain's fixed delay.

Gate enables. The RTL is the 1.2 RTL and ``lowpower/rtl.patch``, which make
applies to a copy (``make rdc-lowpower-source``). The patch puts the gates
into the memory wrappers as ``rdc_clock_gate`` with ``MACRO`` set, on the
kit's ``ICGx8DC_ASAP7_75t_L``, sized for the 25 fF pin, whose slew the
sign-off checks at every macro clock pin (design review E1). A gate's enable is the signal on its macro's own
enable pin, which keeps its 1.2 connection. That signal is registered at the
edge that begins the cycle of the access, or computed from registers loaded
then, and holds through the cycle, so the gate's latch takes it while
``clk`` is low and passes exactly the edge at which the 1.2 macro made the
access. The cycles below use the
interface specification's names: a read presented by its lane in cycle t, a
word taken on ``eq_sample`` in cycle T.

.. list-table::
   :header-rows: 1
   :widths: 18 26 32 24

   * - port
     - enable
     - set by
     - macro edge, at the end of
   * - bank i ``clk``
     - ``sram_ce``
     - the bank input station flop ``u_xbar.u_bank[i].u_station.sram_ce``,
       loaded from the central request station and the slot
     - cycle t+2 for a read; T+5 for a write, or a later cycle from the slot
   * - replay map copy c ``rclk``
     - ``map_re[c] & rec_active & ~rec_start``
     - the replay's flop ``u_replay.map_re[c]``, masked by ingest's
       ``rec_active`` and ``rec_start`` flops
     - cycle t+4 for a replay request
   * - drain map copy c ``rclk``
     - ``issue`` and read pointer bit 4 equal to c
     - no flop of its own: gates from the drain's read pointer and reserved
       count, the hub's committed pointer and slot flags, the replay's
       request flops (through ``bank_busy``) and ``CTRL.MONITOR``
     - cycle t, in which the drain presents the read
   * - map copy c ``wclk``, both maps of the copy
     - ``wr_valid`` and ``wr_word[4]`` equal to c
     - ingest's write-stage flops ``u_ingest.wr_valid`` and
       ``u_ingest.wr_word``
     - cycle T+3
   * - snapshot ``rclk``
     - ``rec_start``
     - ingest's flop ``u_ingest.rec_start``
     - the first cycle of ``fmt_busy``
   * - snapshot ``wclk``
     - ``snap_we``
     - ingest's flop ``u_ingest.snap_we``, set from the input stage
     - cycle T+2 for a word whose index bits 5:0 are 0

The bank and snapshot enables come from one flop near the macro. The map
enables do not. The write enables come from ingest in the west band, the
replay's read enables combine a replay flop with two of ingest, and the
drain's read enable is combinational over the drain, the crossbar hub and the
replay. The flow places each gate beside its macro's clock pin and feeds it
from the tree one gate delay ahead of the station flops, so that the macro
pin is clocked with them as in 1.2 (design review E2). The enable's setup at
the gate therefore has less time than the same path had to the macro pin, and
the drain's read enable is the tightest of the 26 (design review E6).

Reset and test enable. Each enable is ANDed with the core's synchronized
reset, ``access & core_rst_n`` (design review E3). The registers behind the
enables can still be unknown at the first edge of the power-up reset, and
the reset term
makes every enable 0 from the moment ``core_rst_n`` falls, so no macro is
accessed in a reset and every gated clock is known from the reset's first
edge. The test enable is ``scan_en``, as for the four unit gates.

The macro clocks in each case:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - macro clocks
   * - normal operation
     - an edge at the end of every cycle with an access on the port, and
       none otherwise
   * - core reset (``rst_n`` low, and the two cycles of its synchronizer
       after it rises)
     - stopped from the moment ``core_rst_n`` falls. If ``clk`` is high at
       that moment, the gate's latch is closed and the running pulse ends
       with ``clk``, so the pin sees no short pulse. The first edge after the
       release is the first access: the snapshot write of the first word
       taken, its map writes one cycle later and its bank write two cycles
       after those
   * - ``presetn`` alone
     - as in normal operation; the gates do not see the ``pclk`` domain
   * - scan shift (``scan_en`` high)
     - every edge, as in 1.2, through the test enable
   * - capture in ``scan_mode`` (``scan_en`` low)
     - each gate follows its enable from the scanned-in registers. The
       bypass makes ``core_rst_n`` the ``rst_n`` pin, so the macro clocks
       stop while the tester holds ``rst_n`` low

Same accesses as 1.2. Because each gate passes exactly the edges at which its
macro's enable pin is high, and that pin keeps its 1.2 signal, every SRAM
port sees the same accesses, with the same addresses and data, in the same
cycles as in 1.2 (design review E4). The one exception is the first edge of
a core reset, at which 1.2 still made the accesses registered before
``rst_n`` fell and the derivative makes none (design review E8). No word
written then is read again, because the reset returns the committed pointer
to 0 and clears the snapshots' written flags. The ports, registers, ``ID``
and the behaviour of each reset alone are therefore those of 1.2, and the
1.2 testbench runs on the derivative unchanged.
