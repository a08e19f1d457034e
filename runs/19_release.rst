Release run of 1.5
==================

Release 1.5 brings the mend of the power-fail checkpoint and of the ready
registers at a core reset to all ten levels (``runs/18_mend.rst``). Each
level is judged again, whole and with ``--release``, in a clean clone of
the repository placed beside the locked limits, with a build folder that
started empty. The records of all ten mended levels were committed before
(``runs/signoff.csv``, from whole sign-off runs with ``--record`` on the
development build), so each release run also compares its figures with
them.

Builds
------

The build folder was filled from empty in a clean clone of ``41db0fd``
by ``make views`` and ``make mend-sources`` (114 minutes). Every database,
DEF and netlist of the ten mended levels and the eight routed databases
from which the mend starts are byte-identical to the development build's
(the table of ``runs/18_mend.rst``, section Rebuild in a clean clone).

The release runs are made in a new clone of ``33e683d`` over that folder.
The commits between the two change the README, the run records, the
records of ``runs/signoff.csv`` and ``scripts/gds_same.py``, and no build
input. ``make views`` and ``make a1-synth`` in the new clone brought every
stage up to date before the first run (29 minutes). The GDS merge of
that commit went by file dates, so the fresh checkout merged all 18 GDS
files again, and the new writer's dates then made the ten mended levels'
views be written again. Commit ``5b24573`` later made the merge follow
the content of its inputs. The synthesis of both A1 levels ran
again as well, by its rule. After these steps the clone's files were
compared with the development build's, and 70 files of the ten levels
are byte-identical: ``6_final.odb``, ``final.def``, ``final.v``, the
synthesized netlist and the views' timing models at SS and FF and
abstract. The ten GDS files that the runs read differ from the
development build's only in the writer's dates (``scripts/gds_same.py``:
same apart from 219 to 282 dates in 13.5 to 17.3 million records).

The last three levels were run in another clean clone, of ``2a04101``,
over the same folder. The commits since ``33e683d`` change the mend's
tests, the GDS merge rule, the documents and the run records, and no
layout input. ``make views`` in that clone merged the 18 GDS files once
more, since the folder had no content stamps yet, and wrote the views
again (29 minutes); a second ``make views`` then ran nothing. The three
levels' databases, DEFs, netlists, timing models and abstracts are again
byte-identical to the development build's, and their GDS files differ
only in the writer's dates (282, 282 and 225 dates).

Runs
----

Each level's whole sign-off ran by itself, ``signoff run
signoff/LEVEL.toml --release -j 6``, the command of ``make signoff-base``
and ``make signoff-poison``. The level's own checks are the recipes that
``make signoff-900mhz`` and the other targets run after it:
``check-floorplan`` and ``check-own-mend-base`` or
``check-own-mend-poison``, and ``check-own-b0``, ``check-own-a1-base``,
``check-own-a1-poison`` and the A1 stepping's checks. They ran in the
same clone, beside the next level's sign-off where one followed. The
first seven rows were run at ``33e683d``, the last three at ``2a04101``.

The first run of ``wpq_compact_poison`` stopped in ``drc`` after nine
minutes, when the disk filled while a DRC window was written (errno 28),
and the ``wpq_1ghz`` run after it was stopped. The files above 5 MB in
the folders of the seven runs before were removed, their reports kept,
and both levels were run again from the start.

========================  ===========================  =========  ========  ========  =======  ========
Level                     Verdict                      Setup SS   Hold FF   Power     Drop     Run
========================  ===========================  =========  ========  ========  =======  ========
``wpq``                   PASS, 29 passed              +97.5 ps   +9.3 ps   141.1 mW  1.04%    38 min
``wpq_poison``            PASS, 30 passed              +37.0 ps   +9.3 ps   141.0 mW  1.04%    46 min
``wpq_b0``                PASS, 30 passed              +69.9 ps   +5.1 ps   103.5 mW  0.79%    38 min
``wpq_poison_b0``         PASS, 30 passed              +69.3 ps   +5.1 ps   103.5 mW  0.79%    50 min
``wpq_a1``                PASS, 30 passed              +96.9 ps   +9.3 ps   141.1 mW  1.04%    35 min
``wpq_poison_a1``         PASS, 30 passed              +36.9 ps   +9.4 ps   141.0 mW  1.04%    35 min
``wpq_compact``           PASS, 30 passed              +102.4 ps  +10.6 ps  140.6 mW  1.31%    30 min
``wpq_compact_poison``    PASS, 30 passed              +81.6 ps   +9.6 ps   140.5 mW  1.31%    29 min
``wpq_1ghz``              PASS, 30 passed              +15.1 ps   +9.6 ps   150.7 mW  1.12%    40 min
``wpq_1ghz_poison``       PASS, 30 passed              +16.4 ps   +1.5 ps   150.5 mW  1.12%    39 min
========================  ===========================  =========  ========  ========  =======  ========

Every figure that ``runs/signoff.csv`` holds for a level (46 to 51 of
them) equals the release run's to the record's six significant digits,
and ``record`` passed on each level (48 to 53 items). ``wpq`` has no ``frozen`` check,
being the layout that the others are frozen against, and so has one check
fewer. ``wpq_compact`` is frozen against ``wpq`` in its ports' edges and
order alone, and ``wpq_1ghz`` in its outline, pins and straps on M8 and
M9. ``wpq_poison_b0``, which failed in release 1.4 on its open rows,
now passes: its locked limits take the power on its own run, and
``equiv`` decided all its registers.

Verdict lines of ``wpq_poison_b0``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 33 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    7 of 7 items passed, 93 s
    PASS  design       14 of 14 items passed, 129 s
    PASS  frozen       8 of 8 items passed, 175 s
    PASS  bench        16 of 16 items passed, 580 s
    PASS  equiv        6 of 6 items passed, 614 s
    PASS  grid         7 of 7 items passed, 639 s
    PASS  parasitics   3 of 3 items passed, 653 s
    PASS  electrical   13 of 13 items passed, 653 s
    PASS  slack        36 of 36 items passed, 655 s
    PASS  corners      11 of 11 items passed, 656 s
    PASS  lvs          7 of 7 items passed, 688 s
    PASS  coverage     3 of 3 items passed, 778 s
    PASS  power        4 of 4 items passed, 855 s
    PASS  rtl          7 of 7 items passed, 1150 s
    PASS  gatesim      24 of 24 items passed, 1203 s
    PASS  mutants      2 of 2 items passed, 1608 s
    PASS  drc          3 of 3 items passed, 1627 s
    PASS  exceptions   3 of 3 items passed, 2478 s
    PASS  clocks       16 of 16 items passed, 2478 s
    PASS  constrained  19 of 19 items passed, 2478 s
    PASS  sdc          21 of 21 items passed, 2480 s
    PASS  placement    4 of 4 items passed, 2482 s
    PASS  macros       11 of 11 items passed, 2605 s
    PASS  ir           2 of 2 items passed, 2726 s
    PASS  routing      6 of 6 items passed, 2940 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        19 of 19 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       53 of 53 items passed, 0 s
    SIGNOFF PASS wpq_poison_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lines of the three runs at ``2a04101``::

    PASS  frozen       8 of 8 items passed, 148 s
    PASS  slack        36 of 36 items passed, 334 s
    PASS  record       49 of 49 items passed, 0 s
    SIGNOFF PASS wpq_compact_poison: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed, 162 s
    PASS  slack        36 of 36 items passed, 648 s
    PASS  record       48 of 48 items passed, 0 s
    SIGNOFF PASS wpq_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       8 of 8 items passed, 162 s
    PASS  slack        36 of 36 items passed, 704 s
    PASS  record       49 of 49 items passed, 0 s
    SIGNOFF PASS wpq_1ghz_poison: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks
----------

All passed, in the same clone and on the release runs.

=====================================  ===============================================
Check                                  Result
=====================================  ===============================================
Floorplan (the four bases)             utilization 52.94% (900 MHz), 53.19% (1 GHz),
                                       53.16% (B0) and 64.99% (compact) of the core,
                                       keep-outs, pins, macros, chains and layers met
Scan shift (each level)                12 chains, 15,075 ``scan_out`` bits as expected
                                       on the bases, 15,093 on the revisions
Four-state reset (each level)          no unknown control output from 6 cycles after
                                       reset
Layout targets (each level)            SLVT 0.0% (A0, A1), 6.1% (1 GHz), 0.2% (B0)
                                       and 0.1% (compact), no signal above M7, 1,283
                                       kept M7 tracks (1,159 compact), skew 40.9 and
                                       40.8 ps (A0, A1), 35.7 and 35.6 ps (1 GHz,
                                       limit 50.0 ps), 29.5 and 37.6 ps (B0) and 28.9
                                       and 28.7 ps (compact) over flops and SRAM pins,
                                       limit 55.6 ps
Supply wiring (all but A1)             unchanged against the layout before the mend;
                                       bad case refused
Equivalence (each level)               routed netlist equivalent to the mended RTL
Macro clocks (B0, both)                22 gates, macro pin slew at most 33.2 ps; bad
                                       case refused
Metadata read paths (B0, both)         least +103.8 ps (base), +85.8 ps (revision),
                                       reserve 48 ps held; bad case refused
Boundary against A0 (B0, both)         2,499 pins the same; bad case refused
Power by group (B0)                    A0 141.08, B0 base 103.55, revision 103.47 mW
Enable duty and checks (B0)            duty measured and three bad inputs refused; 3
                                       enable-check runs pass and catch the 4 bench
                                       survivors of 22 mutants; bad cases refused
Take-over of a plan (B0)               B0's plan refused on the 900 MHz revision
Metal change refusal (A1, both)        a change that needs new registers refused
A1 bench on the A0 RTL                 both A0 revisions miss the acknowledgement
                                       bound (117 cycles past it at a third of the
                                       DRAM rate), as they should
Mutants of the A1 change               all 5 caught; bad case refused
Boundary against A0 (A1, both)         2,499 pins the same; bad case refused
=====================================  ===============================================
