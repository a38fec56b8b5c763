ECO of release 1.2
==================

Release 1.2 adds the sticky ``STATUS.ABORTED`` bit and ``ID.REV`` = 2 to the
signed-off 1.1 layout in metal alone, so that the base-layer masks of 1.1
serve again. The 1.0 and 1.1 sources, patches and scripts are unchanged and
rebuild both databases; the rebuilt 1.1 ``final.def`` is the one the 1.1
sign-off read (same checksum). The RTL change is ``eco/1.2/rtl.patch`` on the
1.1 sources, and ``flow/eco12.tcl`` applies the change to the routed 1.1
database with the spare cells that 1.1 placed.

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

Every cell is locked, and the router's edit session routes only the nets
whose pins changed. The 12 new nets are held to M2 and M3. The nets that
gain a pin keep their wires and get a branch to the new pin, and the router
joins that branch to the net where it runs, which for the longer nets is on
M4 or M5. The three nets that lose a pin lose the wire to it. The stage
takes about three minutes on four threads, and the route ended with no
violation.

.. code-block:: text

   eco12: 26 nets changed: spare_regs_low spare_relock_low eco12_id_bit4_one ...
   eco12: route result overflow 0.0 edges 0 violations 0 setup 41.29 hold 14.76 tns 0.0

Three earlier trials decided the method:

* With every changed net held to M2 and M3, the router took the tapped nets
  up completely and routed them again (``net3867`` alone, with 25 loads,
  232 wire elements), and moved five neighbours: 27 nets and shapes on M1
  to M6.
* With the routing layers of the whole design set to M2 and M3, it routed
  all 18,894 nets again and left 116,113 violations.
* With only the new nets held, the tapped nets kept their wires, no
  neighbour moved, and the branches reached M6 on the write data net, which
  ran from the APB bridge. Taking the inverted copy of that bit that
  already runs through the register block (``_013284_``) kept M6 and V5
  unchanged.

.. list-table:: Masks (``make eco12-changes`` and the sign-off's frozen check)
   :header-rows: 1

   * - layers
     - 1.2 against 1.1
   * - base layers, cells, fill
     - unchanged (0 cells added, removed, resized or moved)
   * - M1, V1, M2, V2, M3
     - changed: pin access and the new nets
   * - V3, M4, V4, M5
     - changed: the junctions of 11 nets with their trunks (V3, M4) and of
       6 of them (V4, M5)
   * - V5, M6, V6, M7, V7, M8, V8, M9
     - unchanged; named under ``layers`` in the frozen table

Wire added per changed net, from the DEF paths (vias not counted): the new
nets take 1.1 to 14.4 um each, and ``eco12_abort_end_n`` from the relock set
28.1 um; the tapped nets 0.9 to 17.4 um each, the longest on
``eco_034854`` (the ID term) and ``_008980_`` (``rec_end``, 14.8 um).

Touched paths
-------------

Slack in ps from the stage's own timing on extracted wires in functional
mode, at the data and scan pins of the changed and new registers and at the
drivers of the tapped nets, which stand for the paths to their old loads.
No touched path fails, so no spare buffer was needed.

.. list-table::
   :header-rows: 1

   * - point
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``u_regs.bus_rdata[4]/D``
     - 168.1
     - 167.2
     - 52.7
     - 53.0
   * - ``u_regs.bus_rdata[5]/D``
     - 268.4
     - 205.2
     - 55.2
     - 55.6
   * - ``spare_regs_sdfh_0/D`` (``ABORTED``)
     - unused
     - 210.5
     - unused
     - 57.9
   * - ``spare_regs_sdfh_0/SI``
     - unused
     - 645.3
     - unused
     - 53.7
   * - ``u_regs.drop_count[18]/SI``
     - 646.6
     - 770.2
     - 53.3
     - 31.0
   * - ``u_relock.result_valid/QN``
     - 435.5
     - 412.2
     - 44.3
     - 50.4
   * - ``u_relock.rec_end/QN``
     - 431.2
     - 396.0
     - 33.1
     - 45.3
   * - write data bit 5 (``_059056_/Y``)
     - 757.8
     - 679.3
     - 43.9
     - 46.3
   * - write to ``STATUS`` (``eco_078838/Y``)
     - 203.0
     - 173.8
     - 118.1
     - 124.1
   * - core reset (``rebuffer3867/Y``)
     - 262.8
     - 255.5
     - 151.8
     - 154.5
   * - read enable (``_083105_/Y``)
     - 339.7
     - 326.9
     - 168.5
     - 160.6
   * - ``STATUS`` decode (``_058906_/Y``)
     - 281.3
     - 214.3
     - no check
     - no check
   * - old read value of bit 5 (``_083164_/Y``)
     - 268.4
     - 205.2
     - 57.7
     - 77.0
   * - ID term (``eco_078730/Y``)
     - 239.2
     - 222.4
     - 136.8
     - 130.4

The whole block's worst slack stayed at +41.3 ps of setup and +14.8 ps of
hold in the stage's timing. Read data bit 5 lost 63 ps to the two added
gates and keeps 205 ps.

Not checked
-----------

* The stage's slack is functional mode only; the sign-off times shift mode
  at both corners.
* The spare cells that stay unused were not simulated.
* Holding every other net as a special net in a scratch route would have
  kept the branches of the tapped nets on M1 to M3 as well, and left V3 to
  M5 unchanged. That method was not tried.
