Release runs
============

Release 1.0 was built and judged in a clean clone of the repository at
commit ``6a096ae``, placed beside the locked limits, with a build folder
that started empty. The release runs of the sign-off command were made in
the same clone after the record of the first run was committed
(``e883699``, which changes ``runs/signoff.csv`` and documents only), on
the same build.

make signoff
------------

``make signoff SIGNOFF_ARGS='--record -j 6'`` (133 minutes) ran, in this
order: synthesis, the layout flow to GDS and the base's views, the
floorplan check, the whole sign-off of ``wpq`` and the project's own
checks of the base; then the poison revision's synthesis, the ECO on the
routed base (19 cells added, 0 moved, 1 removed, 3 spares used, the same
edit as ``runs/06_poison_eco.rst``), its views, the whole sign-off of
``wpq_poison`` and the project's own checks of the revision. The base's
routed netlist was the same, byte for byte, as the one of the development
build.

Verdict lines of ``wpq``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  crossings    7 of 7 items passed, 434 s
    PASS  equiv        6 of 6 items passed, 459 s
    PASS  lvs          7 of 7 items passed, 754 s
    PASS  coverage     3 of 3 items passed, 764 s
    PASS  grid         7 of 7 items passed, 925 s
    PASS  bench        14 of 14 items passed, 965 s
    PASS  placement    4 of 4 items passed, 1044 s
    PASS  gatesim      20 of 20 items passed, 1230 s
    PASS  parasitics   3 of 3 items passed, 1305 s
    PASS  electrical   13 of 13 items passed, 1306 s
    PASS  slack        36 of 36 items passed, 1307 s
    PASS  corners      11 of 11 items passed, 1307 s
    PASS  power        4 of 4 items passed, 1378 s
    PASS  rtl          7 of 7 items passed, 1378 s
    PASS  macros       11 of 11 items passed, 1393 s
    PASS  mutants      2 of 2 items passed, 2043 s
    PASS  drc          3 of 3 items passed, 2058 s
    PASS  ir           2 of 2 items passed, 2444 s
    PASS  exceptions   3 of 3 items passed, 2576 s
    PASS  clocks       16 of 16 items passed, 2577 s
    PASS  constrained  19 of 19 items passed, 2577 s
    PASS  sdc          21 of 21 items passed, 2579 s
    PASS  routing      6 of 6 items passed, 2883 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS wpq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Verdict lines of ``wpq_poison``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  placement    4 of 4 items passed, 116 s
    PASS  crossings    7 of 7 items passed, 137 s
    PASS  design       14 of 14 items passed, 177 s
    PASS  frozen       8 of 8 items passed, 270 s
    PASS  equiv        6 of 6 items passed, 391 s
    PASS  coverage     3 of 3 items passed, 472 s
    PASS  grid         7 of 7 items passed, 834 s
    PASS  lvs          7 of 7 items passed, 844 s
    PASS  bench        15 of 15 items passed, 862 s
    PASS  power        4 of 4 items passed, 1056 s
    PASS  macros       11 of 11 items passed, 1125 s
    PASS  parasitics   3 of 3 items passed, 1127 s
    PASS  electrical   13 of 13 items passed, 1128 s
    PASS  slack        36 of 36 items passed, 1131 s
    PASS  corners      11 of 11 items passed, 1132 s
    PASS  gatesim      22 of 22 items passed, 1362 s
    PASS  rtl          7 of 7 items passed, 1447 s
    PASS  mutants      2 of 2 items passed, 1938 s
    PASS  drc          3 of 3 items passed, 2128 s
    PASS  ir           2 of 2 items passed, 2601 s
    PASS  exceptions   3 of 3 items passed, 3772 s
    PASS  clocks       16 of 16 items passed, 3772 s
    PASS  constrained  19 of 19 items passed, 3772 s
    PASS  sdc          21 of 21 items passed, 3774 s
    PASS  routing      6 of 6 items passed, 4044 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS wpq_poison: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks, base and revision:

============================  ==========================  ==========================
Check                         ``wpq``                     ``wpq_poison``
============================  ==========================  ==========================
Scan shift, 12 chains         PASS, 15,075 bits           PASS, 15,093 bits
Four-state reset              PASS                        PASS
Layout targets                every target met, clock     every target met, clock
                              skew 40.9 ps                skew 40.8 ps
Floorplan check               PASS (placement and         (the base's floorplan)
                              floorplan targets)
Supply wiring against the     ..                          PASS (VDD 65,333 and VSS
base, and its bad case                                    65,535 wires and vias);
                                                          bad case refused
Equivalence of the routed     ..                          EQUIVALENT (exit 0)
netlist to the patched RTL
============================  ==========================  ==========================

Release runs
------------

With the record committed (``e883699``), the clone was brought to that
commit; no build input changed, so the build was judged as it stood. The
release runs were made one after
the other, each alone on the machine.

``signoff run signoff/wpq.toml --release -j 6`` (45 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  crossings    7 of 7 items passed, 124 s
    PASS  lvs          7 of 7 items passed, 378 s
    PASS  equiv        6 of 6 items passed, 415 s
    PASS  placement    4 of 4 items passed, 738 s
    PASS  bench        14 of 14 items passed, 825 s
    PASS  power        4 of 4 items passed, 945 s
    PASS  coverage     3 of 3 items passed, 966 s
    PASS  grid         7 of 7 items passed, 1021 s
    PASS  parasitics   3 of 3 items passed, 1163 s
    PASS  electrical   13 of 13 items passed, 1164 s
    PASS  slack        36 of 36 items passed, 1165 s
    PASS  corners      11 of 11 items passed, 1165 s
    PASS  macros       11 of 11 items passed, 1296 s
    PASS  gatesim      20 of 20 items passed, 1378 s
    PASS  rtl          7 of 7 items passed, 1496 s
    PASS  drc          3 of 3 items passed, 2086 s
    PASS  mutants      2 of 2 items passed, 2102 s
    PASS  exceptions   3 of 3 items passed, 2324 s
    PASS  clocks       16 of 16 items passed, 2324 s
    PASS  constrained  19 of 19 items passed, 2325 s
    PASS  sdc          21 of 21 items passed, 2327 s
    PASS  ir           2 of 2 items passed, 2393 s
    PASS  routing      6 of 6 items passed, 2672 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       48 of 48 items passed, 0 s
    SIGNOFF PASS wpq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/wpq_poison.toml --release -j 6`` (40 minutes)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  crossings    7 of 7 items passed, 125 s
    PASS  design       14 of 14 items passed, 174 s
    PASS  frozen       8 of 8 items passed, 240 s
    PASS  equiv        6 of 6 items passed, 345 s
    PASS  placement    4 of 4 items passed, 354 s
    PASS  grid         7 of 7 items passed, 371 s
    PASS  lvs          7 of 7 items passed, 378 s
    PASS  parasitics   3 of 3 items passed, 788 s
    PASS  electrical   13 of 13 items passed, 789 s
    PASS  slack        36 of 36 items passed, 791 s
    PASS  corners      11 of 11 items passed, 793 s
    PASS  coverage     3 of 3 items passed, 946 s
    PASS  power        4 of 4 items passed, 1020 s
    PASS  bench        15 of 15 items passed, 1075 s
    PASS  gatesim      22 of 22 items passed, 1288 s
    PASS  rtl          7 of 7 items passed, 1350 s
    PASS  macros       11 of 11 items passed, 1821 s
    PASS  exceptions   3 of 3 items passed, 1984 s
    PASS  clocks       16 of 16 items passed, 1984 s
    PASS  constrained  19 of 19 items passed, 1984 s
    PASS  sdc          21 of 21 items passed, 1986 s
    PASS  drc          3 of 3 items passed, 2008 s
    PASS  mutants      2 of 2 items passed, 2012 s
    PASS  ir           2 of 2 items passed, 2052 s
    PASS  routing      6 of 6 items passed, 2323 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       49 of 49 items passed, 0 s
    SIGNOFF PASS wpq_poison: 30 passed; not applicable: antenna, rebuilt, levels, faults


Figures
-------

From the whole runs above (``runs/signoff.csv``):

==========================  =====================  =====================
Figure                      ``wpq``                ``wpq_poison``
==========================  =====================  =====================
Setup slack, SS             +97.9 ps               +65.8 ps
Hold slack, FF              +9.3 ps                +9.3 ps
Placed cells                62,021                 62,039
ECO cells (added + moved)   ..                     19 (goal 300)
Nets rerouted               ..                     72
Clock skew                  41.4 ps                41.3 ps
Port register skew          25.5 ps                25.4 ps
IR drop                     1.04% (est.)           1.04% (est.)
Power, workload             141.1 mW (est.)        141.0 mW (est.)
Mutants caught              29 of 30               29 of 30
Append, lookup interval     2.42, 2.44 cycles      2.43, 2.40 cycles
Lookup latency              6 and 13               6 and 13
==========================  =====================  =====================
