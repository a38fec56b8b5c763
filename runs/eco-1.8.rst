ECO of release 1.8
==================

Release 1.8 mends the relock unit's late fail on the signed-off 1.2 layout
in metal alone. The 1.0, 1.1 and 1.2 sources, patches and scripts are
unchanged and rebuild their databases bit for bit; the RTL change is
``eco/1.8/rtl.patch`` on the 1.2 sources, and ``make eco18-layout`` applies
it to the routed 1.2 database.

The fault
---------

A request with no open defect must end as an early fail: ``fmt_fail`` in
T+7, ``LAST_RESULT`` 0x10 and ``STATUS.LATE`` clear (interface
specification, Defects and recovery, Request and End). The relock unit loads
its late limit from ingest's ``rec_g0`` at every start, and ingest changes
``rec_g0`` only when a defect opens, so a request with no defect took the
limit of the last defect, or of g0 = 0 after a core reset. ``late_fail`` was
``busy & ~go_done & late_reached``, not limited to a recovery past its check.
When the request's word was s0/4 + 4,028 or s0/4 + 4,029, ingest took the
word s0/4 + 4,032 in T+4 or T+3, while the request was still being checked,
and the compare ended it as a late fail:

* on s0/4 + 4,028, ``fmt_fail`` in T+7 but ``LAST_RESULT`` 0x30 and
  ``STATUS.LATE`` set;
* on s0/4 + 4,029, ``fmt_fail`` and the fall of ``fmt_pattern_ready`` in
  T+6, ``fmt_busy`` low from T+7, ``LAST_RESULT`` 0x30 and ``STATUS.LATE``
  set.

The mend qualifies ``late_fail`` with ``running``, which is set once the
check has passed. A recovery with an open defect cannot reach its limit
before then: its request is at most 2,048 words after s0/4, and the limit
is 4,032 words after it.

The bench run ``no_defect_late_limit`` (``eco/1.8/tb.patch``) makes both
requests after a recovery that ended with ``fmt_done``, after a defect that
``fmt_abort`` closed before any request, and after a core reset. It checks
``fmt_fail``, ``fmt_pattern_ready``, ``fmt_busy``, ``ls_out_valid``,
``fmt_done``, ``fmt_defect`` and ``fmt_slip`` in each cycle from T+1 to
T+10, then ``LAST_RESULT``, ``STATUS`` and ``apb_irq`` with
``FAIL_IRQ_EN`` set and after ``FAILED`` alone is cleared. On the 1.2 RTL it
fails with 42 errors (``make eco18-unmended``, also a CI step):

.. code-block:: text

   BENCH FAIL cycle 4429: after fmt_done, word s0/4 + 4028: LAST_RESULT: register 028 reads 00000030, expected 00000010
   BENCH FAIL cycle 8823: after fmt_done, word s0/4 + 4029: fmt_fail over T+1 to T+10 is 0000010000, expected a pulse in T+7 alone
   BENCH FAIL cycle 8823: after fmt_done, word s0/4 + 4029: fmt_pattern_ready over T+1 to T+10 is 0001100000, expected high in T+4 to T+6
   BENCH FAIL 42 errors in test no_defect_late_limit

With the mend it passes at 941 ps and at 833 ps, and on the parity and
power-recovered sources, which fail the same way without it.

Logic
-----

In the 1.2 layout ``late_fail`` is one gate, ``_075436_`` (AND3x1), whose
output feeds every use of it (the end pulses, ``busy_next`` and
``result_late``):

.. list-table::
   :header-rows: 1

   * - pin
     - net
     - function
   * - A
     - ``_013014_``, from ``_058819_`` (INV)
     - ``late_reached``
   * - B
     - ``_008754_``, QN of ``u_relock.go_done``
     - ``~go_done``
   * - C
     - ``_019448_``, from ``_065073_`` (INV) before, ``_013016_`` from
       ``_058821_`` (INV) after
     - ``busy`` before, ``running`` after

The inverter of ``running`` is already in the layout with one load, so pin
C moves from one existing net to another and no spare cell is used. The
stage checks the driver of every net it reads and the gate's master and
pins, so a database other than the signed-off 1.2 one stops it. The
sign-off's equivalence check holds the result to the resynthesized 1.8 RTL.

Routing
-------

As for 1.2 (``runs/eco-1.2.rst``): ``flow/eco/eco18.tcl`` makes the edit
and writes the edited layout, ``scripts/held_route.py`` routes the changed
nets on M2 and M3 with every other wire held, and
``flow/eco/metal_finish.tcl`` (the 1.2 finish stage, now shared) writes the
database and times the touched points again.

.. code-block:: text

   held_route: 63778 nets held, 1 routed, 1 elements cut at removed pins
   held_route: attempt 1: router status 0, 0 violations against other nets, anchors given up: none
   held_route: 2 nets spliced
   held_route: _013016_ joined at _058821_/Y

.. list-table:: Masks (``make eco18-changes`` and the sign-off's frozen check)
   :header-rows: 1

   * - layers
     - 1.8 against 1.2
   * - base layers, cells, fill
     - unchanged (0 cells added, removed, resized or moved)
   * - M1, V1, M2, V2, M3
     - changed: 11 elements of ``_013016_`` and the element of ``_019448_``
       on the pin it left (V1 3, M1 3, V2 4, M2 10, M3 6 shapes)
   * - V3, M4, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9
     - unchanged; named under ``layers`` in the frozen table

``_019448_`` keeps its other wires up to the place of the pin it left, so
the router's wiring check counts three more dead ends there (80 in all, on
six nets; 75 in 1.2).

Touched paths
-------------

Slack in ps from the stages' own timing on extracted wires in functional
mode (before: the edit stage on the 1.2 layout; after: the last stage on
the spliced layout). The worst slack of the block stays +41.4 ps setup and
+14.8 ps hold, as in 1.2.

.. list-table::
   :header-rows: 1

   * - point
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``_075436_/C``
     - 202.8
     - 276.1
     - 105.1
     - 79.4
   * - ``_075436_/Y``
     - 202.8
     - 276.1
     - 68.5
     - 68.5
   * - ``_058821_/Y`` (``running``)
     - 695.6
     - 276.1
     - 64.0
     - 68.5
   * - ``_065073_/Y`` (``busy``)
     - 202.8
     - 349.2
     - 75.2
     - 74.3
