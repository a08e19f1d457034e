Closure of the 1 GHz grade
==========================

The 1 GHz grade is built from the frozen RTL (``MIRROR_DEPTH`` 2) and the
same scripts as the 900 MHz block, with the grade's core period
(``constraints/grade_1ghz.sdc``) and layout settings
(``flow/grade_1ghz.tcl``), into ``build/1ghz``. It closed by physical
design alone, on the first run with all the settings below, so the RTL
and the 900 MHz levels did not change. The figures are from the sign-off
command's runs named in each table, on the development build of commit
``fa90090`` and on the release clone of ``400d899``, whose build inputs
are the same and whose databases are byte-identical.

Starting point
--------------

The routed 900 MHz base was timed against the grade's constraints with
the sign-off command's slack check (a configuration of the grade pointed
at ``build/flow``, ``--only slack``). It misses setup by 13.1 ps at two
DRAM inputs and by 2.2 ps on the walk loop, and meets hold::

    figures: period_ns=1 setup_slack_ns=-0.013062 hold_slack_ns=0.009337
    SIGNOFF FAIL wpq_1ghz (not signed off): 0 passed; failed: slack

==========================================================  ==========
Worst setup paths at SS, 900 MHz layout at 1.000 ns         Slack (ps)
==========================================================  ==========
``dr_ready`` to ``u_replay.dr_valid``                       -13.1
``dr_rvalid`` to ``u_replay.fifo_count[1]``                 -11.9
``u_walk.probe_ptr[4]`` to ``u_bank3.u_meta.u_macro``       -2.2
(walk loop from the probe pointer)
Walk loop from a metadata macro's read data                 +11.3
==========================================================  ==========

The two DRAM inputs reach their registers through a port buffer that
placement had moved away from its pin, by a median of 40 um on the east
edge and 80 um on the west, up to 176 um (``scripts/port_buffers.tcl``).
The loop has no reserve left for the poison revision's stop term on
either start point.

Changes
-------

Synthesis at 1.000 ns. The constraints now take the core period from the
grade ahead of the common file. The port delays stay 445 and 555 ps, the
register crossing and the asynchronous inputs are bounded to 1.000 ns, and
only the shift budgets stretch with the tester's clock. Synthesis gives
51,253 cells (49,955 at 900 MHz), 0.5% more cell area, with 2.9% SLVT.

Port buffers at their pins. The first routed run held every port buffer
beside its pin. Global routing then failed with congestion
(``GRT-0116``): 1,448 nets had to cross 20 um of the south edge between
two data macros, where the 102 buffers of the register port stood. The
register port runs on ``reg_clk`` with 10 ns budgets, so it gains nothing
from the change, and only the host and DRAM buffers are held now. With
that, global routing has no overflow, and the buffers stand at a median of
2.0 um from their pins.

Loop reserve. The repairs after the clock tree and on the routed wires
take the metadata macros' clock pins with 48 ps more setup uncertainty
than the constraints give, so they size and buffer the loop until 48 ps
remain at sign-off. After the tree, on the same netlist and placement
recipe, the loop read +37.5 ps from a macro and +44.2 ps from the probe
pointer without the reserve, and +119.4 and +83.9 ps with it (placement
parasitics, the grade's constraints).

Threshold voltage. SLVT cells are free to the repairs, within the cap of
35% of the cells, and 6.1% of the routed cells are SLVT.

Pins. The grade's floorplan takes its pin shapes from
``flow/pin_plan.tcl``, which ``scripts/pin_plan.py`` writes from the
900 MHz floorplan, so the grade's pins cannot drift with its netlist.

Result
------

=========================================  ===================  ===================
Figure                                     900 MHz layout at    1 GHz base
                                           1.000 ns
=========================================  ===================  ===================
Setup slack, func SS                       -13.1 ps             +17.1 ps
Hold slack, func FF                        +9.3 ps              +9.6 ps
Walk loop from a macro's read data         +11.3 ps             +116.2 ps
Walk loop from the probe pointer           -2.2 ps              +126.3 ps
``dr_ready`` to ``u_replay.dr_valid``      -13.1 ps             +17.8 ps
East port buffers from their pins          median 40.4 um,      median 1.8 um,
                                           max 115.3 um         max 2.9 um
West port buffers from their pins          median 79.9 um,      median 2.0 um,
                                           max 176.0 um         max 3.2 um
Placed cells, RVT / LVT / SLVT             53,036 / 8,961 / 24  50,860 / 9,711 /
                                                                3,949
SLVT share                                 0.04%                6.1%
Clock skew over flops and SRAMs            41.4 ps              35.7 ps
=========================================  ===================  ===================

The stage tables of the loop, for both start points, are in
``runs/08_before_paths.rst`` (the 900 MHz layout at 1.000 ns) and
``runs/08_paths.rst`` (the 1 GHz base). From the macro's read data to
the address pin the worst path takes 658.0 ps before and 507.0 ps after,
and from the probe pointer's clock to output 839.9 and 687.3 ps. On the
probe-pointer path the select decode ahead of the bank select falls from
240.2 to 143.1 ps and the coverage stage from 102.3 to 42.0 ps. At 1 GHz
the worst macro path runs through the coverage logic rather than the tag
compare, so its two tables split the delay differently.

The worst setup path of the grade is ``dw_ready`` to the enable of
``u_dram_arb.u_output_gate`` (+17.1 ps), and the worst hold is +9.6 ps
between two scan flops of ``u_reg_if``. The slack of the walk loop is
taken from ``make loop-paths``, a timing session on the sign-off run's own
layout, parasitics and constraints, whose worst path into the address pins
equals the sign-off's to 0.001 ps. The clock skew and the threshold
voltage mix are from the project's target check (``make check-own``), and
the port buffers from ``scripts/port_buffers.tcl`` on the routed DEF.

Cells by the step that made them (``make cell-classes``):

=====================================  ============  ============
Class                                  900 MHz       1 GHz
=====================================  ============  ============
Logic from synthesis                   34,634        36,236
Registers from synthesis               14,311        14,311
Port buffers                           2,494         2,494
Timing repair buffers and inverters    6,577         8,104
Timing repair logic                    468           343
Hold buffers, input ports              1,932         1,459
Hold buffers, SRAM pins                371           310
Hold buffers, register to register     62            115
Hold buffers, scan shift               65            84
Clock tree buffers                     934           891
Clock gates                            35            35
Scan lockup latches                    2             2
Spare gates                            111           111
Tie cells                              25            25
Taps and end caps                      5,737         5,737
=====================================  ============  ============

The timing repair takes 1,527 more buffers and inverters at 1 GHz, most of
them on the loop and on the wires from the held port buffers to their
logic. The flow's constraints leave ``test_mode`` free, so the flow also
repairs a path from ``test_mode`` into the ``reg_clk`` domain that the
sign-off modes hold constant, with two SLVT inverters ahead of the port
buffer.

Drop-in
-------

``signoff/wpq_1ghz.toml`` compares the grade with the routed 900 MHz base
in a ``[frozen]`` table (ports, pins, pin order, outline, and the wires and
vias of M8 and M9)::

    PASS  frozen       6 of 6 items passed, 145 s

The 900 MHz levels
------------------

The grade's changes to the shared scripts are settings that the 900 MHz
build does not set, and the constraints give the same numbers at 1.111 ns.
The 900 MHz base and poison revision were rebuilt from these scripts and
compared with the build of release 1.0 (the clean clone of ``6a096ae``).
Every database, DEF and netlist is byte-identical, and the GDS files are
equal in content (``strmcmp``) and differ only in their date stamps.

==============================================  ======================
File                                            SHA-256, first 16
==============================================  ======================
``build/synth/wpq.v``                           ``e7741b1c706e65ff``
``build/flow/6_final.odb``                      ``b2402a756ae5e0c5``
``build/flow/final.def``                        ``75a57a373b9c24b1``
``build/flow/final.v``                          ``c1954f4674f36609``
``build/eco/poison/synth/wpq.v``                ``652ee214e1b7448c``
``build/eco/poison/flow/6_final.odb``           ``9f2aea01de608215``
``build/eco/poison/flow/final.def``             ``1c612594ad480afe``
``build/eco/poison/flow/final.v``               ``b5697456195488ec``
==============================================  ======================

Their sign-off of release 1.0 therefore stands. The one change to their
sign-off inputs is the walk loop's path group, which now starts at the
probe pointer too, and which changes no slack.
