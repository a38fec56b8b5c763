Timing model against the flat block
===================================

The hand-off Liberty models (``rdc_slow.lib``, ``rdc_fast.lib``) stand for the
block at the channel top. We timed every signal port with each model in an
empty top and with the flat routed netlist, and compared setup and hold slack
port by port at SS and FF. An earlier check on the previous layout had read
-1.7 ps of hold on ``eq_sample`` into ingest from the fast model, against
+5.3 ps in the whole sign-off. That model has since been rewritten from the
final layout, so the figure could not be repeated. The comparison below is on
the final database.

How it was run
--------------

* Flat: OpenROAD with the sign-off's own Liberty list, its extracted SPEF and
  ``constraints/rdc_func.sdc`` as written, clocks propagated, on-chip
  variation, and the SPEF read again after the constraints. This reproduces
  the sign-off figures exactly (``eq_sample[25]`` hold +5.30 ps at FF,
  ``fmt_abort`` setup +223.07 ps).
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
     - ``u_xbar.u_hub.committed_ptr[3]``
     - 231.38
     - 268.88
   * - SS
     - ``pclk``
     - ``u_apb_bridge.bus_addr[0]``
     - 88.20
     - 103.43
   * - FF
     - ``clk``
     - ``u_drain.u_queue.entry[3][28]``
     - 137.45
     - 161.26
   * - FF
     - ``pclk``
     - ``u_apb_bridge.bus_addr[3]`` (the sign-off names ``bus_addr[1]``)
     - 52.23
     - 61.02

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
which already hold the derates, stay as written. With that, the outputs come
within the table below, and the integration notes must say so.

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
     - -11.8 (``ls_in_state[9]``)
     - +1.9 (``fmt_relock_req``)
     - -5.5 (``ls_in_state[43]``)
     - +1.9 (``fmt_relock_req``)
   * - input hold
     - -18.1 (``ls_in_state[24]``)
     - +3.0 (``dr_ready``)
     - -9.6 (``ls_in_state[1]``)
     - +0.8 (``dr_ready``)
   * - output setup
     - -12.4 (``ls_out_state[56]``)
     - -0.9 (``fmt_slip[2]``)
     - -6.5 (``ls_out_state[56]``)
     - -1.2 (``fmt_slip[2]``)
   * - output hold
     - +0.8 (``dr_sample[1]``)
     - +10.1 (``ls_out_state[56]``)
     - +0.7 (``dr_sample[1]``)
     - +5.4 (``ls_out_state[56]``)

.. list-table:: Worst ports, slack in ps
   :header-rows: 1

   * - port
     - check
     - flat SS
     - model SS
     - flat FF
     - model FF
   * - ``eq_sample[25]``
     - hold
     - 20.78
     - 20.41
     - 5.30
     - 4.18
   * - ``ls_in_state[24]``
     - hold
     - 110.70
     - 92.62
     - 46.03
     - 36.57
   * - ``ls_out_state[56]``
     - hold
     - 147.60
     - 157.68
     - 66.85
     - 72.24
   * - ``ls_out_state[56]``
     - setup
     - 245.30
     - 232.90
     - 356.73
     - 350.28
   * - ``fmt_slip[2]``
     - setup
     - 135.74
     - 134.88
     - 262.14
     - 260.98

The hold into ingest that started this check agrees to 1.1 ps at FF and
0.4 ps at SS, with the model on the safe side. The sign-off figure of +5.3 ps
is the right one, and the model does not hide a miss there.

Differences that remain
-----------------------

* Output hold stays up to 10 ps optimistic at SS and 5 ps at FF on the loop
  state and formatter outputs. A 5% derate on the whole arc is not the same
  as the derate on each cell of the clock tree and the output path, and the
  model's early and late arcs are not paired per register.
* Input hold on ``ls_in_state`` reads up to 18 ps pessimistic at SS. These
  inputs fan out to registers with different clock arrivals, and the model
  keeps one hold figure for each pin.
* The driver on ``clk`` sees the model pin as a single capacitance, where the
  flat run sees the port wire. The flat driver delay is 5 ps longer, and the
  model puts that wire into its own clock arcs.
* The router's extraction and the sign-off extraction differ by up to 5.7 ps
  of port slack (``fmt_defect`` setup at FF), so the hand-off SPEF is not the
  sign-off SPEF.
* The router's timer picks another reference register than the sign-off,
  credits clock reconvergence on referenced paths, and takes the early
  reference arrival for output setup where the sign-off takes the late one.
  Its output setup slack reads up to 22 ps below the sign-off's.

Not checked
-----------

The APB ports were left out of the tables (their slack is over 2 ns). The
reset pins, whose only bound is the 1 ns crossing limit, and the scan ports
were not compared. The shift mode has no model. The sign-off's ``pclk``
reference at FF was not read out, and a neighbouring register of the same
bridge stood in for it.
