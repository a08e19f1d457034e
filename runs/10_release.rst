Release runs of 1.1
===================

Release 1.1 adds the 1 GHz grade of both revisions. It was built and
judged in a clean clone of the repository at commit ``400d899``, placed
beside the locked limits, with a build folder that started empty. The
release runs of the sign-off command were made in the same clone after
the record of the first run was committed (``f1e98b6``). The commits in
between change documents, records, the landing checks, the formal proofs
and report scripts, and no input of the build.

make signoff-1ghz
-----------------

``make signoff-1ghz SIGNOFF_ARGS='--record -j 6'`` (132 minutes) ran, in
this order: the 900 MHz base's synthesis, layout and views, which the
grade's frozen comparison starts from; the grade's synthesis, layout to
GDS and views, the floorplan check, the whole sign-off of ``wpq_1ghz`` and
the project's own checks of the base; then the revision's synthesis, the
ECO on the routed 1 GHz base (18 cells added, 0 moved, 1 removed), its
views, the whole sign-off of ``wpq_1ghz_poison`` and the project's own
checks of the revision. Every database of the clone, of both grades, is
byte-identical to the development build's, and those of the 900 MHz
grade to release 1.0's.

Verdict lines of ``wpq_1ghz``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 43 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    7 of 7 items passed, 109 s
    PASS  design       14 of 14 items passed, 110 s
    PASS  frozen       6 of 6 items passed, 192 s
    PASS  lvs          7 of 7 items passed, 376 s
    PASS  equiv        6 of 6 items passed, 551 s
    PASS  parasitics   3 of 3 items passed, 617 s
    PASS  electrical   13 of 13 items passed, 618 s
    PASS  slack        36 of 36 items passed, 621 s
    PASS  corners      11 of 11 items passed, 622 s
    PASS  grid         7 of 7 items passed, 635 s
    PASS  bench        14 of 14 items passed, 725 s
    PASS  placement    4 of 4 items passed, 732 s
    PASS  coverage     3 of 3 items passed, 794 s
    PASS  gatesim      20 of 20 items passed, 1163 s
    PASS  rtl          7 of 7 items passed, 1373 s
    PASS  macros       11 of 11 items passed, 1905 s
    PASS  mutants      2 of 2 items passed, 1907 s
    PASS  drc          3 of 3 items passed, 1925 s
    PASS  exceptions   3 of 3 items passed, 2042 s
    PASS  constrained  19 of 19 items passed, 2042 s
    PASS  clocks       16 of 16 items passed, 2042 s
    PASS  sdc          21 of 21 items passed, 2045 s
    PASS  power        4 of 4 items passed, 2060 s
    PASS  ir           2 of 2 items passed, 2340 s
    PASS  routing      6 of 6 items passed, 2572 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        15 of 15 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       46 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wpq_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Verdict lines of ``wpq_1ghz_poison``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 41 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    7 of 7 items passed, 120 s
    PASS  design       14 of 14 items passed, 178 s
    PASS  frozen       8 of 8 items passed, 231 s
    PASS  grid         7 of 7 items passed, 331 s
    PASS  equiv        6 of 6 items passed, 585 s
    PASS  placement    4 of 4 items passed, 587 s
    PASS  bench        15 of 15 items passed, 672 s
    PASS  lvs          7 of 7 items passed, 708 s
    PASS  coverage     3 of 3 items passed, 873 s
    PASS  parasitics   3 of 3 items passed, 1041 s
    PASS  electrical   13 of 13 items passed, 1042 s
    PASS  slack        36 of 36 items passed, 1044 s
    PASS  corners      11 of 11 items passed, 1044 s
    PASS  macros       11 of 11 items passed, 1159 s
    PASS  gatesim      22 of 22 items passed, 1168 s
    PASS  rtl          7 of 7 items passed, 1292 s
    PASS  mutants      2 of 2 items passed, 1830 s
    PASS  drc          3 of 3 items passed, 1865 s
    PASS  power        4 of 4 items passed, 2554 s
    PASS  ir           2 of 2 items passed, 2750 s
    PASS  exceptions   3 of 3 items passed, 3759 s
    PASS  clocks       16 of 16 items passed, 3759 s
    PASS  constrained  19 of 19 items passed, 3759 s
    PASS  sdc          21 of 21 items passed, 3763 s
    PASS  routing      6 of 6 items passed, 4108 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        16 of 16 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       47 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wpq_1ghz_poison: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks passed on both levels: the scan shift through
all 12 chains (15,075 and 15,093 bits), the four-state reset, the layout
targets (SLVT 6.1%, clock skew 35.7 and 35.6 ps against 50 ps, 1,283 of
3,848 M7 tracks kept), and on the revision the supply wiring against the
base with its bad case and the equivalence of the routed netlist with the
patched RTL (``EQUIVALENT``).

Release runs
------------

``signoff run signoff/wpq_1ghz.toml --release -j 6`` (69 minutes, with the
landing checks running beside it for 17 of them)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 43 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    7 of 7 items passed, 116 s
    PASS  design       14 of 14 items passed, 118 s
    PASS  frozen       6 of 6 items passed, 247 s
    PASS  equiv        6 of 6 items passed, 342 s
    PASS  coverage     3 of 3 items passed, 407 s
    PASS  grid         7 of 7 items passed, 608 s
    PASS  lvs          7 of 7 items passed, 663 s
    PASS  placement    4 of 4 items passed, 714 s
    PASS  bench        14 of 14 items passed, 844 s
    PASS  parasitics   3 of 3 items passed, 1019 s
    PASS  electrical   13 of 13 items passed, 1019 s
    PASS  slack        36 of 36 items passed, 1022 s
    PASS  corners      11 of 11 items passed, 1022 s
    PASS  gatesim      20 of 20 items passed, 1091 s
    PASS  power        4 of 4 items passed, 1201 s
    PASS  rtl          7 of 7 items passed, 1268 s
    PASS  mutants      2 of 2 items passed, 1771 s
    PASS  drc          3 of 3 items passed, 1796 s
    PASS  macros       11 of 11 items passed, 2647 s
    PASS  ir           2 of 2 items passed, 2742 s
    PASS  clocks       16 of 16 items passed, 3760 s
    PASS  exceptions   3 of 3 items passed, 3760 s
    PASS  constrained  19 of 19 items passed, 3760 s
    PASS  sdc          21 of 21 items passed, 3762 s
    PASS  routing      6 of 6 items passed, 4077 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        15 of 15 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       48 of 48 items passed, 0 s
    SIGNOFF PASS wpq_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/wpq_1ghz_poison.toml --release -j 6`` (43 minutes)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 37 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    7 of 7 items passed, 106 s
    PASS  design       14 of 14 items passed, 146 s
    PASS  frozen       8 of 8 items passed, 206 s
    PASS  placement    4 of 4 items passed, 284 s
    PASS  grid         7 of 7 items passed, 381 s
    PASS  lvs          7 of 7 items passed, 386 s
    PASS  equiv        6 of 6 items passed, 420 s
    PASS  parasitics   3 of 3 items passed, 618 s
    PASS  electrical   13 of 13 items passed, 619 s
    PASS  slack        36 of 36 items passed, 622 s
    PASS  corners      11 of 11 items passed, 623 s
    PASS  bench        15 of 15 items passed, 673 s
    PASS  coverage     3 of 3 items passed, 837 s
    PASS  power        4 of 4 items passed, 855 s
    PASS  gatesim      22 of 22 items passed, 1273 s
    PASS  rtl          7 of 7 items passed, 1422 s
    PASS  mutants      2 of 2 items passed, 1987 s
    PASS  drc          3 of 3 items passed, 2001 s
    PASS  macros       11 of 11 items passed, 2023 s
    PASS  ir           2 of 2 items passed, 2214 s
    PASS  exceptions   3 of 3 items passed, 2222 s
    PASS  clocks       16 of 16 items passed, 2222 s
    PASS  constrained  19 of 19 items passed, 2222 s
    PASS  sdc          21 of 21 items passed, 2224 s
    PASS  routing      6 of 6 items passed, 2508 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        16 of 16 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       49 of 49 items passed, 0 s
    SIGNOFF PASS wpq_1ghz_poison: 30 passed; not applicable: antenna, rebuilt, levels, faults

In both runs every recorded figure lies within 2% of ``runs/signoff.csv``.
