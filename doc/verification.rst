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
