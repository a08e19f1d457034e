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

This record gives the runs made at ``14f4592`` to show the targets working
from a clean checkout. All ran in one new clone of the repository, placed
beside the locked limits, with a build folder that started empty, on a
machine of 15 cores and 47 GB.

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

What was not run
----------------

The rest of ``make signoff`` was not run from this clone: the 1 GHz
grade, the compact derivative and stepping B0 (``signoff-1ghz``,
``signoff-compact``, ``signoff-b0``), the whole sign-off of both A1
levels and the A1 stepping's own checks after them (bench on A0,
mutants, boundary). The whole of ``make signoff`` runs ten sign-offs one
after another; at the pace of the two above (74 and 78 minutes each,
after builds of about two hours for all levels) it would take some 14
hours (est.), and it was not run whole. The
1 GHz, compact and B0 levels reach their sign-off through the same
``signoff-base`` and ``signoff-poison`` targets as the 900 MHz grade. B0's
A0 power run (``make b0-power-groups``) was not run, so its changed
prerequisite was not seen at work.

A first attempt of the A1 runs, with ``--only
design,rtl,bench,coverage,gatesim,macros -j 2`` beside the whole
sign-off of ``wpq_poison``, was stopped after its design check passed,
when the two together left no free memory (46 of 47 GB in use, the rtl
check's elaboration at 10 GB); it is not counted above.
