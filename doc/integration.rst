Villach-RDC integration notes
=============================

Villach-RDC is hardened once as a flat ASAP7 block and placed by the channel
top next to the equalizer, the soft detector, timing recovery and the
formatter of one read channel. Dual-actuator parts carry two instances. Port
functions and register behaviour are in the Villach-RDC interface
specification. These notes cover what the integrator needs beyond it.

RTL freeze has not been declared yet. The outline is the planning one, a core
of 195 x 130 um, and every figure marked as not measured will come from the
routed block.

Pins
----

Each interface sits in the middle of its edge, between the corner clusters
of SRAM banks. Exact positions and layers are in the hand-off LEF.

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - edge
     - ports
     - count
     - span (core coordinates)
   * - west
     - ``eq_valid``, ``eq_sample[31:0]``, ``eq_ta``
     - 34
     - y from 42 to 88 um
   * - east
     - ``dr_valid``, ``dr_ready``, ``dr_sample[31:0]``, ``dr_erasure[3:0]``
     - 38
     - y from 42 to 88 um
   * - south
     - ``ls_in_valid``, ``ls_in_state[59:0]``, ``ls_out_valid``,
       ``ls_out_state[59:0]``
     - 122
     - x from 61.4 to 133.6 um
   * - north
     - ``fmt_``, ``apb_``, ``clk``, ``rst_n``, ``pclk``, ``presetn``,
       ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 139
     - x from 61.4 to 133.6 um

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every
output to see 5 fF. A heavier load or a weaker driver needs a buffer at the
channel top.

Clocks and timing reference
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - clock
     - period
     - relation
   * - ``clk``
     - 941 ps (1.0625 GHz)
     - the channel's sample clock from its sample synthesizer
   * - ``pclk``
     - 5 ns (200 MHz)
     - APB clock, asynchronous to ``clk``
   * - both, in scan shift
     - 10 ns
     - ``scan_en`` high, shift only

The port budgets below count from the mean clock arrival at the block's port
registers, not from the ``clk`` pin. The channel top must therefore clock the
equalizer, soft detector, timing recovery and formatter so that their clock
arrives with that mean. The insertion delay is not measured yet. Our target is
at most 350 ps at SS, 0.63 V, 100 C, with at most 40 ps of skew, and the
port registers must lie within 47 ps of the mean. The hand-off Liberty model
carries the measured figure.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - interface
     - outside delay
     - clock
   * - equalizer (``eq_``), input
     - 376 ps
     - ``clk``
   * - drain (``dr_``), both directions
     - 423 ps
     - ``clk``
   * - loop state (``ls_``), both directions
     - 470 ps
     - ``clk``
   * - formatter (``fmt_``), both directions
     - 518 ps
     - ``clk``
   * - APB (``apb_``), both directions
     - 2.5 ns
     - ``pclk``

The outside delay is the share of the cycle taken outside the block, in both
modes. The hold checks assume an outside delay of 0 ps, at SS and at FF.

Resets
------

``rst_n`` and ``presetn`` are active low and asynchronous. Each is
synchronized inside with two stages, so the block leaves reset two cycles of
its own clock after the pin rises. The two resets are independent and their
order is free.

* ``rst_n`` alone resets the core. The drain, the loop-state output and the
  formatter outputs are idle, no sample is taken, and every APB transfer ends
  with ``apb_pslverr``. The APB side keeps running.
* ``presetn`` alone resets the APB bridge. The core keeps running with its
  configuration, and no transfer cut by the reset is carried out later.

``scan_mode`` must be low in functional use, because it bypasses the reset
synchronizers.

Requirements on the neighbours
------------------------------

* The formatter must deliver the whole pattern field within 2,000 ``clk``
  cycles of ``fmt_relock_req`` while the stream runs. If it is later, ingest
  can overwrite the first words of the longest gap before the replay reads
  them, and the block does not detect it.
* The equalizer stream must pause between sectors (``eq_valid`` low) long
  enough for the drain to catch up. Each recovery can leave the drain up to
  about 130 words behind, and 4,080 words of lag start an overrun.
* Software sets ``MIN_UNERASED`` for the chosen replay width. Its reset value
  of 64 assumes the 128-sample field of W = 8.

Scan
----

The block has 16 chains with ports ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chains 0 to 14 are on ``clk`` and chain 15 is on ``pclk``. Each holds at most
800 flops. Both clocks shift at 100 MHz. ``scan_en`` is also the test enable of
every clock gate, and ``scan_mode`` bypasses the reset synchronizers. The scan
ports have a budget of 4.0 ns in shift and are not timed in functional mode.
The chain order and lengths come with the routed netlist.

Power
-----

The supply pins are the block's M9 straps, ``VDD`` and ``VSS``, over the whole
block. The channel top connects its own grid to them on M9 or above. Signals
of the block use M1 to M7 only.

The block is held to a static drop of 3% per rail (21 mV at 0.7 V) from its
M9 pins to the cell rails. The channel top's own drop to those pins adds to
it, so the chip budget must leave the block this share. For the analysis the
macros draw 37 mW (about 53 mA at 0.7 V) per instance at the full access rate.
The logic's current comes from the workload simulation and is not measured
yet.

Hand-off views
--------------

``make handoff`` writes the views from the routed database into
``build/rdc/handoff/``. The step is redone only when the database, its
script, the flow settings or the constraints change. The views describe the
block in R0.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - view
     - file
     - content
   * - GDS
     - ``rdc.gds``
     - the merged layout, a copy of the flow's GDS. The SRAM cells are empty,
       because the kit's memory views have no layout.
   * - LEF
     - ``rdc.lef``
     - abstract of 204.822 x 138.24 um with the 333 signal pins on M4 and M5
       and ``VDD`` and ``VSS`` on M9. Every layer from M1 to M9 is blocked
       over the whole outline, so the channel top routes no signal across
       the block.
   * - netlist
     - ``rdc.v``, ``rdc_pg.v``
     - routed Verilog with scan flops, chains and clock gates. ``rdc.v`` has
       no supply pins and leaves out the fillers and taps, which have no
       timing view. ``rdc_pg.v`` connects ``VDD`` and ``VSS`` and keeps every
       cell, for LVS at the channel top.
   * - SPEF
     - ``rdc_slow.spef``, ``rdc_fast.spef``
     - parasitics with coupling capacitance, extracted with the kit's rules.
       These rules hold a single process corner, so the two files carry the
       same values.
   * - Liberty
     - ``rdc_slow.lib``, ``rdc_fast.lib``
     - one cell ``rdc`` at SS (0.63 V, 100 C) and at FF, with setup and hold
       at the inputs, clock-to-output at the outputs, the clock insertion of
       ``clk`` and ``pclk``, and their minimum period and pulse width
   * - SDC
     - ``rdc_func.sdc``, ``rdc_shift.sdc``
     - the functional and scan-shift constraints, written out flat

Each timing model is written in a session that has only its own corner
loaded, because with both corners loaded the fast model takes the slow
clock-to-output. The models are timed from the functional constraints
without the input driving cell, since the driver would otherwise be counted
into every input arc. The channel top applies its own drivers, clock
uncertainty and derates to the model. The 5% OCV and the SRAM derates of the
block are already inside the arcs.

The models describe functional mode only. The scan ports carry no arcs,
because ``scan_en``, ``scan_mode`` and ``scan_in`` are held low there, and
the reset pins have a setup check without a hold check. The crossing bounds
inside the block are not carried into the models, which changes no port arc.

The written SDC names a register clock pin as the reference of every port
budget (the register nearest the mean clock arrival at SS). The files
therefore need no helper script, but they hold only for this layout.

Every view was read back in openroad or OpenSTA: the LEF as a block, both
Liberty models linked into a top-level netlist, and the netlist with the SDC
and SPEF in flat timing. Note that ``report_lib_cell`` in OpenSTA stops with
a crash at the clock insertion arcs of the models, while linking and timing
with them work.

Two instances
-------------

Each instance serves its own actuator and gets its own ``clk`` from its
channel's sample synthesizer, its own ``rst_n`` and its own ``apb_psel``. The
two ``clk`` clocks are unrelated. ``pclk`` and ``presetn`` can be shared. Each
instance has its own interrupt and its own 16 scan chains.

The views describe the block in its R0 orientation. A copy mirrored about the
vertical axis swaps the west and east pins, and one mirrored about the
horizontal axis swaps the north and south pins. The neighbours must follow the
pin sides of each copy. The top grid carries the current of both instances,
and each still needs its own 3% share.
