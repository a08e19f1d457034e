Closure of the base revision
============================

The base revision was rebuilt from a clean clone of commit ``220f6f4``
(frozen RTL ``536a3b8``, ``MIRROR_DEPTH`` 2), placed beside the locked
limits, with an empty build folder, and the whole sign-off command was run
on it with ``--record``, which wrote ``runs/signoff.csv``. In that run the
``rtl`` check failed to run, because the machine ran out of memory while
it read the RTL (the kernel killed its ``yosys``). The check passed when
run again alone on the same build. The clone was then brought to commit
``1a1ebd2``, which adds only the record, and the release run of the whole
sign-off command (``--release``, 6 jobs, 51 minutes) gave **SIGNOFF PASS**
with every figure within 2% of the record. The figures below are from
these runs unless a line says otherwise.

Verdict lines of the release run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  crossings    7 of 7 items passed, 198 s
    PASS  lvs          7 of 7 items passed, 392 s
    PASS  placement    4 of 4 items passed, 514 s
    PASS  bench        14 of 14 items passed, 661 s
    PASS  grid         7 of 7 items passed, 724 s
    PASS  coverage     3 of 3 items passed, 725 s
    PASS  equiv        6 of 6 items passed, 792 s
    PASS  parasitics   3 of 3 items passed, 1208 s
    PASS  electrical   13 of 13 items passed, 1209 s
    PASS  slack        36 of 36 items passed, 1211 s
    PASS  corners      11 of 11 items passed, 1211 s
    PASS  macros       11 of 11 items passed, 1233 s
    PASS  gatesim      20 of 20 items passed, 1240 s
    PASS  rtl          7 of 7 items passed, 1445 s
    PASS  power        4 of 4 items passed, 1516 s
    PASS  mutants      2 of 2 items passed, 2132 s
    PASS  drc          3 of 3 items passed, 2160 s
    PASS  ir           2 of 2 items passed, 2569 s
    PASS  exceptions   3 of 3 items passed, 2669 s
    PASS  clocks       16 of 16 items passed, 2670 s
    PASS  constrained  19 of 19 items passed, 2670 s
    PASS  sdc          21 of 21 items passed, 2673 s
    PASS  routing      6 of 6 items passed, 3003 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       48 of 48 items passed, 0 s
    SIGNOFF PASS wpq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks passed on the same build (``make signoff-base``):
the floorplan check, the scan shift through all 12 chains (1,191 or 1,192
flops), the four-state reset, and the layout targets (clock skew 40.9 ps,
SLVT 0.0%, 1,283 of 3,848 M7 tracks kept).

Notes that the run printed and that bear on the figures: the SRAMs have
typical-only timing views, so every path through a macro, the walk loop
among them, is an estimate (derated by 10%); the macro power is the
limits' 3.0 and 1.2 mW a macro, so power (141.1 mW) and IR drop (1.04%)
are estimates; the DRC deck ran on 150 of the die's 750 windows, its
sampling for a die of this size, and the rest was not checked by that run;
109 of 47,061 compare points of ``rtl`` (all in the record CRC) rest on
20,000 random cycles rather than a proof.

Hold repair
-----------

The breakdown of the routed database by the step that made each instance
(``scripts/cell_classes.tcl``, ``make cell-classes``) showed that hold
buffers were the class that grew beyond its cause. The repair on global
routes ran with a 2 ps margin, and at any margin of zero or more it pads
every end within about 10 ps of hold, so it inserted 1,571 buffers where
61 ends lay under the margin. The ends that only this step padded had 25
to 45 ps of hold at sign-off. The repair also never used the delay cells
it was given (the LVT ones), and padded with plain RVT buffers.

The global-route repair now takes a margin of -0.1 ps, so it mends real
misses only, and the repair on extracted wires keeps its 2 ps and pads
once. The RVT delay cells are freed for it in place of the LVT ones. Each
change alone gave 2,484 and 3,352 hold cells in trial runs, so only the
pair is kept.

=====================================  ============  ============
Class                                  Before        After
=====================================  ============  ============
Logic from synthesis                   34,649        34,634
Registers from synthesis               14,311        14,311
Port buffers                           2,494         2,494
Timing repair buffers and inverters    6,551         6,577
Timing repair logic                    452           468
Hold buffers, input ports              2,008         1,932
Hold buffers, SRAM pins                384           371
Hold buffers, register to register     699           62
Hold buffers, scan shift               164           65
Clock tree buffers                     934           934
Clock gates                            35            35
Scan lockup latches                    2             2
Spare gates                            111           111
Tie cells                              25            25
Taps and end caps                      5,737         5,737
Placed cells, sign-off's count         62,819        62,021
Hold buffer area                       275.9 um2     154.3 um2
=====================================  ============  ============

Before is the release build of ``runs/04_release_build.rst`` (flow of
``6738b26``); after is the clean clone of ``220f6f4``. The hold buffers at
the input ports stay, because the port budgets give a minimum input delay
of zero and the smallest delay cell already adds 13 ps there. The timing
repair buffers carry the placement's setup repair: without them the placed
block misses setup by 269 ps. Every other class is what its cause needs.
Sign-off's count of placed cells leaves out the macros, taps and fill.

=========================  ===================  ===================
Figure                     Release build        Clean clone
=========================  ===================  ===================
Setup slack, func SS       +88.9 ps             +97.9 ps
Hold slack, func FF        +9.6 ps              +9.3 ps
Setup slack, shift SS      +241.6 ps            +240.9 ps
Clock skew                 28.4 ps              41.4 ps
Port register skew         16.0 ps              25.5 ps
=========================  ===================  ===================

The clock skew rose within its 55.6 ps target. The cause is one leaf net
of the tree, routed over 140 um instead of 120 um, which puts 17 ps more
on one leaf buffer. The detour follows the new cells of the tree stage's
hold repair and is already in place after the first detailed route.

Worst paths
-----------

``runs/05_paths.rst`` is written by ``scripts/signoff_paths.py`` from the
release run's own reports. The worst setup paths at SS start at the DRAM
read port (``dr_ready`` to ``u_replay.dr_valid``, +97.9 ps), and the walk
loop's worst path from a metadata macro is +122.3 ps, of which the macro's
clock to output is 239.8 ps, the bank select 146.4 ps, the tag compare
191.6 ps, the coverage 103.9 ps and the next-address select 215.9 ps. The
worst hold is +9.3 ps at FF in both modes, between two flops of
``u_walk``, and the worst port register skew is 25.5 ps on ``clk`` at FF.

On the worst path the port buffer is the first thing to try. Timing-driven
placement moves the port buffers away from their pins (a median of 53 um,
up to 202 um), so ``dr_ready`` crosses the block before its buffer. Fixing
the input buffers at the east edge, and placing the replay engine's
ready logic next to them, would take that wire off the path.
