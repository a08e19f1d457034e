Closure of the base revision
============================

The base revision was rebuilt from a clean clone of commit ``220f6f4``
(frozen RTL ``536a3b8``, ``MIRROR_DEPTH`` 2), placed beside the locked
limits, with an empty build folder, and the whole sign-off command was run
on it with ``--record``. That run wrote ``runs/signoff.csv``. The figures
below are from it unless a line says otherwise.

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
