Timing models of release 1.1 against the flat block
===================================================

Every figure below comes from the routed 1.1 database
(``build/eco/layout/final.odb``) with the sign-off's own extraction of it
(``parasitics/SS.spef`` and ``FF.spef`` of ``signoff run
signoff/rdc_eco.toml --only parasitics``), from ``make eco-model-check`` and
from the same script with ``--no-margin``, both on commit d3dc414, whose
layout is that of the release. The "1.0" column is the comparison of the 1.0
models with the 1.0 layout (``runs/timing-model.rst``), which they describe.

The 1.1 models are written by ``flow/handoff_eco.tcl``, one session for each
corner and mode: ``rdc_slow.lib`` and ``rdc_fast.lib`` for function mode, and
``rdc_shift_slow.lib`` and ``rdc_shift_fast.lib`` for scan shift, which the
1.0 views did not have. ``flow/handoff.tcl`` is unchanged, and the 1.0 LEF
and both 1.0 models rebuilt from it and the 1.0 database equal the committed
views apart from the first comment line.

How it was run
--------------

``scripts/compare_timing_model.py`` times every signal port twice for each
mode (``constraints/rdc_func.sdc``, ``constraints/rdc_shift.sdc``) at SS and
FF, and ``scripts/port_slack.tcl`` is the timer session of both sides.

* Flat: OpenROAD with the sign-off's Liberty list, the sign-off's database
  and SPEF, the mode's constraints as written, clocks propagated, on-chip
  variation, recovery and gated-clock checks, and the SPEF read again after
  the constraints. In shift mode it reproduces the sign-off's slack on all
  157 output ports at both corners to 0.001 ps.
* Model: OpenSTA with the model in an empty top, and what the integration
  notes ask of the top: the block's clocks and uncertainty, a
  ``BUFx4_ASAP7_75t_R`` on every input (``clk`` and ``pclk`` included), 5 fF
  on every output, the 5% derates on the top, the same derate on the model
  instance, port budgets that start at the reference register's arrival
  from the flat run, the reset bound, and the margins below.

The script prints model slack minus flat slack for every port and check, and
exits 1 when a port reads more than 1 ps optimistic, when a port is timed on
one side only, or when a table cannot be read. A copy of the SS model whose
delay tables were made 5 ps faster failed with 141 faults (``apb_irq`` setup
+4.68 ps), and a cut-off flat table failed as unreadable.

.. list-table:: Reference registers of the flat run on the 1.1 layout, arrival from the clock source in ps (the same in both modes)
   :header-rows: 1

   * - corner
     - clock
     - register
     - early
     - late
   * - SS
     - ``clk``
     - ``u_relock.u_decide.best_rank[1]``
     - 200.66
     - 240.24
   * - SS
     - ``pclk``
     - ``u_apb_bridge.prdata[2]``
     - 71.90
     - 85.47
   * - FF
     - ``clk``
     - ``u_xbar.u_cluster[2].u_station.return_data[40]``
     - 121.16
     - 139.70
   * - FF
     - ``pclk``
     - ``u_apb_reset.stage2``
     - 44.01
     - 51.19

The script takes the register whose arrival is nearest the mean of its
clock's registers. On the 1.0 layout it took others, at 203.48 and 237.37 ps
(SS ``clk``) and 119.53 and 141.30 ps (FF ``clk``); the integration notes
give the figures of the 1.1 layout.

Causes and fixes
----------------

**Extraction.** The 1.0 hand-off extracted its own SPEF with the router's
rules, which put more load on the port nets than the sign-off's extraction.
The 1.1 script reads the sign-off's SPEF of the corner
(``HANDOFF_SPEF``) and extracts nothing. Output hold, which read up to
6.5 ps optimistic at SS, now reads +0.1 to +0.8 ps, and ``eq_sample`` hold,
up to +4.7 ps, now reads -4.5 to +0.1 ps.

**Reset pins.** The resets are bounded by 1 ns with
``-ignore_clock_latency``, but the model writer refers the reset arcs to the
clock pin and takes the insertion delay off them. With the 1.0 model
``rst_n`` read 192 ps optimistic at SS and ``presetn`` 63 ps. The 1.1 script
writes the model a second time with ideal clocks and puts the reset pins of
that copy into the model. They now read 6.1 ps (``rst_n``) and 5.5 ps
(``presetn``) pessimistic at SS, because the ideal clock reaches the
synchronizers with no slew. In function mode the flat bound also ends at the
bypass gates of the reset synchronizers (``u_core_reset.u_bypass/A1``),
which ``scan_mode`` blocks and which have no check. The comparison counts
only paths that end at a check or a port, so the flat figure for ``rst_n``
is 873.94 ps rather than the 843.62 ps to that gate.

**Scan shift.** The 1.0 models carry no arcs on the scan ports, so all 64
scan checks were missing in shift. The shift models are written from
``rdc_shift.sdc`` in the same way as the function models.

**Clock pin and port wires.** This difference stays. The top's driver sees
every model pin as one capacitance, while the flat run drives the port's
wire, and the flat driver delay comes out longer. On ``clk`` at SS it reads
18.86 ps flat against 16.49 ps into the model's 7.9 fF, so every capture in
the model reads 2.4 ps early (0.8 ps on ``pclk``). Inputs with long
unbuffered port wires add to it. ``scan_in[13]`` (18.1 fF) reads 34.9 ps at
the port flat against 27.4 ps into the model pin:

.. code-block:: text

   flat   v scan_in[13] (in)   cap 18.082  slew 68.270  delay 34.867
   model  v scan_in[13] (in)   cap 18.082  slew 57.296  delay 27.385
   flat   ^ clk (in)           cap  7.909  slew 40.374  delay 18.856
   model  ^ clk (in)           cap  7.909  slew 38.208  delay 16.491

Without margins this leaves input hold up to 7.0 ps optimistic on
``scan_in[13]`` in shift at SS, 2.2 ps on ``apb_paddr[3]`` at FF, and output
hold up to 1.1 ps on ``scan_out`` in shift. A Liberty pin has no resistance,
so no setting of the writer removes it. The integration notes give the top
a margin for it instead. The driver figures above were read on the 1.0
layout; the ECO changed no port net, and the raw comparison on the 1.1
layout gives the same worst case (+6.97 ps on ``scan_in[13]`` hold in shift
at SS).

**Inputs that switch together.** The router's timer shortens the early
delay of a gate whose inputs carry the same net, as found for 1.0. The model
still reads ``ls_in_state`` hold up to 17 ps pessimistic at SS without
margins. It errs on the
safe side and is left.

Results
-------

Model slack minus flat slack in ps over every timed port, worst port in
parentheses. A positive figure is optimistic. "1.0" is the committed 1.0
model against the 1.0 layout under the 1.0 notes (in shift the function
model, which lacks the scan ports). "1.1" is the 1.1 model against the 1.1
layout, without and with the margins of the integration notes.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - check
     - 1.0 min / max
     - 1.1 without margins
     - 1.1 with the margins
   * - func SS
     - input setup
     - -15.0 (``apb_psel``) / +192.1 (``rst_n``)
     - -6.1 (``rst_n``) / +0.5 (``fmt_relock_req``)
     - -6.1 (``rst_n``) / +0.5 (``fmt_relock_req``)
   * - func SS
     - input hold
     - -14.4 (``ls_in_state[18]``) / +4.7 (``eq_sample[23]``)
     - -17.3 (``ls_in_state[17]``) / +1.9 (``apb_paddr[3]``)
     - -20.3 (``ls_in_state[17]``) / -1.1 (``apb_paddr[3]``)
   * - func SS
     - output setup
     - -8.9 (``ls_out_state[51]``) / +0.4 (``fmt_busy``)
     - -1.6 (``ls_out_state[26]``) / -0.3 (``apb_prdata[21]``)
     - -1.6 (``ls_out_state[26]``) / -0.3 (``apb_prdata[21]``)
   * - func SS
     - output hold
     - -0.7 (``fmt_busy``) / +7.1 (``apb_prdata[5]``)
     - +0.1 (``apb_prdata[22]``) / +0.8 (``ls_out_state[38]``)
     - -2.9 (``apb_prdata[22]``) / -2.2 (``ls_out_state[38]``)
   * - func FF
     - input setup
     - -6.1 (``eq_sample[16]``) / +118.4 (``rst_n``)
     - -2.9 (``eq_sample[18]``) / +0.7 (``dr_ready``)
     - -2.9 (``eq_sample[18]``) / +0.7 (``dr_ready``)
   * - func FF
     - input hold
     - -6.9 (``ls_in_state[18]``) / +2.7 (``apb_paddr[4]``)
     - -8.9 (``ls_in_state[12]``) / +2.2 (``apb_paddr[3]``)
     - -11.9 (``ls_in_state[12]``) / -0.8 (``apb_paddr[3]``)
   * - func FF
     - output setup
     - -3.7 (``ls_out_state[51]``) / +0.4 (``fmt_busy``)
     - -1.4 (``fmt_slip[1]``) / -0.4 (``apb_prdata[31]``)
     - -1.4 (``fmt_slip[1]``) / -0.4 (``apb_prdata[31]``)
   * - func FF
     - output hold
     - -0.8 (``fmt_busy``) / +3.0 (``apb_prdata[5]``)
     - +0.2 (``apb_prdata[5]``) / +0.8 (``ls_out_state[23]``)
     - -2.8 (``apb_prdata[5]``) / -2.2 (``ls_out_state[23]``)
   * - shift SS
     - input setup
     - -15.0 (``apb_psel``) / +2.6 (``eq_ta``), scan missing
     - -8.2 (``scan_in[13]``) / +1.0 (``ls_in_valid``)
     - -10.2 (``scan_in[13]``) / -1.0 (``ls_in_valid``)
   * - shift SS
     - input hold
     - -14.4 (``ls_in_state[18]``) / +4.7 (``eq_sample[23]``), scan missing
     - -17.3 (``ls_in_state[17]``) / +7.0 (``scan_in[13]``)
     - -25.3 (``ls_in_state[17]``) / -1.0 (``scan_in[13]``)
   * - shift SS
     - output setup
     - -8.9 (``ls_out_state[51]``) / +0.4 (``fmt_busy``), scan missing
     - -1.7 (``scan_out[12]``) / -0.3 (``apb_prdata[21]``)
     - -3.7 (``scan_out[12]``) / -2.3 (``apb_prdata[21]``)
   * - shift SS
     - output hold
     - -0.7 (``fmt_busy``) / +7.1 (``apb_prdata[5]``), scan missing
     - +0.1 (``apb_prdata[22]``) / +1.1 (``scan_out[4]``)
     - -7.9 (``apb_prdata[22]``) / -6.9 (``scan_out[4]``)
   * - shift FF
     - input setup
     - -6.1 (``eq_sample[16]``) / +1.3 (``apb_pwdata[20]``), scan missing
     - -6.0 (``scan_in[13]``) / +0.7 (``dr_ready``)
     - -8.0 (``scan_in[13]``) / -1.3 (``dr_ready``)
   * - shift FF
     - input hold
     - -6.9 (``ls_in_state[18]``) / +2.7 (``apb_paddr[4]``), scan missing
     - -8.8 (``ls_in_state[12]``) / +5.0 (``scan_in[13]``)
     - -16.8 (``ls_in_state[12]``) / -3.0 (``scan_in[13]``)
   * - shift FF
     - output setup
     - -3.7 (``ls_out_state[51]``) / +0.4 (``fmt_busy``), scan missing
     - -1.5 (``scan_out[7]``) / -0.4 (``apb_prdata[31]``)
     - -3.5 (``scan_out[7]``) / -2.4 (``apb_prdata[31]``)
   * - shift FF
     - output hold
     - -0.8 (``fmt_busy``) / +3.0 (``apb_prdata[5]``), scan missing
     - +0.2 (``apb_prdata[5]``) / +1.1 (``scan_out[2]``)
     - -7.8 (``apb_prdata[5]``) / -6.9 (``scan_out[2]``)

The 1.0 run had 737 faults, the 1.1 models without margins 60 (all from the
clock pin and port wires, at most +7.0 ps), and with the margins none, over
2,420 checks. Without margins the 1.1 outputs read within -1.7 and +1.1 ps
of flat in every mode and corner.

Not checked
-----------

* Minimum period and pulse width of the clock pins were not compared.
* Function-mode flat port slack was not held against a sign-off report,
  because a run of the parasitics check alone writes no slack tables. In
  shift the flat side reproduced the sign-off's output slack to 0.001 ps on
  the 1.0 layout.
* The reset arcs assume an ideal clock at the synchronizers, which is why
  they read pessimistic. Their slack is over 800 ps.

The settings that the top applies, with the reference arrivals of the table
above and the margins, are in the integration notes (Hand-off views, Timing
models of 1.1).
