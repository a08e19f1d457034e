Poison revision by ECO
======================

The poison revision was made as one functional ECO on the routed base of
``runs/05_closure.rst``, by ``make eco`` with the scripts of commit
``23f98d6`` and the RTL patch of ``eco/poison/rtl.patch``. The figures
below are from that run in the development build (4 threads); the release
clone reran the same stage.

The patched RTL was synthesized with the base's script and options.
``scripts/eco_patch.py`` matched the nets of that netlist to the routed
netlist by simulation and proved each match and each edit with ABC before
taking it (two matches that simulation accepted were refused by the
proof). The six new registers took their fan-in cones from the new
netlist, built on routed nets where these already carried the function.
The new stop term went in as ``full | poison`` at the coverage input of
the walk's stop gate, so the tag-match side of the loop is untouched. A
first attempt that placed the term after the match cost about 110 ps on
the loop. The gated take is four AND gates, one ahead of the take buffer
and three at take gates that hang on the match net directly.

``flow/eco.tcl`` places the new cells, using spares within 12 um, hangs
each new register on the clock leaf and scan-enable net of its nearest
neighbour of the same clock, inserts it into one of the shortest scan
chains, and removes the tie cell that drove ``rsp_poison``. Every other
cell is locked around detailed placement. ``flow/eco_route.tcl`` routes
the touched nets, and ``flow/eco_finish.tcl`` adds fill and writes the
database, DEF and netlist.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Cells added                     20 (6 scan flops, 14 gates), limit 300
                                with cells moved
Cells moved, resized            0, 0
Cells removed                   1 (the tie cell of ``rsp_poison``)
Spares used                     3 of 108 (an inverter and two AND2 beside
                                the walk logic)
Nets rerouted                   60 in the database, 68 by sign-off
Scan chains                     1,192 or 1,193 flops each
Router violations               0
Walk loop, worst macro to       +117.7 ps before, +117.6 ps after (flow
macro                           reports, extracted, SS, no derate)
Loop through the new term       +124.6 ps, the OR2 adds 27.7 ps of the
                                48 ps kept for it
==============================  ==========================================

Sign-off slack of the revision (``--only frozen,slack,equiv,structure``):

=======  ======  ==========  =========
Mode     Corner  Setup (ps)  Hold (ps)
=======  ======  ==========  =========
func     SS      +97.3       +20.2
func     TT      +235.8      +15.9
func     FF      +297.8      +7.6
shift    SS      +240.8      +20.2
shift    TT      +525.8      +15.9
shift    FF      +685.3      +7.6
=======  ======  ==========  =========

The worst hold, +7.6 ps at FF, is the new path from ``u_walk.merge_poison``
to ``u_merge.result_poison``, against +9.3 ps in the base. It meets, so no
repair was added.

Verdict lines of that run and of the project's own checks::

    PASS  structure    7 of 7 items passed, 42 s
    PASS  frozen       8 of 8 items passed, 190 s
    ERROR equiv        5 of 6 items passed, 315 s
    PASS  slack        36 of 36 items passed, 478 s
    make equivalence-poison: Verdict: EQUIVALENT (exit 0)
    make check-scan-poison: scan_shift_tb: PASS, 15093 scan_out bits over 12 chains as expected
    make check-supply-wiring: PASS supply: VDD has the same 65333 wires and vias
    make check-supply-wiring-bad: FAIL supply: VDD on M5: 1 shapes gone, 1 new

The sign-off command's equivalence check leaves two registers of
``u_replay`` (``slot0_valid`` and ``slot1_valid``) undecided at its
conflict limit. The ECO does not touch them; the revision's synthesis
restructured their logic. The equivalence tool proves the whole routed
netlist equal to the patched RTL, and ABC proves both registers equal to
the revision's synthesized netlist. The item stands in
``signoff/pending`` with a reason that starts with ``tool:``.
