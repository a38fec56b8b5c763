ECO of release 1.2
==================

Release 1.2 adds the sticky ``STATUS.ABORTED`` bit and ``ID.REV`` = 2 to the
signed-off 1.1 layout in metal alone, so that the base-layer masks of 1.1
serve again. The 1.0 and 1.1 sources, patches and scripts are unchanged and
rebuild both databases; the rebuilt 1.1 ``final.def`` is the one the 1.1
sign-off read (same checksum). The RTL change is ``eco/1.2/rtl.patch`` on the
1.1 sources, and ``make eco12-layout`` applies the change to the routed 1.1
database with the spare cells that 1.1 placed (Routing below).

Logic
-----

No tool computes a patch onto spare cells, so the change was mapped by hand
onto nets that the 1.1 layout already has. The stage checks the driver of
every net it taps, so that a database other than the signed-off one stops
it. The equivalence check of the sign-off holds the result to the
resynthesized 1.2 RTL.

.. list-table:: Edits
   :header-rows: 1
   :widths: 28 72

   * - function
     - made with
   * - ``ID`` bit 4 reads 0
     - the ID term of read data bit 4 (pin D of ``eco_078758``) is taken off
       its net and driven by ``spare_regs_inv_0``, whose input stays tied
       low, so the term is a constant 1
   * - ``ID`` bit 5 reads 1, ``STATUS`` bit 5 reads ``ABORTED``
     - the old read value of bit 5 (``_039710_``) goes through
       ``spare_regs_nand2_1`` with the ID term taken from bit 4 and through
       ``spare_regs_nor2_1`` with the ``ABORTED`` term (``spare_regs_nand2_0``
       of the read enable and the ``STATUS`` decode, ``spare_regs_nor2_0``
       with the register's output) into pin A2 of ``_083165_``
   * - the ``ABORTED`` register
     - ``spare_regs_sdfh_0`` on ``clknet_leaf_152_clk`` with the scan enable
       of its nearest register, ``u_regs.drop_count[18]``, which it joins
       the chain ahead of (chain 10, now 601 flops)
   * - its set, ``rec_end & ~result_valid``
     - ``spare_relock_inv_0`` and ``spare_relock_nand2_0`` beside the two
       relock registers, which give the complement to the register set
   * - its clear and hold
     - ``spare_regs_inv_1`` on the write data bit 5, ``spare_regs_aoi22_0``
       (used as a NOR2) with the 1.1 net of a write to ``STATUS``, and
       ``spare_regs_oai22_0``, which gives set or (``ABORTED`` and not clear)
   * - its reset
     - ``spare_regs_ao22_0`` with the core reset net, as the synchronous
       reset of the RTL; its B inputs stay tied low

Twelve spare cells carry the change, ten of the register block's set and two
of the relock set. The relock set was taken for the set term because both
relock registers lie 8 to 15 um from it and 25 to 45 um from the register
set; one new net of 28 um then carries the term to the register set.

.. list-table:: Spare cells after 1.2
   :header-rows: 1
   :widths: 16 42 42

   * - set
     - used by 1.2
     - left
   * - ``regs``
     - 2 INV, 2 NAND2, 2 NOR2, 1 AOI22, 1 OAI22, 1 AO22, 1 SDFH
     - 2 BUF, 1 AOI22, 1 XOR2, 1 SDFH
   * - ``relock``
     - 1 INV, 1 NAND2
     - 1 INV, 2 BUF, 1 NAND2, 2 NOR2, 2 AOI22, 1 OAI22, 1 AO22, 1 XOR2,
       2 SDFH
   * - ``decide``, ``restore``, ``ingest``, ``drain``
     - none
     - all 15 each

Routing
-------

Every cell keeps its place. The change is routed in three steps:

* ``flow/eco12.tcl`` makes the edits on the 1.1 database and writes the
  edited layout with every 1.1 wire (``edited.def``).
* ``scripts/held_route.py`` writes a scratch layout in which every other net
  is a special net with its wires as fixed shapes, which the router neither
  moves nor routes. A net that lost a pin loses its wires on that pin, any
  piece on M1 to M3 that then reaches no pin, and any via left with a
  landing below the minimum area; the rest stays as it was. A net that
  gained a pin is routed in the scratch from one of its own pins (its
  anchor) to the new pin, with its old wires held. The new nets are routed
  between their pins. ``flow/eco12_route.tcl`` routes the scratch on
  M2 and M3, and the script splices the new wires into the edited layout.
* ``flow/eco12_finish.tcl`` reads the spliced layout, writes the database,
  the DEF and the netlist, and times the touched paths again.

An anchor's own first via stays on its pin, so the router must reach the
pin beside it. Where the held wires shut a pin in, the router reports that
it has no access point, or leaves a violation against another net, and the
script takes the next nearest pin of the net. Eight pins were given up
that way in seven attempts, and the seventh route ended with no violation
against any other net. The route step, seven attempts included, took 2.5
minutes on four threads in the closing run.

.. code-block:: text

   held_route: attempt 1: router status 1, 0 violations against other nets, anchors given up: _083142_/B _087591_/B1
   held_route: attempt 3: router status 0, 6 violations against other nets, anchors given up: _083150_/B3 _087623_/B1
   held_route: attempt 7: router status 0, 0 violations against other nets, anchors given up: none
   held_route: 26 nets spliced

Four trials came before this method:

* With the router's edit session and every changed net held to M2 and M3,
  the router took the nets that gained a pin up completely and routed them
  again (``net3867`` alone, with 25 loads, 232 wire elements), and moved
  five neighbours: 27 nets and shapes on M1 to M6.
* With the routing layers of the whole design set to M2 and M3, it routed
  all 18,894 nets again and left 116,113 violations.
* With only the new nets held, the nets that gained a pin kept their wires,
  no neighbour moved, and the router joined each new branch to its net where
  the net runs: on M4 for 11 nets and on M5 for 6, on M6 for the write data
  net from the APB bridge. Taking that bit from the bridge's inverter, whose
  output already runs through the register block (``_013284_``), kept M6
  unchanged. That layout passed the sign-off's ``equiv``, ``frozen`` (with
  M6 and above held), ``slack``, ``drc``, ``lvs`` and ``routing`` checks,
  and changed nine masks.
* The held route as above, with the wires of a lost pin cut only at the
  pin, left the M2 landing of one via of a tie net below the minimum area
  (sign-off ``routing``). Cutting back every dead end on M1 to M3 made it
  worse: seven pieces below the minimum area, at the vias down from M4 that
  must stay. The cut now removes, besides the wires on the pin, any piece on
  M1 to M3 that reaches no pin and any via whose landing is left below the
  minimum area.

.. list-table:: Masks (``make eco12-changes`` and the sign-off's frozen check)
   :header-rows: 1

   * - layers
     - 1.2 against 1.1
   * - base layers, cells, fill
     - unchanged (0 cells added, removed, resized or moved)
   * - M1, V1, M2, V2, M3
     - changed: the new wires, 186 um in all, and the wires removed at the
       pins that left their nets
   * - V3, M4, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9
     - unchanged; named under ``layers`` in the frozen table

The two nets that lost their only load, ``_039710_`` (the old read value of
bit 5) and ``eco_034854`` (the ID term), keep their old wires, on M4 and M5
too, up to the pin they left, without the via onto it. The router's wiring
check counts these ends and those of the other three nets that lost pins
as dead ends (75 in all, on these five nets only; 0 in 1.1). They are metal
of the driving net that leads nowhere, and the sign-off's routing, DRC and
LVS checks pass with them.

Wire added per changed net, from the DEF paths (vias not counted): the new
nets take 1.1 to 15.1 um each, and ``eco12_abort_end_n`` from the relock set
28.4 um; the nets that gained a pin 0.4 to 25.0 um each, the longest on
``eco_034854`` (the ID term), ``_013284_`` (write data bit 5, 18.1 um) and
``_008980_`` (``rec_end``, 16.8 um).

.. list-table:: Where the nets that gained a pin were joined
   :header-rows: 1

   * - net
     - anchor
   * - ``_008959_`` (``result_valid``)
     - ``u_relock.u_restore.u_reciprocal.remainder[18]/SI``
   * - ``_008980_`` (``rec_end``)
     - ``u_relock.rec_end/QN``
   * - ``_013100_`` (``STATUS`` decode)
     - ``_058907_/A``
   * - ``_013284_`` (write data bit 5)
     - ``rebuffer1568/A``
   * - ``_039651_`` (read enable)
     - ``_083105_/Y``
   * - ``_039710_`` (old read value of bit 5)
     - ``_083164_/Y``
   * - ``clknet_leaf_152_clk``
     - ``u_regs.drop_count[18]/CLK``
   * - ``eco_034854`` (ID term)
     - ``eco_078730/Y``
   * - ``eco_034962`` (write to ``STATUS``)
     - ``eco_078839/B``
   * - ``net10757`` (scan chain 10)
     - ``hold11950/Y``
   * - ``net3867`` (core reset)
     - ``_087558_/B``
   * - ``net526`` (scan enable)
     - ``u_replay.g_lane[0].u_lane.gain_low[13]/SE``

Touched paths
-------------

Slack in ps from the stages' own timing on extracted wires in functional
mode (before: the edit stage on the 1.1 layout; after: the last stage on
the spliced layout), at the data and scan pins of the changed and new
registers and at the drivers of the nets that gained a pin, which stand for
the paths to their old loads. No touched path fails, so no spare buffer was
needed.

.. list-table::
   :header-rows: 1

   * - point
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``u_regs.bus_rdata[4]/D``
     - 168.1
     - 167.7
     - 52.7
     - 52.6
   * - ``u_regs.bus_rdata[5]/D``
     - 268.4
     - 193.0
     - 55.2
     - 55.4
   * - ``spare_regs_sdfh_0/D`` (``ABORTED``)
     - unused
     - 207.2
     - unused
     - 58.6
   * - ``spare_regs_sdfh_0/SI``
     - unused
     - 645.4
     - unused
     - 53.6
   * - ``u_regs.drop_count[18]/SI``
     - 646.6
     - 768.3
     - 53.3
     - 31.7
   * - ``u_relock.result_valid/QN``
     - 435.5
     - 411.1
     - 44.3
     - 51.2
   * - ``u_relock.rec_end/QN``
     - 431.2
     - 386.7
     - 33.1
     - 48.6
   * - write data bit 5 (``_059056_/Y``)
     - 757.8
     - 670.5
     - 43.9
     - 50.7
   * - write to ``STATUS`` (``eco_078838/Y``)
     - 203.0
     - 172.2
     - 118.1
     - 125.0
   * - core reset (``rebuffer3867/Y``)
     - 262.8
     - 256.4
     - 151.8
     - 154.5
   * - read enable (``_083105_/Y``)
     - 339.7
     - 328.4
     - 168.5
     - 160.7
   * - ``STATUS`` decode (``_058906_/Y``)
     - 281.3
     - 198.2
     - no check
     - no check
   * - old read value of bit 5 (``_083164_/Y``)
     - 268.4
     - 193.0
     - 57.7
     - 82.1
   * - ID term (``eco_078730/Y``)
     - 239.2
     - 210.3
     - 136.8
     - 135.4

The whole block's worst slack stayed at +41.4 ps of setup and +14.8 ps of
hold in the stages' timing. Read data bit 5 lost 75 ps to the two added
gates and the longer wires and keeps 193 ps.

Not checked
-----------

* The stage's slack is functional mode only; the sign-off times shift mode
  at both corners.
* The spare cells that stay unused were not simulated.
* The dead ends of the five nets that lost pins were kept so that V3 and
  above stay as in 1.1; their metal was not removed.
* The router's scratch route counts the new wires against the held wires of
  their own net as violations, since they are two nets there. Those shapes
  are one net after the splice, and the sign-off's DRC judges them there.
