Proofs of the surviving mutants
===============================

The 1.1 draw (``signoff run signoff/rdc_eco.toml --only coverage,mutants``,
repeated on the 1.1 sources) leaves the five survivors that the verification
notes list: 10, 28, 103, 105 and 111. We looked for a bench case for each and
found none that the specification lets a testbench check. We then tried to
prove each one unable to change a port. In 1.2 four were proved and 10 stayed
open. In 1.7 mutant 10 is proved as well, and so are four survivors of the
probe draw on ``rdc-parity`` (``--seed 2``) that lie in logic of 1.2, under
the names s2_020, s2_028, s2_102 and s2_108. For 103 one data output is
still proved in two steps rather than by the miter alone (below).

Method
------

Each proof is a miter of the unit as it is against a copy with exactly the
mutant's edit (``formal/mutant_NNN/mutant.diff``, applied without fuzz to the
1.2 sources, with the edited modules renamed). Both copies take the same
inputs. ``formal/formal.mk`` builds it and runs SymbiYosys.

* Start. The first cycle is in reset, and every register starts with the same
  value in both copies, whatever that value is. Registers without a reset are
  therefore free but matching.
* Sharing. ``formal/pair_registers.py`` pairs the registers of the two copies
  by name. Every pair that the mutant cannot make differ is shared: the mutant
  copy reads the original register, and the next values of the two are
  asserted equal in every cycle, so the sharing is proved. The shared logic
  then merges, and the solver never has to compare two copies of a
  multiplier. The pairs that may differ are named in ``formal.mk`` and only
  start equal.
* Assumptions. The unit's own assertions, from ``eco/1.2/assertions.patch``,
  become assumptions of the original copy. The mutant copy's are dropped, so
  nothing is assumed about the mutant.
  From 1.7 a miter may also assume a property of the unit's environment
  that the specification states, with a comment citing its section (10), or
  one that it does not state, named as such (s2_108).
* Engine. k-induction with yices (``smtbmc yices``, mode prove). Lemmas on the
  registers that may differ are written in the miter and proved with the
  outputs.
* Products. From 1.7 ``pair_registers.py`` also pairs each multiplier of the
  mutant copy with the original's multiplier of the same inputs. Where the
  inputs of the two are equal, the mutant copy takes the original's product,
  and otherwise its own. The circuit is unchanged, and the solver no longer
  compares two multipliers bit by bit in the cycles in which a register that
  may differ holds the same value in both copies.
* Clocks. Where the mutant changes a clock (s2_028, 10), the proof runs with
  multiclock on and a clock from ``formal/clock.v`` that gives one edge in
  every step. A clock gate is modelled by a register on the falling edge of
  ``clk``, which holds what the gate's latch holds, because every term of its
  enable comes from a register on the rising edge.

We first ran the miter of mutant 111 without sharing through PDR (``abc
pdr``). It was undecided after 20 minutes, and k-induction without sharing
waited on the solver for as long, both because of the two copies of the
restore multiplier. Sharing made every proof below finish in under a second.
It cannot help where the mutant's register feeds a multiplier, because the
multiplier's inputs then differ in cycles that no output shows. Comparing
the predictor's start values that way was still undecided after 5 minutes
with yices, z3 and PDR. With the products paired (1.7) the same comparison of
105 takes under a second. For the beat samples of 103 we keep a structure
check:
``equiv_simple`` of yosys pairs the named signals of the two copies and
proves each pair equal with the other pairs as cut points, that is, the same
function of the same signals in both copies. Only the mutated register may
fail. The check compares the multipliers with equal inputs, which is easy,
where the miter would compare them with inputs that are equal only in some
cycles.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 8 18 28 14 8 8 16

   * - mutant
     - unit
     - assumptions
     - method
     - depth
     - time (s)
     - result
   * - 28
     - ``rdc``, the whole top
     - none
     - k-induction
     - 2
     - 0
     - proved
   * - 105
     - ``rdc_predictor``
     - ``snapshot_read_held``; first cycle in reset
     - k-induction
     - 3
     - 1
     - proved, every output by the miter
   * - 111
     - ``rdc_relock_restore`` with its divider
     - first cycle in reset
     - k-induction
     - 2
     - 0
     - proved
   * - 103
     - ``rdc_replay``
     - ``snapshot_phase_held``, ``replay_go_after_start``; first cycle in
       reset
     - k-induction
     - 3
     - 0
     - proved, the beat samples with the structure check
   * - 10
     - ``rdc_drain`` behind its clock gate
     - the three drain assumptions; reset in the first four cycles
     - k-induction, multiclock
     - 16
     - 18
     - proved
   * - s2_020
     - ``rdc``, the whole top
     - none
     - k-induction
     - 2
     - 0
     - proved
   * - s2_028
     - ``rdc_predictor`` with the snapshot memory and the predictor's gate
     - reset in the first cycle
     - k-induction, multiclock
     - 6
     - 5
     - proved, ``acc_gap`` and ``acc_field`` not compared
   * - s2_102
     - ``rdc_relock``
     - first cycle in reset
     - k-induction
     - 4
     - 2
     - proved
   * - s2_108
     - ``rdc_relock``
     - ``snapshot_held``; first cycle in reset
     - k-induction
     - 4
     - 2
     - proved, resting on ``snapshot_held``

Times are SymbiYosys's elapsed time in the run of 1.7. From an empty build
folder, ``make mutant-proofs mutant-proofs-bad`` (with ``-j 4``) took 25 s
and 27 s in two runs, well inside the time limit of 600 s that each proof
has. Mutant 10 is the slowest at 18 to 20 s.

What each proof says
--------------------

* 28. All 16 ``scan_out`` bits of the whole ``rdc`` equal those of the top
  with pin B of ``g_scan_out[13].u_gate.u_and`` tied low, in every cycle and
  for every input. No other port is in the fan-out of that pin, so only
  ``scan_out`` is compared. The reason is the constant: the top ties every
  gate's chain input to 0, so each ``scan_out`` is 0 in both. This holds for
  the RTL only. Once the chains are stitched the chain input is a flop, the
  mutant is a real fault, and the scan shift simulation of the netlist
  catches it (``make scan-shift-bad``).
* 111. ``restored`` of the original restore equals that of the mutant in every
  cycle, for any inputs, from a matching start with the first cycle in reset.
  The lemmas say that while a division runs both ``divisor_3`` registers hold
  three times ``span``. No assumption on the inputs is needed: ``span`` only
  changes on ``prepare``, and ``start`` is ``prepare`` one cycle later, so the
  extra loads store the value already held. ``ls_out_state`` is ``restored``
  registered by the relock, so the port cannot differ either.
* 105. ``snap_re``, ``snap_raddr`` and ``pred_valid`` are equal in every
  cycle, and ``pred_found``, ``n_snap``, ``phi_snap``, ``freq`` and ``gain``
  whenever ``pred_valid`` is high. Outside ``pred_valid`` the mutant's
  ``freq`` follows the snapshot read data while the original's holds an old
  or unloaded value. This is the case that the Registers without reset section
  of the interface specification leaves free: these are data registers, and
  the relock and the replay read them only while ``pred_valid`` is high. From
  1.7 the miter also compares the start values ``acc_gap`` and ``acc_field``
  from two cycles after ``pred_valid`` rises while it stays high, which is
  when the replay may read them, and the products of ``freq`` one cycle
  after it rises (``product_lemma``). The structure check of 1.2 is no
  longer needed for 105.
* 103. ``phi_start`` of the two copies is equal from ``replay_go`` to the
  next reset of the replay, and equals ``phi_snap`` then. Every valid bit
  (lane requests, map reads, beats, monitor words) is equal in every cycle,
  and the request and map addresses, the monitor words and ``beat_field``
  wherever their valid is high. Before ``replay_go`` the mutant's
  ``phi_start`` follows the new snapshot while the original's holds the last
  one. The beat samples and their erasure flags are not compared by the
  miter. The structure check proves 4,338 of the replay's 4,362 paired
  signal bits, all but the 24 of ``phi_start``, the same function of the
  same signals in both copies, the seven lanes included. The samples come from
  ``phase_sum`` through a pipeline of 7 stages without feedback, and the
  first beat is valid more than 20 cycles after ``replay_go`` (its plan
  token starts at ``go_delay[9]``), so every valid beat is computed from the
  equal ``phi_start``. That last count of stages is read from the RTL and
  not checked by a tool. We tried to compare the beat samples in the miter
  as for 105, with a lemma that a beat comes at least 8 cycles after
  ``replay_go`` and an induction depth of 10. The induction step failed on
  the beat samples from a start state that the replay cannot reach, in which
  registers of the lanes that hold between beats differ. Lemmas for those
  registers were not written, so the structure check stays.
* 10. ``dr_valid`` is equal in every cycle, and ``dr_sample`` and
  ``dr_erasure`` whenever ``dr_valid`` is high. So are the drain's requests
  (``rd_valid``, ``rd_addr``, the map reads), ``overrun_set``,
  ``drop_pulse`` and ``drain_pending``. Each copy of the drain runs on its own
  gated clock, with the gate's enable as in ``rdc.sv`` (the mode term as it
  is, and with the mutant's edit). The lemmas say that both copies hold the
  same pointers, counts and queue, that ``reserved`` counts the queued words
  and the reads in flight, and that a returning read finds both gates open.
  The queue entries are shared between the copies. This is sound only
  because no entry changes in a cycle in which one copy is clocked and the
  other is not, which ``push_gates_lemma`` proves. Every other
  register of the drain only starts equal. The lemmas prove the pointers and
  counts equal, and the rest (the flag pipeline and ``out_word``) are data
  registers that reach an output only under a valid.
* s2_020. Every output of the whole ``rdc``, ``scan_out`` included, is equal
  in every cycle. The chain input of every scan output gate is tied low, so
  ``scan_out[5]`` is 0 in both copies, and the rest of the two tops is the
  same logic, which yosys merges before the solver runs. As for 28, the
  netlist-level scan shift simulation is the check once the chains are
  stitched.
* s2_028. The mutant clocks the snapshot memory's read port on the falling
  edge. ``snap_re``, ``snap_raddr`` and ``pred_valid`` are equal in every
  cycle, and ``pred_found``, ``n_snap``, ``phi_snap``, ``freq`` and ``gain``
  whenever ``pred_valid`` is high. The lemma says that the read data of the
  two copies differ only in a ``rec_start`` cycle, in which the mutant has
  already read the new row. ``acc_gap`` and ``acc_field`` are not compared.
  With the products paired and a lemma on them, the base case passed to
  depth 8 but the induction step was undecided after 5 minutes with yices,
  and PDR did not finish in 6 minutes either. The predictor is the same
  logic in both copies, and ``acc_gap`` and ``acc_field`` are two register
  stages after ``freq`` with no feedback, so they are equal from two
  predictor edges after ``pred_valid`` rises. That argument is not checked
  by a tool.
* s2_102. Every output of the relock is equal in every cycle. The lemma
  says that the mutant's ``check_count`` goes 0, 3, 2 where the original's
  goes 0, 1, 2, and the count is only compared with 2.
* s2_108. Every output of the relock is equal in every cycle. The mutant
  loads ``from_centre`` and ``from_snapshot`` in every cycle except the
  correction step (20), and the restore reads them at the final step (23).
  The loads of steps 21 and 22 see the same output index and centre, and the
  same ``n_snap`` only if ``n_snap`` holds, which is the assumption
  ``snapshot_held``.

Assumptions
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - assumption
     - where it is asserted
     - source and reason
   * - first cycle in reset
     - the miter only
     - Resets (Power-up): both resets are asserted once after power-up, so
       every proof starts from a reset state.
   * - ``snapshot_read_held``: ``snap_rdata`` changes only in the cycle after
       ``snap_re``
     - ``rtl/rdc_predictor.sv``, on the predictor's clock
     - Memories and Replay, predictor and relock (specification): the
       snapshots are a 1R1W register file behind ``rdc_sram_1r1w``, and the
       predictor reads it once per recovery, at the request. The read data
       is a register of the read port that only a read loads.
   * - ``snapshot_phase_held``: ``phi_snap`` is stable except in the second
       cycle after the replay's reset
     - ``rtl/rdc_replay.sv``, on the replay's clock
     - Snapshot choice (interface): the predictor takes one snapshot at the
       request, and the request's ``rec_start`` also resets the replay, so
       ``phi_snap`` is loaded once per recovery, one cycle after that reset.
   * - ``replay_go_after_start``: ``replay_go`` comes at least two cycles
       after the replay's reset
     - ``rtl/rdc_replay.sv``, on the replay's clock
     - Replay start (interface): the first lane request is at T_s, at least
       ``FIELD_LEN``/4 + 4 words and 8 cycles after the request, so the
       replay starts long after the snapshot is loaded.

   * - the drain's reset in the first four cycles (10)
     - the miter only
     - Resets (Power-up): both resets are low together for at least two
       ``pclk`` cycles, which is more than four ``clk`` cycles. The gate's
       latch opens for the reset only after a falling edge, so one cycle is
       not enough for the drain's registers.
   * - ``read_latency`` (10): the drain's read data returns exactly 6
       cycles after its request, with no core reset between
     - the miter only
     - Drain assumptions used by proofs, first item (interface), from Read
       path and latency.
   * - ``write_distance`` (10): the word that ingest presents is fewer than
       4,080 words above the committed pointer
     - the miter only
     - Drain assumptions used by proofs, second item (interface), from Read
       path and latency (Writes) and Drain (Overrun).
   * - ``lane_word_unread`` (10): in mode 1 a lane A word reaches the drain
       only while it has committed words that it has not read
     - the miter only
     - Drain assumptions used by proofs, third item (interface), from Drain
       (Monitor) and Defects and recovery (Replay start).
   * - ``snapshot_held`` (s2_108): ``n_snap`` holds while the relock runs
       its steps after the last field beat
     - the miter only
     - Not stated by the specification. Defects and recovery (interface)
       says that a request while ``fmt_busy`` is high is ignored (Request)
       and that the predictor takes its snapshot at the request (Snapshot
       choice). Together they imply it, but no sentence says that the
       predictor's outputs hold during a recovery, and no assertion in the
       RTL checks it.

The three drain assumptions were written into the interface specification
in 1.7, in a section of their own, before the miter used them. The
specification does not say in words that a register file's read data
holds between reads. It follows from the macro models in ``models/`` and the
kit's register file, and the bench now checks it where the predictor uses
it.

Checks of the method
--------------------

The structure check fails when it is told to expect any other set of
unproven registers (tried once for 105 with ``FORMAL_105_CUT=gap_low``).

``make mutant-proofs-bad`` runs each miter without its assumptions (for 28,
on the gate alone with its chain input free, as the sign-off's own proof
sees it). Each must fail with a counterexample trace, and each did:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - mutant
     - without
     - counterexample
   * - 28
     - the tied chain input
     - ``outputs_match`` fails with the chain input and ``scan_mode`` high
   * - 103
     - ``snapshot_phase_held``, ``replay_go_after_start`` and the first reset
     - ``snapshot_lemma`` fails: ``phi_snap`` moves after ``replay_go`` and
       the mutant's ``phi_start`` follows it
   * - 105
     - ``snapshot_read_held`` and the first reset
     - ``state_match`` fails: the read data changes without a read, the
       mutant's ``freq`` follows it and the original's does not
   * - 111
     - the first reset
     - the shared-register assertion fails in step 1: a division is
       already running from a free start, and the mutant's ``divisor_3``
       takes three times ``span`` while the original's does not
   * - 10
     - the three drain assumptions
     - ``push_gates_lemma`` fails in step 1: read data returns while the
       drain's gate is closed
   * - s2_020
     - the tied chain input (``miter_bad.sv``, the gate alone as for 28)
     - ``outputs_match`` fails in step 1 with the chain input high
   * - s2_028
     - the exception for the ``rec_start`` cycle (``miter_bad.sv``)
     - ``read_lemma`` fails in step 3: the mutant's read data already shows
       the new row at the rising edge of the ``rec_start`` cycle, which shows
       that the model sees the inverted read clock
   * - s2_102
     - the lemma and the first reset (``miter_bad.sv``)
     - the shared-register assertion fails in step 1, from a free start
       with the two counts at 1
   * - s2_108
     - ``snapshot_held`` (``miter_bad.sv``: the restore alone, its steps
       driven in the relock's order from a reset, ``field_start`` held)
     - the shared-register assertion fails in step 5, the final step:
       ``n_snap`` moved after the correction step and the mutant's distance
       differs

For 10 we also dropped each drain assumption alone, in a scratch copy of
the miter run to depth 24, and each run found a counterexample: without
``read_latency`` ``push_gates_lemma`` fails, without ``write_distance`` the
drain drops a word in one copy only (``control_lemma`` and
``outputs_match``), and without ``lane_word_unread`` a monitor pulse is
shown by the original and not by the mutant (``outputs_match`` and
``word_match``). These runs are not a make target.

Assertions in the bench
-----------------------

``eco/1.2/assertions.patch`` adds ``snapshot_read_held`` to
``rtl/rdc_predictor.sv`` and ``snapshot_phase_held`` and
``replay_go_after_start`` to ``rtl/rdc_replay.sv``. It changes no logic and
stays out of ``rtl/rdc.sv`` and ``rtl/rdc_regs.sv``, so it applies before
``eco/1.2/rtl.patch`` in sorted order. ``make assertion-bench`` applies it
alone to the 1.1 sources and runs all 12 runs of the 1.1 bench in the
simulator.

The two data comparisons use case equality (``===``). With ``==`` the
four-state reset simulation of the 1.2 RTL (``make eco12-checks``) failed
``snapshot_read_held`` just after ``rst_n`` alone, because the register
file's read data are unknown until the first read and an unknown compare is
not true there. The proofs and the bench read the design in two states, where
the two operators agree, and the 1.2 bench and the proofs pass with ``===``.

All 12 runs pass with the assertions in (``workload``, ``drain_latency``,
``lane_latency``, ``replay_timing``, ``core_reset``, ``apb_reset``,
``frequency``, ``stream_end,overrun``, ``erasure``, ``boundary``,
``recovery_status,drop_request`` and ``phase_step``), each ending in
``BENCH PASS`` with no failed assertion.

Each assertion was then seen to fail once in a scratch copy of the same
sources with the property it checks broken:

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - assertion
     - break in the scratch copy of ``rtl/rdc.sv``
     - result
   * - ``snapshot_read_held``
     - the snapshot memory also reads on every snapshot write
       (``.re (snap_re | snap_we)``)
     - fails in ``replay_timing`` and ``erasure``
   * - ``snapshot_phase_held``
     - the replay's ``phi_snap`` toggles its bit 0 with every word taken
     - fails in ``replay_timing`` and ``erasure``
   * - ``replay_go_after_start``
     - ``replay_go`` also pulses in the cycle after ``rec_start``
     - fails in ``replay_timing``

The scratch copies with the breaks switched off pass ``replay_timing``.

Mutant 10
---------

Mutant 10 turns the ``MONITOR`` term of the drain's clock gate enable into
``MONITOR != 1``: the gate no longer runs by itself in mode 1, and runs in
every cycle of mode 0. In 1.2 its proof waited for a model of the gated
clock and for the three assumptions, which the specification did not state.
Both are in place in 1.7 (``formal/mutant_010``), and the mutant is proved
unable to change ``dr_valid``, and ``dr_sample`` and ``dr_erasure`` while
``dr_valid`` is high. The only difference that can remain is in
``dr_sample`` while ``dr_valid`` is low, which the specification leaves
free, so no bench case can kill it.

The edit lies in ``rdc.sv``, which the miter does not instantiate. The miter
restates the mode term of the enable in both forms, and the patch only shows
that the edit applies to the 1.2 source. The crossbar, ingest and the replay
are replaced by the three assumptions, so the proof holds for the drain in
any environment that keeps them. No assertion in the RTL checks them, since
the RTL is frozen. The bench's latency runs measure the first (6 cycles on
every bank), and the other two are not checked by a run.
