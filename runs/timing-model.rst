Timing model against the flat block
===================================

The hand-off Liberty models (``rdc_slow.lib``, ``rdc_fast.lib``) stand for the
block at the channel top. We timed every signal port with each model in an
empty top and with the flat routed netlist, and compared setup and hold slack
port by port at SS and FF. The comparison below is on the release layout
(commit 62c4eea, rebuilt bit for bit by the release commit 6aa861d), with the models that
``make handoff`` wrote from it. The committed views differ from those only
in their first comment line.

How it was run
--------------

* Flat: OpenROAD with the sign-off's own Liberty list, its extracted SPEF and
  ``constraints/rdc_func.sdc`` as written, clocks propagated, on-chip
  variation, and the SPEF read again after the constraints. It picks the same
  reference registers as the sign-off and reproduces its slack on all 141
  output ports at both corners to 0.01 ps (``fmt_abort`` setup 234.68 ps at
  FF, as in the sign-off report). The sign-off lists one path per register,
  so input slack can only be checked where it names the port, and there it
  agrees too.
* Model: OpenSTA with the model in an empty top, the same clocks,
  uncertainty, drivers (``BUFx4_ASAP7_75t_R`` on every input, ``clk`` and
  ``pclk`` included) and 5 fF loads, and the 5% derates on the top's own
  cells and nets. The port budgets count from a reference register inside the
  block, which the model cannot see. The top therefore adds that register's
  arrival from the flat run to each budget: the early one for input hold and
  output hold, the late one for input setup and output setup, as the flat
  timer does.

.. list-table:: Reference registers of the flat run (arrival from the clock source, driver included)
   :header-rows: 1

   * - corner
     - clock
     - register
     - early (ps)
     - late (ps)
   * - SS
     - ``clk``
     - ``u_xbar.u_bank[10].u_station.out_data[29]``
     - 203.48
     - 237.37
   * - SS
     - ``pclk``
     - ``u_apb_bridge.u_core_reset_sync.stage1``
     - 72.12
     - 85.17
   * - FF
     - ``clk``
     - ``u_relock.u_restore.operand_a[7]``
     - 119.53
     - 141.30
   * - FF
     - ``pclk``
     - ``u_apb_reset.stage2``
     - 44.00
     - 51.19

Cause and fix
-------------

The clock-to-output arcs of the model carry no on-chip variation. We wrote the
fast model once with the 5% derates and once with every derate set to 1. All
157 output pins came out identical, while the setup and hold arcs of 149
inputs changed. The writer applies the derates to the check arcs only, so the
note that the derates are inside every arc was wrong. An output arc is then
too slow on the early side and too fast on the late side. At the top this
showed as output hold up to 31 ps and output setup up to 23 ps better than
flat, which hides real misses. The top must derate the model instance like
its own cells (``set_timing_derate -early 0.95 -late 1.05 -cell_delay`` on
the model cell). A cell derate reaches only the delay arcs, so the check arcs,
which already hold the derates, stay as written. On the release models this
still holds: without the instance derate, output hold reads 16.0 to 26.6 ps
and output setup 11.6 to 19.9 ps better than flat at SS (8.9 to 13.9 and
7.2 to 11.3 ps at FF). With it, the outputs come within the table below, and
the integration notes must say so.

We also checked and fixed the other known traps in the hand-off script:

* The kit ships two ``SIMPLE_RVT`` libraries at FF. The fast session read
  both, so delays came from the later one, which sign-off never reads. It now
  reads the first of each group, as sign-off does. Port slack did not move,
  because no placed cell differs between the two.
* The SPEF is now read again after the constraints. Port slack did not move.
* The clock port driver is left out of the model, as before, and one session
  is run for each corner. The router keeps its own timing aim in the
  database, and switching it off changed nothing.

Results
-------

Model slack minus flat slack in ps, over every ``clk`` port, with the 5%
derate on the model. A positive figure means the model is optimistic.

.. list-table::
   :header-rows: 1

   * - check
     - SS min
     - SS max
     - FF min
     - FF max
   * - input setup
     - -13.2 (``ls_in_state[16]``)
     - -0.1 (``fmt_pattern_valid``)
     - -6.1 (``eq_sample[16]``)
     - +0.3 (``fmt_pattern_valid``)
   * - input hold
     - -14.5 (``ls_in_state[18]``)
     - +4.7 (``eq_sample[23]``)
     - -6.9 (``ls_in_state[18]``)
     - +2.5 (``eq_sample[23]``)
   * - output setup
     - -8.9 (``ls_out_state[51]``)
     - +0.4 (``fmt_busy``)
     - -3.7 (``ls_out_state[51]``)
     - +0.4 (``fmt_busy``)
   * - output hold
     - -0.8 (``fmt_busy``)
     - +6.5 (``ls_out_state[51]``)
     - -0.8 (``fmt_busy``)
     - +2.8 (``ls_out_state[51]``)

.. list-table:: Worst ports, slack in ps
   :header-rows: 1

   * - port
     - check
     - flat SS
     - model SS
     - flat FF
     - model FF
   * - ``eq_valid``
     - setup
     - 49.25
     - 44.23
     - 282.49
     - 279.79
   * - ``fmt_pattern_valid``
     - setup
     - 84.68
     - 84.62
     - 219.36
     - 219.70
   * - ``eq_sample[15]``
     - hold
     - 59.09
     - 62.29
     - 21.18
     - 22.84
   * - ``eq_sample[9]``
     - hold
     - 64.93
     - 68.04
     - 19.11
     - 20.85
   * - ``fmt_done``
     - setup
     - 161.56
     - 154.59
     - 280.53
     - 277.19
   * - ``dr_sample[9]``
     - hold
     - 110.49
     - 110.44
     - 51.74
     - 51.71
   * - ``ls_in_state[18]``
     - hold
     - 94.90
     - 80.45
     - 33.36
     - 26.43
   * - ``ls_out_state[51]``
     - hold
     - 151.32
     - 157.86
     - 72.52
     - 75.34
   * - ``ls_out_state[51]``
     - setup
     - 241.48
     - 232.58
     - 350.65
     - 346.93

Compared with the previous layout, the spread has narrowed on the outputs
(output hold up to 6.5 ps optimistic at SS, down from 10.1 ps) and on
``ls_in_state`` hold (14.5 ps pessimistic, down from 18.1 ps). The worst
ports have moved from ``ls_in_state[24]`` and ``ls_out_state[56]`` to
``ls_in_state[18]`` and ``ls_out_state[51]``. One figure changed sign. The
hold into ingest on ``eq_sample`` is now optimistic in the model, by up to
3.6 ps at SS and 1.9 ps at FF (``eq_sample[25]`` 21.98 ps flat against
23.84 ps from the model), where the previous model sat 1.1 ps on the safe
side. The worst input hold of the block (``eq_sample[9]`` at FF) reads
20.85 ps from the model against 19.11 ps flat. The top must therefore not
spend the last 2 ps of hold margin on the ``eq_sample`` inputs.

Causes of the differences
-------------------------

We timed the worst ports once more, path by path, in three places: the flat
run, the model in the empty top, and the session that writes the model (the
router's timer with the hand-off constraints), there once with the hand-off
SPEF and once with the sign-off SPEF.

**Output ports: extraction.** Each loop state output is driven by a single
register (``u_relock.ls_out_state[51]`` for bit 51), so the model's early
and late arcs cannot pair different registers there, and that explanation
does not hold. The clock part of the path agrees between the model and flat
once the top's clock slew is taken into account. The data part from the
register's clock pin to the port reads 170.04 ps early and 207.77 ps late
with the hand-off SPEF, against 163.13 ps and 199.33 ps flat. With the
sign-off SPEF in the same session it reads 163.12 ps and 199.35 ps, which
is the flat figure. The hand-off extraction puts 0.66 fF more on the
inverter output ahead of the port buffer (5.52 fF against 4.86 fF). The
output differences are therefore the difference between the router's
extraction and the sign-off extraction. This is consistent with their sign:
both arcs are 7 to 8 ps slow at SS, so hold reads optimistic and setup
pessimistic by about that amount.

**Loop state input hold: inputs that switch together.** The input bit feeds
one register only (``u_ingest.loop_state[18]``, through its port buffer, an
``AND2`` and an ``OA222``), so one hold figure per pin
over registers with different clock arrivals is not the cause either. The
model's hold figure for the pin is 16.7 ps above the one the flat run
implies for that register, and 15 ps of it sit in one gate. ``_082633_`` (``OA222x2``) has the
same net on its ``B2`` and ``C2`` inputs. The router's timer reduces the
early delay of an arc when another input of the gate switches with it, and
reports it as follows:

.. code-block:: text

   B2 v -> Y v
   Delay = 44.97
   Inputs that switch together: delay -17.50, slew -5.60

The sign-off timer has no such reduction and reads 44.96 ps for the same
arc, so the gate's early delay is 24.7 ps in the model's session and
40.1 ps in the flat run. The reduction stays when the router's sign-off aim
is switched off. The model therefore carries a hold requirement that is
about 15 ps too high at SS wherever a loop state input reaches a gate on two
pins. This errs on the safe side, and we leave it.

**Equalizer input hold, and the clock pin.** The top's driver on ``clk`` sees
the model pin as 7.9 fF and delivers its late edge at 16.49 ps, where the
flat run sees the port wire and reads 18.86 ps. This 2.4 ps at SS makes
every model capture on ``clk`` read early and explains about half of the
4.7 ps on ``eq_sample[23]``. The remaining 2.3 ps come from the model's hold
table at the port's actual slew and were not traced further.

Fixes within the hand-off script
--------------------------------

Neither main cause can be removed by an option of the model writer, whose
only settings are the corner, the library name and the cell name. The
output figures would match if the model were written from the sign-off
SPEF. The hand-off runs ahead of the sign-off, so that would mean running
``make handoff`` again after the sign-off with the line
``read_spef $handoff_dir/rdc_$corner.spef`` pointed at the sign-off's SPEF
of the same corner and the ``extract_parasitics`` and ``write_spef`` lines
left out. We did not make that change, because the release views must stay
as the closing run built them. The switching reduction on ``ls_in_state``
belongs to the router's delay calculation, and the help of the model writer,
the sign-off aim and the delay report names no setting for it. It is pessimistic, so it needs no fix.

We also wrote an SS model with OpenSTA's own writer from the sign-off
database, SPEF and the hand-off constraints. In the same top it read 9 to
35 ps optimistic on every check, so it is no replacement as it stands, and
we did not look into why.

Differences that remain
-----------------------

* Input setup on ``ls_in_state`` reads up to 13.2 ps pessimistic at SS. We
  expect the same switching effect on the late side but did not check it.
* About 2.3 ps of the ``eq_sample`` hold optimism is not explained.
* The router's timer picks another reference register than the sign-off
  (``u_replay.g_lane[4].u_lane.interpolated[15]`` at SS against
  ``u_xbar.u_bank[10].u_station.out_data[29]``), and credits clock
  reconvergence on referenced paths where the sign-off credits none. The
  port slack in the hand-off log is therefore not the sign-off's.

Not checked
-----------

The APB ports were left out of the tables (their slack is over 2 ns). The
reset pins, whose only bound is the 1 ns crossing limit, and the scan ports
were not compared. The shift mode has no model. The path by path study was
made at SS only, and for the FF figures we rely on the same causes at about
half the size.
