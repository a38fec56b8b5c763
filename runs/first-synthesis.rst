First synthesis and the replay width
====================================

The whole block was synthesized at the slow corner (SS, RVT and LVT, flops
kept by name) at ``REPLAY_WIDTH`` = 8, and again at 7 from a copy of the same
commit with only the width changed. The plan asks for the width, within 6 to
8, that brings the logic cell count nearest 50,000.

.. list-table:: Cells per unit (synthesis log, ``synth_cells.txt``)
   :header-rows: 1

   * - unit
     - plan
     - W = 8
     - W = 7
   * - ``relock``
     - 13,000
     - 20,369
     - 20,237
   * - ``replay``
     - 17,000
     - 16,364
     - 14,716
   * - ``xbar``
     - 9,000
     - 7,775
     - 7,792
   * - ``predictor``
     - 3,000
     - 2,596
     - 2,613
   * - ``ingest``
     - 3,500
     - 2,083
     - 2,042
   * - ``drain``
     - 2,000
     - 1,320
     - 1,305
   * - ``regs`` and ``apb_bridge``
     - 3,500
     - 858
     - 862
   * - whole block
     - 51,000
     - 51,464
     - 49,658

Buffers and ties are about 290 cells of either count, so the logic cells are
51,153 at W = 8 and about 49,350 at W = 7. W = 7 is 350 from 50,000 and W = 8
is 1,150 over it, so we set ``REPLAY_WIDTH`` = 7. The field becomes 112
samples (14 pattern bytes), a 4,096-sample gap takes 586 beats against
4,096 / 7 = 585.1, and the two replay lanes now bring 8 samples for every 7
used, which leaves the window a sample a beat for phase wraps.

The width hardly moves relock, which is 55% over its estimate. Most of it is
the branch metrics (4,450 cells at W = 8) and the correlators (3,590), which
scale with W, and the restore and fit arithmetic (4,900), which does not.
We left it as it is, since the block total is on plan.

At W = 7 the synthesis estimate misses the clock by 56 ps, but the placed
design meets it (see ``runs/first-placement.rst``).
