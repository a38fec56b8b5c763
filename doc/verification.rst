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
