Villach-RDC interface specification
===================================

Villach-RDC sits between the equalizer and the soft detector of one read
channel. It buffers the equalized samples, marks erasures, and on a defect
replays the buffered gap and the pattern field after it, decides the bit slip
and returns a restored loop state to timing recovery. This document gives
what is seen at the ports and registers, exactly enough to build a
cycle-accurate testbench from it. Sizes follow from the parameter
``REPLAY_WIDTH`` (W below), which is 7.

This is the specification of release 1.6. The additions of release 1.1 to
release 1.0, the sticky recovery status and its interrupt, are marked (1.1)
where they appear, and those of release 1.2, the sticky record of an aborted
recovery, are marked (1.2). Both are listed at the end. Releases 1.3 and 1.4
are new layouts of the 1.2 function. Release 1.5 is the derivative
``rdc-parity``, the 1.2 function with a parity-protected sample buffer (see
Buffer parity); its additions are marked (1.5) and hold only for that
derivative. Release 1.6 is the derivative ``rdc-lowpower``, the 1.2 function
with its SRAM clocks gated by access; nothing at its ports and registers
changes (see SRAM clock gating). Every other configuration keeps the text of
1.2.

Conventions
-----------

* A cycle is one period of ``clk``. "In cycle T" means the value that the
  design samples at the rising edge that ends cycle T.
* Samples are 8-bit two's complement. A word holds four samples, sample 0 in
  bits 7:0.
* Every sample that ingest takes gets an index, counted from 0 after the core
  reset and kept modulo 2^24. A word gets the index of its sample 0. Word
  index = sample index / 4, kept modulo 2^22.
* ``N(T)`` is the number of samples taken before cycle T, modulo 2^24. It is
  the index that a word on ``eq_sample`` in cycle T gets if ``eq_valid`` is
  high.
* Shifts written ``>>>`` are arithmetic and round toward minus infinity.
* A difference of two sample indices (n - n_snap, n_out - n_c,
  field_start - s0) is taken modulo 2^24 into -2^23 .. 2^23 - 1.
* The amplitude detector's history takes every sample that ingest takes,
  whatever ``AMP_EN`` and ``eq_ta`` are. An erased output keeps its computed
  value.
  ``sat8`` clamps to [-128, 127].

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - edge
     - function
   * - ``clk``
     - in
     - north
     - core clock, 941 ps (833 ps in the 1.2 GHz grade)
   * - ``rst_n``
     - in
     - north
     - core reset, active low, asynchronous assert; synchronized inside
   * - ``pclk``
     - in
     - north
     - APB clock, 5 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - north
     - APB reset, active low, asynchronous assert; synchronized inside
   * - ``scan_en``
     - in
     - north
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - north
     - test mode; bypasses the reset synchronizers. Low in functional use
   * - ``scan_in[15:0]``
     - in
     - north
     - scan chain inputs; chain 15 is the ``pclk`` chain
   * - ``scan_out[15:0]``
     - out
     - north
     - scan chain outputs; low in the RTL, driven by the chains after
       stitching
   * - ``eq_valid``
     - in
     - west
     - a word is on ``eq_sample``
   * - ``eq_sample[31:0]``
     - in
     - west
     - four samples
   * - ``eq_ta``
     - in
     - west
     - thermal asperity: all four samples of the word are erased
   * - ``dr_valid``
     - out
     - east
     - a word is on ``dr_sample``
   * - ``dr_ready``
     - in
     - east
     - the soft detector takes the word
   * - ``dr_sample[31:0]``
     - out
     - east
     - four samples
   * - ``dr_erasure[3:0]``
     - out
     - east
     - erasure flag of each sample, bit i for sample i
   * - ``ls_in_valid``
     - in
     - south
     - ``ls_in_state`` carries the current loop state
   * - ``ls_in_state[59:0]``
     - in
     - south
     - loop state from timing recovery
   * - ``ls_out_valid``
     - out
     - south
     - one-cycle pulse: ``ls_out_state`` is the restored state
   * - ``ls_out_state[59:0]``
     - out
     - south
     - restored loop state; holds its value between pulses
   * - ``fmt_relock_req``
     - in
     - north
     - starts a recovery; the field begins at sample 0 of the word taken
       in this cycle
   * - ``fmt_pattern_valid``
     - in
     - north
     - a pattern byte is on ``fmt_pattern``
   * - ``fmt_pattern[7:0]``
     - in
     - north
     - eight field bits, bit 0 first
   * - ``fmt_pattern_ready``
     - out
     - north
     - the pattern FIFO takes a byte
   * - ``fmt_abort``
     - in
     - north
     - ends an open defect or a recovery at once
   * - ``fmt_defect``
     - out
     - north
     - a defect is open
   * - ``fmt_busy``
     - out
     - north
     - a recovery is running
   * - ``fmt_done``
     - out
     - north
     - one-cycle pulse: the recovery ended with an accepted slip
   * - ``fmt_slip[2:0]``
     - out
     - north
     - decided slip, two's complement, valid with ``fmt_done``; 0 otherwise
   * - ``fmt_fail``
     - out
     - north
     - one-cycle pulse: the recovery ended without an accepted slip
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - north
     - APB control, on ``pclk``
   * - ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - north
     - APB address and write data
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - north
     - APB read data and completion
   * - ``apb_irq``
     - out
     - north
     - level interrupt, on ``pclk``

All inputs except the resets and ``scan_mode`` are sampled on their clock.
Outputs come from registers, except ``apb_prdata``, ``apb_pready`` and
``apb_pslverr``, which also come from registers in the ``pclk`` domain.

Loop state
----------

``ls_in_state`` and ``ls_out_state`` share one format.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 23:0
     - phase
     - signed, 2^-16 sample; the interpolation position of output sample n
       is n + phase / 2^16
   * - 43:24
     - frequency
     - signed, 2^-24 sample per sample
   * - 59:44
     - gain
     - unsigned, 2^-12 (4096 is 1.0)

Ingest
------

A word on ``eq_sample`` with ``eq_valid`` high in cycle T is taken and gets
index ``N(T)``. While the core is in reset nothing is taken and ``N`` stays 0.

Erasures. Sample n is erased when ``eq_ta`` was high with its word, or when
the amplitude detector is on (``CTRL.AMP_EN``) and the sum of abs(x) over samples
n-7 to n is below ``AMP_THRESH``. abs(-128) counts as 128. The detector's history
is cleared to zeros by the core reset, so up to seven samples after a reset can
be marked by the detector alone.

Pipeline. The word taken in cycle T is written to its bank, and its erasure
flags to both erasure-map copies, so that a drain request can be granted for
it from cycle T+6 on (see Read path). A write that meets a read of its bank
waits in that bank's slot and delays the committed pointer, never a read.

Snapshots. When ingest takes a word whose index is a multiple of 256, the
loop snapshot of entry (index / 256) mod 64 is written with the last
``ls_in_state`` seen with ``ls_in_valid`` up to and including the cycle in
which the word is taken (0 after reset). The snapshot is taken at sample
n_snap = that index. It is clean when all of the following
hold:

* none of samples n_snap-256 to n_snap-1 was erased;
* no defect was open while any of them was taken;
* none of them was taken before the end of the last recovery, so the first
  snapshot after a recovery ends is never clean, and the one after it is
  clean if its window is.

The last rule is judged when the snapshot is used, not when it is written:
the end of a recovery, however it ends (``fmt_done``, an early or late
``fmt_fail``, or ``fmt_abort``), makes every snapshot taken before it
unclean, because the loop state that the recovery restores replaces the one
they hold. A defect soon after a recovery therefore finds no clean snapshot
until the second snapshot after its end, and its recovery fails early. The
first snapshot after a core reset (index 0) is not clean.

Ingest judges each word two cycles after it takes it (see Defect). For these
rules a word taken in cycle t was therefore taken while a defect was open when
``fmt_defect`` is high in cycle t + 2. The first word taken after the end of a
recovery is the one taken two cycles before the first cycle in which
``fmt_busy`` is low again, and the word whose request starts a recovery counts
as taken during it.

Defects and recovery
--------------------

Defect. While no defect is open and no recovery runs, the first erased sample
opens a defect; its index is g0. Ingest judges the word taken in cycle t in
cycle t + 2, so an erased word opens a defect when ``fmt_defect`` and
``fmt_busy`` are both low in cycle t + 2 and ``fmt_abort`` is not high in that
cycle. ``fmt_defect`` is high from cycle T+3, where T is the cycle in which the
word holding g0 is taken, until the defect closes. A defect closes when its
recovery ends, on ``fmt_abort`` (``fmt_defect`` is low from the cycle after
the abort), or when the word holding sample g0 + 8,192 is taken with no
recovery started (the defect is then dropped and ``fmt_defect`` falls at T+3
of that word). After an abort of a defect that has no recovery, an erased word
taken from the cycle before the abort on can open a new defect. After a
recovery, the first word that can open one is the word taken two cycles before
the first cycle in which ``fmt_busy`` is low again (see End).

Request. ``fmt_relock_req`` high in a cycle T in which ingest takes a word
starts a recovery when ``fmt_busy`` is low in cycle T+2, in which the word is
judged; it is ignored otherwise. The field starts at ``field_start`` = the
index of that word. The request is judged together with
the erasures of its own word, so a defect that this word opens counts.
``fmt_busy`` is high from cycle T+3 until the recovery ends. An
``fmt_abort`` in cycle T, T+1 or T+2 drops the request. If no defect is
open or no clean snapshot is found, ``fmt_fail`` pulses in cycle T+7,
``ls_out_valid`` stays low and the recovery ends (an early fail). The gap
never exceeds 8,192 samples: a request on the word s0/4 + 2,048 (s0 below),
which holds g0 + 8,192, starts the recovery with ``field_start`` - s0 = 8,192,
and a request on a later word finds the defect dropped.

Pattern. The field is ``FIELD_LEN`` = 16 W samples (112) long, and the
formatter supplies its ``FIELD_LEN`` bits as ``2 W`` bytes (14), bit 0 of the
first byte first. ``fmt_pattern_ready`` is high from cycle T+4 of a recovery while
fewer than ``2 W`` bytes of this recovery are in the FIFO; a byte is taken in each
cycle with ``fmt_pattern_valid`` and ``fmt_pattern_ready`` both high. Bytes
offered outside a recovery are not taken. a(k), the symbol of field bit k, is
+1 for a 1 and -1 for a 0; a(k) = 0 for k outside 0 to ``FIELD_LEN`` - 1.

Snapshot choice. At the request the predictor takes the newest clean snapshot
that was taken at or before g0: entry j = floor(g0/256) mod 64, then j-1 and
so on over all 64 entries, and the first written-since-reset and clean entry
found. Its n_snap is 256 floor(g0/256) - 256 d, where d is the number of steps
back. phi_snap, f and g are its phase, frequency and gain. The search sees the
snapshots written by the words taken up to and including the request's word,
and none written by a later word.

Prediction. phi(n) = phi_snap + ((f (n - n_snap)) >>> 8), modulo 2^24.

Replay start. Let T_a be the cycle in which the last pattern byte is taken,
and T_b the cycle in which ingest takes the word holding field sample
``FIELD_LEN`` + 15 (the ``FIELD_LEN``/4 + 4-th word taken from and including
the request's word). The replay lanes issue their first request in cycle
T_s = max(T_a, T_b) + 8.

The first beat comes exactly 15 cycles after T_s.

Late pattern. Ingest keeps writing the ring while a recovery waits for its
pattern, so the wait is bounded in words taken, not in cycles. Let T_x be the
cycle in which ingest takes the word s0/4 + 4,032 (modulo 2^22), the one that
holds sample s0 + 16,128, and T_L = max(T_a, T_b). The replay starts as above when T_L <= T_x. When
T_L > T_x, which includes a pattern still incomplete in T_x, the recovery
fails late and the replay never starts. T_b always comes before T_x, so the
race is between the last pattern byte and that word: a last byte taken in
T_x gives T_s = T_x + 8, and one taken in T_x + 1 gives a late fail. On an
unbroken stream with the longest gap (field_start - s0 = 8,192), T_x is 1,984
cycles after the request. While ingest takes no word, T_x cannot come, and
the recovery waits until its pattern is complete or ``fmt_abort`` ends it.

A late fail has these outputs:

* ``fmt_fail`` pulses in T_x + 3 with ``fmt_slip`` = 0. ``ls_out_valid``
  stays low and no replay lane makes a request.
* ``fmt_pattern_ready`` is low from T_x + 3 and the pattern FIFO is emptied.
  A byte offered in T_x + 1 or T_x + 2 while ``fmt_pattern_ready`` is high is
  still taken and then dropped. Later bytes are not taken.
* ``fmt_busy`` and ``fmt_defect`` are low from T_x + 4, and the recovery has
  ended for every word taken from T_x + 2 on. A request in T_x + 2 starts a
  new recovery, with ``fmt_busy`` high again from T_x + 5, and an erased word
  taken in T_x + 2 opens a defect, with ``fmt_defect`` high from T_x + 5. A
  request taken in T_x + 1 or earlier is ignored, and an erased word taken
  then opens no defect.
* For the snapshot rules the first word taken after the end is the one taken
  in T_x + 2. A write to ``CTRL.AMP_EN`` made during the wait marks the words
  taken from T_x + 4 on, and one to ``CTRL.MONITOR`` acts from T_x + 5.
* ``LAST_RESULT`` reads failed, slip 0, fraction 0 and ``LATE`` = 1 from
  T_x + 4.

An ``fmt_abort`` in cycle T_x + 1 or earlier wins: the recovery ends as an
abort, with no ``fmt_fail``, and ``LAST_RESULT`` keeps its value. An abort
in T_x + 2 does not stop the pulse, but ``fmt_defect`` is then low from
T_x + 3. An abort in T_x + 3 changes nothing. In each of these cases
``fmt_busy`` is low from T_x + 4.

``LATE`` describes only the last recovery that ended with ``fmt_done`` or
``fmt_fail``. It is 1 after a late fail and 0 after every other such
recovery, and an abort leaves it as it was. From release 1.1 the sticky
``STATUS.LATE`` and ``STATUS.FAILED`` also record a late fail until software
clears them, and from release 1.2 ``STATUS.ABORTED`` records an abort that
wins (see Recovery status).

The limit keeps every word that the replay reads intact (w0 and P0 as in
Replay lane reads). Because P0 >= -128, w0 >= s0/4 - 33. The ring holds
4,096 words, so word w0 + m is first replaced by word w0 + m + 4,096, which is
at least s0/4 + 4,063 + m and is taken in T_x + 31 + m or later. Its flags
reach the erasure map 3 cycles after it is taken and its data the SRAM 5
cycles after. Word w0 + m is requested no later than T_s + m (Replay lane
reads), with T_s <= T_x + 8, and the map is read 4 cycles and the SRAM 2
cycles after the request. The map read therefore comes at least 22 cycles
and the SRAM read at least 26 cycles before the write that replaces the word. A read and a write
of one row or bank in the same cycle would still return the old contents.

Beats. The replay starts at s0 = g0 rounded down to a multiple of 4. Gap beats
b = 0 .. N_gap-1, with N_gap = ceil((field_start - s0) / W), have base sample
s_b = s0 + b W. Field beats j = 0 .. 15 follow at once and have base sample
field_start + j W. A beat with base s produces W outputs y(s+i), i = 0..W-1,
all with the phase p = phi(s). The replay never pauses between its first and
its last beat, so gap beat b comes exactly b cycles after gap beat 0 and field
beat j exactly N_gap + j cycles after it.

Interpolation. With P = p >>> 16 and q = bits 15:10 of p,

  u(n) = sum over k = 0..3 of c[q][k] x(n + P - 1 + k)

  y(n) = sat8((u(n) g) >>> 19)

where x(m) is buffered sample m. With taps k = 0..3 at -1, 0, +1, +2,
c[q][k] is 128 times the cubic Lagrange weight of tap k at the fraction q/64,
rounded to the nearest integer (9 bits signed; row 0 is 0, 128, 0, 0). y(n)
is erased when any of its four x is erased.

Replay lane reads. The first requests are pairs: lane A reads word w0 + 2k and
lane B word w0 + 2k + 1 in cycle T_s + k for k = 0..3, where
w0 = floor((s0 + P0 - 1) / 4) with P0 = phi(s0) >>> 16. Later requests follow
the replay window. They come in word order, each word once, and word w0 + m is
requested no later than T_s + m. No lane reads a word above the one holding
field sample ``FIELD_LEN`` + 15, and lane B makes no request in a
cycle whose lane A word is that word. The replay is exact while P is at most
14 at the last field beat and P - P0 stays within -17 to +19 at every beat;
outside that range its beats are unspecified. At +/-2,000 ppm the longest gap
and its field move P by 16.6 samples at most.

Trellis. Only field beats count. For field sample m = j W + i and slip state
s in -3..+3 the expected sample is

  e_s(m) = t0 a(m+s) + t1 a(m+s-1) + t2 a(m+s-2)

with the signed taps of ``TARGET``. The branch metric of a beat is
BM_s = sum over its unerased y of abs(y(m) - e_s(m)). Metrics start at 0 before
field beat 0, and after each field beat

  M_s = min(M_s, M_(s-1) + PENALTY, M_(s+1) + PENALTY) + BM_s

with only the neighbours that exist. Metrics are 20-bit and compared modulo
2^20. Over the 16 field beats they stay below 2^17, so the compare never
wraps and the margin is a plain difference. The decision d is the state with the smallest final metric; ties go in
the order 0, -1, +1, -2, +2, -3, +3. The second metric is the smallest of the
others.

Correlations and fit. C(o) = sum over unerased field samples of y(m) a(m+o),
for o = -6..+4. For s = d-1, d, d+1:
R(s) = t0 C(s) + t1 C(s-1) + t2 C(s-2). With Rm = R(d-1), R0 = R(d),
Rp = R(d+1):

  qf = min(floor(abs(Rp - Rm) 2^15 / (2 R0 - Rm - Rp)), 32768)

and the fraction is +qf if Rp > Rm, -qf if Rp < Rm, 0 if equal, in 2^-16
sample. Note that a strict peak keeps qf below 32768, so the clamp never acts
and the fraction fits 16 bits. The measured offset is sstar = d 2^16 + fraction.

Acceptance. The decision is accepted when the count of unerased field samples
is at least ``MIN_UNERASED``, the second metric minus the best is at least
``MARGIN`` and R0 > Rm and R0 > Rp. The fraction is only computed for an
accepted decision.

Restore. n_c = field_start + ``FIELD_LEN``/2. n_out = N(T_out - 8) + 32,
where T_out is the cycle in which ``ls_out_valid`` is high; with a continuous
stream this is the index of the word on ``eq_sample`` in that cycle. Accepted:

  dn = n_c - n_snap;  recip = floor(2^30 / dn)

  corr = (sstar recip) >>> 22;  f' = f - corr, saturated to 20 bits

  phase = phi_snap + ((f dn) >>> 8) - sstar + ((f' (n_out - n_c)) >>> 8)

Not accepted: phase = phi(n_out) and f' = f. Gain is g in both cases. The
phase is kept modulo 2^24.

End. ``ls_out_valid`` and either ``fmt_done`` (accepted, ``fmt_slip`` = d) or
``fmt_fail`` (``fmt_slip`` = 0) pulse in the same cycle, T_out. T_out comes exactly 43
cycles after the last gap beat (with no gap beat, 43 cycles after the cycle
before field beat 0), within the 64 allowed.
``fmt_busy`` and ``fmt_defect`` are low from T_out + 1. A failed decision
leaves ``LAST_RESULT`` reading failed, slip 0, fraction 0 and ``LATE`` = 0.

After an early fail (pulse in T+7), ``fmt_pattern_ready`` is low from T+7,
and ``fmt_busy`` and ``fmt_defect`` are low from T+8. The recovery has then
ended for every word taken from T+6 on, so a request in T+6 starts a new
recovery and an erased word taken in T+6 opens a defect. ``LAST_RESULT``
then reads failed, slip 0, fraction 0 and ``LATE`` = 0.

``fmt_abort`` in cycle A during a recovery ends it with no pulse on
``ls_out_valid``, ``fmt_done`` or ``fmt_fail`` and empties the pattern FIFO.
Lane requests and beats may go on until A+2. ``fmt_defect`` is low from A+1,
``fmt_pattern_ready`` from A+2 and ``fmt_busy`` from A+3, so the recovery has
ended for every word taken from A+1 on. An abort wins only when it comes two
or more cycles before the pulse that would end the recovery (T_out, T+7 or
T_x + 3). An abort in the cycle before that pulse does not stop it, but
``fmt_defect`` is then low from the pulse cycle, and an abort in the pulse
cycle changes nothing. From release 1.2 an abort that wins sets
``STATUS.ABORTED`` in cycle A+3 (see Recovery status).

``LAST_RESULT`` takes its new value in the cycle after the pulse (T_out + 1,
T+8 or T_x + 4). An APB read whose setup phase is sampled in the cycle before
the pulse or later returns the new value. The sticky ``STATUS`` bits of a
failed recovery are set in the same cycle (1.1, see Recovery status).

Accuracy. The restore takes the whole measured offset as the result of a
frequency error since the snapshot. A phase step of x samples inside the gap
is therefore returned as a frequency error of x / dn, and leaves a phase
error of x (n_out - n_c) / dn at n_out, within the fit error below. For a
4,096-sample gap whose g0 lies half a snapshot interval after its snapshot,
with the pattern on time, dn is about 4,300 and n_out - n_c about 2,670, so
a step of 1.3 samples becomes about 300 ppm of frequency and 0.8 sample of
phase at n_out. These figures are corrected in 1.1; the 1.0 text gave 290 ppm
and 0.64 sample, from an earlier estimate of n_out. When the offset does
come from a frequency error, the fitted offset is within 1/8 sample of the
true one, and a 500 ppm error of the snapshot's frequency is reduced to a
quarter or less.

Read path and latency
---------------------

A read is presented by its lane in cycle t and is granted in that cycle. It
then passes the central request station, the bank input station, the SRAM, the
bank output station and the cluster return station, and is registered at the
lane in cycle t+6. The depth is the same for every lane and bank.

Lanes: replay A, replay B and the drain. Replay A and B read adjacent words,
so they never meet. The drain presents a request only for a bank that neither
replay lane reads in that cycle and that holds no pending write, so every
request is granted in the cycle it is presented.

Writes. Banks have a single port. A write meets its bank at the bank input
station two cycles after ingest presents it. A write that meets a read waits
in the bank's one-entry slot and commits in the first later cycle with no read
of that bank. The committed pointer stays below every word still in a slot.

Drain
-----

The drain reads the buffer in word order from its read pointer, while the
word is below the committed pointer and its output has room, at up to one word
a cycle. Its output holds a word until ``dr_ready``: ``dr_valid``,
``dr_sample`` and ``dr_erasure`` do not change while ``dr_valid`` is high and
``dr_ready`` low.

Depth from ``eq_sample`` to ``dr_sample``. When the drain has caught up, its
output is empty, ``dr_ready`` is high and the word's bank is free, a word taken
in cycle T is on ``dr_sample`` with ``dr_valid`` in cycle T+13: 3 cycles of
ingest, 2 of the write path, 1 to commit, 6 of read latency and 1 of output
register. The read latency of a drain word is therefore its delay minus 7.

Overrun. When ingest takes word w and w + 1 - (drain read pointer) would
exceed 4,096 - 16, the drain read pointer is pushed ahead by one word, that
word is never sent and ``DROP_COUNT`` counts it, and ``STATUS.OVERRUN`` is
set. The drained stream then has one gap of exactly the counted size and no
repeated word. The push is judged a few cycles after the word is taken (in
the cycle ingest presents its write), so a word that the drain takes in that
window is sent and not counted. A word taken in cycle T that is pushed out is
counted, and sets ``OVERRUN``, in cycle T+4, the cycle against which an APB
write to ``STATUS`` or ``DROP_COUNT`` is weighed (see Where requests meet).

Monitor. ``CTRL.MONITOR`` selects what the drain output shows:

.. list-table::
   :header-rows: 1

   * - value
     - output
   * - 0
     - the drained stream (normal use)
   * - 1
     - each word registered at replay lane A, one cycle after the lane
       register, with its four erasure flags
   * - 2
     - the same for replay lane B
   * - 3
     - samples y(s..s+3) of each replay beat with their erasure flags, one
       cycle after the beat

In modes 1 to 3 ``dr_valid`` is a one-cycle pulse for each word, whatever
``dr_ready`` is, and the drained stream pauses; it may then overrun. In the
cycle in which a monitor mode acts, the port can still show a drained word,
which is handed over if ``dr_ready`` is high. The mode's output follows from
the next cycle. A drained word not handed over then is shown again when mode 0
returns. One last monitor pulse can appear in the cycle after mode 0 returns.
A replay lane request made in cycle t is seen on ``dr_sample`` in cycle t+7.
After ``fmt_abort`` in cycle A ends a recovery, no monitor pulse comes after
cycle A+3.

``CTRL.MONITOR`` and ``CTRL.AMP_EN`` written during a recovery act when
``fmt_busy`` falls. The new ``AMP_EN`` marks the words taken from the
first cycle with ``fmt_busy`` low, and the new ``MONITOR`` acts from the cycle
after it.

Drain assumptions used by proofs
--------------------------------

The proof of the drain behind its clock gate takes the drain alone, with the
crossbar, ingest and the replay as its environment. It relies on three
properties of that environment. Each follows from the sections named with it,
and the proof uses them in this form:

#. A drain read presented in cycle t returns its data to the drain in cycle
   t+6 and in no other cycle, unless the core reset is asserted in between,
   which clears the crossbar's pipeline. The reason is that every drain
   request is granted in the cycle it is presented and then runs the same
   fixed pipeline for every bank (Read path and latency).
#. The word that ingest presents for writing is always fewer than 4,080
   words (4,096 - 16) above the committed pointer. The committed pointer
   trails the presented write only by the write path, the commit cycle and
   the wait of a write in its bank's one-entry slot (Read path and latency,
   Writes), which together hold far fewer words than the ring. The bound is
   the lag at which the drain's overrun starts (Drain, Overrun), so a drain
   that has caught up with the committed pointer never pushes its read
   pointer ahead.
#. In monitor mode 1 a lane A word reaches the drain only while the drain has
   committed words that it has not read. The mode that ``CTRL.MONITOR``
   selects changes only outside a recovery (Drain, Monitor), and the drain
   reads nothing in modes 1 to 3, so the request's word and every later word
   stay unread. The replay
   lanes make their first request at T_s, when the words up to the one holding
   field sample ``FIELD_LEN`` + 15 are committed (Defects and recovery, Replay
   start), and the committed pointer only moves forward after that.

Buffer parity (1.5)
-------------------

In ``rdc-parity`` every buffer word carries two even-parity bits, so that a
word corrupted in its bank reaches the drain, the replay and the trellis
with the affected samples erased.

Word format. A bank word has 34 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 31:0
     - samples 0 to 3, sample 0 in bits 7:0, as in every release
   * - 32
     - parity of the low half: the XOR of bits 15:0 (samples 0 and 1)
   * - 33
     - parity of the high half: the XOR of bits 31:16 (samples 2 and 3)

A half is good when the XOR of its 16 data bits and its parity bit is 0.

Write side. Ingest computes both parity bits from the word in its erasure
stage and registers them with the word in its write stage, so the word and
its parity bits travel together through the write lane, the central request
station, the posted-write slot and the bank input station. A word taken in
cycle T gets its parity bits in the edge that ends cycle T+2.

Injection. ``PARITY.INJECT`` plants one error in live traffic. Bit h (h = 0
for the low half, 1 for the high half) is armed by a write of 1 and then
reads 1. The word taken in cycle T gets bit 32 + h inverted when
``INJECT`` bit h reads 1 in cycle T+2, and bit h then reads 0 from T+3 on.
Exactly one word is hit for each arming write, however long the bit was
armed and whatever the ``pclk`` phase. A write of 0 to an armed bit disarms
it. A write that takes effect in cycle T+2 decides for the word taken in
T: a write of 0 then cancels the injection, and a write of 1 taking effect
in T+3 arms the bit again for the next word (the write wins over the clear
by the word). With both bits armed, one word gets both halves inverted.
While no word is taken the bit stays armed. Software that writes
``PARITY`` to change ``CHECK_EN`` writes the ``INJECT`` bits as it wants
them afterwards, normally 0.

Read side. Each read lane (replay A, replay B and the drain) checks the word
of its granted read in the cluster return station, in cycle t+5 for a read
presented in cycle t, with the value that ``PARITY.CHECK_EN`` has in that
cycle. A failing half sets the erasure flags of both of its samples (flags 1
and 0 for the low half, 3 and 2 for the high half) at the lane register in
cycle t+6, together with the word's erasure-map flags, which are ORed with
them. The sample values pass unchanged, and the read latency stays 6 on
every lane and bank. A flagged sample then follows the rules for any erased
sample: ``dr_erasure`` on the drain (and in monitor modes 1 and 2, which
show the lane's word with its flags), and in the replay an erased input
sample erases every output y that uses it and adds nothing to a metric or a
correlation. Enough errors in a pattern field therefore leave fewer than
``MIN_UNERASED`` unerased field samples, and the recovery ends in
``fmt_fail`` (see Acceptance). With ``CHECK_EN`` at 0 in cycle t+5 the word
is neither flagged nor counted.

Only granted reads are checked, and every lane reads below the committed
pointer, so no word is checked that was not written since the core reset.
Idle lanes carry zeros, which pass. Each read is checked once: the replay
reads each word of a recovery once, on lane A or lane B, and the drain reads
each word once, so a corrupted word that the drain sends and a recovery
replays is counted twice.

Error log. A read with a failing half in cycle t+6 counts as one error. The
errors of cycle t+6 are seen in ``PARITY_LOG`` and ``STATUS.PARITY`` from
cycle t+7 and raise ``apb_irq`` (when ``CTRL.PARITY_IRQ_EN`` is 1) in
t+8 at the core. Errors on two or three lanes in one cycle each add 1 to
the count, and the log keeps the error of the lowest-numbered lane among
them (replay A, then replay B, then the drain). The count saturates at 255.
Any write to ``PARITY_LOG`` clears the log and the count. A write that
takes effect in the cycle in which errors are seen leaves the log holding
those errors and the count equal to their number (1 to 3); one that takes
effect in a later cycle clears them.

Resets. The core reset disarms ``INJECT``, sets ``CHECK_EN`` to 1 and
clears the log, the count, ``STATUS.PARITY`` and ``CTRL.PARITY_IRQ_EN``.
``presetn`` alone changes none of them: an armed ``INJECT`` stays armed and
hits the next word taken, as it would without the reset, and the log, the
count and the sticky bit keep their values.

SRAM clock gating (1.6)
-----------------------

In ``rdc-lowpower`` every SRAM clock pin has its own clock gate, which passes
an edge only in a cycle with an access on its port. Nothing changes at the
ports, in the registers or in any cycle count of this specification, and
``ID`` reads 0x52444327 as in 1.2. Only a checker bound to the gates can
tell the derivative from 1.2.

Gates. Each gate is an ``ICGx8DC_ASAP7_75t_L`` (pins ``CLK``, ``ENA``,
``SE``, ``GCLK``) at ``GATE.g_macro.u_icg``. ``ENA`` is the enable below
ANDed with ``core_rst_n``, the core's synchronized reset, and ``SE`` is
``scan_en``. The gate takes ``ENA`` or ``SE`` while ``clk`` is low and
passes the rising edge that ends that cycle. With a read presented in cycle
t and a word taken on ``eq_sample`` in cycle T:

.. list-table::
   :header-rows: 1
   :widths: 34 12 28 26

   * - gate (GATE)
     - pin
     - enable
     - edges passed, at the end of
   * - ``u_xbar.u_bank[i].u_sram.u_clock_gate``
     - ``clk``
     - ``u_xbar.u_bank[i].u_sram.ce``
     - t+2 for each read of bank i; T+5 for each write, or the slot's later
       cycle
   * - ``g_emap[c].u_emap_replay.u_read_gate``
     - ``rclk``
     - ``g_emap[c].u_emap_replay.re``
     - t+4 for each replay request whose lane A word, or lane B word, is in
       copy c
   * - ``g_emap[c].u_emap_drain.u_read_gate``
     - ``rclk``
     - ``g_emap[c].u_emap_drain.re``
     - t for each drain read of a word in copy c
   * - ``g_emap[c].u_emap_replay.u_write_gate``,
       ``g_emap[c].u_emap_drain.u_write_gate``
     - ``wclk``
     - ``we`` of the same wrapper
     - T+3 for each word in copy c, in both maps
   * - ``u_snapshot.u_read_gate``
     - ``rclk``
     - ``u_snapshot.re``
     - the first cycle of ``fmt_busy`` of each recovery
   * - ``u_snapshot.u_write_gate``
     - ``wclk``
     - ``u_snapshot.we``
     - T+2 for each word whose index bits 5:0 are 0

A word is in copy c when its word index bit 4 is c. Each enable is the
signal on the macro's own enable pin (``ce_in``, ``ren_in``, ``wen_in``), so
outside a core reset a gate passes an edge exactly when its macro's enable
is high at that edge. A checker bound to a gate can therefore count one
``GCLK`` pulse for each cycle in which ``ENA`` was high while ``clk`` was
low, and none otherwise, outside scan shift. It must take ``ENA``, the enable
with ``core_rst_n``, as the access, since the macro's enable pin can still be
high at the first edge of a core reset.

Same accesses as 1.2. Every SRAM port sees the accesses of 1.2, with the
same addresses and data, in the same cycles. The one exception is the first
edge of a core reset: 1.2 still made the accesses that were registered
before ``rst_n`` fell, and the derivative makes none. No word written then is
read after the reset, so no port shows the difference.

Resets and test. The macro clocks stop as ``core_rst_n`` falls, without a
short pulse when ``clk`` is high at that moment, and stay stopped until the
first access after the release. The first word taken after a core reset
gives the first edges: its snapshot write (entry 0) in T+2, its map writes in
T+3 and its bank write in T+5, and the drain reads its flags in T+6 at the
earliest. ``presetn`` alone does not reach the gates. In scan shift every gate passes
every edge through ``SE``, as the macros were clocked in 1.2. In capture
with ``scan_mode`` high and ``scan_en`` low each gate follows its enable, and
``core_rst_n`` is the ``rst_n`` pin.

Registers
---------

The APB port has 32-bit registers at word addresses. Reserved bits read 0.
An access to any other address ends with ``apb_pslverr`` and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52444320 + W
     - block identity; bits 3:0 give W; bits 7:4 ``REV`` give the release,
       0 in 1.0, 1 in 1.1, 2 in 1.2 and 3 in ``rdc-parity`` (1.5)
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``AMP_EN``; bits 2:1 ``MONITOR``; bit 3 ``IRQ_EN``;
       bit 4 ``FAIL_IRQ_EN`` (1.1); bit 5 ``PARITY_IRQ_EN`` (1.5)
   * - 0x008
     - ``AMP_THRESH``
     - RW
     - 0
     - bits 10:0 amplitude detector threshold
   * - 0x00C
     - ``TARGET``
     - RW
     - 0x00102010
     - bits 7:0 t0, 15:8 t1, 23:16 t2, each signed
   * - 0x010
     - ``PENALTY``
     - RW
     - 64
     - bits 11:0 slip step penalty
   * - 0x014
     - ``MARGIN``
     - RW
     - 16
     - bits 15:0 least metric margin
   * - 0x018
     - ``MIN_UNERASED``
     - RW
     - 64
     - bits 7:0 least count of unerased field samples
   * - 0x020
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``OVERRUN`` (sticky, write 1 to clear); bit 1 busy (reads ``fmt_busy`` of the same cycle);
       bit 2 defect open; bit 3 ``FAILED`` (1.1, sticky, write 1 to clear);
       bit 4 ``LATE`` (1.1, sticky, write 1 to clear); bit 5 ``ABORTED``
       (1.2, sticky, write 1 to clear); bit 6 ``PARITY`` (1.5, sticky,
       write 1 to clear)
   * - 0x024
     - ``DROP_COUNT``
     - RO
     - 0
     - bits 23:0 words dropped by overruns; any write clears it
   * - 0x028
     - ``LAST_RESULT``
     - RO
     - 0
     - bits 2:0 last slip; bit 4 last recovery failed; bit 5 ``LATE``, it
       failed late (see Late pattern); bits 31:16 last fraction (2^-16
       sample, signed)
   * - 0x02C
     - ``PARITY`` (1.5)
     - RW
     - 0x1
     - bit 0 ``CHECK_EN``, the read lanes check parity; bits 2:1
       ``INJECT``, one-shot, bit 1 for the low half and bit 2 for the high
       half (see Buffer parity)
   * - 0x030
     - ``PARITY_LOG`` (1.5)
     - RO
     - 0
     - bits 11:0 word address (word index modulo 4,096) of the last
       logged error; bits 13:12 its lane (0 replay A, 1 replay B, 2 drain);
       bit 14 its low half failed; bit 15 its high half failed; bits 23:16
       error count, saturating at 255; any write clears the register

``apb_irq`` is (``STATUS.OVERRUN`` and ``CTRL.IRQ_EN``) or, from 1.1,
((``STATUS.FAILED`` or ``STATUS.LATE``) and ``CTRL.FAIL_IRQ_EN``), or, in
``rdc-parity``, (``STATUS.PARITY`` and ``CTRL.PARITY_IRQ_EN``), registered
in the core and synchronized into ``pclk``. ``PARITY`` at 0x02C and
``PARITY_LOG`` at 0x030 exist only in ``rdc-parity``; in every other
configuration those addresses end with ``apb_pslverr``, and ``STATUS`` bit 6
and ``CTRL`` bit 5 read 0 and ignore writes. Writes to ``ID`` and ``LAST_RESULT`` are ignored without an error;
unaligned and unknown addresses end with ``apb_pslverr``. ``DROP_COUNT``
saturates at 2^24 - 1. A register write takes effect in cycle W when the register reads the written value from W on; the core carries it out in W - 1. Recovery status and Aborted recoveries count cycles this way (stated from 1.2). A register write takes effect in the core before ``apb_pready``
rises. During a recovery every register reads the written value from W on,
and the interrupt enables act from W. ``AMP_EN`` and ``MONITOR`` act when
``fmt_busy`` falls (Drain, Monitor), and ``TARGET``, ``PENALTY``, ``MARGIN``
and ``MIN_UNERASED`` from the next recovery.

Recovery status (1.1). ``STATUS.FAILED`` is set by every recovery that ends
with ``fmt_fail``, early or late, and ``STATUS.LATE`` by a late fail only.
Each is set in the cycle in which ``LAST_RESULT`` takes the failed result
(T+8 after an early fail, T_x + 4 after a late fail), so a read that returns
the failed ``LAST_RESULT`` also returns the bit set. A recovery that ends
with ``fmt_done`` and one that ends on ``fmt_abort`` leave both bits as they
are. A write to ``STATUS`` clears each of ``OVERRUN``, ``FAILED`` and
``LATE`` whose bit is 1 in the write data and leaves the others; writing 0
changes nothing. When the write that clears a bit takes effect in the cycle
in which a failed recovery sets it, the bit stays set. A late fail sets both
bits, so software that clears ``FAILED`` alone still sees ``LATE``. The core
reset clears both bits and ``CTRL.FAIL_IRQ_EN``, and so lowers ``apb_irq``;
``presetn`` alone leaves them. Software tells a 1.1 block from a 1.0 block by
``ID.REV``. In 1.0 these bits read 0 and writes to them have no effect.

Aborted recoveries (1.2). ``STATUS.ABORTED`` is set by every recovery that
ends on ``fmt_abort``, that is, by an abort in cycle A that wins (see End):

* from T+3, the first cycle in which ``fmt_busy`` is high, where T is the
  cycle in which the request's word is taken, during the check that follows
  the request (up to T+5 for a recovery that fails early in T+7);
* while the recovery waits for its pattern or its field (up to T_x + 1);
* during the replay and the relock that follows it (up to T_out - 2).

The bit is set in cycle A+3, the first cycle in which ``fmt_busy`` is low, so
a read that sees ``STATUS`` bit 1 low after the abort also sees bit 5 set.
An abort that wins leaves ``LAST_RESULT``, ``FAILED`` and ``LATE`` as they
are, and a recovery that ends with ``fmt_done`` or ``fmt_fail`` leaves
``ABORTED`` as it is. An abort that changes nothing sets no bit: one while no
recovery runs (it may close a defect), one in the cycle of a request or in
the two cycles after it (T to T+2), which drop the request, and one in the
cycle before an ending pulse or in the pulse cycle, after which the recovery
still ends with its pulse. A write to ``STATUS`` with bit 5 set clears
``ABORTED``. When that write takes effect in cycle A+3, the bit stays set,
and a write that takes effect in cycle A+4 or later clears it. ``ABORTED``
raises no interrupt. The core reset clears it and ``presetn`` alone leaves
it. ``ID.REV`` is 2 from release 1.2, and in 1.0 and 1.1 bit 5 reads 0 and
writes to it have no effect.

Parity status (1.5). ``STATUS.PARITY`` is set in the cycle in which an
error is seen (t+7, see Buffer parity) and stays set until a write to
``STATUS`` with bit 6 set takes effect in a later cycle; a write that takes
effect in the same cycle leaves it set. Writes to ``PARITY_LOG`` do not
touch it.

APB transfers. The bridge takes the address, direction and write data in the
setup phase, passes them to the core with a four-phase handshake through
two-flop synchronizers, and holds ``apb_pready`` low until the core has
answered. A transfer therefore takes several ``pclk`` cycles. Only one is in
flight.

Resets
------

Each output takes its reset value at the first edge of its clock at which
its reset pin is low.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - Core registers take their reset values and the buffer contents become
       unknown to the drain: all pointers return to 0, no defect is open and
       any recovery ends without a pulse. From the first ``clk`` edge at
       which it is low until the two cycles of its synchronizer after it
       rises, nothing is taken on ``eq_``, and ``dr_valid``,
       ``ls_out_valid``, ``fmt_pattern_ready`` and every ``fmt_`` pulse are
       low. An APB transfer whose setup phase is sampled while the core is
       in reset (``rst_n`` low, or within the two ``clk`` cycles of its
       synchronizer after it rises) ends with ``apb_pslverr`` and no effect,
       after two to four wait states. After ``rst_n`` rises, only a
       transfer whose setup phase is sampled at the first ``pclk`` edge can
       still end so; every later one completes normally. A request that reaches the core while it is in reset,
       including one in flight when ``rst_n`` falls, is answered with
       ``apb_pslverr`` and no effect. One the core had already taken
       completes normally, and the reset then returns the register to its
       reset value. These outcomes need ``rst_n`` low for at least three
       ``pclk`` cycles. A transfer set up during or just after a shorter
       pulse can instead complete normally, and it is then carried out. No
       request is carried out twice, so an error always means that a write
       was not done. The ``pclk`` side keeps running.
       In ``rdc-parity`` (1.5) it also disarms ``PARITY.INJECT``, sets
       ``CHECK_EN`` to 1 and clears ``PARITY_LOG`` and ``STATUS.PARITY``.
   * - ``presetn`` alone
     - The bridge returns to idle at the first ``pclk`` edge at which
       ``presetn`` is low, and ``apb_pready`` stays low while ``presetn`` is
       low. The core keeps running and keeps its configuration and status,
       the sticky ``STATUS`` bits included. In ``rdc-parity`` (1.5) an
       armed ``PARITY.INJECT`` stays armed and hits the next word taken,
       and ``PARITY_LOG`` and its count keep their values. A transfer cut by
       the reset is never carried out afterwards, and no later transfer
       completes with a stale answer.
   * - both
     - Each domain leaves reset on its own synchronizer; the order is free.

A transfer that the core has started is finished or abandoned as a whole: a
write is either done once or not at all, and a read answers with the data of
the register at one instant.

Power-up. After power-up both resets must be asserted once, low together for
at least two ``pclk`` cycles with both clocks running. From then on either
reset may be asserted alone.

Registers without reset. Registers that only hold data have no reset: the
sample and word registers of ingest, the crossbar stations and the replay
window, the arithmetic of the predictor, replay and relock units, the staged
address and data of the APB bridge, and the read data of both domains. The
two-flop synchronizers between the domains (request, acknowledge, core reset
and interrupt) and the core's acknowledge register have no reset either, so
that they keep following the other domain through a reset of their own.
Every data register is loaded before it is read, and it is read only under a
valid, state or count register that the core reset clears or the start of a
recovery loads. An unknown value can therefore reach ``dr_sample``,
``dr_erasure``, ``ls_out_state`` and ``apb_prdata``, but no control output.
The synchronizers and the acknowledge become known within three cycles of
their own clock once their sources are known, which is why both resets are
needed once after power-up. The four-state reset simulation shows every
control output known after each reset, on the RTL and on the routed
netlist.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - replay lanes and drain on one bank
     - the drain does not present; it presents in a later cycle
   * - a write and a read on one bank
     - the read goes; the write waits in the slot, then commits with no
       read on that bank; the committed pointer waits for it
   * - a drain read of a word being overwritten
     - cannot happen: the drain stays 16 words ahead of overwrites (Overrun)
   * - a map write and a map read of one row
     - the read returns the row before the write; the drain and replay read
       only flags of committed words, written at least one cycle before
   * - ``fmt_relock_req`` during a recovery
     - ignored
   * - ``fmt_abort`` and ``fmt_relock_req`` in one cycle
     - the abort wins; no recovery starts, and ``STATUS.ABORTED`` is not
       set (1.2)
   * - ``fmt_abort`` next to the pulse that ends a recovery
     - an abort two or more cycles before the pulse wins and no pulse
       comes, and ``STATUS.ABORTED`` is set (1.2); one in the cycle before
       lets the pulse through, with ``fmt_defect`` low a cycle early (see
       End), and sets no ``ABORTED``
   * - ``fmt_relock_req`` on the word s0/4 + 2,048, which drops the defect
     - the request wins: the recovery starts with its defect open and
       ``field_start`` - s0 = 8,192
   * - a pattern byte beyond ``2 W`` in one recovery
     - not taken (``fmt_pattern_ready`` low)
   * - an APB access during a core reset of at least three ``pclk`` cycles
     - ends with ``apb_pslverr`` and a write is not done; an access the core
       took just before its reset completes without error, and the reset
       then clears the write (see Resets)
   * - APB write to ``STATUS`` and an overrun in one cycle
     - the overrun wins; the flag stays set
   * - APB write to ``DROP_COUNT`` and a drop in one cycle
     - the count becomes 1
   * - APB write of 1 to ``STATUS.FAILED`` or ``STATUS.LATE`` and a failed
       recovery setting that bit in one cycle (1.1)
     - the failure wins; the bit stays set
   * - APB write of 1 to ``STATUS.ABORTED`` and an abort setting it in one
       cycle (1.2)
     - the abort wins; the bit stays set
   * - parity errors on two or three lanes in one cycle (1.5)
     - each adds 1 to the count; the log keeps the lowest-numbered lane
       (replay A, then replay B, then the drain)
   * - APB write to ``PARITY_LOG`` and an error seen in one cycle (1.5)
     - the error wins: the log holds it and the count equals the number of
       errors of that cycle
   * - APB write of 1 to ``STATUS.PARITY`` and an error in one cycle (1.5)
     - the error wins; the bit stays set
   * - ``INJECT`` armed and a write of ``PARITY`` taking effect in cycle
       T+2 of the word taken in T (1.5)
     - the write decides: a 0 cancels the injection and that word is
       written with good parity; a write taking effect in T+3 or later
       cannot undo it, and a 1 taking effect in T+3 arms the next word
   * - ``CHECK_EN`` falling with reads in flight (1.5)
     - each read follows the value in its check cycle t+5: reads checked
       before the write takes effect are flagged and counted, later ones
       are not
   * - ingest reaching a gap word that the replay still has to read
     - cannot happen: the recovery fails late when its last pattern byte is
       taken after the cycle in which ingest takes word s0/4 + 4,032
       (T_L > T_x), so the replay reads no word that has been replaced,
       including the words below s0 (see Late pattern)

Changes in release 1.1
----------------------

* ``STATUS`` bit 3 ``FAILED`` and bit 4 ``LATE``: sticky, write 1 to clear,
  set with ``LAST_RESULT`` by a failed and by a late recovery (Recovery
  status).
* ``CTRL`` bit 4 ``FAIL_IRQ_EN``: either new bit raises ``apb_irq``.
* ``ID`` bits 7:4 ``REV`` read 1, so ``ID`` reads 0x52444317.
* Text only: the Accuracy figures for a phase step in the gap are corrected
  and given as a formula, and the cycle in which an overrun is counted is
  stated (Drain, Overrun). The design did not change for either.

Changes in release 1.2
----------------------

* ``STATUS`` bit 5 ``ABORTED``: sticky, write 1 to clear, set in cycle A+3
  by an abort in cycle A that ends a recovery (Aborted recoveries). It
  raises no interrupt.
* ``ID`` bits 7:4 ``REV`` read 2, so ``ID`` reads 0x52444327.

Every other port, register and timing figure is that of release 1.0, and the
ports, their pins and their order are unchanged.

Changes in release 1.3
----------------------

Release 1.3 adds the 1.2 GHz grade ``rdc1200``, with ``clk`` at 833 ps. Its
ports, registers, ``ID`` and every cycle count of this specification are
those of release 1.2, and its port delays keep their share of the period
(the specification, Changes in release 1.3, gives them).

Changes in release 1.5
----------------------

Release 1.5 adds the derivative ``rdc-parity``, which takes the slot of the
1.2 block with the same ports, pins, clocks, modes and budgets. Its buffer
words carry two parity bits (Buffer parity), and it adds:

* ``PARITY`` at 0x02C: ``CHECK_EN`` (reset 1) and the one-shot ``INJECT``.
* ``PARITY_LOG`` at 0x030: address, lane and halves of the last error and a
  saturating count; any write clears it.
* ``STATUS`` bit 6 ``PARITY``: sticky, write 1 to clear.
* ``CTRL`` bit 5 ``PARITY_IRQ_EN``: ``STATUS.PARITY`` raises ``apb_irq``.
* ``ID`` bits 7:4 ``REV`` read 3, so ``ID`` reads 0x52444337.

Every cycle count of release 1.2 holds unchanged, the read latency
included.
