Poison ECO on the 1 GHz base
============================

The poison revision of the 1 GHz grade is made by the same scripted ECO as
at 900 MHz (``make eco GRADE=1ghz``), on the routed 1 GHz base. The
revision's synthesis is built like the grade's base, from the operator
choices that the base's synthesis wrote (``build/1ghz/synth/choices.txt``),
and 32 of the 34 operators take the base's form. The edit was tried on
the routed base before the base was frozen, and the base was kept as it
was, because the revision met every target on it.

Repair margin
-------------

The ECO sizes and buffers its new cells so that the paths through them
keep a setup slack. At 900 MHz that margin was 70 ps, the walk loop's
slack in the base less the 48 ps kept for the stop term. In the 1 GHz
base the loop's sign-off slack is +116.2 ps, so the grade's margin is
68 ps (``flow/grade_1ghz.tcl``).

Edits
-----

The plan (``scripts/eco_patch.py``) finds the same edit as at 900 MHz: six
new registers, ten cells of their cones and two gates inserted into the
base's logic, with one pin rewired, and it proves the 378 endpoints
behind the edits equal to the revision's netlist before the layout
changes::

    eco_patch: 6 registers, 10 cone cells and 2 inserted gates (18 cells), 1 pins rewired
    eco: cells added 18, moved 0, resized 0, removed 1, spares used 1, nets rerouted 57
    eco: scan chains of 1193 1193 1192 1192 1193 1192 1192 1192 1192 1192 1192 1192 flops

One spare gate beside the walk stands for a new cell, and a tie cell that
lost its loads goes. No base cell is moved or resized. The sign-off
command's frozen check counts 18 cells added, 0 moved, 0 resized, 1
removed and 77 nets rerouted, and finds the ports, pins, pin order,
outline, clock tree and the M8 and M9 wiring unchanged.

Result
------

=========================================  ===================  ===================
Figure                                     1 GHz base           1 GHz poison
=========================================  ===================  ===================
Setup slack, func SS                       +17.1 ps             +18.3 ps
Hold slack, func FF                        +9.6 ps              +1.4 ps
Walk loop from a macro's read data         +116.2 ps            +99.3 ps
Walk loop from the probe pointer           +126.3 ps            +98.5 ps
Worst path into a metadata address pin     +116.2 ps (macro)    +93.6 ps (append)
ECO instances, added and moved             ..                   18
=========================================  ===================  ===================

The figures are from the sign-off command's slack check on both levels
and from ``make loop-paths`` on those runs. The stop term takes 16.9 ps of
the macro path and 27.8 ps of the probe-pointer path, within the 48 ps
kept, and the worst path into the address pins is now the append's
``u_append.pending_slot[9]``, +93.6 ps. The flow's own reports of the ECO
stage (``eco_loop_after.rpt`` and ``eco_probe_after.rpt``) include the
macros' chip and write enables as ends as well and read +97.9 and +66.7 ps.

The stage tables of both start points are in ``runs/09_paths.rst``, against
those of the base in ``runs/08_paths.rst``. From the macro's read data to
the address pin the worst path takes 523.9 ps against the base's 507.0 ps,
and from the probe pointer's clock edge, clock to output included, 784.8
ps against 760.2 ps.

The worst hold of the revision is +1.4 ps, on the scan input of the new
register ``u_merge.result_poison``, which the ECO stitched into chain 11
behind ``u_csr.first_seq[0]``. It meets the check, but with less margin
than the 9.3 ps that the 900 MHz revision keeps. The ECO repairs setup on
its new cells only, and no hold repair of the new scan connections was
added, because a change to the ECO script would have to leave the 900 MHz
revision's database unchanged.

The project's own checks of the revision pass: the scan shift through all
12 chains, the four-state reset, the layout targets (SLVT 6.1%, clock skew
35.6 ps), the supply wiring against the base and its bad case, and the
equivalence of the routed netlist with the patched RTL (``EQUIVALENT``).
