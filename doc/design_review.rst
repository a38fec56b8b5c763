Villach-RDC design review
=========================

The plan was reviewed against the requirements by working concrete cases
through it. Rows R1 to R13 come from the first review of the plan, rows S1 to
S6 from the second review, and rows F1 to F9 from the cases we worked while
writing the specification. Each row gives the failing case, its severity, the
fix or the reason for none, and the testbench run or flow run that covers it.
Testbench runs are named by their plusarg (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - item
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - An asperity holds ``eq_ta`` for 1,024 cycles, so every replayed gap
       sample is erased. The metrics then differ only by their penalties, the
       fit divides zero by zero, and the slip does not depend on the data.
     - high
     - A recovery replays the gap and then the pattern field after it. Only
       the field beats feed the trellis and the correlations.
     - ``test=recovery``, long asperity gap
   * - R2
     - The predictor held the phase of the gap's last sample, but timing
       recovery resumes about 2,300 samples later. At 1,000 ppm the restored
       phase is 2.3 samples behind, and a snapshot up to 255 samples before
       the gap adds up to 0.5 more.
     - high
     - The phase is coasted as a function of sample index from the snapshot,
       and the restored state is taken at n_out, which the interface
       specification defines.
     - ``test=recovery`` at -2,000, 0 and +2,000 ppm
   * - R3
     - A stream ends at word L and ``eq_valid`` stays low. A 16-word guard
       stops the drain near L - 16 and the last map word is never written, so
       the sector never completes. A replay near a pause stalls the same way.
     - high
     - Lanes read below a committed pointer that catches up when ingest
       stops. Flags are written word by word (S6), so no partial map word is
       left.
     - ``test=workload``, stream end and mid-stream pause
   * - R4
     - With correlations summed over a long replay at 600 ppm, the phase
       error grows to 2.46 samples and the fit lands about 1.2 samples off.
     - medium
     - Metrics and correlations cover only the 16 field beats.
     - ``test=recovery`` at the frequency bound
   * - R5
     - ``fmt_pattern`` had no ready. At W = 6 the formatter offers 8 bits a
       cycle while 6 are used, and it cannot tell when the first beat starts.
     - low
     - ``fmt_pattern_ready`` and a FIFO that holds the whole field. The replay
       waits for the complete field (S5 and the replay start rule).
     - ``test=field``, pattern early, late and with gaps
   * - R6
     - The clock-gate enables reset to 0, so the gated units get no clock
       in reset and their synchronous resets never act. ``dr_valid`` can stay
       unknown after reset.
     - high
     - Each enable is forced on while the core's synchronized reset is
       asserted.
     - ``test=resets``, four-state reset simulation, netlist simulation from
       random states
   * - R7
     - A second asperity erases the whole field. The metrics stay equal and
       ``fmt_done`` reports a slip with no evidence. Correlations of
       (10, 5, 4) give a fraction that points away from the larger neighbour.
     - medium
     - A decision needs a minimum of unerased field samples, a metric margin
       and a strict correlation peak, and the fraction is clamped to +/-1/2.
       Otherwise ``fmt_fail`` with the predicted state and no slip.
     - ``test=field``, erased field and flat metrics
   * - R8
     - ``dr_ready`` stays low for 5,000 cycles. The drain later sends words
       4,096 newer with no flag, then repeats up to 4,080 words out of order.
     - medium
     - An overwrite of an unread word pushes the drain pointer ahead and
       counts the dropped word. The overrun flag is sticky and raises the
       interrupt.
     - ``test=overrun``
   * - R9
     - A core reset in mid-traffic, then a gap within 256 samples. The last
       clean snapshot is entry 63 of the old stream, or random after
       power-up.
     - medium
     - A written-since-reset vector qualifies snapshots. No clean snapshot
       ends the recovery in ``fmt_fail``.
     - ``test=resets``, core reset then a defect at once
   * - R10
     - Relock, predictor, the snapshot and the replay maps in the south slot
       fill it to 93% before hold buffers, while the bands sit near 25%.
     - high
     - Region table capped near 60%: predictor and snapshot west, all maps
       east, replay in the centre and north slot, relock alone in the south
       slot.
     - placement run, per-region utilization from the floorplan check
   * - R11
     - Correlating W samples against expected samples at nine offsets costs
       72 products a beat, 10,800 to 30,600 cells.
     - medium
     - Correlate against the +/-1 bits with adds only, and apply the target
       taps to three sums after the last beat.
     - first synthesis, cells per unit
   * - R12
     - A drain request that loses its bank to the replay is granted a cycle
       later, so the drain latency is 6 or 7 cycles by traffic.
     - medium
     - The drain presents only on a bank that the replay leaves free, so every
       request is granted at once.
     - ``test=latency``, minimum equal to maximum
   * - R13
     - Sign-off passes up to 1.5 times the ``cells`` setting, so
       ``cells = 100000`` lets 150,000 cells pass, three times the estimate.
     - medium
     - Not adopted. Synthesis settings alone move the count by half, so the
       ceiling stays at twice the estimate. The 50,000 estimate is tracked
       from the first synthesis and reached through W.
     - first synthesis, cells against 50,000
   * - S1
     - The restored phase was extrapolated from the field to n_out with the
       snapshot's frequency. With a 500 ppm error in that frequency, timing
       recovery gets the same error back after the restore and slips again.
     - high
     - The measured offset over the distance from the snapshot to the field
       centre corrects the frequency, and the phase at n_out is extrapolated
       with the corrected frequency.
     - ``test=recovery`` with a 500 ppm frequency error
   * - S2
     - A write that lost its bank to the replay waited in its slot, and the
       drain could read the same bank in the next cycle, either delaying the
       write again or reading the old word.
     - high
     - A slot write waits for a cycle with no read on its bank, the drain
       never presents on a bank with a pending write, and the committed
       pointer stays below every word in a slot.
     - ``test=workload``, drain reads next to posted writes after a replay
   * - S3
     - A snapshot taken just after a recovery had an unerased window but
       holds the state of a loop that was still coasting, so a second defect
       soon after coasts from it.
     - medium
     - A snapshot is clean only if its window has no erased sample, no defect
       was open during it, and it began after the end of the last recovery.
     - ``test=recovery``, second defect soon after a recovery
   * - S4
     - With 350 ps of insertion counted, the ``fmt_`` outputs keep
       941 - 518 - 28 - 350 = 45 ps for clock-to-output and 130 um of wire.
     - high
     - Port budgets count from the mean clock arrival at the port registers
       (``at_mean_arrival``). The channel top clocks the neighbours to that
       arrival. The 350 ps and 40 ps targets stay.
     - sign-off timing (port budgets and skew), clock tree stage
   * - S5
     - The field was placed where the erasures end. The amplitude detector's
       window moves that point by up to 7 samples, which the trellis reads as
       a slip.
     - high
     - The field starts at the word taken with ``fmt_relock_req``, whatever
       the erasures do. Field samples that are still erased count nothing.
     - ``test=field``, first field samples erased
   * - S6
     - Map words were written when their 16-word group was complete. The
       drain could read flags of a group still being assembled, and the tail
       of a stream needed a partial-word flush.
     - medium
     - Ingest writes each word's four flags into both copies through the
       write mask, in the cycle of its bank write. Removed by construction.
     - ``test=workload``, flags of every drained word
   * - F1
     - The 139 north pins and the 122 south pins each have only the 72 um
       column, and the 34 west and 38 east pins only the 46 um band.
     - none
     - The tightest pitch is 0.52 um, about ten M5 tracks a pin.
     - floorplan check, pins on their edges
   * - F2
     - The 16 field beats, the metrics, the decision, three multiplies, a
       17-cycle division and the restore must all fit in 64 cycles.
     - none
     - 52 cycles allocated, 12 to spare. The reciprocal is divided during the
       replay.
     - ``test=recovery``, ``decision_cycles``
   * - F3
     - At W = 8 the two lanes bring exactly the 8 samples a beat uses. At
       +2,000 ppm an 8,192-sample gap and its field need 16.6 samples more,
       and a window that starts its beats early starves in the field beats.
     - medium
     - The first beat waits for the four prefetched pairs, which leaves a
       lead of 18 samples, and the lanes request a pair in every cycle with
       room.
     - ``test=recovery`` at +2,000 ppm with an 8,192-sample gap
   * - F4
     - At W = 6 and 7 the field is 96 and 112 samples in 12 and 14 bytes.
       The reset value 64 of ``MIN_UNERASED`` is half the field at W = 8 but
       two thirds at W = 6.
     - low
     - No design change. The field stays 16 beats, so the 64-cycle budget is
       the same at every width. The driver sets ``MIN_UNERASED`` for the
       chosen W.
     - ``test=field`` at the chosen W
   * - F5
     - The formatter delivers the last pattern byte about 2,040 cycles after
       the request on an unbroken stream, with an 8,192-sample gap. Ingest has
       then overwritten the first gap words, and the replay interpolates new
       samples with no flag and no fail.
     - medium
     - Open. The integration notes bound the pattern delivery to 2,000
       cycles. A ``fmt_fail`` when the replay would start after its first word
       is overwritten is proposed for the interface specification.
     - none yet
   * - F6
     - On an unbroken stream the drain loses up to 2 cycles in 16 during each
       replay and never catches up. About 31 recoveries of the longest gap
       with no idle cycle reach the overrun.
     - low
     - No change. The channel idles between sectors, and the specification
       states the lag.
     - ``test=workload``, ``test=overrun``
   * - F7
     - The 15 chains on ``clk`` hold at most 12,000 flops, 24% of 50,000
       cells. The pipelined interpolator and metrics may pass that.
     - low
     - None yet. The first synthesis reports the flops per domain. Above
       12,000, more scan ports are needed, which changes the top's ports.
     - first synthesis, scan stitch
   * - F8
     - Relock in the south slot drives ``fmt_done``, ``fmt_fail``,
       ``fmt_slip`` and ``fmt_pattern_ready`` to the north pins, about 130 um
       away.
     - low
     - No change. With S4 the outputs have 395 ps, enough for buffered wire.
     - placement run, port paths
   * - F9
     - An 8,192-sample gap writes 32 snapshots over the oldest entries before
       the request, and the search walks back over all 64 entries.
     - none
     - Entries written while a defect is open are never clean, so the search
       skips every overwritten entry and n_snap stays right.
     - ``test=recovery`` with the longest gap
