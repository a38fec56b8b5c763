Villach-RDC verification
========================

The block is verified at its ports by one self-checking testbench
(``tb/rdc_tb.sv``), written from the interface specification and compared
against the bit-exact reference model (``model/rdc_ref_pkg.sv``). The bench
never looks inside the design. The sign-off command runs it on the RTL, for
coverage and mutants, and on the synthesized and the final routed netlists
from three random start states and from all ones. Our own simulations cover
what the bench cannot see: the scan chains and the four-state behaviour
after reset.

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it checks
   * - ``workload``
     - sustained ingest with defects and replays while the drain runs; every
       drained word and flag, every restored state; gives the activity for
       power
   * - ``drain_latency``
     - the drain's read latency on all 16 banks, alone and beside a
       4,096-sample replay
   * - ``lane_latency``
     - the read latency of replay lanes A and B through monitor modes 1 and
       2, with the first word of a replay on every bank for both lanes
   * - ``replay_timing``
     - every beat in monitor mode 3 against the model, the replay time of a
       4,096-sample gap, the decision time, the pattern early, late and with
       gaps, and the late-pattern cases
   * - ``core_reset``
     - ``rst_n`` alone during a replay and over APB transfers in flight,
       nothing taken while in reset, a defect in the first cycle after it
   * - ``apb_reset``
     - ``presetn`` alone over APB transfers in flight, the register map and
       reset values
   * - ``frequency``
     - the restored state at +/-2,000 ppm and 0 ppm, the fitted offset at the
       frequency bound, and a snapshot frequency 500 ppm off
   * - ``stream_end``
     - stream end and pauses, map groups still in assembly, amplitude
       erasures, replays beside the drain
   * - ``overrun``
     - a long ``dr_ready`` low: one gap of the counted size, the sticky flag
       and the interrupt
   * - ``erasure``
     - a long asperity, erased and flat fields, the snapshot choice after a
       gap and after a snapshot rewritten during the replay, dropped and
       aborted defects
   * - ``boundary``
     - acceptance exactly at ``MARGIN`` and ``MIN_UNERASED``

Every run starts from a powered-up block with both resets applied once.

Read latency
------------

The read latency is measured at the ports as the interface specification
derives it. A drain word's latency is its delay from ``eq_sample`` to
``dr_sample`` less 7, judged on words that met no obstruction, and beside a
replay by the shortest delay seen on each bank. A lane word's latency follows
from its cycle on ``dr_sample`` in monitor modes 1 and 2. Any bank or lane
with a latency other than 6 cycles fails the run with the bank, the lane and
the value measured. A run given ``+expect_latency=7`` fails in
``drain_latency``, ``lane_latency`` and ``stream_end``, which shows the
check can fail. It is never given in sign-off.

``drain_latency`` and ``lane_latency`` therefore measure the latency on every
bank on the RTL, on the synthesized netlist and on the final netlist, since
the sign-off's gate-level check runs every bench run on both netlists. They
print the ``read_latency_min`` and ``read_latency_max`` figures.

Resets
------

``core_reset`` and ``apb_reset`` assert each reset alone twelve times, at
points spread over an APB read or write in flight while samples stream in.
The first access after each release is made at the first edge of its clock.
After ``rst_n`` a write at that edge may end with ``apb_pslverr``, as the
specification allows, and the register then holds its reset value or the
new value, never a partial one. After ``presetn`` the first transfer
completes with its own answer and the configuration is kept.

The four-state simulation (``make reset-x``) starts from an unknown block,
applies both resets, then ``rst_n`` alone during a replay and a register
write in flight, and ``presetn`` alone during a read the core has taken.
No control output and no gated clock may be unknown after each release. It
runs on the RTL and on a netlist: the placed one in CI and the routed one in
``make signoff``. A copy of the RTL with the drain's clock gate left off
during reset must fail (``make reset-x-bad``).

Scan
----

``make scan-shift`` shifts a pattern through all 16 chains of the netlist
and compares each chain with the stitch log, and on the routed netlist also
with the chains of the placed one (same flops in the same order). In
``make signoff`` it runs on the routed netlist with the clock tree and the
hold buffers. ``make scan-shift-bad`` must refuse a copy with chain 5 cut
and a copy with the ``scan_mode`` input of chain 13's output gate tied low.

Mutants that survive
--------------------

The sign-off draws 30 mutants over all modules and 20 in control logic. Four
survive, and none of them can change a specified port behaviour of the RTL:

* Mutant 10 removes the monitor term from the drain's clock gate enable in
  monitor mode 1. In modes 1 to 3 the drain reads nothing, so every word that
  a recovery takes keeps the gate enabled from the request to the last lane
  word, and the mode term adds nothing that the port shows. The only
  difference traced is in ``dr_sample`` while ``dr_valid`` is low, which is
  unspecified.
* Mutant 28 ties the ``scan_mode`` input of a scan output gate low. Until
  the chains are stitched, the gate's data input is a constant 0, so
  ``scan_out`` is 0 in every mode of the RTL. The netlist-level scan shift
  catches it: ``make scan-shift-bad`` refuses exactly this fault on chain 13.
* Mutants 103 and 106 capture the replay's start values and the predicted
  frequency in every cycle but the intended one. Their sources change only in
  the cycle after a request starts a recovery, and ``replay_go`` comes at
  least 17 cycles later, so every capture stores the same values. The
  ``erasure`` run rewrites the chosen snapshot entry during the replay and
  checks the restore bit-exact, and the mutants still survive it.

Release 1.1
-----------

The 1.1 bench is ``tb/rdc_tb.sv`` with ``eco/tb.patch``, which ``make
eco-source`` applies to a copy together with the RTL patch. The ECO
configuration (``signoff/rdc_eco.toml``) runs it on the patched RTL, for
coverage and mutants, and on the 1.1 netlists, with the runs of 1.0 and
these:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it checks
   * - ``recovery_status``
     - ``STATUS.FAILED`` and ``STATUS.LATE`` against the model: no bit after
       a success or an abort (in the replay and in the cycle after T_x);
       ``FAILED`` alone after an early fail (no defect, no clean snapshot)
       and after a decision that is not accepted; both after a late fail;
       each cleared alone by a write of 1 and kept by writes of 0 and over a
       success and an abort; ``apb_irq`` with ``FAIL_IRQ_EN`` and
       ``IRQ_EN`` each on and off; a write of 1 aimed at the cycle in which
       a failure sets the bits (the failure wins) and at the cycle after
       (the write clears), for an early and a late fail; ``presetn`` alone
       (bits, enable and interrupt kept, first access at the first pclk
       edge) and ``rst_n`` alone (bits and enable cleared, a defect and its
       request in the first core cycle)
   * - ``drop_request``
     - review row L5: a request on word s0/4 + 2,048, with g0 inside a word,
       starts a recovery of the longest gap with ``fmt_defect`` high and
       ``field_start`` - s0 = 8,192; a request on the next word fails early
   * - ``phase_step``
     - review row V5: phase steps of +1.3 and -1.3 samples in the middle of
       a 4,096-sample gap; the restored state equals the model's, and the
       frequency and the phase at n_out are held within 10% to the
       Accuracy formula taken with each recovery's own dn and n_out - n_c

Short runs share one simulation: ``+test`` takes a list separated by commas
(``stream_end,overrun`` and ``recovery_status,drop_request``), each test
starting from its own power-on, so that the ECO configuration keeps to the
sign-off's limit of twelve bench runs.

No port shows the cycle in which a register write takes effect in the core.
``recovery_status`` therefore measures it against the drops of an overrun:
with the drain stalled, every word is dropped, and a write to
``DROP_COUNT`` leaves the count of the drops from its own cycle on. Each
aimed write is measured before and after, and repeated when the two differ.
The run prints the cycle of each aimed write against the cycle of the
failure.

Phase step. The first run of ``phase_step`` held the case to the figures
that the 1.0 text gave (290 ppm and 0.64 sample, within 15%) and failed:
the design returned 299.7 ppm and 0.784 sample for +1.3 and -293.6 ppm and
-0.740 sample for -1.3, with the restored state equal to the model's. The
text's figure came from an estimate of n_out - n_c; the restore formula
gives 304 ppm and 0.81 sample for this case (dn 4,280 and n_out - n_c
2,672). The 1.1 text gives the formula and corrected
figures (design review, row V7), and the sign-off run holds the case to
them. The run against the 1.0 figures is kept as a listed miss:
``+stated_figures=1.0`` selects them, and ``make eco-listed-miss`` runs it
on the 1.1 RTL and fails while the miss stands. Neither CI nor the sign-off
calls it.

Weaknesses of the 1.1 bench, found while it was written and left as they
are:

* A write at the first pclk edge after ``rst_n`` always ends with
  ``apb_pslverr`` in this bench, so the branch in which that write of
  ``FAIL_IRQ_EN`` is taken is never exercised; the run prints which branch
  it saw.
* ``release_core_before_pclk``, a task of the 1.0 bench that the reset
  cases use, aims the release of ``rst_n`` at a point before a pclk edge
  with ``$realtime`` in arithmetic. One simulator takes ``$realtime`` as a
  whole number of ns there, so the release may land elsewhere than aimed,
  and no check would see it. The 1.1 write-timing code keeps the edge times
  in variables as read, and the 1.0 task was left as it is.
* The reset cases read the sticky bits only through APB. The bench never
  looks inside the design, so a fault that set a bit one cycle late would
  be seen only through the aimed writes, which run for the clear against a
  failure and not for every path that sets a bit.

Mutants of 1.1. The ECO configuration draws its mutants over the patched
RTL, and the draw differs from that of 1.0. In the run of
``signoff run signoff/rdc_eco.toml --only coverage,mutants`` on the 1.1
sources, five survive:

* 10 and 28 are the faults of 1.0's mutants 10 and 28 above.
* 103 and 105 capture the replay's start values and the predicted frequency
  in every cycle but the intended one: the faults of 1.0's mutants 103 and
  106, under the same argument.
* 111 loads the reciprocal divider's ``divisor_3`` (three times the
  divisor) in every cycle instead of at ``start``. The divisor is the
  restore's ``span``, which changes only in the cycle of ``prepare``, and
  ``start`` is ``prepare`` one cycle later, so every extra load stores the
  value already held; the next ``prepare`` comes with the next recovery,
  long after the 13 cycles of the division. This was traced in the RTL and
  not proved, and no bench case can tell the mutant from the design.

No bench case was found that kills any of the five, and the design and the
draw were left as they are.

Release 1.2
-----------

The 1.2 bench is the 1.1 bench with ``eco/1.2/tb.patch``, which ``make
eco12-source`` applies to a copy of the 1.1 sources together with the 1.2
RTL patch. The 1.2 configuration (``signoff/rdc_eco_1_2.toml``) runs it on
the patched RTL, for coverage and mutants.

The bench keeps the expected ``STATUS.ABORTED`` beside ``OVERRUN``,
``FAILED`` and ``LATE``, so every read of ``STATUS`` in the older runs also
checks bit 5, and every run expects ``ID`` to read 0x52444327. Two rules now
hold in every run:

* The pulse that ends a replay must come in T_s + 57 + N_gap, which is 15
  cycles to the first beat and 43 from the last gap beat (or from the cycle
  before field beat 0). The bench needs that cycle to tell an abort that
  wins from one that does not.
* An abort in the cycle before an ending pulse leaves the recovery running,
  with ``fmt_defect`` low from the pulse cycle. An abort two or more cycles
  before the pulse ends the recovery and sets ``ABORTED`` from A+3.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it checks
   * - ``aborted_status`` (new)
     - ``ABORTED`` set by an abort in T+3, T+4 and T+5 of a request that
       fails early, while the pattern and while the field are held back, in
       the gap beats, in the relock (T_out - 10), in T_out - 2 of an accepted
       and of a failed decision, and in T_x + 1; not set by an abort with
       nothing open, one that closes a defect, one in T, T+1 or T+2 (with
       and without a defect), one with a request in the same cycle, one in
       the cycle before or in the cycle of the pulse (early fail, accepted
       replay, late fail), nor by a success or a fail; ``LAST_RESULT``,
       ``FAILED`` and ``LATE`` kept by every winning abort; each sticky bit
       read against ``fmt_busy`` in the cycle in which it is set (below);
       writes of 0 and of the other bits keep ``ABORTED``, and a write of
       bit 5 keeps ``FAILED``, ``LATE`` and ``OVERRUN``; no ``apb_irq``
       from ``ABORTED`` with each combination of ``IRQ_EN`` and
       ``FAIL_IRQ_EN``; a write of 1 aimed at the cycle in which an abort
       sets the bit and at the cycle after; ``presetn`` alone keeps the bit
       (read at the first pclk edge) and ``rst_n`` alone clears it (read at
       the first pclk edge, four clk edges after the release)
   * - ``recovery_status``
     - the aborts of 1.1 now expect ``ABORTED``; the write of
       ``FAIL_IRQ_EN`` at the first pclk edge after ``rst_n`` comes four
       clk edges after the release and is done
   * - ``core_reset``
     - the twelve writes at the first pclk edge after ``rst_n`` come 0 to 4
       clk edges after the release; with at most one edge between, the
       setup phase lies within the synchronizer's two cycles and the write
       must end with ``apb_pslverr``
   * - ``drain_latency,boundary``
     - the two short runs share one simulation, which keeps the
       configuration to twelve runs

Sticky bits against fmt_busy
----------------------------

A read answers with ``STATUS`` as it stood in one cycle, and the
specification sets every sticky bit in the first cycle in which ``fmt_busy``
is low: T+8 after an early fail, T_out + 1 after a failed decision, T_x + 4
after a late fail and A+3 after an abort that wins. Bit 1 of the same read
therefore tells on which side of the set the read fell. We set the reads up
at pclk edges of one phase against clk (the near-phase spacing of the 1.1
write timing, 67 pclk edges for a drift of 4 ps), so that the cycle in which
the core reads lies a fixed number of cycles after the setup phase. The end
of each recovery is then placed at a chosen distance d from that setup
phase, with the request's word, the word of T_b or the word of T_x held back
until its cycle, or an abort in a given cycle.

A sweep of d over 0 to 10 with aborts while the pattern is held back finds
the distance. On the 1.2 RTL every read up to d = 2 shows bit 1 low and
``ABORTED`` set, and every read from d = 3 on shows bit 1 high and the old
bits. Each end in ``aborted_status`` then runs twice, with d = 2 (the read falls in the
first cycle with ``fmt_busy`` low and must show the new bits) and d = 3 (the
read falls in the cycle before and must show the old ones). A bit that is set
one cycle late fails the first read, and one set a cycle early fails the
second. The reads were set up between 98 and 642 ps after a clk edge, so
no setup edge came near enough to a clk edge to move the cycle in which the
core's synchronizer takes the request.

Write timing of ABORTED
-----------------------

The aimed writes reuse the 1.1 method: the cycle in which a write takes
effect is measured against the drops of an overrun before and after the
aimed write. That measured cycle is the cycle of the drop that the write
meets. The 1.1 runs aim a clear of ``FAILED`` at T+7 for a bit that reads 1
from T+8, because a write measured in T+7 and a bit that first reads 1 in
T+8 are taken at the same clock edge. We aim the clear of ``ABORTED`` the
same way: the request's word waits until T, the abort comes in T+3, the bit
first reads 1 in T+6 = A+3, and the write is measured in A+2 (the abort wins
and the bit stays set) or in A+3 (the write clears it). The run prints both
cycles.

Bad inputs
----------

We ran the 1.2 bench on the 1.1 RTL and on copies of the 1.2 RTL with one
fault each, made in a scratch folder and not kept.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - bad input
     - what the 1.2 bench gave
   * - 1.1 RTL (no ``ABORTED``, ID 0x52444317)
     - every run fails on ``ID``; ``aborted_status`` fails 40 checks, from
       the first sweep read (``STATUS`` 0x18 with bit 1 low, expected 0x38),
       and ``recovery_status`` fails on every abort
   * - ``ABORTED`` set one cycle late
     - ``aborted_status`` fails 15 reads, each the read in the first cycle
       with ``fmt_busy`` low (0x18 read, 0x38 expected); ``recovery_status``
       and ``core_reset`` pass, since their reads come later
   * - ``ABORTED`` also set by a fail
     - ``aborted_status`` fails 33 checks, from the read after an early fail
       (0x38 read, 0x18 expected); ``recovery_status`` and ``core_reset``
       fail on the first early fail
   * - ``ABORTED`` not cleared by a write of 1
     - ``aborted_status`` fails 40 checks, from the sweep read before the
       abort (0x3A read with bit 1 high, 0x18 expected)
   * - a clear in the cycle of the set wins
     - ``aborted_status`` fails the write aimed at the cycle in which the
       abort sets the bit (0x19 read, 0x39 expected) and no other check
   * - ``ABORTED`` raises the failure interrupt
     - ``aborted_status`` fails on ``apb_irq`` with ``FAIL_IRQ_EN`` set
       (three checks); ``recovery_status`` fails seven
   * - ``FAILED`` set one cycle late
     - ``aborted_status`` fails the first read with ``fmt_busy`` low after
       an early fail, a failed decision and a late fail (0x10 read, 0x18
       expected); ``recovery_status`` sees it only in its two aimed writes
       one cycle after the failure
   * - ``ABORTED`` also set by every abort (the design's registered abort
       added to the end of a recovery)
     - ``aborted_status`` fails the abort with nothing open, the abort of a
       defect, the aborts with a request and in T+1 and T+2, and the aborts
       in the pulse cycle; ``recovery_status`` and ``core_reset`` pass
   * - ``ABORTED`` kept over the core reset
     - ``aborted_status`` fails the read at the first pclk edge after
       ``rst_n`` (0x20) and the read after it; ``recovery_status`` fails on
       its first core reset
   * - the end of the relock one cycle later (``ls_out_valid``,
       ``fmt_done`` and ``fmt_fail`` in T_out + 1)
     - ``workload`` fails the new check of the ending pulse (in cycle 1,122,
       expected 1,121 from T_s 952 and 112 gap beats); ``aborted_status``
       fails on end pulses with no recovery running, which this copy keeps
       giving after an abort in the relock

One new check was not seen to fail: that a write sampled within the
synchronizer's two cycles after ``rst_n`` ends with ``apb_pslverr``. We made
no bad copy of the bridge for it, and the design answers with
``apb_pslverr`` in all six cases.

The bench was also wrong once. A first version of ``aborted_status`` ran
the stream at 150 ppm, as ``recovery_status`` does. Over its 77,000 cycles
the interpolation position passed 14 samples, outside the range in which the
replay is exact, and the restored state of later recoveries differed from the
model. The run now keeps the stream's timing phase, and its restored states
equal the model's.

Weaknesses of the 1.1 bench in 1.2
----------------------------------

The three weaknesses listed for the 1.1 bench are closed in 1.2. The 1.1
text above is left as it was written.

* The write at the first pclk edge after ``rst_n``. The release is now
  placed a given number of clk edges before that pclk edge. In
  ``recovery_status`` the ``FAIL_IRQ_EN`` write comes four clk edges after
  the release and is done, so the branch in which the write is taken now
  runs, with the interrupt of the early fail that follows. In ``core_reset``
  the twelve writes come 0 to 4 clk edges after the release. The six with at
  most one edge between end with ``apb_pslverr``, as the specification
  requires, and the six with two to four edges are done.
* ``release_core_before_pclk``. The task reads the clk and pclk edge times
  into variables, works in whole picoseconds and takes the number of clk
  edges to leave before the pclk edge. It then counts the clk edges that
  really fell between the release and that pclk edge and fails when they
  differ from the aim. The check was seen to fail when the task was asked
  for four edges from a falling pclk edge, where only 2.5 ns are left.
* Sticky bits read only through APB. Every path that sets a sticky bit is
  now read in the first cycle with ``fmt_busy`` low and in the cycle before
  (Sticky bits against fmt_busy). A ``FAILED`` set one cycle late, which the
  1.1 bench saw only through its aimed writes, now fails the read after an
  early fail, a failed decision and a late fail. The reset cases still read
  the bits through APB, which is all the specification gives for a reset.

Mutants of 1.2
--------------

In the run of ``signoff run signoff/rdc_eco_1_2.toml --only
coverage,mutants`` on the 1.2 sources, coverage reaches 100% of lines (1,002)
and of branches (363), and the bench catches 28 of the 30 mutants drawn over
all modules and 17 of the 20 in control logic, where two more were proved
equivalent. The twelve runs take 2.8 s of simulation together, well under
the limit of 40 s. The five
survivors are those of 1.1, under the same numbers:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - mutant
     - change
   * - 10
     - ``u_regs.monitor[0]`` inverted in ``monitor != 2'd0``, in the logic of
       ``drain_enable`` (``rdc.sv``)
   * - 28
     - ``scan_mode`` stuck at 0 at pin B of ``g_scan_out[13].u_gate.u_and``
       (``rdc_scan_output.sv``)
   * - 103
     - ``u_relock.replay_go`` inverted as the condition of the capture of
       ``u_replay.phi_start`` (``rdc_replay.sv``)
   * - 105
     - ``u_predictor.read_pending`` stuck at 1 as the condition of the load
       of ``u_predictor.freq`` (``rdc_predictor.sv``)
   * - 111
     - ``u_relock.u_restore.u_reciprocal.start`` stuck at 1 as the condition
       of the load of ``divisor_3`` (``rdc_relock_divider.sv``)

No bench case was found that kills any of them. Four are proved unable to
change a port of their unit (``runs/mutant-proofs.rst``, ``make
mutant-proofs``, which CI runs with ``make mutant-proofs-bad``): 28 on the
whole top, 111 on the restore with its divider, and 103 and 105 on the
replay and the predictor, each of the two with one data output covered by a
structure check instead of the miter. The assumptions of 103 and 105 are
assertions in the RTL (``eco/1.2/assertions.patch``), so every bench run on
the 1.2 RTL checks them. Mutant 10, in the drain behind its clock gate, stays
open: its proof needs a model of the gated clock and two assumptions on the
crossbar that the specification does not state, and the only difference
traced is in ``dr_sample`` while ``dr_valid`` is low, which is unspecified.
No mutant of this draw falls in the ``ABORTED`` logic, so the bad copies
above are what shows that its checks can fail.

Points of the specification settled in 1.2
------------------------------------------

* The first 1.2 text said that a clear taking effect in A+3 leaves
  ``ABORTED`` set and one in A+4 clears it, without saying which cycle of a
  write it counts. Measured as the 1.1 runs measure a write, the design
  keeps the bit for a write carried out in A+2 and clears it for one
  carried out in A+3, which is the relation that ``FAILED`` has in 1.1. The
  interface specification now counts a write in the cycle from which the
  register reads the written value (Registers), which makes both texts
  agree with the design and with the bench.
* ``STATUS`` bit 1 reads ``fmt_busy`` of the same cycle, as the register
  table now states. The abort paragraph of 1.2 relies on it, and the sweep
  reads check it.

Release 1.3: the 1.2 GHz grade
------------------------------

The grade ``rdc1200`` has the RTL of 1.2 without a change, so its bench is
the 1.2 bench as it stands in ``build/eco12/source/``, run by the grade's own
configuration (``signoff/rdc1200.toml``, ``flow/rdc1200/design.json``) with
the core clock at 833 ps. The bench, the model and the testbench patches are
not changed for a speed grade.

* The sign-off runs the twelve bench runs on the RTL at 833 ps, and on the
  synthesized and routed netlists of the grade from three random starts and
  from all ones (``gatesim``). ``drain_latency`` and ``lane_latency``
  measure 6 cycles on every bank and lane at this period too.
* Coverage and mutants run on the same RTL as for 1.2 and give the same
  result. CI runs the grade's lock, design and bench checks only, since its
  RTL and bench are those of 1.2, whose coverage and mutants CI runs.
* Scan shift and the four-state reset simulation run on the grade's routed
  netlist with SLVT models made like the LVT ones (``make rdc1200-checks``).
  Chain 15 passes from clk to pclk through its lockup latch. The shift
  simulation is zero-delay, so it shows the chain's order and length but
  not the latch's half-cycle margin, which only the sign-off's shift timing
  checks.
* The floorplan check gains two rules for the grade: every chain holds at
  least 95% of the flops of the longest, and a chain changes clock only
  through a lockup latch on that path. ``make rdc1200-check-floorplan-bad``
  shows both failing, on the placed 1.0 layout (chains of 80 to 597 flops)
  and on the grade's placed layout with the latch of chain 15 bypassed
  (``tests/cases/bypass_lockup.py``).

Release 1.4: the compact derivative
-----------------------------------

``rdc-compact`` is the 1.2 RTL without a change in a new layout, so its
bench is again the 1.2 bench in ``build/eco12/source/``, run by the
derivative's own configuration (``signoff/rdc-compact.toml``,
``flow/rdc-compact/design.json``) at 941 ps.

* The sign-off runs the twelve bench runs on the RTL and, through
  ``gatesim``, on the synthesized and routed netlists of the derivative.
  ``drain_latency`` and ``lane_latency`` measure 6 cycles on every bank and
  lane.
* Coverage and mutants run on the same RTL as for 1.2. CI runs the
  derivative's lock, design and bench checks, and its flow to global
  placement with the floorplan check and the early sign-off run.
* Scan shift and the four-state reset simulation run on its routed netlist
  (``make rdc-compact-checks``), with chain 15 through its lockup latch as
  in the 1.2 GHz grade.
* The floorplan check reports the standard-cell density in the free core
  and in the channels between the banks. It is a report and sets no limit.
* ``make rdc-compact-model-check`` compares the derivative's timing models
  with its flat block, as for 1.2 and the grade.

Release 1.5: the parity derivative
----------------------------------

The bench of ``rdc-parity`` is the 1.2 bench with ``parity/tb.patch`` and
the model with ``parity/model.patch``, which ``make rdc-parity-source``
applies to a copy of the 1.2 sources together with the RTL patch. The
derivative's configuration (``signoff/rdc-parity.toml``,
``flow/rdc-parity/design.json``) runs it in twelve entries. Every check of
1.2 still runs, ``ID`` must read 0x52444337, and the register map test
covers ``PARITY``, ``PARITY_LOG``, ``CTRL`` bit 5 and the new addresses
(0x034 and the unaligned 0x02E now end with ``apb_pslverr``). Each 1.2 test
ends with a read of ``PARITY_LOG``, which must be 0, so every traffic pattern
of 1.2 also checks that no error is counted where none was planted. In
``workload`` this covers review row P5, since writes meet reads in every
bank's slot while replays run.

Errors are planted only through ``PARITY.INJECT``. The stream waits in front
of the chosen word while ``INJECT`` is armed, and the word taken next gets
the error. The bench keeps the planted halves of each word. It expects them
on ``dr_erasure`` and in monitor modes 1 and 2, and it passes them to the
model (``corrupt_word``), whose replay reads then see the two samples of a
failing half erased. The bench counts one error for each read of a planted
word with ``CHECK_EN`` at 1: one at the drain, and one on a replay lane for
each planted word from w0 to the end of the field. A write that must take
effect in a given cycle is timed as in 1.1, against the drops of an overrun.
The replay lanes' first reads (w0 and w0 + 1 in T_s, w0 + 2 in T_s + 1) are
placed against it by holding the last pattern byte until T_s - 8. Each
aimed write is measured before and after, and repeated when the two differ.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it checks
   * - ``parity_banks``
     - one failing half of each kind on every bank at the drain
       (``dr_erasure`` for those two samples only, data unchanged, the log
       after each); then, in monitor modes 1 and 2, eight replays for each
       lane with w0 to w0 + 7 planted, which shows each half on every bank
       on that lane, counts each read and leaves the log on lane A's word
       w0 + 6; each replayed word is counted once more when the drain sends
       it (row P4), 128 reads for each lane
   * - ``parity_live``
     - an arming write in live traffic at eight ``pclk`` phases across the
       ``clk`` cycle and once with both halves: exactly one word flagged,
       taken between one cycle before the setup phase and two before
       ``apb_pready``, one count, and ``INJECT`` reads 0 afterwards (row P1)
   * - ``parity_field``
     - one failing half in a pattern field: accepted with 107 unerased
       samples and the state equal to the model's; both halves of 13 field
       words: 59 unerased, ``fmt_fail`` as the model says
   * - ``parity_check_en``
     - ``CHECK_EN`` at 0: 13 field words and four drain words planted,
       nothing flagged or counted and the recovery accepted as if clean; a
       word planted with the check off and read with it on is flagged, and
       the reverse is not; ``CHECK_EN`` written 0 so that it takes effect
       in T_s + 5, T_s + 6 and T_s + 7 against lane A's reads of T_s and
       T_s + 1, which counts 0, 1 and 2 (row P7)
   * - ``parity_meet``
     - errors in one cycle on lanes A, B and the drain, on B and the drain,
       on A and the drain, and on A and B: each counts, and the log keeps
       the lowest lane; a ``PARITY_LOG`` write taking effect in the cycle in
       which the errors of A and B are seen (log and count 2 kept) and in
       the next (cleared) (row P6)
   * - ``parity_inject``
     - ``INJECT`` armed and disarmed with no word taken; a disarming write
       taking effect in T + 1 to T + 4 of the word taken in T (cancelled up
       to T + 2, hit from T + 3); a re-arming write in T + 2 (word x alone),
       T + 3 (x and x + 1) and T + 4 (x and x + 2) (row P3)
   * - ``parity_saturate``
     - 258 errors with single and double halves: the count stops at 255
       while the log follows the last error; a clear, and the next error
       counts 1
   * - ``parity_irq``
     - ``STATUS.PARITY`` without its enable, with ``IRQ_EN`` and
       ``FAIL_IRQ_EN`` (no interrupt), and with ``PARITY_IRQ_EN``; kept by
       writes of 0, of the other bits and to ``PARITY_LOG``; cleared by a
       write of 1 and set again by a new error; a clear taking effect in
       the cycle in which errors are seen (kept, interrupt high) and in the
       next (cleared)
   * - ``parity_reset``
     - ``presetn`` alone with ``INJECT`` armed (kept, read at the first
       ``pclk`` edge, hits the next word), with it clear (no word hit), and
       cutting an arming write at six points (one word or none, 4 of 6
       done); the log, the count, the sticky bit and the interrupt kept;
       ``rst_n`` alone with ``INJECT`` armed and ``CHECK_EN`` at 0 (both
       back to reset, log, count, sticky bit and ``PARITY_IRQ_EN`` cleared);
       ``rst_n`` alone in mid-traffic with a planted word still in the
       buffer, then an arming write at the first ``pclk`` edge 0 to 4 clk
       edges after the release (``apb_pslverr`` up to one edge, done and
       word 0 hit from two edges)
   * - ``workload``
     - the 1.2 run; ``PARITY_LOG`` reads 0 at the end

The parity runs share entries with the 1.2 runs, which keeps the
configuration to twelve: ``drain_latency,boundary,parity_banks``,
``lane_latency,parity_live``, ``core_reset,parity_reset``,
``apb_reset,parity_irq``, ``frequency,parity_meet``,
``stream_end,overrun,parity_inject``, ``erasure,parity_saturate`` and
``phase_step,parity_field,parity_check_en``. The watchdog allows 150,000
cycles for each test of an entry.

The simulator expands every task where it is called, and the 1.2 bench
already expanded the APB transfer 540 times into one function. The patch
hands each transfer to one process of the bench that runs the 1.2 task, with
the same timing. The bench still takes longer to build than that of 1.2: in
our two sign-off runs the conversion took 92 s and 160 s and the compile
4.5 and 5.5 min (the second run on a loaded machine), against 35 s and
3.5 min for the 1.2 bench.

Figures. ``signoff run signoff/rdc-parity.toml --only design,bench`` passes
(14 of 14 and 16 of 16 items). The twelve runs take 3.1 s of simulation
together (5.5 s on the loaded machine), well under the limit of 40 s. ``drain_latency`` and ``lane_latency`` print ``read_latency_min``
and ``read_latency_max`` 6, and the workload's figures are those of 1.2
(21,135 cycles, 20,329 drained words, replay 586 cycles, decision 43).
``--only coverage,mutants`` passes with 100% of lines (1,062) and branches
(381), 28 of 30 mutants caught over all modules and 17 of 20 in control
logic (two proved equivalent). The five survivors are those of 1.2 (the
drain's monitor term, now numbered 11, and 28, 103, 105 and 111), and no
mutant of this draw falls in the parity logic, so the bad copies below are
what shows that the parity checks can fail.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - bad input
     - what the 1.5 bench gave
   * - 1.2 RTL (no parity, ``ID`` 0x52444327)
     - every entry fails: ``ID`` in all, ``apb_pslverr`` on 0x02C and 0x030,
       ``CTRL`` width 0x19; 2 to 271 errors an entry
   * - ``INJECT`` held as a level (never disarmed by its word)
     - every entry with a parity test fails, on the first word after each
       planted one (``dr_erasure`` 0011 where 0000 is due); the
       ``parity_inject`` races read ``PARITY`` 7 where 1 is due
   * - ``CHECK_EN`` taken one cycle late in the check
     - ``parity_check_en`` fails the races aimed at T_s + 5 and T_s + 6 and
       no other check
   * - the log keeps the highest lane
     - ``parity_banks`` fails the log after each replay (lane B's word),
       ``parity_meet`` all four cases and the aimed write
   * - a ``PARITY_LOG`` write wins over errors in its cycle
     - ``parity_meet`` fails the write aimed at the errors' cycle (0
       read, 0x2436B due) and no other check
   * - the count wraps at 256
     - ``parity_saturate`` fails after 256 and after 258 errors
   * - a ``STATUS.PARITY`` clear wins over errors in its cycle
     - ``parity_irq`` fails the aimed clear (``STATUS`` without bit 6) and
       the interrupt after it
   * - the drain's half flags swapped
     - every entry with a parity test fails at the drain
   * - the posted-write slot keeps 32 bits
     - eleven entries fail, ``workload`` with 945 errors (flagged words
       where writes met reads); ``lane_latency,parity_live`` passes, since
       no write of it meets a read
   * - lane B not checked
     - ``parity_banks`` (count after each replay, restored state of
       recoveries with errors in lane B's field words), ``parity_meet``,
       ``parity_irq`` and ``parity_field``, where the 13 corrupted field
       words are accepted against the model's ``fmt_fail``
   * - a write of ``PARITY`` loses to the disarm by the word
     - ``parity_inject`` fails the re-arming write in T + 3 (word x + 1 not
       hit) and no other check
   * - the core reset leaves the log
     - ``parity_reset`` fails 12 checks from the first read of the log
       after ``rst_n``;
       ``parity_check_en`` starts from the log of the test before it

Before the parity RTL existed, the patched bench was built against the 1.2
RTL and failed there as in the first row. The first runs on the parity RTL
found three faults of the bench, none of the design: a core release aimed
four clk edges before a ``pclk`` edge from the falling edge itself, which
the 1.2 bench notes can miss; a log expectation that did not allow lanes A
and B to read the last two planted words in one cycle; and the ``CHECK_EN``
race run on a stream at 150 ppm, whose phase had moved w0 off the planted
word. Each was fixed in the bench.

The model's new self-test cases (the parity bits, the failing halves and
their flags, one failing half in a field, 11 and 12 corrupted words either
side of ``MIN_UNERASED``, the check off and a rewritten word) pass in the
parity copy of ``tests/model_selftest.sv`` (134 passed). They fail on a
model copy with the half flags swapped (2 failed) and on one whose reads
ignore the corrupted halves (6 failed). ``make model-selftest`` on the
unpatched model still passes (106).

Not checked:

* The drain's read of a word while a ``CHECK_EN`` write is in flight. The
  drain cases hold the drain so that the word is read after the write; only
  lane A's reads are aimed.
* Which lane a replay word beyond the first four pairs is read on, since the
  specification leaves it open. Logs after such reads accept lane A or B.
* The netlists. The sign-off's ``gatesim`` waits for the derivative's
  synthesized and routed netlists.
* A second mutant draw, run as a probe only (``--seed 2``): 24 of 30 caught
  over all modules, under the bar of 26, and 18 of 20 in control logic.
  One survivor is in the parity logic (lane A's valid stuck at 1 in its own
  check, which the zeros of an idle lane hide; traced in the RTL, not
  proved), and seven are in logic of 1.2 (the amplitude window, the ACS
  metric, relock's check count, the restore's correction start, a scan
  output gate, the snapshot macro's read clock and the first stage of the
  APB reset synchronizer). None has a better test yet.

Release 1.6: the power-recovered derivative
-------------------------------------------

``rdc-lowpower`` is the 1.2 function with a clock gate on every SRAM clock
pin, so nothing may change at the ports. Its bench is the 1.2 bench with
``lowpower/tb.patch``, which ``make rdc-lowpower-source`` applies to a copy
of the 1.2 sources after the RTL patch. The patch only adds tasks and their
entries in the test dispatch, so every 1.2 run and check runs unchanged on
the derivative, ``ID`` 0x52444327 included. The configuration
(``signoff/rdc-lowpower.toml``, ``flow/rdc-lowpower/design.json``) keeps the
twelve entries of 1.2 and appends the new tests to six of them.

The bench still never looks inside the design. It reaches each SRAM port
through the port traffic that the interface specification ties to it (SRAM
clock gating), with a word taken on ``eq_sample`` in cycle T and a read
presented in cycle t:

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - SRAM port
     - traffic at the ports
     - edge at the end of
   * - bank i
     - a word with index bits 3:0 equal to i; a drain or replay lane read
       of such a word
     - T+5, or the slot's later cycle; t+2
   * - write port of map copy c, both maps
     - a word with index bit 4 equal to c
     - T+3
   * - read port of drain map copy c
     - a drain read of a word in copy c
     - t
   * - read port of replay map copy c
     - a replay lane pair with a word in copy c
     - t+4
   * - snapshot memory, write
     - a word with index bits 5:0 at 0
     - T+2
   * - snapshot memory, read
     - a request that starts a recovery
     - the first cycle of ``fmt_busy``

A lost or misplaced edge then shows at the ports as a drained word or flag
that differs from the model, a drain delay other than 13 cycles, a replay
beat or lane word that differs, or a restored state that differs.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - run
     - what it checks
   * - ``lowpower_idle``
     - 32 erased words taken one at a time, each after 48 idle cycles, so
       that every bank and both copies of both maps are written and then
       read by the drain after an idle stretch; each word leaves the drain
       13 cycles after it is taken, with its data and flags. Then a
       snapshot word after 192 idle cycles, four words and a 40-word gap
       taken one at a time with every fifth word erased, a field at full
       rate, and the pattern held so that the first lane request comes 118
       cycles after the last write. The recovery uses that snapshot (the
       first snapshot read since power-up), every beat is checked in
       monitor mode 3 and the restored state against the model.
   * - ``lowpower_back_to_back``
     - 320 words at full rate, about a third erased, each drained in 13
       cycles: each map copy is written in 16 consecutive cycles and read by
       the drain in every cycle. A drain lag sweep (below) of 32 steps,
       37 to 69 words behind ingest, puts a read of every bank in the cycle
       before, the same cycle as (the write waits in the slot) and the
       cycle after a write of it. A replay of a 300-word gap with every
       third word erased in monitor mode 1: every lane A word in word order
       with its flags, and lane pairs one cycle apart on one map copy
       counted (65 on copy 0, 59 on copy 1).
   * - ``lowpower_alternate``
     - 160 words taken in every second cycle and drained in 13 cycles, so
       map writes and drain map reads in alternate cycles. The sweep with
       the stream and ``dr_ready`` in every second cycle, 16 steps in each
       of the two ready phases, puts a read of every bank two cycles before
       and after a write of it. A replay whose 400 gap words and field are
       taken in every second cycle, in monitor mode 1: the replay maps are
       written in alternate cycles, and lane A reads one map copy two
       cycles after its last read (13 times on copy 0, 14 on copy 1).
   * - ``lowpower_read_after_write``
     - 4,608 words at full rate, each drained in 13 cycles, so each map row
       is read three edges after its write, at the edge at which the word
       three later is written into the same row, and each bank three edges
       after its write. The two passes round the buffer flag different
       words, so a lost write or a read of the row before the write shows
       in the flags. Then a replay with no gap beat right after its field,
       lane A words checked in mode 1.
   * - ``lowpower_reset_core``
     - ``rst_n`` alone three times: during a replay 100 ps after a rising
       ``clk`` edge, during a drain backlog 700 ps after (``clk`` low), and
       during a replay 15 ps before a rising edge. After each release word
       0 is taken in the first cycle in which the core takes inputs and the
       first 40 words leave the drain in 13 cycles (first bank and map
       writes, first drain reads). The first recovery uses the snapshot at
       256, the first clean one after the reset, reads the snapshot memory
       and both replay maps for the first time, and is checked beat by
       beat in monitor mode 3. The data salt changes at each reset and the
       first pass erased words 0 to 55, so a lost first write shows the old
       word or flags.
   * - ``lowpower_reset_apb``
     - ``presetn`` alone twice with the stream and the drain running (words
       in 13 cycles), each time released as a snapshot word is due, so that
       this word is taken in the first ``clk`` cycle after the release and
       a request two words later reads it, with a read at the first
       ``pclk`` edge; each time ``presetn`` again during that replay, with
       the drain beside it and ``ID`` read at the first ``pclk`` edge. Then
       ``presetn`` during a replay in monitor mode 3, every beat checked and
       ``CTRL`` read at the first ``pclk`` edge.
   * - ``amplitude_window``
     - mutant 18 (below): zeroed runs of 9 to 15 samples in the hash stream,
       starting at each position of a word, at thresholds 40, 110 and 220,
       so that windows of one to seven stream samples put each sample at
       every place of the detector's history; flags checked at the drain.
   * - ``metric_tie``
     - mutant 21 (below): two streams with ``PENALTY`` 2 whose accepted
       recoveries (slip -1, margin 44, and slip +1, margin 70) come within a
       few units between the slip-0 state's own path and the step from its
       neighbour; each run at ``MARGIN`` 0, at the margin and one above.

The entries are ``drain_latency,boundary,lowpower_read_after_write``,
``lane_latency,lowpower_back_to_back,lowpower_alternate``,
``core_reset,lowpower_reset_core``, ``apb_reset,lowpower_reset_apb``,
``erasure,amplitude_window`` and ``phase_step,lowpower_idle,metric_tie``.
The 1.2 watchdog of 150,000 cycles a run is kept. The longest entry with a
new test, ``lane_latency,lowpower_back_to_back,lowpower_alternate``, takes
19,388 cycles.

Drain lag sweep. With a continuous stream the drain sends one word a cycle,
so each cycle of ``dr_ready`` low leaves its reads one word further behind
the writes. Ingest writes a bank and the drain reads it once every 16
cycles, so a lag that grows by 32 words takes the distance between a bank's
read and its next write through every value on every bank. The bench cannot
see the drain's read cycle, so it does not name the step at which a read
meets a write; it checks that the lag grew by at least the number of steps.
In the alternate sweep both come every 32 cycles and a skipped ready cycle
moves the reads two cycles, so 16 steps give every distance of one parity,
and the second ready phase the other.

Bad inputs
~~~~~~~~~~

Each new run was seen to fail on a scratch copy of the derivative's RTL with
one gate fault, none kept. These ran in the four-state simulator.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - bad input
     - what the new runs gave
   * - bank 3's gate enable one cycle late
     - all six fail; in ``lowpower_idle`` the words of bank 3 leave the
       drain unknown, never written
   * - bank 9's gate passes no edge for the second of two accesses in
       consecutive cycles
     - ``lowpower_back_to_back`` 26 errors, ``lowpower_alternate`` 15 (its
       sweeps pass that distance too), both reset runs; ``lowpower_idle``
       and ``lowpower_read_after_write`` pass, since neither makes such a
       pair on a bank
   * - bank 6's gate passes no edge for an access two cycles after the last
     - ``lowpower_alternate`` 11 errors, ``lowpower_back_to_back`` 18 (its
       sweep passes that distance too), both reset runs
   * - replay map copy 0's write gate passes no edge for a write two cycles
       after the last
     - ``lowpower_alternate`` alone, on the lane words and flags of its
       replay
   * - drain map copy 1's read gate one cycle late
     - all six fail; in ``lowpower_read_after_write`` the first word of each
       copy-1 group leaves with the flags of the row read before it
   * - bank 0's enable held low for 8 cycles after the core reset
     - ``lowpower_reset_core`` alone, 3 errors: word 0 after each reset
       leaves the drain as the word written there before the reset
   * - bank 12 gated by the APB domain's reset instead of the core's
     - ``lowpower_reset_apb`` alone, 21 errors: the words of bank 12
       taken while ``presetn`` is low leave the drain unknown
   * - the snapshot memory's read gate off for the first read after a core
       reset
     - all six fail on their first recovery, ``lowpower_reset_core`` on
       the recovery after each reset

These faults are coarse, and the 1.2 entries also fail on every one of them,
so they show that the new checks can fail, not that the 1.2 bench would have
missed them.

Survivors of the probe draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The probe draw of 1.5 (``--seed 2`` on the parity derivative) left seven
survivors in 1.2 logic, which the derivative contains unchanged. We applied
each by hand to a copy of the derivative's RTL and ran the new runs and the
1.2 entries on it.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - result
   * - 18
     - one read of the amplitude window's history takes place ``j ^ 2``
       instead of ``j`` (the loops give 22 such reads, one for each sample
       of a word and place of the history, and the report does not say
       which; place 7 does not exist and reads 0)
     - caught by ``amplitude_window`` in each of the 22 forms, with 3 to 13
       errors in the drain's flags; the 1.2 runs catch 4 of them
       (``stream_end`` and ``recovery_status``). Passes on the design
   * - 20
     - ``scan_mode`` inverted at the B pin of chain 5's output gate
     - equivalent in the RTL: the gate's chain input is tied low until the
       chains are stitched, so ``scan_out[5]`` is 0 either way. The scan
       shift simulation of the netlist sees such a gate (``make
       scan-shift-bad``, chain 13), as for 1.2's mutant 28
   * - 21
     - bit 3 of the slip-0 metric taken as 1 in one of its two penalized
       compares (the one against slip -1 or against slip +1)
     - caught by ``metric_tie`` in both forms: at ``MARGIN`` one above the
       model's margin the design accepts (margin 46 against 44, and 72
       against 70); passes on the design. In the other runs the change only
       shifts all metrics alike
   * - 27
     - ``u_apb_reset.stage1`` never reset
     - open. The APB synchronizer then releases one ``pclk`` edge early,
       which only moves ``apb_pready`` of a transfer set up in the first
       two ``pclk`` cycles after ``presetn`` by one cycle. With the core
       running the specification fixes no wait-state count there. With
       the core in reset it allows two to four, and both the design (4 and
       3) and the mutant (3 and 2) meet that, so no bench check can kill
       the mutant (``apb_release_in_core_reset`` below)
   * - 28
     - the snapshot memory's read clock inverted; in the derivative that pin
       is the read gate's output, so we inverted the gate's clock input and,
       separately, its output
     - gate clock inverted: equivalent in the RTL, like the original on an
       ungated pin. The read moves to the falling edge of the same cycle,
       with ``re`` and the address already set, and the predictor takes
       the data a cycle later, so every run passes. Gate output inverted:
       the read moves to the falling edge of the next cycle, when ``re`` is
       low, and every run with a recovery fails
   * - 102
     - bit 1 of ``check_count + 1`` inverted
     - equivalent: the count goes 0, 3, 2 instead of 0, 1, 2 and is only
       compared with 2, which it reaches in the same cycle
   * - 108
     - ``start_correction`` inverted as the load condition of
       ``from_centre`` and ``from_snapshot``
     - equivalent, traced and not proved: both are loaded in every other
       cycle, their sources hold from the capture step (19) on, and they
       are used only at the final step (23), when the loads of steps 21 and
       22 have left the values of step 20

The equivalence arguments for 20, 102 and 108 are traced in the RTL, not
proved.

Release in a core reset. ``apb_release_in_core_reset`` holds both resets
low, releases ``presetn`` first and sets up a write at the first, second and
third ``pclk`` edge after the release while ``rst_n`` is still low. The
Resets table says that such a transfer ends with ``apb_pslverr`` and no
effect after two to four wait states. The design refuses all three writes
and does none of them, after 4, 3 and 2 wait states, so the run passes.
With the check narrowed to exactly two wait states it fails with 2 errors.
The run is among the bench runs of the derivative's sign-off. Mutant 27
gives 3, 2 and 2, which also meets the text.

Figures
~~~~~~~

``signoff run signoff/rdc-lowpower.toml --only design,bench --out
/var/cache/rdc-work/lp-signoff-bench`` passes (14 of 14 and 16 of 16 items,
422 s, most of it the bench's build). The twelve entries take 2.9 s of
simulation together (1.2: 2.8 s), against the
40 s allowed, and the figures are those of 1.2 (21,135 cycles, 20,329
drained words, read latency 6 to 6, replay 586 cycles, decision 43).

``signoff run signoff/rdc-lowpower.toml --only coverage,mutants --out
/var/cache/rdc-work/lp-signoff-mut``, run before
``apb_release_in_core_reset`` was added and before the lane check's least
count was lowered to the four specified pairs (neither changes a sign-off
entry on the design), passes: 100% of lines (1,002) and
branches (363), 27 of 30 mutants caught over all modules (one more set aside
by rule: a bank gate's test pin stuck at 0) and 18 of 20 in control logic,
two more proved equivalent. The five survivors:

* 10, 28, 104 and 106 are 1.2's mutants 10, 28, 103 and 105 under new
  numbers, with the arguments and proofs given for 1.2 above.
* 23 holds ``u_snapshot.read_access`` at 1, so the snapshot memory's read
  port is clocked in every cycle. The macro reads only with ``ren_in``, so
  no port changes, which is review row E5's case; the activity check bound
  to the gates is the check for it. No bench case can kill it.

The probe draw again, now on the derivative (``--only mutants --seed 2
--out /var/cache/rdc-work/lp-signoff-mut-seed2``), passes with 27 of 30 and
18 of 20. Mutant 18 is now caught by ``erasure,amplitude_window`` and mutant
21 by ``phase_step,lowpower_idle,metric_tie``. The survivors are 20, 102 and
108 (equivalent, above), 28 (the never-reset ``stage1`` of the APB
synchronizer, the 1.5 draw's 27, open) and 6, which holds bank 9's gate
enable at 1 (review row E5, as 23 above). The 1.5 draw's 28, the snapshot
memory's read clock, is not drawn on the derivative, whose wrapper differs.

Not checked:

* Which read of the drain meets which write in the sweeps. The ports do not
  show the drain's read cycle, so the sweeps cover every distance without
  naming it.
* A replay's map read three edges after the write, which review row E7
  names beside the drain's. The replay requests a word no earlier than
  T_s = T_b + 8 and in word order from w0, so in ``lowpower_read_after_write``
  its earliest lane A word is read 22 cycles after its bank write.
* The snapshot write of entry 0 after a core reset, the first edge that the
  specification gives for the first word. Entry 0 is never clean, so no
  port shows it; the first snapshot write that a recovery uses is that of
  entry 1.
* Gate faults that only add edges (an enable stuck at 1). No port shows them;
  the activity check bound to the gates covers them.

SRAM clock activity
~~~~~~~~~~~~~~~~~~~

A gate enable stuck at 1 changes no port of the derivative, so neither the
bench nor the mutant check can see it. ``make rdc-lowpower-activity``
therefore binds a checker (``tests/activity/sram_port_activity.sv``) to each
of the 26 SRAM clock pins and runs the ``workload`` test with ``scan_en``
held at 0. On the RTL the checker is bound to the memory wrappers. On the
routed netlist ``scripts/activity_check.py`` walks back from each macro clock
pin through any clock buffers to the ICG cell that drives it and writes one
bind for each gate, so a pin that no gate drives fails before the
simulation. In every cycle the checker takes the macro's ``ce_in``,
``ren_in`` or ``wen_in`` as the ungated clock edge samples it and counts the
rising edges of the gated clock. A pulse without an access, an access
without a pulse, or an unknown value after the first known one is a fault.
The accesses of every port must equal those of the 1.2 RTL, counted by the
same checker on the 1.2 wrappers, and a log without ``BENCH PASS``, a
missing port or a count of zero fails the check.

Each macro's line in the sign-off's ``power/instances.tsv`` must then follow
from its clock pulses. The expected power is the macro's leakage plus, for
each clock pin, the pulses per cycle times the clock rate of the run's
activity times the rise and fall energy of the pin in the run's macro
Liberty (2 x 1.345 pJ, so 2.86 mW for a pin clocked in every cycle at
1.0627 GHz). It must hold within 0.05 mW, because the signal pins and wires
that the estimate leaves out took 2 to 6 uW a macro in the 1.2 run. On the
1.2 run all 21 lines hold with every pin clocked in every cycle.

The run takes 21,191 clk cycles, bring-up included. The RTL, the routed netlist and the 1.2 RTL
give the same count on every port.

.. list-table::
   :header-rows: 1

   * - port
     - accesses
     - per cycle
     - power, expected (mW)
     - power, sign-off (mW)
   * - each bank ``clk`` (16)
     - 2,866 to 2,873
     - 0.1352 to 0.1356
     - 0.516
     - 0.521 to 0.522
   * - drain map 0 / 1, ``rclk`` and ``wclk`` each
     - 10,169 / 10,160
     - 0.4799 / 0.4794
     - 2.872 / 2.870
     - 2.875 / 2.872
   * - replay map 0 / 1, ``rclk``
     - 1,412 / 1,400
     - 0.0666 / 0.0661
     - 1.691 / 1.688
     - 1.693 / 1.690
   * - replay map 0 / 1, ``wclk``
     - 10,169 / 10,160
     - 0.4799 / 0.4794
     -
     -
   * - snapshot ``rclk`` / ``wclk``
     - 20 / 318
     - 0.0009 / 0.0150
     - 0.174
     - 0.175

The power of a map is that of both its pins. The 21 macros take 17.65 mW in
the table (77.13 mW in 1.2).

``make rdc-lowpower-activity-bad`` runs the same check on a copy of the
derivative's RTL in which ``tests/cases/activity_enable_high.patch`` ties the
enable of bank 5's gate high. The bench still passes, and the check fails on
that gate alone with 21,191 pulses for 2,873 accesses (18,317 cycles in
fault). Held against the derivative's power table, the pulses of that copy
explain every macro but bank 5 (0.522 mW in the table, 2.988 mW from one
pulse a cycle). Only the ``workload`` test is counted, and shift mode, in
which ``scan_en`` opens every gate, is not checked.

The derivative's own mutant draw leaves mutant 23 (``u_snapshot.read_access``
stuck at 1), which no bench case can kill. A copy of the derivative's RTL
with that change (the snapshot memory's read enable held at 1, the maps'
unchanged) passes the workload and fails the count check on that gate alone,
with 21,191 pulses for 20 accesses. The copy was run by hand, not by a make
target.

Release 1.7
-----------

Release 1.7 changes no function, layout or view, and the RTL of 1.2 stays as
it is. Its verification work is on the mutants that survive: the open
mutant 10 of 1.2, the four survivors of the probe draw in logic of 1.2 that
were traced as equivalent in 1.6, and the data outputs that 103 and 105
left to a structure check. ``runs/mutant-proofs.rst`` has the method, the
lemmas and every counterexample.

Proofs
~~~~~~

``make eco12-source`` followed by ``make mutant-proofs mutant-proofs-bad``
now runs nine proofs. All nine pass, and each bad variant ends in a
counterexample trace (a time-out or an unknown result fails the target).
From an empty build folder both targets take 25 to 27 s with ``-j 4``, so CI
stays near its 20 minutes.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 50

   * - mutant
     - unit
     - time (s)
     - bad variant
   * - 10
     - drain behind its clock gate
     - 18
     - without the three drain assumptions: read data returns while the
       gate is closed
   * - 28
     - whole top
     - 0
     - gate alone, chain input free
   * - 103
     - replay
     - 0
     - without its assumptions and the first reset
   * - 105
     - predictor
     - 1
     - without ``snapshot_read_held`` and the first reset
   * - 111
     - restore with its divider
     - 0
     - without the first reset
   * - s2_020
     - whole top
     - 0
     - gate alone, chain input free
   * - s2_028
     - predictor, snapshot memory and gate
     - 5
     - read data compared in the ``rec_start`` cycle too
   * - s2_102
     - relock
     - 2
     - without the count lemma and the first reset
   * - s2_108
     - relock
     - 2
     - restore alone with ``n_snap`` free after the correction step

The four probe survivors are proved as follows:

* s2_020 (chain 5's output gate with ``scan_mode`` inverted) on the whole
  top. Every port is compared, not only ``scan_out``.
* s2_028 (the snapshot memory's read clock inverted) on the predictor with
  its memory, and with the predictor's clock gate modelled. All outputs but
  ``acc_gap`` and ``acc_field`` are compared, the state outputs while
  ``pred_valid`` is high. The two start values are not compared, because
  the induction over the products of ``freq`` did not finish in 5 minutes
  with the gate modelled. They are two register stages after ``freq``
  without feedback in an unedited predictor, which is an argument and not a
  proof.
* s2_102 (the relock's ``check_count`` step) on the relock, every output in
  every cycle.
* s2_108 (the restore's distances loaded when ``start_correction`` is low)
  on the relock, every output in every cycle, under the assumption
  ``snapshot_held`` that ``n_snap`` holds while the relock runs its final
  steps.

The registers that a miter lets differ are internal, except the
predictor's ``phi_snap``, ``freq``, ``gain``, ``acc_gap`` and ``acc_field``
in 105 and s2_028. Those are outputs and are compared under
``pred_valid``, because the Registers without reset paragraph of the
interface specification leaves data outputs free outside their valid.

The assumption of s2_108 is not a statement of the specification. The
interface specification says that a request while ``fmt_busy`` is high is
ignored (Defects and recovery, Request) and that the predictor takes its
snapshot at the request (Snapshot choice), which together imply it. No
sentence says that the predictor's outputs hold from a recovery's start to
its end, and the frozen RTL has no assertion that the bench could check, so
s2_108 stays proved only under that assumption. A proof without it would
take ingest and the predictor into the unit, with their clock gates.

Mutant 10
~~~~~~~~~

Mutant 10 is proved (``formal/mutant_010``): ``dr_valid`` is equal in every
cycle, and ``dr_sample`` and ``dr_erasure`` while ``dr_valid`` is high. Each
copy of the drain runs on its own gated clock, with the gate's latch
modelled exactly, and the proof holds under three properties of the
crossbar and the replay. These are now written in the interface
specification (Drain assumptions used by proofs), each with the section it
follows from:

* a drain read returns its data exactly 6 cycles after its request, with
  no core reset between (Read path and latency);
* the word that ingest presents is fewer than 4,080 words above the
  committed pointer (Read path and latency, Drain);
* in mode 1 a lane A word reaches the drain only while the drain has
  committed words that it has not read (Drain, Replay start).

Each assumption was dropped alone in a scratch run, and each run found a
counterexample. The mutant's edit is in ``rdc.sv``, and the miter restates
the gate's enable in both forms instead of reading the top. The only
remaining difference is in ``dr_sample`` while ``dr_valid`` is low, which
is unspecified, so 10 stays a survivor of the draw with a proof.

Mutants 103 and 105
~~~~~~~~~~~~~~~~~~~

The pairing of the proofs now also pairs multipliers: a product of the
mutant copy whose inputs equal those of the original's is taken from the
original. With it, the miter of 105 compares ``acc_gap`` and ``acc_field``
from two cycles after ``pred_valid`` rises, in under a second, and 105 no
longer needs the structure check. For 103 the beat samples stay with the
structure check of 1.2. A miter comparing them, with a lemma that beats
come at least 8 cycles after ``replay_go``, failed its induction step from
unreachable states of the lane registers that hold between beats, and we
did not write lemmas for those registers.

Parity survivor
~~~~~~~~~~~~~~~

The parity survivor of the probe draw holds lane A's valid at 1 in the
parity check. A new run of the parity bench, ``parity_idle_lane`` in
``parity/tb.patch``, catches it in test mode: it reads a failing word on
lane A and at the drain, then cuts a replay by a core reset of a single
edge, after which the idle lane's zeros must add no count. We traced the
fault in functional mode and found no input there that shows it, which is
not a proof. With the run in place the probe draw with
``--seed 2`` catches 25 of 30 mutants over all modules.

Mutant 27 of the probe draw (``u_apb_reset.stage1`` never reset) is
unchanged. It stays open, because its wait states in
``apb_release_in_core_reset`` (3, 2 and 2) meet the two to four that the
Resets table allows (review row E10).

Not checked
~~~~~~~~~~~

* ``acc_gap`` and ``acc_field`` in s2_028, and the beat samples of 103 by
  the miter.
* The assumption of s2_108 against the specification, which does not state
  it, and the three drain assumptions by any assertion or bench run, except
  the read latency, which the latency runs measure.
* The enable of mutant 10 as read from ``rdc.sv``. The miter restates it.

Release 1.8
-----------

The 1.8 bench is the 1.2 bench with ``eco/1.8/tb.patch``, which adds one
run, ``no_defect_late_limit``. It was written from the interface
specification (Defects and recovery, Request, Late pattern and End) by
another engineer than the one who wrote the RTL patch. A request with no
open defect is made on the words s0/4 + 4,028 and s0/4 + 4,029 of the last
defect's s0, in three histories: after a recovery that ended with
``fmt_done``, after a defect that ``fmt_abort`` closed before any request,
and after a core reset (s0 = 0). Ingest then takes the word s0/4 + 4,032 in
T+4 or T+3, while the request is checked. For each request the run checks
from T+1 to T+10 that ``fmt_fail`` pulses in T+7 alone,
``fmt_pattern_ready`` is high in T+4 to T+6, ``fmt_busy`` is high in T+3 to
T+7, and ``ls_out_valid``, ``fmt_done``, ``fmt_defect`` and ``fmt_slip``
stay low. It then reads ``LAST_RESULT`` = 0x10 and ``STATUS`` = 0x08
(``FAILED`` alone), sees ``apb_irq`` rise when ``FAIL_IRQ_EN`` is set and
fall when ``FAILED`` alone is cleared. The bench also checks that each
request lands on the intended word with no defect open, so that a change of
the stream cannot make the case pass by missing it.

The run sits in the sign-off entry ``recovery_status,drop_request``, since
each configuration allows twelve entries. It streams about 27,000 cycles
and adds about half a second of simulation. The parity and power-recovered
benches apply their patches after it, and every hunk still applies without
fuzz.

Bad input. On the 1.2 RTL the run fails with 42 errors (``make
eco18-unmended``, a CI step): on s0/4 + 4,028 ``LAST_RESULT`` reads 0x30
and ``STATUS.LATE`` is set, and on s0/4 + 4,029 ``fmt_fail`` and the fall
of ``fmt_pattern_ready`` come in T+6 and ``fmt_busy`` falls in T+7, after
each of the three histories. The parity and power-recovered sources without
the RTL patch fail it the same way, at 941 ps and at 833 ps.

Sign-off of ``rdc-eco-1.8`` in the closing run of 1.8: bench 16 of 16
items, gatesim 24 of 24, 100% of lines (1,002) and branches (363), 28 of 30
mutants caught over all modules and 17 of 20 in control logic. The
survivors are those of 1.2 (10, 28, 103, 105 and 111). The nine mutant
proofs of ``formal/`` also pass on the 1.8 sources, and each bad variant
still ends in a counterexample (``make mutant-proofs mutant-proofs-bad
FORMAL_SOURCE=build/eco18/source FORMAL_DIR=build/formal-1.8`` on
``d15205d``). CI keeps them on the 1.2 sources.

``apb_release_in_core_reset`` now meets the Resets table, which allows two
to four wait states, and runs among the sign-off entries of
``rdc-lowpower`` (Release in a core reset above).

Not checked in 1.8: no run aims the request at other offsets of the late
word than the two that meet the check, and the layouts of 1.0, 1.1 and 1.2
keep the fault.
