Poison ECO on the compact base
==============================

The poison revision of the compact derivative is made by the same scripted
ECO as at 900 MHz and 1 GHz (``make eco GRADE=compact``), on the routed
compact base. The revision's synthesis is built like the base's, from the
operator choices that the base's synthesis wrote, and 32 of the 34
operators take the base's form. The edit was tried on the routed compact
base before the base was frozen, and the base was kept as it was, since
the revision met every target on it once the planner below was mended.

Repair margin
-------------

The ECO sizes and buffers its new cells so that the paths through them
keep a setup slack, the walk loop's slack in the base less the 48 ps kept
for the stop term. In the compact base the loop keeps +158.7 ps from a
macro's read data and +153.7 ps from the probe pointer, so the margin is
105 ps, taken from the lower start (``flow/compact.tcl``).

Edit plan
---------

On the compact base the first plan failed its own proof::

    eco_patch: and_not eco_net_13 on _020516_ (AND2x2_ASAP7_75t_L, 14 loads) fixes 128 endpoints, 0 levels later
    eco_patch: and_not eco_net_14 on _019716_ (INVx5_ASAP7_75t_L, 4 loads) fixes 15 endpoints, 0 levels later
    eco_patch: or eco_net_14 on _052131_ (AO21x1_ASAP7_75t_R, 1 loads) fixes 1 endpoints, 0 levels later
    eco_patch: ('port', 'rsp_poison') takes the new cone
    eco_patch: the edited netlist differs from the new one at ('_019191_', 'net12182')

The planner tries an edit on random patterns and proves it only on the
endpoints whose pattern values it changed. The second edit above, on the
inverter that drives four loads of the walk's stop logic here, also
changed endpoints that the patterns did not excite (the write enable and
addresses of the metadata macros, the drain's read registers), and the
final proof of all 378 endpoints behind the edits caught it. Letting
each refuted endpoint take the revision's cone instead did not converge
(33 endpoints in 32 rounds).

Fix: a candidate edit is now proved on every endpoint behind it whose
patterns agree with the revision, not only on those that it changed, so
a wrong edit is refused at once and the next candidate tried. An endpoint
that still takes the revision's cone late has the routed nets that its
copy reuses proved first. On the compact base the planner then refused
the inverter and found the OR on its driver, an ``AO31x2`` of two loads::

    eco_patch: and_not eco_net_14 on _019716_ only looked right, at ('macro', 'u_bank0.u_meta.u_macro', 'addr_in[0]'), and is not used
    eco_patch: or eco_net_14 on _019715_ (AO31x2_ASAP7_75t_L, 2 loads) fixes 15 endpoints, 0 levels later
    eco_patch: 378 endpoints behind the edits proved equal to the new netlist's, in 42 runs of the combinational check
    eco_patch: 6 registers, 10 cone cells and 3 inserted gates (19 cells), 1 pins rewired

On the 900 MHz and 1 GHz bases the mended planner finds the same plans as
before, and their revisions' databases are unchanged
(``runs/11_compact_closure.rst``).

Hold target
-----------

The ECO repairs setup on its new cells and, at 1 GHz, left a new
register's scan input at +1.4 ps of hold. For the derivative the ECO also
holds the paths into and out of its new registers to a hold target: each
register input on such a path, on a new register or on a base register
that a new cell drives (the next flop of a scan chain), gets delay cells
of its own in front if it misses the target on placement estimates. The
target is set in ``flow/compact.tcl``.

======================================  ===========  ================  ===========
Target on placement estimates           Delay cells  Out of a new      Sign-off
                                                     register, flow    hold
======================================  ===========  ================  ===========
5 ps, inputs of new registers only      1            ..                +3.6 ps
5 ps, paths into and out of them        1            +5.9 ps           ..
10 ps, the same                         2            +5.7 ps           ..
15 ps, the same                         3            +20.8 ps          +18.0 ps
======================================  ===========  ================  ===========

The flow's figure is the worst hold from a new register on its extracted
wires (``eco_new_cells_hold_from.rpt``). In its first form the step looked
only at the new registers' own inputs, and it also passed over those whose
names hold brackets, because the timer read the names as patterns; it now
escapes them and stops on a pin that it cannot find. The sign-off run of
that first revision met hold by +3.6 ps on the scan path from the new
``u_rsp_if.g_queue[0].stored[576]`` to the next flop of its chain,
``u_hw_if.g_entry[1].stored[581]``. The placement estimate read that path
at +15.6 ps, because it took the capture flop's clock as 182.5 ps against
192.2 ps on the extracted tree, so a target on estimates must hold about
10 ps for the tree. The 15 ps target (the base's 5 ps hold margin and
10 ps for the tree) pads three inputs, and the paths into the new
registers keep +23.6 ps in the flow.

Result
------

The whole sign-off of ``wpq_compact_poison`` with ``--record`` on the
development build of commit ``e9a4ac9``::

    PASS  frozen       8 of 8 items passed, 166 s
            note: clock_tree: frozen.except allows 6 changes
    SIGNOFF PASS wpq_compact_poison: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check counts 19 cells added, 0 moved, 0 resized, 1 removed
(a tie cell that lost its loads) and 85 nets rerouted, and finds the
ports, pins, pin order, outline, clock tree and the M8 and M9 wiring of
the compact base unchanged. Three spare gates beside the response logic
stand for new cells.

=========================================  ===================  ===================
Figure                                     Compact base         Compact poison
=========================================  ===================  ===================
Setup slack, func SS                       +102.6 ps            +81.6 ps
Hold slack, func FF                        +10.6 ps             +9.6 ps
Hold on paths of the new registers         ..                   +18.0 ps
Walk loop from a macro's read data         +158.7 ps            +124.6 ps
Walk loop from the probe pointer           +153.7 ps            +114.2 ps
Worst path into a metadata address pin     +148.4 ps (append)   +108.9 ps (append)
ECO instances, added and moved             ..                   19
Static IR drop, worst rail                 1.31%                1.31%
Power on the workload                      140.6 mW (est.)      140.5 mW (est.)
=========================================  ===================  ===================

The stop term takes 34.1 ps of the macro path and 39.5 ps of the
probe-pointer path, within the 48 ps kept (41 to 43 ps at 900 MHz). The
hold figures of the new registers' paths are the sign-off run's own, from
``timing/func/FF/sta.tsv``: the worst is the scan path out of
``u_rsp_if.g_queue[0].stored[576]``, +18.0 ps, and the worst into a new
register +23.8 ps, at the scan input of ``u_merge.result_poison``. The
revision's worst hold, +9.6 ps, is between two base registers of
``u_rsp_if``. The stage tables of both start points are in
``runs/12_paths.rst``, against the base's in ``runs/11_paths.rst``.

The project's own checks of the revision pass: the scan shift through all
12 chains, the four-state reset, the layout targets (SLVT 0.1%, clock skew
29.1 ps), the supply wiring against the base and its bad case, and the
equivalence of the routed netlist with the patched RTL (``EQUIVALENT``).

