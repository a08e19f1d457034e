Sign-off from a clean checkout
==============================

Every level's design and bench are the mended copies of its sources under
``build/mend/src`` (``design*.json``). ``make ci`` and the release runs
wrote them with ``make mend-sources`` before their sign-off runs, but the
sign-off targets did not. From a clean checkout, ``make signoff`` then
stopped in the design, rtl, bench, coverage, gatesim, power, ir and
macros checks of ``wpq`` and ``wpq_poison`` on the missing copies. Commit
``193ec7c`` makes ``mend-sources`` a prerequisite of ``signoff-base``,
``signoff-poison``, ``signoff-a1-base`` and ``signoff-a1-poison``, and
``14f4592`` makes it an order-only prerequisite of B0's A0 power run.

This record gives the runs made at ``14f4592`` and ``a9e9649`` to show the
targets working from a clean checkout. They ran in two new clones of the
repository, placed beside the locked limits, on a machine of 15 cores and
47 GB. The first clone's build folder started empty; the second took it
over, with empty folders for the levels that it built.

The 900 MHz grade
-----------------

``make signoff-900mhz SIGNOFF_ARGS='-j 6'`` is the first part of ``make
signoff``. It ran from 19:23 to 22:45 (3 hours 22 minutes, exit status 0,
at most 29.0 GB in one process). ``-j 6`` holds the sign-off command to
six cores, as in the release runs. The log shows the six mended copies
written first, then both levels built to GDS and views (36 minutes), then:

* the floorplan check of the 900 MHz base: utilization 52.94% of the core,
  keepouts, pins, macros, chains and layers met;
* ``SIGNOFF PASS wpq: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults`` (78 minutes). Setup slack +97.5 ps at SS,
  hold +9.3 ps at FF, power 141.1 mW (est.), IR drop 1.04%, clk skew
  41.4 ps. The record check passed on 48 items, and all 46 figures of
  ``runs/signoff.csv`` for ``wpq`` equal this run's to six significant
  digits;
* ``check-own-mend-base``: 15,075 scan bits over 12 chains as expected,
  no unknown control output from 6 clk cycles after reset assertion,
  every layout target met (clk skew 40.9 ps over flops and SRAM clock
  pins against 55.6 ps), supply wiring unchanged with its bad case
  refused, and the routed netlist EQUIVALENT to the mended RTL;
* ``SIGNOFF PASS wpq_poison: 30 passed; not applicable: antenna,
  rebuilt, levels, faults`` (74 minutes). Setup +37.0 ps, hold +9.3 ps,
  141.0 mW (est.), 1.04%. All 47 figures of ``runs/signoff.csv`` for
  ``wpq_poison`` equal this run's;
* ``check-own-mend-poison``: the same checks, all passed, with the
  equivalence proof EQUIVALENT.

Verdict lines, from the make log::

    SIGNOFF PASS wpq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wpq_poison: 30 passed; not applicable: antenna, rebuilt, levels, faults

Stepping A1
-----------

With the mended copies removed again, ``make signoff-a1-base
signoff-a1-poison SIGNOFF_ARGS='--only design,bench -j 6'`` wrote the six
copies first and ran, for each A1 level, the sign-off command's design
and bench checks and then the level's own checks (23:31 to 23:48, exit
status 0). The runs are partial, not sign-offs::

    wpq_a1:        PASS design 14 of 14, PASS bench 15 of 15
    wpq_poison_a1: PASS design 14 of 14, PASS bench 16 of 16

Own checks of both levels passed: 15,075 and 15,093 scan bits as
expected, no unknown control output, every layout target met, routed
netlists EQUIVALENT to the mended RTL, 8 of 44 GDS layers changed
against A0, and the metal-only stage's refusal of the poison patch.

The compact derivative and stepping B0
--------------------------------------

At ``a9e9649``, which changes only the documents and run records since
``14f4592``, a second new clone beside the locked limits took over the
build folder of the runs above, which held the 900 MHz grade and stepping
A1 built from empty. The folders of the 1 GHz grade, the compact
derivative and stepping B0 started empty. ``make views-1ghz``, ``make
views-compact`` and ``make views-b0`` built both levels of each to GDS and
views side by side (40, 33 and 48 minutes, exit status 0). ``make
GRADE= level-views`` of the 900 MHz base, run before them, wrote that
level's views again (one minute).

``make signoff-compact SIGNOFF_ARGS='-j 6'`` then ran by itself, from
04:12 to 06:40 (2 hours 28 minutes, exit status 0, at most 28.2 GB in one
process):

* the floorplan check of the compact base: utilization, keepouts, pins,
  macros, chains and layers met;
* ``SIGNOFF PASS wpq_compact: 30 passed; not applicable: antenna,
  rebuilt, levels, faults`` (67 minutes). Setup slack +102.4 ps at SS,
  hold +10.6 ps at FF, power 140.6 mW (est.), IR drop 1.31%. The record
  check passed on 48 items, and all 46 figures of ``runs/signoff.csv`` for
  ``wpq_compact`` equal this run's to six significant digits;
* ``check-own-mend-base``: 15,075 scan bits over 12 chains as expected,
  no unknown control output from 6 clk cycles after reset assertion,
  every layout target met (clk skew 28.9 ps over flops and SRAM clock
  pins against 55.6 ps), supply wiring unchanged with its bad case
  refused, and the routed netlist EQUIVALENT to the mended RTL;
* ``SIGNOFF PASS wpq_compact_poison: 30 passed; not applicable: antenna,
  rebuilt, levels, faults`` (65 minutes). Setup +81.6 ps, hold +9.6 ps,
  140.5 mW (est.), 1.31%. The record check passed on 49 items, and all 47
  figures of ``runs/signoff.csv`` for ``wpq_compact_poison`` equal this
  run's;
* ``check-own-mend-poison``: the same checks, all passed (15,093 scan
  bits, clk skew 28.7 ps), with the equivalence proof EQUIVALENT.

``make signoff-b0 SIGNOFF_ARGS='-j 6'`` ran next, by itself, from 06:40:

* the floorplan check of the B0 base: utilization 53.16% of the core,
  keepouts, pins, macros, chains and layers met;
* ``SIGNOFF PASS wpq_b0: 30 passed; not applicable: antenna, rebuilt,
  levels, faults`` (106 minutes). Setup slack +69.9 ps at SS, hold
  +5.1 ps at FF, power 103.5 mW (est.), IR drop 0.79%. The record check
  passed on 52 items, and all 50 figures of ``runs/signoff.csv`` for
  ``wpq_b0`` equal this run's to six significant digits;
* ``check-own-mend-base`` of the B0 base: 15,075 scan bits over 12
  chains as expected, no unknown control output from 6 clk cycles after
  reset assertion, every layout target met (clk skew 29.5 ps against
  55.6 ps), supply wiring unchanged with its bad case refused, and the
  routed netlist EQUIVALENT to the mended RTL (08:35).

The run was then stopped at 08:37, two minutes into the sign-off of
``wpq_poison_b0``, so that the work could land within the session. That
level's sign-off and own checks and the stepping's checks
(``check-own-b0``, which holds ``b0-power-groups``) did not run, and the
make target has no exit status.

Verdict lines of this clone, from the make logs::

    SIGNOFF PASS wpq_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wpq_compact_poison: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wpq_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

What was not run
----------------

Of ``make signoff``, these were not run from a clean checkout: the
sign-off of both 1 GHz levels (``signoff-1ghz``; their layouts and views
were built, above), the sign-off of ``wpq_poison_b0`` and the B0
stepping's checks after it (``check-own-b0``, so B0's A0 power run in
``make b0-power-groups`` and its changed prerequisite were not seen at
work), and the whole sign-off of both A1 levels with the
A1 stepping's own checks after them (bench on A0, mutants, boundary).
The whole of ``make signoff`` runs ten sign-offs one after another; at
the pace seen here (65 to 106 minutes each when run alone, after builds of
about two hours for all levels) it would take some 14 hours (est.), and
it was not run whole. The 1 GHz levels reach their sign-off through the
same ``signoff-base`` and ``signoff-poison`` targets as the 900 MHz grade
and the compact derivative.

A first attempt of the A1 runs, with ``--only
design,rtl,bench,coverage,gatesim,macros -j 2`` beside the whole
sign-off of ``wpq_poison``, was stopped after its design check passed,
when the two together left no free memory (46 of 47 GB in use, the rtl
check's elaboration at 10 GB); it is not counted above.
