Release run of 1.2
==================

Release 1.2 adds the compact derivative of the 900 MHz block in both
revisions. It was built and judged in a clean clone of the repository at
commit ``ad2bd13``, placed beside the locked limits, with a build folder
that started empty. The poison revision's sign-off failed there, and was
run again in the same clone at commit ``ca394c2`` (tag ``v1.2``), which
changes only that level's configuration (below). The records of both new levels were
committed before (``runs/signoff.csv``, from whole sign-off runs with
``--record`` on the development build), so the release run of each level
also compares its figures with them.

make signoff-compact
--------------------

``make signoff-compact SIGNOFF_ARGS='--release -j 6'`` ran, in this order:
the 900 MHz base's synthesis, layout and views, which the derivative's
frozen comparison starts from; the derivative's synthesis, layout to GDS
and views, the floorplan check, the whole sign-off of ``wpq_compact`` and
the project's own checks of the base; then the revision's synthesis, the
ECO on the routed compact base, its views, the whole sign-off of
``wpq_compact_poison`` and the project's own checks of the revision.
Every database, DEF and netlist of the clone is byte-identical to the
development build's, and the 900 MHz base's to release 1.0's.

==============================================  ======================
File                                            SHA-256, first 16
==============================================  ======================
``build/compact/flow/6_final.odb``              ``46886929d36cc590``
``build/compact/flow/final.def``                ``b05cafcc728aafad``
``build/compact/flow/final.v``                  ``28622feb0904c8c9``
``build/compact/eco/poison/flow/6_final.odb``   ``53607f68222f7c44``
``build/compact/eco/poison/flow/final.def``     ``d470443e8c3c0c84``
``build/compact/eco/poison/flow/final.v``       ``f5e3397b9173425c``
==============================================  ======================

Verdict lines of ``wpq_compact``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  placement    4 of 4 items passed, 45 s
    PASS  design       14 of 14 items passed, 59 s
    PASS  crossings    7 of 7 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  frozen       2 of 2 items passed, 198 s
    PASS  grid         7 of 7 items passed, 232 s
    PASS  lvs          7 of 7 items passed, 263 s
    PASS  macros       11 of 11 items passed, 557 s
    PASS  parasitics   3 of 3 items passed, 558 s
    PASS  electrical   13 of 13 items passed, 559 s
    PASS  slack        36 of 36 items passed, 561 s
    PASS  corners      11 of 11 items passed, 562 s
    PASS  coverage     3 of 3 items passed, 792 s
    PASS  power        4 of 4 items passed, 804 s
    PASS  ir           2 of 2 items passed, 1075 s
    PASS  bench        14 of 14 items passed, 1113 s
    PASS  rtl          7 of 7 items passed, 1255 s
    PASS  gatesim      20 of 20 items passed, 1319 s
    PASS  exceptions   3 of 3 items passed, 1600 s
    PASS  clocks       16 of 16 items passed, 1600 s
    PASS  constrained  19 of 19 items passed, 1600 s
    PASS  sdc          21 of 21 items passed, 1602 s
    PASS  routing      6 of 6 items passed, 1672 s
    PASS  drc          3 of 3 items passed, 1794 s
    PASS  mutants      2 of 2 items passed, 1859 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       48 of 48 items passed, 0 s
    SIGNOFF PASS wpq_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first sign-off of ``wpq_compact_poison`` in the clone failed::

    FAIL  design       2 of 4 items passed, 0 s
            fail files: 24 named files do not exist: build/eco/poison/rtl/wpq_pkg.sv, build/eco/poison/rtl/sram_256x128.sv, build/eco/poison/rtl/sram_256x32.sv, build/eco/poison/rtl/clock_gate.sv, build/eco/poison/rtl/sync_2ff.sv and 19 more
    SIGNOFF FAIL wpq_compact_poison (not signed off): 19 passed; failed: design, bench, coverage, mutants, gatesim, rtl, macros, power, ir, goals, record; not applicable: antenna, rebuilt, levels, faults

Its configuration had taken the 900 MHz revision's design file, which
names that revision's patched copy of the RTL and bench in
``build/eco/poison``. The development build held that copy from the
900 MHz builds, with the same content, so the record run had passed
there. The clean clone builds only the derivative's copy, in
``build/compact/eco/poison``. The level now has a design file of its own
(``design_compact_poison.json``), and every layout check of the failed
run had passed on the same database. ``make GRADE=compact signoff-poison
SIGNOFF_ARGS='--release -j 6'`` then ran again in the same clone at
``ca394c2``, with the builds unchanged.

Verdict lines of ``wpq_compact_poison`` at ``ca394c2``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  placement    4 of 4 items passed, 50 s
    PASS  design       14 of 14 items passed, 136 s
    PASS  frozen       8 of 8 items passed, 153 s
    PASS  grid         7 of 7 items passed, 206 s
    PASS  lvs          7 of 7 items passed, 246 s
    PASS  equiv        6 of 6 items passed, 283 s
    PASS  parasitics   3 of 3 items passed, 326 s
    PASS  electrical   13 of 13 items passed, 326 s
    PASS  slack        36 of 36 items passed, 327 s
    PASS  corners      11 of 11 items passed, 327 s
    PASS  crossings    7 of 7 items passed, 724 s
    PASS  macros       11 of 11 items passed, 851 s
    PASS  power        4 of 4 items passed, 939 s
    PASS  coverage     3 of 3 items passed, 941 s
    PASS  bench        15 of 15 items passed, 1138 s
    PASS  ir           2 of 2 items passed, 1297 s
    PASS  gatesim      22 of 22 items passed, 1455 s
    PASS  rtl          7 of 7 items passed, 1530 s
    PASS  exceptions   3 of 3 items passed, 1614 s
    PASS  clocks       16 of 16 items passed, 1614 s
    PASS  constrained  19 of 19 items passed, 1614 s
    PASS  sdc          21 of 21 items passed, 1616 s
    PASS  routing      6 of 6 items passed, 1714 s
    PASS  drc          3 of 3 items passed, 1879 s
    PASS  mutants      2 of 2 items passed, 1903 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       49 of 49 items passed, 0 s
    SIGNOFF PASS wpq_compact_poison: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks passed on both levels in the clone: the scan
shift through all 12 chains (15,075 and 15,093 ``scan_out`` bits as
expected), the four-state reset, the layout targets, and for the revision
the supply wiring against the base with its bad case and the equivalence
of the routed netlist with the patched RTL. The record check found every
figure within its tolerance of ``runs/signoff.csv``, which holds all six
levels. The landing checks (``.ci/run``) passed on a clean clone of
``ad2bd13`` with an empty home in 18 minutes 44 seconds, beside the
release run.

