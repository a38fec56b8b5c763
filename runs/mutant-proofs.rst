Proofs of the 1.1 mutant survivors
==================================

The 1.1 draw (``signoff run signoff/rdc_eco.toml --only coverage,mutants``,
repeated on the 1.1 sources) leaves the five survivors that the verification
notes list: 10, 28, 103, 105 and 111. We looked for a bench case for each and
found none that the specification lets a testbench check. We then tried to
prove each one unable to change a port. Four are proved and one stays open.
For two of the four, one data output is proved in two steps rather than by
the miter alone (below).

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
* Engine. k-induction with yices (``smtbmc yices``, mode prove). Lemmas on the
  registers that may differ are written in the miter and proved with the
  outputs.

We first ran the miter of mutant 111 without sharing through PDR (``abc
pdr``). It was undecided after 20 minutes, and k-induction without sharing
waited on the solver for as long, both because of the two copies of the
restore multiplier. Sharing made every proof below finish in under a second.
It cannot help where the mutant's register feeds a multiplier, because the
multiplier's inputs then differ in cycles that no output shows. Comparing
the predictor's start values that way was still undecided after 5 minutes
with yices, z3 and PDR. For those outputs we add a structure check:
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
   :widths: 8 16 30 14 10 8 14

   * - mutant
     - unit
     - assumptions
     - method
     - depth
     - time
     - result
   * - 28
     - ``rdc``, the whole top
     - none
     - k-induction
     - 2
     - < 1 s
     - proved
   * - 105
     - ``rdc_predictor``
     - ``snapshot_read_held``; first cycle in reset
     - k-induction
     - 3
     - < 1 s
     - proved, ``acc_gap`` and ``acc_field`` with the structure check
   * - 111
     - ``rdc_relock_restore`` with its divider
     - first cycle in reset
     - k-induction
     - 2
     - < 1 s
     - proved
   * - 103
     - ``rdc_replay``
     - ``snapshot_phase_held``, ``replay_go_after_start``; first cycle in
       reset
     - k-induction
     - 3
     - < 1 s
     - proved, the beat samples with the structure check
   * - 10
     - ``rdc_drain`` behind its clock gate
     - see Open survivor
     - not run
     - 
     - 
     - open

Times are SymbiYosys's elapsed time. From an empty build folder,
``make mutant-proofs mutant-proofs-bad`` takes about 20 s, most of it in
reading the whole top for 28 and in the structure checks.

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
  the relock and the replay read them only while ``pred_valid`` is high. The
  start values ``acc_gap`` and ``acc_field`` are not compared by the miter.
  The structure check proves 501 of the predictor's 521 paired signal bits,
  all but the 20 of ``freq``, the same function of the same signals in both
  copies. ``acc_gap`` and ``acc_field`` are two register stages after
  ``freq`` with no feedback, so they are equal from two cycles after
  ``pred_valid`` rises, which is when the replay may read them.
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
  not checked by a tool.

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

The specification does not say in words that a register file's read data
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

Open survivor
-------------

Mutant 10 turns the ``MONITOR`` term of the drain's clock gate enable into
``MONITOR != 1``: the gate no longer runs by itself in mode 1, and runs in
every cycle of mode 0. A proof needs the drain behind its
gate on two different gated clocks, which the single-clock miter above
cannot model. It needs the multiclock mode of SymbiYosys with a model of the
kit's clock gate, and register pairing through the sampled registers that
multiclock mode adds. It also needs three assumptions, which we worked out
but did not write:

* the read data returns exactly 6 cycles after its request, with no core
  reset between (Read path and latency);
* the word that ingest presents is fewer than 4,080 words above the
  committed pointer (Drain, Overrun);
* in mode 1 a lane word reaches the drain only while the drain has
  committed words that it has not read (Monitor, and Replay start: the
  field's words are committed before the first lane request, and the drain
  reads none in modes 1 to 3).

The first two would be asserted in ``rtl/rdc_xbar.sv`` on the ungated
clock, because the drain's own clock does not see the cycles in which the
mutant's gate differs. Induction would also need a lemma that ``reserved``
counts the queued words and the reads in flight. The only difference we
traced is in ``dr_sample`` while ``dr_valid`` is low, which the
specification leaves free, so no bench case can kill it. It stays a
survivor of the draw.
