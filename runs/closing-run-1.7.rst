Closing run, release 1.7
========================

``make -j4 signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of
commit ``a37d988``, the release commit of 1.7, with an empty ``HOME``,
placed where the ``lock`` check finds the locked copies. The run rebuilt
all seven layouts through the stage scripts of ``flow/stages/`` and the ECO
stages of ``flow/eco/``, with the GDS, the sign-off's extraction and the
views of each, four builds at a time. It then ran the seven sign-off
configurations one after another, each followed by the project's own
checks on its layout, and ended with exit status 0 after
179 minutes on 15 cores. The closing lines, from the run's log:

.. code-block:: text

   SIGNOFF PASS rdc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rdc-eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rdc-eco-1.2: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rdc1200: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rdc-compact: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rdc-parity: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rdc-lowpower: 30 passed; not applicable: antenna, levels, faults, record
   check_floorplan: pass
   PASS clk skew             24.8 ps, target 40
   PASS clk insertion       257.3 ps, target 350
   PASS SLVT share            0.0 %, target 28
   reset_x: every control output known after power-up, rst_n alone and presetn alone
   reset_x: every control output known after power-up, rst_n alone and presetn alone
   rdc-lowpower-lef-check: size and 335 pins as in views/1.2/rdc.lef
   2420 checks compared, 0 faults, limit 1.0 ps optimistic
   activity_check: 26 macro clock pins of build/rdc-lowpower/final.v, each behind its gate
   activity_check: counts pass
   activity_check: power pass
   activity_check: build/rdc-lowpower/activity/enable-high/workload.log: gate u_xbar.u_bank[5].u_sram.u_clock_gate (u_xbar.u_bank[5].u_sram.u_macro clk): 18317 cycles where pulse and access disagree
   activity_check: build/rdc-lowpower/activity/enable-high/workload.log: gate u_xbar.u_bank[5].u_sram.u_clock_gate (u_xbar.u_bank[5].u_sram.u_macro clk): 21191 pulses for 2873 accesses
   activity_check: u_xbar.u_bank[5].u_sram.u_macro: 0.522 mW, but 1.0000 clock pulses a cycle explain 2.988 mW

Layouts and views
-----------------

Release 1.7 changes the stage scripts, not the layouts. Every ``final.def``
of the run equals that of release 1.6:

.. list-table::
   :header-rows: 1

   * - configuration
     - ``final.def``
     - sha256, first digits
   * - ``rdc`` (1.0)
     - ``build/rdc/final.def``
     - ``539911f8``
   * - ``rdc-eco`` (1.1)
     - ``build/eco/layout/final.def``
     - ``aede0fca``
   * - ``rdc-eco-1.2`` (1.2)
     - ``build/eco12/layout/final.def``
     - ``0096457a``
   * - ``rdc1200``
     - ``build/rdc1200/final.def``
     - ``dea748df``
   * - ``rdc-compact``
     - ``build/rdc-compact/final.def``
     - ``6ddbfed0``
   * - ``rdc-parity``
     - ``build/rdc-parity/final.def``
     - ``891a7c09``
   * - ``rdc-lowpower``
     - ``build/rdc-lowpower/final.def``
     - ``92422d47``

Each configuration's ``rebuilt`` check held its committed views equal to
those rebuilt from its layout. The views of 1.7 differ from those of 1.6 in
their first line alone, which names the script that wrote them, now in
``flow/stages/``.

Sign-off figures
----------------

``record`` is not applicable because the run wrote its figures to
``runs/signoff.csv``. Every row of the seven configurations came out
unchanged, so the checkout was left with no difference against the release
commit. The figure tables of ``runs/closing-run-1.6.rst`` hold for this run
as they stand.

The parity derivative's sign-off ran its bench with the new run
``parity_idle_lane`` and passed its bench, gate-level simulation, coverage
and mutant checks again. Its mutant check caught 28 of 30 over all modules and 17
of 20 in control logic, as in 1.5, with the same survivors in logic of 1.2
(the drain enable's monitor term, the scan output gate, and 103, 105 and
111 of the 1.1 draw):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1122 s
   PASS  coverage     3 of 3 items passed, 1182 s
   PASS  gatesim      24 of 24 items passed, 1291 s
   PASS  mutants      2 of 2 items passed, 1353 s

Every scan chain of each layout shifted as stitched, and the power-recovered
derivative's activity check and its bad case behaved as in 1.6: the last
lines above come from the bad case, which must fail on bank 5 alone.

What was not run
----------------

The mutant proofs are not part of ``make signoff``. They ran in CI on the
same commit (``make mutant-proofs mutant-proofs-bad``, nine proofs passing
and nine bad variants failing). The probe draw with ``--seed 2`` on
``rdc-parity`` (25 of 30) was run on the working tree before the release
commit, on the bench of the release, and not in this run.

The run took 179 minutes where that of 1.6 took 136, on a machine of the
same size; the layouts rebuilt in about 20 minutes, and each sign-off run
took 20 to 25.
