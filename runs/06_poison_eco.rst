Poison revision by ECO
======================

The poison revision is one functional ECO on the routed base of
``runs/05_closure.rst``, made by ``make eco`` with the RTL patch of
``eco/poison/rtl.patch`` and the scripts of commit ``1c93c1f``. The
figures below are from that run in the development build (8 threads);
the release clone of ``runs/07_release.rst`` reran the stage on its own
base build and got the same cells, spares and nets.

Synthesis of the patched RTL
----------------------------

The patched RTL is synthesized with the base's script and options, and
built like the base: the base's synthesis writes the choices it made for
each operator, and the revision's synthesis follows them where the
operator is unchanged (``tools/eco.mk``). 32 of the 34 operators were
built as in the base, and the base's own netlist stayed the same byte for
byte. The revision's netlist has 49,809 cells.

A first ECO of commit ``23f98d6`` took the revision's netlist from a free
synthesis. There the CRC comparison of the replay engine's checkpoints,
which the patch does not touch, came out in another form than in the
routed base, and the sign-off command's equivalence check left
``u_replay.slot0_valid`` and ``slot1_valid`` undecided at its conflict
limit (the miter stayed undecided at 2,000,000 conflicts as well). Built
like the base, the same check proved every item of a layout against the
new netlist in 71 s.

The edit
--------

``scripts/eco_patch.py`` matches the nets of the new netlist to the routed
netlist by simulation and proves each match and each edit with ABC before
taking it (two matches that simulation accepted were refused by the
proof). The six new registers take their fan-in cones from the new
netlist, built on routed nets where these already carry the function.
Where the new function of a routed endpoint is its old one gated by a new
term, a gate is inserted on a routed net instead of copying the cone. The
search ranks the nets where such a gate could go first by how many logic
levels the term arrives after the net, then by how many endpoints it puts
right. Ranked by endpoints first, it took a net five levels ahead of the
term, which cost 95 ps on the path from ``u_walk.probe_ptr`` to the
metadata macros and missed setup by 33.5 ps.

Three gates were inserted: an AND with the inverted poison term on a
routed net that reaches 128 register inputs, and the new stop term (an
AND3 on the walk's match net, copied from the new netlist) ORed into the
walk's stop net ahead of the next probe's address (15 endpoints) and into
the D input of ``u_walk.merge_last`` (1 endpoint). ``rsp_poison``'s port
buffer takes the new cone.

``flow/eco.tcl`` places the new cells, using spares within 12 um, hangs
each new register on the clock leaf and scan-enable net of its nearest
neighbour of the same clock, inserts it into one of the shortest scan
chains, and removes the tie cell that drove ``rsp_poison``. It then holds
every base cell and every net that no new cell drives, and lets the
repairs size and buffer the new cells alone: paths through them are
repaired up to 70 ps of setup slack, the loop's sign-off slack in the base
less the 48 ps kept for the stop term. The repairs made 14 resizes of new
cells and added three buffers; one slew miss of 78 ps at the port buffer of
``rsp_poison``, driven by a new INVx1, went with them. Every other cell is
locked around detailed placement. ``flow/eco_route.tcl`` routes the
touched nets, and ``flow/eco_finish.tcl`` adds fill and writes the
database, DEF and netlist.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Cells added                     19 (6 scan flops, 10 gates, 3 buffers),
                                limit 300 with cells moved
Cells moved, resized            0, 0 of the base's cells
Cells removed                   1 (the tie cell of ``rsp_poison``)
Spares used                     3 of 108 (an inverter and two OR2 beside
                                the walk logic)
Nets rerouted                   60 in the database
Scan chains                     1,192 or 1,193 flops each
Router violations               0
Walk loop, worst macro to       +117.7 ps before, +75.9 ps after (flow
macro                           reports, extracted, SS)
Cost of the stop term           41.8 ps of the 48 ps kept for it: the
                                AND3 (35.8 ps) and the spare OR2
                                (43.2 ps) on the loop path
==============================  ==========================================

Before the repairs, the same edit left the loop at +40.5 ps: the term's
AND3 and the spare OR2 took 115 ps together.

Checks of this build
--------------------

The sign-off command on the development build (``--only
equiv,frozen,parasitics,slack,electrical,placement,routing``, -j 4)::

    PASS  frozen       8 of 8 items passed, 222 s
    PASS  placement    4 of 4 items passed, 297 s
    PASS  equiv        6 of 6 items passed, 302 s
    PASS  parasitics   3 of 3 items passed, 512 s
    PASS  electrical   13 of 13 items passed, 512 s
    PASS  slack        36 of 36 items passed, 514 s
    PASS  routing      6 of 6 items passed, 697 s

The rest of that run (clocks and the constraint checks) was stopped to
leave the machine to the release run, which ran every check.

The project's own checks on the same build (``make check-own-poison``)::

    scan_shift_tb: PASS, 15093 scan_out bits over 12 chains as expected
    four_state_tb: PASS, no unknown control output from 6 clk cycles after reset assertion
    PASS clock: clk skew 40.8 ps over flops and SRAM clock pins (flops 40.8, SRAMs 18.7)
    PASS supply: VDD has the same 65333 wires and vias
    PASS supply: VSS has the same 65535 wires and vias
    make check-supply-wiring-bad: FAIL supply: VDD on M5: 1 shapes gone, 1 new
    make equivalence-poison: Verdict: EQUIVALENT (exit 0)

At sign-off
-----------

``runs/06_paths.rst`` is written by ``scripts/signoff_paths.py`` from the
release clone's whole run of the revision (``runs/07_release.rst``). The
walk loop's worst path from a metadata macro is +81.2 ps at SS, against
+122.3 ps in the base (``runs/05_paths.rst``): the stop term costs 41.1 ps
of the 48 ps kept. Its tag compare stage now ends in the term's AND3
(229.8 ps, base 191.6 ps) and its coverage stage starts at the spare OR2
(106.6 ps, base 103.9 ps). The worst setup path of the revision,
+65.8 ps, runs from ``u_walk.probe_ptr[4]`` through the same two gates to
the address of a metadata macro; in the base the worst was +97.9 ps, from
``dr_ready``. The worst hold is +9.3 ps at FF, between two flops of
``u_walk``, as in the base; the new registers' paths are not among the
five worst.
