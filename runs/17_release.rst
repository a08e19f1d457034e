Release run of 1.4
==================

Release 1.4 adds stepping B0 of both 900 MHz revisions (``wpq_b0``,
``wpq_poison_b0``). It was built and judged in a clean clone of the
repository placed beside the locked limits, with a build folder that
started empty. The records of both new levels were committed before
(``runs/signoff.csv``, from whole sign-off runs with ``--record`` on the
development build), so the release run of each level also compares its
figures with them.

Builds
------

The clone first built, at commit ``9c3c3e8``, the 900 MHz base with its
views and both B0 levels with their views (``make level-views`` and
``make GRADE=b0 poison-views``, 17 minutes). It then moved to commit
``5de1cbd``, which adds the records, the pictures, documents and make
rules and changes no build input, and ran the release there. Its
databases are byte-identical to the development build's:

=======================================  ======================  ==========================
File                                     SHA-256, first 16       Same as
=======================================  ======================  ==========================
``build/flow/final.def``                 ``75a57a373b9c24b1``    release 1.0
``build/b0/flow/final.def``              ``b7fe916c5a38237a``    development build
``build/b0/flow/6_final.odb``            ``9b5e7cf8e510b5f2``    development build
``build/b0/flow/final.v``                ``d72f4219e09a1812``    development build
``build/b0/eco/poison/flow/final.def``   ``b6d43fd46e235f89``    development build
=======================================  ======================  ==========================

The eight released levels
-------------------------

Since 1.3 the stage inputs of the released levels changed in one file,
the ECO script (``flow/eco.tcl``), whose scan trace now passes clock
inverters. The three poison ECOs were rebuilt with it in the development
build, and ``make views-900mhz views-1ghz views-compact a1-views`` then
brought every stage of the eight levels up to date with the 1.4 scripts,
writing views alone. All 26 files of the 1.3 record are byte-identical to
their 1.3 builds (the table of ``runs/15_release.rst``, checked with
``sha256sum`` against it), so the eight levels keep their sign-off and
were not run again.

make signoff-b0
---------------

``make signoff-b0 SIGNOFF_ARGS='--release -j 6'`` then ran at commit
``5de1cbd`` (117 minutes; make exited with 1 on the revision's verdict): the whole sign-off of ``wpq_b0`` and the project's
own checks of the level, the same for ``wpq_poison_b0``, and the checks of
the stepping as a whole (``check-own-b0``).

Verdict lines of ``wpq_b0``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 36 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    7 of 7 items passed, 115 s
    PASS  design       14 of 14 items passed, 190 s
    PASS  frozen       6 of 6 items passed, 235 s
    PASS  lvs          7 of 7 items passed, 326 s
    PASS  grid         7 of 7 items passed, 382 s
    PASS  equiv        6 of 6 items passed, 384 s
    PASS  placement    4 of 4 items passed, 447 s
    PASS  parasitics   3 of 3 items passed, 582 s
    PASS  electrical   13 of 13 items passed, 583 s
    PASS  slack        36 of 36 items passed, 585 s
    PASS  corners      11 of 11 items passed, 587 s
    PASS  coverage     3 of 3 items passed, 729 s
    PASS  bench        15 of 15 items passed, 814 s
    PASS  rtl          7 of 7 items passed, 1242 s
    PASS  gatesim      22 of 22 items passed, 1394 s
    PASS  power        4 of 4 items passed, 1802 s
    PASS  exceptions   3 of 3 items passed, 1809 s
    PASS  clocks       16 of 16 items passed, 1809 s
    PASS  constrained  19 of 19 items passed, 1809 s
    PASS  sdc          21 of 21 items passed, 1811 s
    PASS  macros       11 of 11 items passed, 1825 s
    PASS  drc          3 of 3 items passed, 1864 s
    PASS  mutants      2 of 2 items passed, 1889 s
    PASS  ir           2 of 2 items passed, 2051 s
    PASS  routing      6 of 6 items passed, 2287 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        18 of 18 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       52 of 52 items passed, 0 s
    SIGNOFF PASS wpq_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Verdict lines of ``wpq_poison_b0``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 51 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    7 of 7 items passed, 130 s
    PASS  design       14 of 14 items passed, 164 s
    ERROR power        0 of 1 items passed, 214 s
    ERROR ir           0 of 1 items passed, 214 s
    PASS  frozen       8 of 8 items passed, 222 s
    PASS  coverage     3 of 3 items passed, 308 s
    PASS  bench        16 of 16 items passed, 308 s
    PASS  lvs          7 of 7 items passed, 336 s
    ERROR equiv        5 of 6 items passed, 352 s
    PASS  placement    4 of 4 items passed, 611 s
    PASS  parasitics   3 of 3 items passed, 670 s
    PASS  electrical   13 of 13 items passed, 671 s
    PASS  slack        36 of 36 items passed, 674 s
    PASS  corners      11 of 11 items passed, 676 s
    PASS  grid         7 of 7 items passed, 724 s
    PASS  gatesim      24 of 24 items passed, 1267 s
    PASS  rtl          7 of 7 items passed, 1343 s
    PASS  mutants      2 of 2 items passed, 1880 s
    PASS  macros       11 of 11 items passed, 1893 s
    PASS  exceptions   3 of 3 items passed, 1897 s
    PASS  constrained  19 of 19 items passed, 1897 s
    PASS  clocks       16 of 16 items passed, 1897 s
    PASS  sdc          21 of 21 items passed, 1899 s
    PASS  drc          3 of 3 items passed, 1956 s
    PASS  routing      6 of 6 items passed, 2221 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    ERROR goals        18 of 19 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       52 of 52 items passed, 0 s
    SIGNOFF FAIL wpq_poison_b0 (not signed off): 26 passed; failed: equiv, power, ir, goals; not applicable: antenna, rebuilt, levels, faults

``wpq_poison_b0`` does not pass. Under ``--release`` its open rows
count as failures: ``power``, ``ir`` and the ``power_mw`` goal cannot run,
because the locked limits fix the workload to ``test=workload``, which
names no run of the revision's bench (each of its runs carries
``+poison``), and ``equiv`` leaves ``u_replay.slot0_valid`` and
``slot1_valid`` undecided at its SAT conflict limit (a ``tool:`` row).
Every other check passed, ``record`` included. The project's own checks
below stand in for the four: the revision's power and drop on its own run,
and its routed netlist proved equal to the patched RTL.

Own checks
----------

All ran in the same clone after the sign-off runs, and all passed.

=====================================  ===============================================
Check                                  Result
=====================================  ===============================================
Scan shift (base, revision)            12 chains of 1,191 or 1,192 flops (base), all
                                       15,075 and 15,093 ``scan_out`` bits as expected
Four-state reset (both)                no unknown control output from 6 cycles after
                                       reset
Layout targets (both)                  SLVT 0.2%, utilization 53.16%, no signal above
                                       M7, 1,283 kept M7 tracks, skew 29.5 and
                                       37.6 ps over flops and SRAM pins (limit 55.6)
Supply wiring of the revision          unchanged against the B0 base; bad case refused
Equivalence (routed base, revision)    equivalent to the patched RTL, both
Macro clocks (both)                    22 gates, macro pin slew at most 33.2 ps,
                                       gates' slews +275.9 ps inside their limits; bad
                                       case refused
Paths from the metadata read data      least +103.8 ps (base), +85.8 ps (revision),
                                       reserve 48 ps held; bad case refused
Boundary against A0 (both)             2,499 pins and the outline the same; bad case
                                       refused
Revision's power and drop on           103.47 mW (goal 115), drop passed; bad case
``test=workload,poison``               refused
Power by group                         A0 141.07, B0 base 103.54, revision 103.47 mW
                                       (``runs/16_b0_stepping.rst``)
Enable duty                            measured; three bad inputs refused
Own enable checks                      3 runs pass; the 4 bench survivors caught
Mutants                                22: 18 caught by the bench, 4 by the own
                                       check; both bad cases refused
=====================================  ===============================================

Tag ``v1.4`` marks ``5de1cbd``, the commit of the release run.
