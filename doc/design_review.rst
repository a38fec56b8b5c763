Villach-RDC design review
=========================

The plan was reviewed against the requirements by working concrete cases
through it. Rows R1 to R13 come from the first review of the plan, rows S1 to
S6 from the second review, and rows F1 to F9 from the cases we worked while
writing the specification. Rows V1 to V7 are faults that the testbench and
the flow checks found later. Rows L1 to L8 come from a review of the
late-pattern rule (F5) by a reader who had no part in it, with only the
requirements and the changed specification. Rows G1 to G7 are the cases we
worked for the 1.2 GHz grade ``rdc1200`` of release 1.3, first on the routed
1.2 layout at 833 ps (``runs/gap-1200.rst``) and then on the grade's own
layout (``runs/layout-rdc1200.rst``). Each row gives the failing case, its
severity, the fix or the reason for none, and the testbench run or flow run
that covers it. Rows C1 to C8 are the risks of the compact derivative
``rdc-compact`` of release 1.4, answered by its floorplan study
(``runs/compact-floorplan.rst``) and sign-off. Rows P1 and P2 come from a
review of the parity derivative ``rdc-parity`` of release 1.5 by a reader who
had no part in its plan, and rows P3 to P7 are the hazards we found while
writing its specification (interface specification, Buffer parity), and
rows P8 and P9 are what its layout found. The rows of the power-recovered
derivative ``rdc-lowpower`` of release 1.6 stand in their own table at the
end.

Testbench runs are named by their plusarg (``test=NAME``). Every run compares
the restored state, slip and result of each recovery with the reference model
bit for bit, checks each drained word and its flags against the word taken,
and checks the ``fmt_`` levels and pulses in every cycle. The simulator also
checks the crossbar's assertions in every run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 29 29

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
     - ``test=erasure``, with a 1,024-word asperity and a 4,096-sample gap.
       The recovery must be accepted with the fitted offset within 1/8
       sample of the true one.
   * - R2
     - The predictor held the phase of the gap's last sample, but timing
       recovery resumes about 2,300 samples later. At 1,000 ppm the restored
       phase is 2.3 samples behind, and a snapshot up to 255 samples before
       the gap adds up to 0.5 more.
     - high
     - The phase is coasted as a function of sample index from the snapshot,
       and the restored state is taken at n_out, which the interface
       specification defines.
     - ``test=frequency`` at +2,000, -2,000 and 0 ppm, with the restored
       phase held to the true timing at n_out.
   * - R3
     - A stream ends at word L and ``eq_valid`` stays low. A 16-word guard
       stops the drain near L - 16 and the last map word is never written, so
       the sector never completes. A replay near a pause stalls the same way.
     - high
     - Lanes read below a committed pointer that catches up when ingest
       stops. Flags are written word by word (S6), so no partial map word is
       left.
     - ``test=stream_end``. The stream stops mid-group at word 37 and must
       drain completely, then stops at word 80, when every word taken must
       leave the drain within 25 cycles. A replay runs with ingest stopped
       just after T_b.
   * - R4
     - With correlations summed over a long replay at 600 ppm, the phase
       error grows to 2.46 samples and the fit lands about 1.2 samples off.
     - medium
     - Metrics and correlations cover only the 16 field beats.
     - ``test=frequency``, with the loop 450 and 500 ppm off over gaps of
       4,000 and 4,400 samples, and ``test=replay_timing`` with a
       4,096-sample gap. The fitted offset must be within 1/8 sample.
   * - R5
     - ``fmt_pattern`` had no ready. At W = 6 the formatter offers 8 bits a
       cycle while 6 are used, and it cannot tell when the first beat starts.
     - low
     - ``fmt_pattern_ready`` and a FIFO that holds the whole field. The replay
       waits for the complete field (S5 and the replay start rule).
     - ``test=replay_timing``, with the pattern 70 cycles late, offered in 30%
       of cycles and held valid past the field. ``fmt_pattern_ready`` is
       checked in every cycle and the first beat must follow the last byte.
   * - R6
     - The clock-gate enables reset to 0, so the gated units get no clock
       in reset and their synchronous resets never act. ``dr_valid`` can stay
       unknown after reset.
     - high
     - Each enable is forced on while the core's synchronized reset is
       asserted.
     - The four-state reset simulation (``make reset-x``) on the RTL and on
       the placed netlist in CI and the routed netlist in ``make signoff``. A
       copy of the RTL with the drain's enable left off in reset must fail it.
       ``test=core_reset`` checks that no control output is unknown after
       each core reset.
   * - R7
     - A second asperity erases the whole field. The metrics stay equal and
       ``fmt_done`` reports a slip with no evidence. Correlations of
       (10, 5, 4) give a fraction that points away from the larger neighbour.
     - medium
     - A decision needs a minimum of unerased field samples, a metric margin
       and a strict correlation peak, and the fraction is clamped to +/-1/2.
       Otherwise ``fmt_fail`` with the predicted state and no slip.
     - ``test=erasure``, where a wholly erased field and a flat field must end
       in ``fmt_fail`` with slip 0. ``test=boundary`` accepts exactly at
       ``MARGIN`` and ``MIN_UNERASED`` and refuses one above either.
   * - R8
     - ``dr_ready`` stays low for 5,000 cycles. The drain later sends words
       4,096 newer with no flag, then repeats up to 4,080 words out of order.
     - medium
     - An overwrite of an unread word pushes the drain pointer ahead and
       counts the dropped word. The overrun flag is sticky and raises the
       interrupt.
     - ``test=overrun``. After 5,000 cycles with ``dr_ready`` low the drained
       stream must have one gap of exactly ``DROP_COUNT`` words and resume
       4,080 words before the end. ``OVERRUN`` and ``apb_irq`` are checked.
   * - R9
     - A core reset in mid-traffic, then a gap within 256 samples. The last
       clean snapshot is entry 63 of the old stream, or random after
       power-up.
     - medium
     - A written-since-reset vector qualifies snapshots. No clean snapshot
       ends the recovery in ``fmt_fail``.
     - ``test=core_reset``. A defect three words after the release must end
       in ``fmt_fail`` at T+7, and defects follow while only the first
       snapshots are written.
   * - R10
     - Relock, predictor, the snapshot and the replay maps in the south slot
       fill it to 93% before hold buffers, while the bands sit near 25%.
     - high
     - Region table capped near 60%: predictor and snapshot west, all maps
       east, replay in the centre and north slot, relock alone in the south
       slot.
     - First placement, with the regions at 39% west, 56% south, 52% centre
       and 13% east. The floorplan check (``make check-floorplan``) fails any
       region above 60%.
   * - R11
     - Correlating W samples against expected samples at nine offsets costs
       72 products a beat, 10,800 to 30,600 cells.
     - medium
     - Correlate against the +/-1 bits with adds only, and apply the target
       taps to three sums after the last beat.
     - First synthesis, where the correlators take 3,590 cells at W = 8.
   * - R12
     - A drain request that loses its bank to the replay is granted a cycle
       later, so the drain latency is 6 or 7 cycles by traffic.
     - medium
     - The drain presents only on a bank that the replay leaves free, so every
       request is granted at once.
     - ``test=drain_latency`` measures the drain's read latency on all 16
       banks, alone and beside a 4,096-sample replay, with 6 cycles as both
       the least and the most. The crossbar asserts that the drain never
       requests a busy bank.
   * - R13
     - Sign-off passes up to 1.5 times the ``cells`` setting, so
       ``cells = 100000`` lets 150,000 cells pass, three times the estimate.
     - medium
     - Not adopted. Synthesis settings alone move the count by half, so the
       ceiling stays at twice the estimate. The 50,000 estimate is tracked
       from the first synthesis and reached through W.
     - First synthesis, with 49,658 cells at W = 7.
   * - S1
     - The restored phase was extrapolated from the field to n_out with the
       snapshot's frequency. With a 500 ppm error in that frequency, timing
       recovery gets the same error back after the restore and slips again.
     - high
     - The phase at n_out is extrapolated with the corrected frequency. Fixed,
       with the frequency corrected by the measured offset over the distance
       from the snapshot to the field centre.
     - ``test=frequency``, with the loop 500 and 450 ppm off. The restored
       frequency error must be a quarter of the loop's or less.
   * - S2
     - A write that lost its bank to the replay waited in its slot, and the
       drain could read the same bank in the next cycle, either delaying the
       write again or reading the old word.
     - high
     - The committed pointer stays below every word in a slot. Fixed, in that
       the slot write waits for a cycle with no read on its bank and the
       drain does not present on a bank with a pending write.
     - ``test=stream_end`` (a drain that lags after a long replay meets
       posted writes), ``test=workload`` and ``test=drain_latency``. The
       crossbar's assertions check that a slot is never overwritten, the
       drain never requests a busy bank and the committed pointer never
       steps back.
   * - S3
     - A snapshot taken just after a recovery had an unerased window but
       holds the state of a loop that was still coasting, so a second defect
       soon after coasts from it.
     - medium
     - A snapshot is clean only if its window has no erased sample, no defect
       was open during it, and it began after the end of the last recovery.
       Fixed, with these rules stated in the interface specification
       (Ingest).
     - ``test=erasure``, with defects 40 and 140 words after a recovery. The
       testbench tracks cleanliness by the same rules, so a wrong snapshot
       choice shows as a state that differs from the model.
   * - S4
     - With 350 ps of insertion counted, the ``fmt_`` outputs keep
       941 - 518 - 28 - 350 = 45 ps for clock-to-output and 130 um of wire.
     - high
     - The channel top clocks the neighbours to the mean arrival. The 350 ps
       and 40 ps targets stay, and the insertion is still measured at the
       clock tree stage. Wrong for this block, because the port budgets count
       from the mean clock arrival at the port registers (``at_mean_arrival``
       in the SDC), so the insertion does not come out of the 518 ps.
     - The early sign-off run, whose sdc and constrained checks pass on these
       budgets. The routed block of the closing run meets every port budget
       and the sign-off's port skew (7.9 ps against 47). ``make check-clock``
       measures 261.7 ps of insertion, within 350, and 33.1 ps of skew,
       within 40 (``runs/clock-skew.rst``).
   * - S5
     - The field was placed where the erasures end. The amplitude detector's
       window moves that point by up to 7 samples, which the trellis reads as
       a slip.
     - high
     - Field samples that are still erased count nothing. Fixed, with the
       field anchored to the word taken with ``fmt_relock_req``, whatever the
       erasures do.
     - ``test=erasure``, with a field that starts inside the asperity and a
       request whose own word opens the defect. ``test=workload`` places
       requests from two words before the end of the asperity on.
   * - S6
     - Map words were written when their 16-word group was complete. The
       drain could read flags of a group still being assembled, and the tail
       of a stream needed a partial-word flush.
     - medium
     - Ingest writes each word's four flags into both copies through the
       write mask, in the cycle of its bank write. Fixed by construction,
       since every word's flags are written with the word.
     - ``test=stream_end``. An erased word in each of six map groups leaves
       the drain 13 cycles after it is taken, before its group is complete,
       and a stream that stops at word 37 drains with its flags.
   * - F1
     - The 139 north pins and the 122 south pins each have only the 72 um
       column, and the 34 west and 38 east pins only the 46 um band.
     - none
     - The tightest pitch is 0.52 um, about ten M5 tracks a pin.
     - The floorplan check (``make check-floorplan``), which fails a pin off
       its edge.
   * - F2
     - The 16 field beats, the metrics, the decision, three multiplies, a
       17-cycle division and the restore must all fit in 64 cycles.
     - none
     - 52 cycles allocated, 12 to spare. The reciprocal is divided during the
       replay.
     - ``test=replay_timing`` in monitor mode 3. The decision comes 43 cycles
       after the last gap beat, must be the same in every recovery, and fails
       above 64.
   * - F3
     - At W = 8 the two lanes bring exactly the 8 samples a beat uses. At
       +2,000 ppm an 8,192-sample gap and its field need 16.6 samples more,
       and a window that starts its beats early starves in the field beats.
     - medium
     - The first beat waits for the four prefetched pairs, which leaves a
       lead of 18 samples, and the lanes request a pair in every cycle with
       room. At W = 7 the lanes bring 8 samples for every 7 used.
     - Not covered. ``test=frequency`` runs +2,000 ppm with 2,400-sample
       gaps, and the longest gap replayed is 4,096 samples. A
       ``test=frequency`` case at +2,000 ppm with an 8,192-sample gap in
       monitor mode 3 would cover it.
   * - F4
     - At W = 6 and 7 the field is 96 and 112 samples in 12 and 14 bytes.
       The reset value 64 of ``MIN_UNERASED`` is half the field at W = 8 but
       two thirds at W = 6.
     - low
     - No design change. The field stays 16 beats, so the 64-cycle budget is
       the same at every width. The driver sets ``MIN_UNERASED`` for the
       chosen W.
     - ``test=boundary`` at W = 7, which accepts at exactly ``MIN_UNERASED``,
       and ``test=apb_reset`` for the reset value.
   * - F5
     - The formatter delivers the last pattern byte about 2,040 cycles after
       the request on an unbroken stream, with an 8,192-sample gap. Ingest has
       then overwritten the first gap words, and the replay interpolates new
       samples with no flag and no fail.
     - medium
     - Fixed. The recovery fails late, with ``fmt_fail`` and
       ``LAST_RESULT.LATE``, when its last pattern byte comes after the cycle
       in which ingest takes word s0/4 + 4,032 (1,984 cycles after the
       request on an unbroken stream with the longest gap). The replay reads
       no word below s0/4 - 33, and the 31 words between leave 22 cycles of
       margin on the map read and 26 on the SRAM read (interface
       specification, Late pattern).
     - ``test=replay_timing``: three 8,192-sample gaps with the last byte
       held past the overwrite of the first gap word, to T_x + 1 (both late
       fails, no beat, no byte taken afterwards) and to T_x, where the replay
       starts and every beat equals the model built from the samples first
       taken.
   * - F6
     - On an unbroken stream the drain loses up to 2 cycles in 16 during each
       replay and never catches up. About 31 recoveries of the longest gap
       with no idle cycle reach the overrun.
     - low
     - No change. The channel idles between sectors, and the specification
       states the lag.
     - ``test=workload``, with 20 recoveries on a continuous stream and
       ``dr_ready`` high 97% of cycles, where every word must be drained in
       order with no drop. ``test=overrun`` covers the overrun itself.
   * - F7
     - The 15 chains on ``clk`` hold at most 12,000 flops, 24% of 50,000
       cells. The pipelined interpolator and metrics may pass that.
     - low
     - None needed. The design has 9,002 flops at W = 7, so the scan ports
       stay as they are.
     - First placement, with chains of 590 to 595 flops on ``clk``. The scan
       shift simulation (``make scan-shift``) shifts through every chain and
       compares the lengths with the stitch, and on the routed netlist checks
       that each chain holds the same flops in the same order as placed.
   * - F8
     - Relock in the south slot drives ``fmt_done``, ``fmt_fail``,
       ``fmt_slip`` and ``fmt_pattern_ready`` to the north pins, about 130 um
       away.
     - low
     - No change. With S4 the outputs have 395 ps, enough for buffered wire.
     - First placement, which meets setup on every path, these outputs
       included, with +30.9 ps at ideal clocks. Not yet checked with the clock
       tree and parasitics.
   * - F9
     - An 8,192-sample gap writes 32 snapshots over the oldest entries before
       the request, and the search walks back over all 64 entries.
     - none
     - Entries written while a defect is open are never clean, so the search
       skips every overwritten entry and n_snap stays right.
     - Partly covered. The 8,192-sample gaps of ``test=replay_timing``
       write 32 unclean entries over the oldest ones before their request, and
       the recovery that replays must still coast from the right snapshot.
       No run makes the search walk back past the overwritten entries.
   * - V1
     - A loop phase of +13.3 samples at the field puts the interpolation 13
       whole samples ahead. Ingest holds up to 15 samples beyond the field at
       T_b, so the words were committed, but the replay could not serve that
       position and the restored state differed from the model.
     - high
     - Fixed. The lanes now read up to the word holding field sample
       ``FIELD_LEN`` + 15, with lane B idle when that word falls to lane A,
       so every offset up to 14 at the last field beat is served.
     - ``test=frequency``, with the field at +13.3 and -13.3 samples; both
       pass.
   * - V2
     - An APB read in the first ``pclk`` cycles after a core reset ended with
       ``apb_pslverr``, and a write in flight while the core reset was held
       low never completed.
     - high
     - Fixed. The acknowledge follows the synchronized request through a core
       reset, a request met in reset is answered with an error and no
       effect, and the bridge waits two cycles before it refuses on its own
       view of the reset.
     - ``test=core_reset``, with a read just after the release, a write cut
       by a 10-cycle reset and the exact wait states of a refused transfer;
       it passes.
   * - V3
     - In monitor mode 3, a request that followed an ``fmt_abort`` gave a
       pulse on ``dr_valid`` before any beat. The replay's held beat valid
       passed in its restart cycle, before its synchronous reset acted.
     - low
     - Fixed by masking the replay's outputs in the cycle it restarts.
     - ``test=replay_timing``, with aborts at five points of the replay, each
       followed by a request.
   * - V4
     - ``bank_busy`` and the station selects were unknown after a clean
       reset, because an idle lane's unknown address was shifted into the
       decode.
     - low
     - Fixed in the crossbar's decode, which masks the decoded bank with its
       valid. The function is unchanged.
     - The four-state reset simulation (``make reset-x``) on the RTL and the
       placed netlist.
   * - V5
     - The restore takes a phase step inside the gap partly as a frequency
       error. A step of 1.3 samples returns as about 290 ppm of frequency and
       0.64 sample of phase at n_out.
     - medium
     - None. This is a limit of the restore formula in the plan, and the
       interface specification states it (Defects and recovery, Accuracy).
     - Release 1.1 bench: ``test=phase_step`` puts steps of +1.3 and -1.3
       samples in the middle of a 4,096-sample gap, compares the restored
       state with the model bit for bit, and holds the frequency and the
       phase at n_out to the specification's figures (see V7).
   * - V6
     - A recovery ends, and a defect with a request follows within two
       snapshots. The old rule judged a snapshot's window when it was
       written, so the predictor took a clean entry from before the
       recovery and coasted from a loop state that the restore had replaced,
       turning the last slip into a frequency correction.
     - medium
     - Fixed. The specification now judges the rule "none of its samples
       taken before the end of the last recovery" when the snapshot is used,
       and ingest clears every clean flag at the end of each recovery, however
       it ends. The defect then finds no clean snapshot and fails early.
     - ``test=erasure``: a defect soon after a recovery fails early at
       T+7, and one after the second snapshot after the end succeeds with
       that snapshot.
   * - V7
     - The Accuracy paragraph stated that a phase step of 1.3 samples in
       the gap returns as about 290 ppm and 0.64 sample of phase at n_out.
       The first run of ``test=phase_step`` measured 299.7 ppm and 0.784
       sample (-293.6 ppm and -0.740 for -1.3), with the restored state equal
       to the model's, and failed against 0.64 within 15%. The restore
       formula gives x (n_out - n_c) / dn, and the End timing puts n_out
       about 2,670 samples after n_c, where the 0.64 assumed about 2,200.
     - low
     - The specification was wrong, not the design. The paragraph now gives
       the formula and the figures for the case (about 300 ppm and 0.8
       sample). The case holds both figures to 10% of the formula taken with
       each recovery's own dn and n_out - n_c.
     - ``test=phase_step`` (release 1.1 bench).
   * - L1
     - The row on ingest reaching a gap word and the change list said the
       recovery fails when ingest takes word s0/4 + 4,032 before the replay
       starts, which contradicts Late pattern for a last byte in T_x - 7 to
       T_x, where the replay starts after T_x and completes.
     - medium
     - Fixed. Both now give the exact rule (T_L > T_x), measured on the RTL:
       a last byte in T_x - 7 starts the replay at T_x + 1 and every beat
       matches the model.
     - ``test=replay_timing`` (last byte in T_x and in T_x + 1).
   * - L2
     - The cycle in which a late-failed recovery ends was not stated, so a
       request, an erased word or an abort near the pulse had no defined
       outcome. The abort text (``fmt_defect`` low from A+4) also clashed with
       the rule that an erased word from the cycle before an abort can open a
       new defect.
     - medium
     - Fixed. Ingest judges a word two cycles after it takes it, and the
       specification now states every end (normal, early fail, late fail,
       abort) through that rule, with the cycles measured on the RTL: a
       request or an erased word in T_x + 2 starts a new recovery or defect,
       an abort wins two or more cycles before the ending pulse, and an abort
       drops ``fmt_defect`` at A+1, ``fmt_pattern_ready`` at A+2 and
       ``fmt_busy`` at A+3.
     - Directed runs on the RTL while the text was written. The testbench
       treats the cycles A+1 to A+3 as free and does not test requests or
       aborts next to a late fail.
   * - L3
     - The margin of 22 and 26 cycles assumed each word is requested by
       T_s + m, while later lane requests were unspecified.
     - low
     - Fixed. The specification now states that lane requests come in word
       order, each word once, word w0 + m no later than T_s + m, as measured
       over 51 replays of every gap length modulo 7 at 0 and +/-2,000 ppm.
     - ``test=lane_latency`` and ``test=replay_timing`` check the first
       requests; the bound on later requests is not checked by the bench.
   * - L4
     - The limit fails recoveries that would still have completed: at
       P0 = 0 a last byte 40 cycles after T_x would still have read intact
       words.
     - low
     - No change. The limit counts from s0, which the formatter can know
       (three cycles before ``fmt_defect`` rises), not from P0, which it
       cannot. The cost is 2 to 4% of the wait.
     - Not needed.
   * - L5
     - A request on word s0/4 + 2,048, which holds g0 + 8,192, meets the
       defect drop in the same cycle.
     - low
     - Specified as measured: the request wins, and the recovery starts
       with ``field_start`` - s0 = 8,192. A request on a later word finds
       the defect dropped. The relock unit's own check of the gap length
       could therefore never decide an outcome and was removed.
     - ``test=boundary`` and ``test=erasure`` cover the drop. The release
       1.1 bench adds ``test=drop_request``: a request on word s0/4 + 2,048
       with g0 inside a word starts the recovery with ``fmt_defect`` high
       and ``field_start`` - s0 = 8,192, and one on the next word fails
       early.
   * - L6
     - A late fail followed by a successful recovery leaves no trace for
       software, since ``LATE`` describes only the last recovery.
     - low
     - Fixed in release 1.1: the sticky ``STATUS.FAILED`` and ``STATUS.LATE``
       bits with the interrupt enable ``CTRL.FAIL_IRQ_EN``. In 1.0
       ``fmt_fail`` tells the formatter at once and ``LAST_RESULT`` takes its
       new value in the cycle after the pulse.
     - ``test=replay_timing`` reads ``LAST_RESULT`` after a late fail, and the
       release 1.1 bench's ``test=recovery_status`` covers both bits.
   * - L7
     - With ingest stopped, T_x never comes, so the wait for the pattern is
       bounded in words taken, not in cycles.
     - low
     - Stated: the recovery then waits until its pattern is complete or
       ``fmt_abort`` ends it.
     - Not covered by the bench. A directed run with the stream paused
       during the wait completed its recovery once the pattern came.
   * - L8
     - The F5 row, the integration notes and the plan's list of recovery
       steps still described the old 2,000-cycle bound and only the early
       fail.
     - low
     - Fixed in all three.
     - Not needed.
   * - G1
     - The 1.2 layout holds +14.6 ps at FF with the grade's constraints, on
       a scan path into relock's divider. The grade puts SLVT cells into
       relock, replay and the predictor (13.2% of cells after synthesis),
       and these are faster still at FF, so the short paths through them get
       shorter and the 8 ps hold uncertainty takes more of what is left.
     - medium
     - No new step. The hold repair of 1.0 runs with its 10 ps margin, and
       like every repair after synthesis it may take SLVT cells.
     - Sign-off of the grade's layout in functional mode: hold +10.5 ps at
       FF and +29.9 ps at SS (1.2: +14.6 and +39.3 ps), with 2,027 hold
       buffers against 2,816 in 1.2 (``runs/layout-rdc1200.rst``).
   * - G2
     - At 833 ps every stage of the 6-cycle read pipeline has 108 ps less,
       and the farthest bank's return through its output station and the
       cluster return station to the lane register at the hub sets the
       latency of all 16 banks. A stage that no longer closes would need the
       spare seventh cycle on every bank.
     - none
     - None needed. On the 1.2 layout at 833 ps the bank read to its station
       keeps +503.3 ps, the station to bank address and data +445.4 ps, and
       no path into or out of a macro fails (``runs/gap-1200.rst``). The
       floorplan of 1.0 and the 6-cycle pipeline stay.
     - Sign-off of the grade's layout at SS: bank read to station
       +503.1 ps, station to bank +476.1 ps (estimates, typical-only SRAM
       views). The testbench at 833 ps measures a read latency of 6 cycles
       as both the least and the most on all 16 banks and 3 lanes
       (``runs/layout-rdc1200.rst``).
   * - G3
     - The phase select reaches the interpolator's W x 4 coefficient
       multipliers (32 in the requirements, 28 at the built W = 7) through a
       buffer of fanout 25 into full-adder trees, 18 stages and 800 ps of
       cells that are LVT already. On the 1.2 layout at 833 ps the
       ``u_lane.product`` class misses by 49.0 ps over 66 endpoints, and the
       gain stage behind it by 47.6 ps.
     - high
     - No RTL change, because the select is already replicated in registers
       and the miss is 6.1% of the cell delay. Synthesis at high effort with
       SLVT offered keeps RVT at the fan-out head and uses SLVT in the adder
       trees, with +12.1 ps on its estimate (``runs/gap-1200.rst``).
     - Sign-off of the grade's layout, functional SS: lane product
       +62.0 ps, lane gain +64.1 ps, and the add-compare-select metric,
       which missed by 44.8 ps on the 1.2 layout, +58.8 ps
       (``runs/layout-rdc1200.rst``).
   * - G4
     - The port budgets keep their share of the period, so the equalizer
       inputs have 833 - 333 - 28 = 472 ps inside the block, 65 ps less than
       at 941 ps. On the 1.2 layout ``eq_valid`` spends 397.3 ps in 12 stages
       of cells, two hold buffers (65.1 ps) among them, and 36.8 ps of clock
       cost, and misses by 18.3 ps. ``dr_ready`` keeps +13.0 ps and the
       ``fmt_`` inputs +34.1 ps.
     - high
     - SLVT and sizing on the input cones, and the shorter clock tree of G5,
       which lowers the clock cost that the input ports pay in full. The
       grade's models read the functional input setup up to 1.81 ps
       optimistic, so the top adds 2 ps of setup margin to them
       (integration notes, The 1.2 GHz grade).
     - Sign-off of the grade's layout, functional SS: ``eq_`` inputs
       +63.0 ps, ``dr_ready`` +57.9 ps, ``ls_`` inputs +105.0 ps, ``fmt_``
       inputs +54.7 ps. ``make rdc1200-model-check`` finds none of its
       2,420 checks over 1 ps optimistic with the margins
       (``runs/layout-rdc1200.rst``).
   * - G5
     - Under 5% OCV a register path pays the derate of both clock latencies
       less the common trunk. On the 1.2 layout the launch latencies are 235
       to 245 ps late and the capture latencies 197 to 205 ps early, which
       costs 7 to 19 ps on register paths and 36.8 ps at the input ports,
       about 22 ps of it derate. At 833 ps that derate alone is 2.6% of the
       period.
     - medium
     - A clock tree of SLVT buffers (``BUFx24`` root, ``BUFx12`` and
       ``BUFx16f`` below) with the tree settings of 1.0. The targets of
       40 ps skew and 350 ps insertion at SS stay.
     - ``make check-clock`` on the grade's layout: skew 24.2 ps and
       insertion 238.9 ps at SS (1.2: 33.2 and 261.8 ps). The sign-off
       measures 18 ps of clock skew and 7.3 ps of port-register skew, within
       its limit of 41.7 ps, 5% of 833 ps (``runs/layout-rdc1200.rst``).
   * - G6
     - The grade balances its 16 chains, so the 80 ``pclk`` flops no longer
       fill chain 15 alone beside ``clk`` chains of 590 to 601 flops, as in
       1.0 and 1.2. Chain 15 starts on ``clk`` flops and ends on the
       ``pclk`` flops. In shift the
       two clocks come from separate pins through trees of different length,
       and without a latch the first ``pclk`` flop can take the last ``clk``
       flop's new bit instead of the one it held. In functional mode the
       latch's path to ``pclk`` is a crossing, and the false path that the
       first run put on it failed the sign-off's constrained check as
       unbounded.
     - high
     - Lockup latch ``scan_lockup_15`` (``DLLx1``), clocked from the leaf
       net of the last ``clk`` flop, holds the old bit for half a shift
       cycle. In functional mode the latch feeds only a scan input that
       ``scan_en`` low never selects, so its path to ``pclk`` is bounded to
       1 ns without clock latency and has no hold check. Shift mode times it
       in full, with ``scan_in[15]`` on ``clk`` and ``scan_out[15]`` on
       ``pclk``.
     - The floorplan check on the grade's layout (15 chains of 565 flops and
       chain 15 of 557), seen failing with the latch bypassed
       (``make rdc1200-check-floorplan-bad``). The scan shift simulation
       through every chain of the routed netlist, and sign-off in shift at
       SS with +334.4 ps (``runs/layout-rdc1200.rst``).
   * - G7
     - A new netlist moves the pins. ``place_pins`` spreads each group inside
       its span by the netlist it is given, so the grade's first run, with
       the pin groups of 1.0, moved 263 pins (``apb_irq`` by 0.096 um) and
       changed 246 places in the pin order. The channel top could not take
       that block into the slot of 1.2 without new routes to its pins.
     - high
     - The floorplan no longer places pins. It reads the shape and layer of
       every signal pin from ``views/1.2/rdc.lef`` and stops on a port that
       the abstract lacks or holds twice.
     - The sign-off's frozen check against the 1.2 layout (ports, pins, pin
       order, outline) passes 4 of 4 items, and its rebuilt check holds
       ``views/rdc1200/`` to the layout. The grade's LEF has the same 333
       signal pin shapes, supply pin shapes and size as
       ``views/1.2/rdc.lef``, and its pin order file equals the 1.2 one
       (``runs/layout-rdc1200.rst``).
   * - C1
     - In the compact derivative at 70%, the crossbar's stations and return
       buses and the interpolator meet in the column and the bank channels:
       the column is 34.9 to 48.2 um wide, and relock and replay no longer
       fit beside the stations in regions of their own (GPL-0303 with the
       channels in regions).
     - high
     - Only ingest, the predictor and the drain keep regions; relock and
       replay spread over the column, band and channels. Bank channels are
       54.5% filled at placement in the released floorplan c (1.0: 31.8%).
     - Floorplans b and c to routing, 0 overflow and 0 DRC
       (``runs/compact-floorplan.rst``); sign-off of ``rdc-compact``.
   * - C2
     - The farthest bank's return path grows with the hub's place.
     - medium
     - None needed: each of its stages has a whole cycle.
     - Bank 0 at 144.4 um, return slack +385.4 ps after repair on global
       routes (``scripts/floorplan_paths.tcl``, floorplan c); on the
       released layout with extraction 144.5 um and +410.2 ps (1.2: bank 0
       at 193.0 um, +437.1 ps).
   * - C3
     - The phase select fans out to every lane's multipliers in a denser
       region.
     - medium
     - None needed: 36 coefficient registers, at most 21 loads each.
     - Widest span 42.0 um, worst slack +65.7 ps on global routes
       (floorplan c); on the released layout with extraction 41.8 um and
       +51.3 ps (1.2: 57.6 um, +54.2 ps).
   * - C4
     - Congestion in the macro channels at the new density.
     - medium
     - Soft blockages at the channel mouths, as in 1.2.
     - Global route without overflow; usage 20.1%, the tightest cells at the
       bank pin edges at 119% (``runs/compact-floorplan.rst``). The released
       layout: 0 overflow, usage 20.2%, tightest 123% at the pin edge of
       bank 13, 4.3% of the die above 100% (``runs/closing-run-1.4.rst``).
   * - C5
     - IR drop on the smaller grid.
     - medium
     - The grid of 1.3, cut to the new outline.
     - Sign-off ``ir``: 2.22% VDD, 2.04% VSS (estimate).
   * - C6
     - Pin density on the shorter edges: each pin keeps its edge and order,
       and its offset from the edge's middle shrinks with the edge.
     - low
     - Pins that would meet take the next free track, so the least pitch
       falls from two tracks (0.096 um) to one (0.048 um) on every edge.
     - Sign-off ``frozen`` (ports, pin order) 0 changes; routing and DRC
       clean. The top's keep-out in front of each pin span is unchanged
       (integration notes, The compact derivative).
   * - C7
     - At 70% and 3:2 the band between the bank rows is 31.44 um, lower
       than an erasure map (33.6 um).
     - high
     - The macros set the height (119.88 um); the released outline keeps
       3:2 at that height (65%).
     - Floorplan a stops at the floorplan stage with that message.
   * - C8
     - The first sign-off of the derivative read +0.1 ps of hold at FF on
       ``eq_sample[1]`` into the ingest input register, where the flow read
       +16.6 ps. The flow times the ``clk`` inputs from one reference
       register for both corners and without the early derate on its clock
       path, and sign-off takes the register nearest the mean at each
       corner with that derate.
     - medium
     - The flow lowers the minimum delay of the ``clk`` inputs by 20 ps in
       its hold repairs (``port_hold_margin`` in the derivative's
       settings).
     - Sign-off of the released layout: least hold +11.6 ps at FF (APB
       input), +26.8 ps on the ``clk`` inputs (``runs/closing-run-1.4.rst``).
   * - P1
     - ``INJECT`` held as a level: the write that clears it takes at least
       13 ``clk`` cycles through the APB handshake, so 13 or more
       consecutive words get a wrong parity bit and about 55 interpolator
       outputs are erased. In a 112-sample field that leaves fewer than
       ``MIN_UNERASED`` (64) and the recovery fails. Which words are hit
       moves with the ``pclk`` phase, and a ``presetn`` reset alone while
       it is set leaves injection running.
     - medium
     - ``INJECT`` is one-shot: a write arms bit h, ingest inverts bit
       32 + h of exactly the next word that it writes and clears the bit,
       which reads 1 while armed.
     - ``test=parity_live``: one planted error at each of several ``pclk``
       phase offsets gives exactly one flagged half on the drain and one
       count. ``test=parity_field``: one error in a field leaves the
       recovery accepted. ``test=parity_reset``: ``presetn`` alone with
       ``INJECT`` armed and clear.
   * - P2
     - The wider banks make each cluster 68.1 um (4 x 8.93 + 2 x 16.2),
       so in the 1.2 core of 199.152 um the column narrows from 67.5 to
       62.9 um. Relock's south slot falls from 5,398 to 5,033 um2 and
       relock's 3,083 um2 fills 61% of it; the centre loses about 130 um2.
       The plan kept the 1.2 die without stating its utilization.
     - low
     - The outline is the 1.2 die by design, about 58% starting
       utilization, stated in the specification. The regions are re-cut
       for the 62.9 um column: the south slot about 86 um tall and the west
       band narrower.
     - Placement run with each region's density from the project's own
       script (``scripts/check_floorplan.tcl``): west 50.7%, south 56.3%,
       centre 55.5%, east 12.4%; 58.5% starting utilization
       (``runs/layout-rdc-parity.rst``).
   * - P3
     - ``PARITY`` is one RW register, so a write that changes
       ``CHECK_EN`` also writes ``INJECT`` and can cancel an armed
       injection, or plant one.
     - low
     - Stated: software writes the ``INJECT`` bits as it wants them
       afterwards. A write that takes effect in the cycle in which a word
       takes the injection wins over the clear, so a re-arm is never lost.
     - ``test=parity_inject``: a disarming write against an armed bit in
       the word's decision cycle and in the cycles around it.
   * - P4
     - The count counts reads, not words: a corrupted word that the drain
       sends and a recovery replays is counted twice, and software that
       reads the count as a number of bad words overcounts.
     - low
     - Stated in the specification and the integration notes; the log's
       lane field tells the reads apart.
     - ``test=parity_banks``: a planted error in a replayed word counted
       once on its replay lane and once on the drain.
   * - P5
     - A write of the posted-write slot or the bank input station that kept
       32 bits would lose the parity bits only on writes that meet a read,
       which the planted-error cases alone may never exercise.
     - medium
     - The write lane, slot and bank input station carry 34 bits.
     - ``test=workload`` with replays running: no parity error counted
       while writes meet reads in every bank's slot.
   * - P6
     - Errors on several lanes in one cycle, and a clear of the log in the
       cycle of a new error, have no single obvious outcome.
     - low
     - Each error counts; the log keeps the lowest-numbered lane; the new
       error wins over the clear (interface specification, Where requests
       meet).
     - ``test=parity_meet``: errors on two and three lanes in one cycle,
       and a ``PARITY_LOG`` write aimed at the error's cycle and the next.
   * - P7
     - ``CHECK_EN`` falling while reads are in flight: without a stated
       check cycle, the reads between the write and the lane register
       could be flagged or not.
     - low
     - Each read follows ``CHECK_EN`` in its check cycle t+5.
     - ``test=parity_check_en``: ``CHECK_EN`` changed mid-stream, no flag
       and no count while it is 0.
   * - P8
     - The plan gave the parity tree about 100 ps of the return stage. The
       tree and its qualifying gates follow the merge of the four clusters'
       returns, so on the farthest bank (bank 0, 193.4 um from the hub) the
       stage ends in the lane's parity register and its slack falls from
       +437.1 to +166.3 ps, about 270 ps.
     - low
     - None needed: the stage keeps +166.3 ps at SS, and the read latency
       stays 6.
     - Sign-off ``slack`` and ``scripts/floorplan_paths.tcl`` on the
       released layout (``runs/layout-rdc-parity.rst``).
   * - P9
     - The stage scripts read the constraints before any parasitics exist
       and took an erasure map's clock pin as the input budgets' reference,
       which arrives 14.3 ps after the register sign-off takes at FF, so the
       flow read input hold 7 to 16 ps better than sign-off (the cause of
       row C8).
     - medium
     - The flow sets the inputs' minimum delay again from sign-off's
       reference register at each corner once parasitics exist, in
       functional mode and for the scan inputs in shift.
     - Table of the flow's FF hold on the inputs against sign-off's
       (``runs/layout-rdc-parity.rst``, Hold at the inputs).

Review of the power-recovered derivative (release 1.6)
------------------------------------------------------

The plan of ``rdc-lowpower`` was reviewed against the requirements by a
reader who had no part in it. The reader recomputed the clock-pin energy and
the access rates from the kit's Liberty views and the 1.2 RTL and worked
cases in normal operation, at reset, in scan and at the first access after
idle, against the power, timing and hold budgets. Rows E1 to E5 are the
faults shown. Rows E6 to E9 are the hazards we found while writing the
derivative's specification (specification, Release 1.6, and interface
specification, SRAM clock gating), and row E10 is what its bench found. Runs named ``test=lowpower_...`` are the
cases that the bench patch of the derivative adds.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 29 29

   * - item
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - The gate wrapper's ``ICGx1`` drives a 25 fF macro clock pin with
       186 ps and 371 ps of output slew at SS, over the 320 ps electrical
       limit and beyond the macro views' 227 ps table, on all 26 pins.
       Clock-tree synthesis skips a net with one sink, the flow's macro
       clock buffer step looks for macro pins on ``clk`` only, and ``ICG*``
       is kept from the resizer.
     - high
     - The macro gate is sized for the pin (``ICGx8DC_ASAP7_75t_L``), and
       the flow's macro clock step finds the macro pins through the gates.
     - Sign-off ``electrical`` (slew, capacitance) and the clock report:
       slew at every macro clock pin at SS.
   * - E2
     - The plan took a later macro clock to help input hold. It does the
       opposite: with the capture clock 79 ps (FF) to 186 ps (SS) later, each
       of the 672 bank input pins needs that much more data delay, about six
       more hold buffers a pin or some 4,000 cells in the bank channels, and
       the macro pins sit 186 ps from their stations against the 40 ps skew
       target.
     - high
     - The gated macro clock arrives with its station flops, as in 1.2. The
       gate is fed from a point of the tree earlier by its own delay, and
       the macro pins stay in the skew measure.
     - Own clock report with the macro pins beside their stations' flops;
       hold at SS and FF; hold buffers against the 2,816 of 1.2.
   * - E3
     - Enable by the access alone: ``rst_n`` falls while ``clk`` is high,
       the access registers stay unknown until their synchronous reset at
       the next edge, and the gate's latch opens on an unknown enable, so
       all 26 gated clocks are unknown at the first edge of the reset and
       the four-state reset check fails on every one.
     - medium
     - The enable is ``access & core_rst_n``: no SRAM access in a reset,
       and a known enable from the reset's first edge.
     - Four-state reset simulation on the RTL and the routed netlist
       (``make rdc-lowpower-checks``, reset check); ``test=lowpower_reset_core``
       and ``test=lowpower_reset_apb``: an access in the first cycle after
       each reset ends.
   * - E4
     - Merged map writes: a row of 16 words is written after word
       16r + 15, but the drain reads word 16r's flags a few cycles after it
       commits, so ``dr_erasure`` would carry the flags of the word 4,096
       earlier, or the drain's fixed delay would grow by up to 15 cycles.
     - medium
     - Merged map writes are ruled out, and no measure may move an SRAM
       access to another cycle.
     - The 1.2 bench unchanged on the derivative (flags and delay of every
       drained word); ``test=lowpower_idle``, ``test=lowpower_back_to_back``
       and ``test=lowpower_alternate`` on every bank and map.
   * - E5
     - An activity check in the sign-off bench could not reach inside the
       design, and the mutant check sets aside a change that only touches a
       RAM's pins while idle. A gate enable stuck at 1 changes no port, and
       one stuck bank gate costs only about 2.5 mW, so four stuck gates
       still pass 85 mW.
     - low
     - An own script binds a checker to each macro gate that counts gated
       pulses against its port's accesses on the RTL and the routed
       netlist, and compares each macro's power line with its access count.
     - That script in ``make signoff`` for the derivative, seen to fail once
       on a gate with its enable tied high.
   * - E6
     - Not every enable comes from a flop beside its macro. The drain's map
       read enable is its combinational ``issue`` (read pointer, reserved
       count, committed pointer and ``bank_busy`` from the replay's request
       flops), and in 1.2 its worst path, ``u_replay.rb_addr[1]`` to
       ``g_emap[0].u_emap_drain`` ``ren_in``, keeps +133.3 ps at SS against
       the macro's 50 ps setup. At the gate, ``ENA`` needs about 80 to 95 ps
       of setup at SS and sees the edge about 35 ps before the macro pin
       (E2), so about 65 ps of that slack goes. The map write enables come
       from ingest's write stage in the west band to the maps in the east
       band (+465 ps in 1.2), the replay's read enables from a replay flop
       and two of ingest (+455 ps).
     - medium
     - No RTL change, since a registered enable would move the access
       (E4); about +65 ps should remain. Should the drain's read gates come
       short, they are fed from the leaf of the drain's flops instead, and
       each drain map's eight read inputs take the hold buffers.
     - Sign-off ``slack``: setup at SS at the ``ENA`` pin of every macro gate,
       the drain map gates listed in the layout's run record.
   * - E7
     - ``rclk`` and ``wclk`` of a register file now come from two gates. The
       drain reads word w's map row at the edge at which ingest writes word
       w + 3 into the same row, in 140 of the 384 edges with both ports of a
       map busy in the reset test (a logger bound to the macros, run by
       hand). In 1.2 one buffer drove both pins; now no check bounds the skew
       between them, since the views have no arc from ``wclk`` to ``rclk``,
       and the model's rule that such a read returns the row before the
       write assumes one edge.
     - low
     - The flags that the drain and the replay use were written three or
       more edges earlier, and the bits under write belong to later words.
       The two gates of a
       register file stand side by side on one feed point, and the clock
       report prints the skew between each register file's two pins.
     - ``test=lowpower_read_after_write``: the drain reads a word's flags
       at the earliest edge, three after their write, while the same row
       takes later words, on the RTL and the routed netlist; the replay
       reads a field word's flags no earlier than 22 cycles after its
       write, so it never meets that edge; the own clock report (the two
       pins of each register file within 1.0 ps at SS).
   * - E8
     - ``rst_n`` falls in a cycle with accesses registered. 1.2 makes them at
       the next edge, since its macros run free (in the reset test 5 banks
       and both ports of two maps at 284.013 ns); the derivative makes none,
       because ``core_rst_n`` closes every gate as it falls. The assertion
       is asynchronous, and the reset pins are bounded only by a maximum
       delay, so ``rst_n`` falling just before a rising edge of ``clk`` can
       cut that edge short at an accessed macro. Falling while ``clk`` is
       high is safe: the latch is closed and the pulse completes. A checker
       that takes the macro's enable pin as the access reports an access
       without a pulse on each of those 9 ports (seen with the activity
       checker bound in the reset test).
     - low
     - None needed. A core reset returns the committed pointer to 0 and
       clears the snapshots' written flags, so no word written around the
       reset is read. The specifications state the exception to "the same
       accesses in the same cycles", and the activity checker counts an
       access as ``access & core_rst_n``.
     - ``test=lowpower_reset_core``: ``rst_n`` falling in mid-traffic with
       ``clk`` high, low and just before a rising edge, then an access in
       the first cycle after the release, on the RTL and the routed
       netlist; the activity script.
   * - E9
     - The project's reset check cannot see the new gates. Its RTL list
       holds the kit's RVT cell models alone, and the RTL now instantiates
       ``ICGx8DC_ASAP7_75t_L``, so the simulator cannot elaborate the RTL
       for want of a model of that cell. Its gate checker is bound to
       ``ICGx1_ASAP7_75t_R`` alone and expects 4 gates, so on the netlist the
       26 macro gates would go unwatched.
     - medium
     - The reset check takes the LVT sequential models for the RTL as well,
       binds its gate checker to ``ICGx8DC_ASAP7_75t_L`` and expects 30
       gates. In a copy so changed the derivative's RTL passes, and with the
       reset term taken out of the enables all 26 macro gates report an
       unknown clock at the first edge of the power-up reset.
     - The reset check in ``make rdc-lowpower-checks`` on the RTL and the
       routed netlist.
   * - E10
     - Found by the derivative's bench, in logic of 1.0. Both resets are
       low and ``presetn`` is released first. A write set up at the first,
       second and third ``pclk`` edge after the release, with ``rst_n``
       still low, ends with ``apb_pslverr`` and no effect after 4, 3 and 2
       wait states, where the Resets table gave two: the bridge's own
       reset synchronizer holds it for the first two edges.
     - low
     - The bridge is unchanged, since the derivative keeps the 1.2
       function and its software. The Resets table now gives two to four
       wait states for such a transfer. The surviving mutant that leaves
       the first stage of that synchronizer without reset gives 3, 2 and 2,
       which also meets the text.
     - ``test=apb_release_in_core_reset``, among the bench runs of the
       derivative's sign-off. It meets the text and passes.

The reader also corrected the plan's map access rates (the drain reads one
drain map a word, and each map write port runs about half the cycles), which
the specification's saving of 59.5 mW uses. The clock-pin energy of 1.345 pJ
an edge, the bank and snapshot savings, the read latency of 6, scan shift
with ``scan_en`` as the test enable, IR drop at the snapshot memory and the
first access after an idle stretch, since the macro models hold their outputs
and ``out_lane`` qualifies the data, were found to hold.
