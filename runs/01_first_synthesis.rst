First synthesis
===============

The first synthesis of the complete RTL, at a mirror depth of 4, with the
three threshold flavours at SS and every register kept.

=====================================  =========================
Figure                                 Value
=====================================  =========================
Cells, with the 22 macros              51,815
Registers                              14,963
Clock gates from the RTL               39
LVT, RVT, SLVT share of cells          33.4%, 63.5%, 3.1%
Worst setup slack, ideal clocks        +63 ps
Walk loop, macro to macro              +164 ps (arrival 867 ps)
Equivalence with the RTL               proved, 12 s
=====================================  =========================

Depth 2 gave 48,188 cells and depth 6 52,139 in the same runs, so the
depth moves the count by about 1,500 cells a step.

The crossing check failed on the core reset. Synthesis had mapped the
test bypass of the reset synchronizer (``test_mode ? rst_n : stage2``)
into one complex gate with a consensus term, through which ``rst_n``
reached the unit reset flops even with ``test_mode`` held at 0::

    crossings reset/rst_n: stage 1 of 2 (u_append.reset) must feed one
    flip-flop ... and feeds u_append.data_done

No setting of the synthesis changed the mapping, so the bypass is now built
from two kit cells (an inverter and an AND-OR) inside the ``reset_sync``
wrapper, and the crossing check passes 9 of 9 on the next netlist.
