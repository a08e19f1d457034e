Release runs
============

Both revisions were built and judged in clean clones of the repository,
placed beside the locked limits, on one build folder that started empty.

Base
----

The base was built in a clone of commit ``220f6f4`` by ``make
signoff-base``, which ran synthesis, the layout flow to GDS, the views,
the floorplan check and the project's own checks, all of which passed. The
whole sign-off command with ``--record`` passed every check but ``rtl``,
which failed to run because the machine ran out of memory while it read
the RTL; ``rtl`` passed when run again alone. With the record committed
(``1a1ebd2``), the release run (``signoff run signoff/wpq.toml --release
-j 6``, 51 minutes) gave ``SIGNOFF PASS wpq: 29 passed``. Its verdict
lines are in ``runs/05_closure.rst``.

Poison revision
---------------

The revision was made in a second clone, of commit ``eb7bfad``, on the
same base build by ``make eco`` (6 minutes after synthesis), which
reproduced the ECO of ``runs/06_poison_eco.rst`` cell for cell (20 added,
0 moved, 1 removed, 3 spares used). Its views and ``make
check-own-poison`` passed: the scan shift through the 12 chains (1,192 or
1,193 flops), the four-state reset, the layout targets (clock skew
40.8 ps), the supply-wiring check and its bad case, and the equivalence
proof of the routed netlist against the patched RTL (``Verdict:
EQUIVALENT (exit 0)``).

The whole sign-off command with ``--record`` (-j 6, 41 minutes) gave::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  crossings    7 of 7 items passed, 129 s
    PASS  design       14 of 14 items passed, 172 s
    PASS  frozen       8 of 8 items passed, 255 s
    PASS  placement    4 of 4 items passed, 355 s
    PASS  lvs          7 of 7 items passed, 410 s
    OPEN  equiv        5 of 6 items passed, 561 s
    PASS  grid         7 of 7 items passed, 694 s
    PASS  parasitics   3 of 3 items passed, 770 s
    PASS  electrical   13 of 13 items passed, 770 s
    PASS  slack        36 of 36 items passed, 774 s
    PASS  corners      11 of 11 items passed, 774 s
    ERROR power        0 of 1 items passed, 822 s
    ERROR ir           0 of 1 items passed, 822 s
    PASS  bench        15 of 15 items passed, 825 s
    PASS  coverage     3 of 3 items passed, 1002 s
    PASS  gatesim      22 of 22 items passed, 1420 s
    PASS  rtl          7 of 7 items passed, 1597 s
    PASS  macros       11 of 11 items passed, 1996 s
    PASS  exceptions   3 of 3 items passed, 2060 s
    PASS  clocks       16 of 16 items passed, 2060 s
    PASS  constrained  19 of 19 items passed, 2060 s
    PASS  sdc          21 of 21 items passed, 2063 s
    PASS  drc          3 of 3 items passed, 2336 s
    PASS  mutants      2 of 2 items passed, 2354 s
    PASS  routing      6 of 6 items passed, 2438 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF FAIL wpq_poison (not signed off): 26 passed; failed: power, ir; open: equiv

``power`` and ``ir`` could not run because the configuration named the
base's workload run, which the revision's bench calls
``test=workload,poison``. With that corrected (``6280787``), both were run
again with ``--record`` on the same build: ``PASS power 4 of
4`` (141.0 mW on the revision's workload, of which 120.6 mW is the limits'
macro power, an estimate) and ``PASS ir 2 of 2`` (1.04%, 7.3 mV, also an
estimate), their figures added to ``runs/signoff.csv``.

``equiv`` leaves ``u_replay.slot0_valid`` and ``u_replay.slot1_valid``
undecided at its conflict limit. The item is open in ``signoff/pending``
with a reason that starts with ``tool:``, and the project's equivalence
proof of the whole routed netlist stands in for it. A release run of the
revision cannot pass while an item is open, so none was made, and the
block is not released as 1.0.

Figures of the revision from these runs: setup +97.3 ps at SS and hold
+7.6 ps at FF in both modes; 62,040 placed cells; 20 cells added and 0
moved (goal 300); 68 nets rerouted; clock skew 41.4 ps and port register
skew 25.4 ps; mutants 96.7% (29 of 30) and control mutants 100%; bench
append 2.43 and lookup 2.40 cycles, stall append 3.00, latencies 6 and 13.
