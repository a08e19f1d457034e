Release run of 1.3
==================

Release 1.3 adds stepping A1 of both 900 MHz revisions (``wpq_a1``,
``wpq_poison_a1``). It was built and judged in a clean clone of the
repository at commit ``a209498``, placed beside the locked limits, with a
build folder that started empty, and its own checks ran again in the same
clone at ``42b2bfc`` (tag ``v1.3``), which mends two make prerequisites. The records of both
new levels were committed before (``runs/signoff.csv``, from whole
sign-off runs with ``--record`` on the development build), so the release
run of each level also compares its figures with them.

Builds
------

The clone first built, at commit ``5bdbcde``, whose build inputs are
those of ``a209498``, the 900 MHz base and its poison revision to GDS,
both A1 levels with their synthesis and views (``make a1-views a1-synth``,
11 minutes), and the four levels of the 1 GHz grade and the compact
derivative (``make GRADE=1ghz finish eco``, ``make GRADE=compact finish
eco``). Every database, DEF and netlist is byte-identical to the
development build's, and each released level's to its release build:

==============================================  ======================  ==========================
File                                            SHA-256, first 16       Same as
==============================================  ======================  ==========================
``build/flow/6_final.odb``                      ``b2402a756ae5e0c5``    release 1.0
``build/flow/final.def``                        ``75a57a373b9c24b1``    release 1.0
``build/flow/final.v``                          ``c1954f4674f36609``    release 1.0
``build/eco/poison/flow/6_final.odb``           ``9f2aea01de608215``    release 1.0
``build/eco/poison/flow/final.def``             ``1c612594ad480afe``    release 1.0
``build/eco/poison/flow/final.v``               ``b5697456195488ec``    release 1.0
``build/1ghz/flow/6_final.odb``                 ``110a9f1f194acffd``    release 1.1
``build/1ghz/flow/final.def``                   ``870679a070273314``    release 1.1
``build/1ghz/flow/final.v``                     ``e271a50d04b1963c``    release 1.1
``build/1ghz/eco/poison/flow/6_final.odb``      ``774aa536f288d508``    release 1.1
``build/1ghz/eco/poison/flow/final.def``        ``7f3bc292bbca6109``    release 1.1
``build/1ghz/eco/poison/flow/final.v``          ``913c7edee1fa5132``    release 1.1
``build/compact/flow/6_final.odb``              ``46886929d36cc590``    release 1.2
``build/compact/flow/final.def``                ``b05cafcc728aafad``    release 1.2
``build/compact/flow/final.v``                  ``28622feb0904c8c9``    release 1.2
``build/compact/eco/poison/flow/6_final.odb``   ``53607f68222f7c44``    release 1.2
``build/compact/eco/poison/flow/final.def``     ``d470443e8c3c0c84``    release 1.2
``build/compact/eco/poison/flow/final.v``       ``f5e3397b9173425c``    release 1.2
``build/a1/flow/6_final.odb``                   ``6a724228067d8424``    development build
``build/a1/flow/final.def``                     ``5d7da362a4aed13f``    development build
``build/a1/flow/final.v``                       ``becbc0652a88052f``    development build
``build/a1/poison/flow/6_final.odb``            ``fee4282316e6a202``    development build
``build/a1/poison/flow/final.def``              ``6c65ee274b7c76b1``    development build
``build/a1/poison/flow/final.v``                ``282738741a154da5``    development build
``build/a1/synth/wpq.v``                        ``bffefda3d30e46c7``    development build
``build/a1/poison/synth/wpq.v``                 ``52c5a0c9b5d264e4``    development build
==============================================  ======================  ==========================

The six released levels therefore keep their sign-off and were not run
again.

make signoff-a1
---------------

``make signoff-a1 SIGNOFF_ARGS='--release -j 6'`` then ran at commit
``a209498`` (98 minutes): the whole sign-off of ``wpq_a1`` and the
project's own checks of the level, the same for ``wpq_poison_a1``, and
the checks of the stepping as a whole.

Verdict lines of ``wpq_a1``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 36 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    7 of 7 items passed, 106 s
    PASS  design       14 of 14 items passed, 148 s
    PASS  frozen       8 of 8 items passed, 207 s
    PASS  coverage     3 of 3 items passed, 441 s
    PASS  placement    4 of 4 items passed, 443 s
    PASS  equiv        6 of 6 items passed, 580 s
    PASS  parasitics   3 of 3 items passed, 613 s
    PASS  electrical   13 of 13 items passed, 614 s
    PASS  slack        36 of 36 items passed, 617 s
    PASS  corners      11 of 11 items passed, 618 s
    PASS  lvs          7 of 7 items passed, 684 s
    PASS  bench        15 of 15 items passed, 709 s
    PASS  grid         7 of 7 items passed, 780 s
    PASS  gatesim      22 of 22 items passed, 1294 s
    PASS  rtl          7 of 7 items passed, 1400 s
    PASS  exceptions   3 of 3 items passed, 1800 s
    PASS  constrained  19 of 19 items passed, 1800 s
    PASS  clocks       16 of 16 items passed, 1800 s
    PASS  sdc          21 of 21 items passed, 1802 s
    PASS  macros       11 of 11 items passed, 1882 s
    PASS  mutants      2 of 2 items passed, 1938 s
    PASS  power        4 of 4 items passed, 1948 s
    PASS  drc          3 of 3 items passed, 1954 s
    PASS  ir           2 of 2 items passed, 2252 s
    PASS  routing      6 of 6 items passed, 2447 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        18 of 18 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       53 of 53 items passed, 0 s
    SIGNOFF PASS wpq_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Verdict lines of ``wpq_poison_a1``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 39 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    7 of 7 items passed, 119 s
    PASS  design       14 of 14 items passed, 171 s
    PASS  frozen       8 of 8 items passed, 247 s
    PASS  placement    4 of 4 items passed, 297 s
    PASS  equiv        6 of 6 items passed, 300 s
    PASS  lvs          7 of 7 items passed, 346 s
    PASS  grid         7 of 7 items passed, 406 s
    PASS  bench        16 of 16 items passed, 466 s
    PASS  parasitics   3 of 3 items passed, 648 s
    PASS  electrical   13 of 13 items passed, 648 s
    PASS  slack        36 of 36 items passed, 651 s
    PASS  corners      11 of 11 items passed, 651 s
    PASS  coverage     3 of 3 items passed, 904 s
    PASS  macros       11 of 11 items passed, 930 s
    PASS  gatesim      24 of 24 items passed, 1390 s
    PASS  rtl          7 of 7 items passed, 1502 s
    PASS  power        4 of 4 items passed, 1878 s
    PASS  exceptions   3 of 3 items passed, 2058 s
    PASS  constrained  19 of 19 items passed, 2058 s
    PASS  clocks       16 of 16 items passed, 2058 s
    PASS  sdc          21 of 21 items passed, 2060 s
    PASS  mutants      2 of 2 items passed, 2060 s
    PASS  drc          3 of 3 items passed, 2072 s
    PASS  ir           2 of 2 items passed, 2331 s
    PASS  routing      6 of 6 items passed, 2525 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        18 of 18 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       53 of 53 items passed, 0 s
    SIGNOFF PASS wpq_poison_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures of the release runs, the same as the records: setup +96.7 and
+65.8 ps at SS, hold +9.3 and +9.4 ps at FF, ``eco_cells`` 0 on both,
``ack_wait_third`` 12, ``ack_wait_half`` 23 and ``ack_wait_past_bound`` 0
on both, power 141.1 and 141.0 mW (est.).

On both levels the own checks passed the scan shift through all 12
chains (15,075 and 15,093 ``scan_out`` bits as expected), the four-state
reset, the layout targets (clock skew 40.9 and 40.8 ps, insertion 266.5
to 307.3 ps) and eqcheck's proof of the routed netlist against the
patched RTL. The next check, ``make a1-masks``, stopped on both levels::

    gds_layers: GDS_A0 file build/flow/final.gds does not exist

A clean build of the stepping makes the A0 DEFs from which it starts, but
not the A0 GDS files, which the masks rule did not name as prerequisites.
``make a1-bench-on-a0``, ``a1-mutants`` and ``a1-mutants-bad`` passed,
and ``a1-boundary`` stopped for the same reason on the poison revision's
views (``views: an input is missing in build/eco/poison/flow``).

Commits ``3acc631`` and ``42b2bfc`` add those prerequisites and change
nothing else (tag ``v1.3`` is ``42b2bfc``). In the same clone at
``42b2bfc``, ``make -k check-own-a1-base check-own-a1-poison
a1-bench-on-a0 a1-mutants a1-mutants-bad a1-boundary a1-boundary-bad``
then gave:

================================  ==========================================================
Check                             Result at ``42b2bfc``
================================  ==========================================================
Scan shift, 12 chains             PASS on both (15,075 and 15,093 bits as expected)
Four-state reset                  PASS on both
Layout targets                    every target met on both
Equivalence with the patched RTL  EQUIVALENT on both (the proofs of the first pass stand,
                                  their inputs unchanged)
Masks (``make a1-masks``)         8 layers differ on each, M2 to M5 and V1 to V4; none of
                                  the base layers or V5 to M9
Stage refusal of the poison       refused as it should be
patch
A1 bench on the A0 RTL            both revisions miss the bound, as they should
Mutants of the change             all 5 caught; the unchanged copy reported as a survivor
Boundary against A0               2,499 pins and the outline the same on both; the moved
                                  pin of the bad case refused
================================  ==========================================================

``make`` exited with 0 (12 minutes). The checksums of the A1 databases
did not change between the two passes.

