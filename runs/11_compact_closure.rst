Compact derivative: floorplan and closure
=========================================

The compact derivative builds the 900 MHz block, RTL and constraints
unchanged, in a core of 220.32 by 264.60 um (die 222.48 by 266.76 um,
59,349 um2). Its settings are ``flow/compact.tcl`` (``GRADE=compact``,
build in ``build/compact``). The figures come from the development build
of commit ``5856096`` unless a table names another run. The release run
is in ``runs/13_release.rst``, and the poison revision's ECO in
``runs/12_compact_poison_eco.rst``.

Floorplan
---------

The floorplan script takes the frozen core and the derivative's settings
(``build/compact/flow/floorplan.log``)::

    floorplan: cells 9098 um2, macros 28792 um2, core 220.32 x 264.60 um, utilization 0.650
    floorplan: tier 214.18 um, setback 3.02 um, data channel 9.40 um, metadata channel 9.40 um
    floorplan: 1229 west pins on 1682 slots of 92.28 um
    floorplan: 1162 east pins on 1682 slots of 92.28 um

The five channels of each tier are 9.40 um wide, under the 14 um that a
row needs for its taps, so no channel holds rows and every standard cell
stands in the band. Every macro turns its clock and address pins to the
band (north tier R180 and MX, south tier MY and R0), the metadata macros
too. The pins take their edge and their order along it from the 900 MHz
floorplan (``flow/pin_order.tcl``) and are spread over every second M4 and
M6 track of the band. The south pins keep their shapes, moved by whole M5
tracks to the middle of the new edge.

Three places of the index pair were judged at placement and global route,
with everything else the same: hanging below the north tier at the back
to back edge after slot 0 (west of the metadata pairs), after slot 1
(between the two metadata pairs, as in the base) and after slot 2 (east
of them). All three met timing at placement with ideal clocks. The
global route is the flow's, with its layers and 0.25 adjustment
(``make route-usage``, ``scripts/route_usage.tcl``). The column figures
count the nets whose guides run across the column on a layer, against
the free tracks there (none under a macro on M1 to M4, none under a
supply strap).

==========================================  ============  ============  ============
Index pair after                            slot 0        slot 1        slot 2
==========================================  ============  ============  ============
Column at the pair's middle                 47.3 um       88.3 um       129.4 um
Band M4, nets / free tracks                 721 / 1,138   606 / 1,138   789 / 1,138
Band M6, nets / free tracks                 776 / 1,347   738 / 1,347   806 / 1,347
Tiers M6, nets / free tracks                74 / 2,348    722 / 2,348   127 / 2,348
Gcell edges over the adjusted capacity      641           507           1,346
Tracks over it, all with free tracks left   663           518           1,422
==========================================  ============  ============  ============

The pair after slot 1 has the fewest nets in the band at its own column
and the fewest gcell edges over capacity, and no edge is over the real
capacity in any of the three, so it was kept. Its column puts 1,344 nets
through the band's 2,485 free M4 and M6 tracks (72% of the 1,864 left by
the adjustment), and the router sends 722 more over the tiers on M6,
where 2,348 tracks are free. Elsewhere the tiers carry 20 to 50 nets at
the west, 300 to 400 beside the metadata pairs and 290 to 340 at the
east, where the band is busiest (x = 170.4 um: 1,279 M4 and 724 M6 nets
against 2,013 and 1,347 free tracks). The west and east ends of the band
carry 570 to 760 M4 nets, and the tiers none.

.. figure:: compact_congestion.png
   :width: 360

   East-west use of M4 and M6 over capacity in each 0.57 um gcell at the
   first global route (index pair after slot 1), drawn by
   ``scripts/congestion_picture.py`` from the guides (blue free, green
   half, yellow 80%, red full or over). Runs of one gcell, which are pin
   access, are left out.

The picture shows the band full in its middle third and around the
index pair, whose column has M6 alone. M6 over the metadata pairs and
over the second and fourth pairs of each tier carries the share of the
buses that the band does not hold, and the tiers at the west end are
almost unused. 2.4% of the gcells read above their capacity in this
measure, 0.7% over the macros. The router's own count is 507 gcell edges
over the adjusted capacity and none over the real one, so the layout
went on to the clock tree and detailed routing.

.. figure:: compact_floorplan.png
   :width: 360

   The compact base's floorplan, from ``build/compact/flow/final.def``.

First layout
------------

The first routed layout had no router DRC after its last pass and met
timing in the flow. The sign-off command's slack and electrical checks
(``--only``) gave::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst hold13625/Y 0.3264 ns (at most 0.32), hold13617/Y 0.3216 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    figures: period_ns=1.111 setup_slack_ns=0.10264 hold_slack_ns=0.010205

Both pins are ``HB1xp67`` delay cells of the last hold repair on
extracted wires, each on the write data of a data macro, whose pins stand
up to 84 um up a rowless channel. The hold repair sizes its cells for
delay and does not look at the slew of the wire they then drive.

Fix: after that hold repair the compact base runs ``repair_design`` with
10% of each slew limit in hand (``route_slew_margin``), which resized 33
cells. The released levels do not set it, and their databases are
unchanged. On the same placement and tree the slack and electrical checks
then pass, with setup +102.6 ps and hold +10.6 ps.

Result
------

The whole sign-off of ``wpq_compact`` with ``--record`` on this build::

    SIGNOFF PASS wpq_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks pass (``make check-own GRADE=compact``)::

    PASS slvt: 56 of 60335 cells are SLVT (0.1%), limit 35%
    PASS utilization: 64.99% at the floorplan (37889 um2 of cells and macros over a core of 58297 um2), target 65% within 1 point
    PASS reserved: 1159 of 3476 M7 tracks blocked over the die height at steps of 3, 0 signal shapes and 0 supply straps on them
    PASS clock: clk skew 29.0 ps over flops and SRAM clock pins (flops 29.0, SRAMs 19.5), insertion delay 240.6 to 269.6 ps, limit 55.6 ps (5% of the period)

The command reads the core from the rows, which in this floorplan cover
the band alone, so its ``core_area_um2`` is 20,225 um2. The outline is
held by the locked goals on the die, and the own checks take the core as
the die less the 1.08 um margin.

=========================================  ===================  ===================
Figure                                     900 MHz base         Compact base
=========================================  ===================  ===================
Die                                        246.24 x 295.38 um   222.48 x 266.76 um
Setup slack, func SS                       +97.9 ps             +102.6 ps
Hold slack, func FF                        +9.3 ps              +10.6 ps
Walk loop from a macro's read data         +122.3 ps            +158.7 ps
Walk loop from the probe pointer           +108.8 ps            +153.7 ps
Port register skew, clk                    25.5 ps              14.6 ps
Clock skew over flops and SRAMs            41.4 ps              29.0 ps
Placed cells, RVT / LVT / SLVT             53,036 / 8,961 / 24  49,881 / 10,398 /
                                                                56
LVT and SLVT shares                        14.4% and 0.04%      17.2% and 0.1%
Static IR drop, worst rail                 1.04% (7.3 mV)       1.31% (9.2 mV)
Power on the workload                      141.1 mW (est.)      140.6 mW (est.)
Wire length                                ..                   1,017,840 um
=========================================  ===================  ===================

The 900 MHz figures are those of its release run of 1.0 and of the
project's checks on its build, except the loop, which is timed by
``make loop-paths`` on a slack run of the same database
(``build/signoff-dev/wpq900``). The drop is higher because the narrower
die has 20 M9 straps of each net against 23, and its worst point lies at
an index macro in the middle of the band.

Walk loop
---------

The repairs keep the 48 ps reserve on the metadata macros' clock pins,
as in the 1 GHz grade. With the compare in the band just below the
metadata pair, the compact base keeps +158.7 ps from a macro's read data
and +153.7 ps from the probe pointer (``make loop-paths`` on the record
run, which agrees with sign-off to 0.000 ps). The stage tables of both
starts are in ``runs/11_paths.rst`` (compact base), ``runs/12_paths.rst``
(compact poison revision) and ``runs/11_900_paths.rst`` (900 MHz base).

Macro clock pins
----------------

``make macro-clocks`` times each macro clock pin on a sign-off run's
layout and parasitics at SS, and reads the limit from the macro's Liberty,
because the timer applies a Liberty default transition to outputs alone
and so checks no slew at a macro's clock pin.

.. list-table:: Macro clock pins at SS, limit 227 ps (``make macro-clocks``)
   :header-rows: 1

   * - Macro
     - 900 MHz slew (ps)
     - 900 MHz arrival (ps)
     - Compact slew (ps)
     - Compact arrival (ps)
   * - ``u_bank0.u_data0.u_macro``
     - 26.9
     - 315.6
     - 27.5
     - 314.4
   * - ``u_bank0.u_data1.u_macro``
     - 28.4
     - 315.9
     - 27.4
     - 308.4
   * - ``u_bank0.u_data2.u_macro``
     - 26.7
     - 326.7
     - 27.3
     - 318.6
   * - ``u_bank0.u_data3.u_macro``
     - 27.5
     - 320.0
     - 27.7
     - 303.3
   * - ``u_bank0.u_meta.u_macro``
     - 27.2
     - 319.3
     - 27.2
     - 311.8
   * - ``u_bank1.u_data0.u_macro``
     - 27.6
     - 315.4
     - 27.3
     - 312.6
   * - ``u_bank1.u_data1.u_macro``
     - 28.6
     - 333.2
     - 27.3
     - 308.8
   * - ``u_bank1.u_data2.u_macro``
     - 25.3
     - 322.9
     - 27.4
     - 319.1
   * - ``u_bank1.u_data3.u_macro``
     - 27.6
     - 320.6
     - 28.1
     - 322.8
   * - ``u_bank1.u_meta.u_macro``
     - 26.0
     - 317.7
     - 27.3
     - 311.4
   * - ``u_bank2.u_data0.u_macro``
     - 28.6
     - 327.9
     - 27.6
     - 319.8
   * - ``u_bank2.u_data1.u_macro``
     - 27.7
     - 332.6
     - 28.0
     - 320.8
   * - ``u_bank2.u_data2.u_macro``
     - 26.6
     - 320.6
     - 27.8
     - 311.4
   * - ``u_bank2.u_data3.u_macro``
     - 27.6
     - 330.9
     - 28.2
     - 324.0
   * - ``u_bank2.u_meta.u_macro``
     - 27.3
     - 313.4
     - 27.3
     - 316.5
   * - ``u_bank3.u_data0.u_macro``
     - 28.3
     - 327.3
     - 27.8
     - 319.5
   * - ``u_bank3.u_data1.u_macro``
     - 27.3
     - 332.8
     - 27.8
     - 320.9
   * - ``u_bank3.u_data2.u_macro``
     - 26.1
     - 326.4
     - 27.5
     - 311.1
   * - ``u_bank3.u_data3.u_macro``
     - 27.2
     - 330.7
     - 27.7
     - 324.1
   * - ``u_bank3.u_meta.u_macro``
     - 26.9
     - 314.1
     - 27.4
     - 317.1
   * - ``u_index.u_index0.u_macro``
     - 26.6
     - 313.0
     - 25.3
     - 309.6
   * - ``u_index.u_index1.u_macro``
     - 26.4
     - 311.5
     - 25.9
     - 315.0

Every macro clock pin faces the band's rows, so the worst slew is 28.2 ps
against the 227 ps limit (28.6 ps in the 900 MHz base). The macro clocks
arrive at 303.3 to 324.1 ps, within the registers' 299.1 to 330.3 ps,
against 311.5 to 333.2 ps for the macros and 299.6 to 344.7 ps for the
registers in the 900 MHz base. The four metadata clocks arrive within
5.7 ps of each other (311.4 to 317.1 ps). The plan's hazard of 260 ps of
slew and 55 to 100 ps of lateness on far-end metadata clock pins does not
arise.

Cells by class
--------------

Cells by the step that made them (``make cell-classes``):

=====================================  ============  ============
Class                                  900 MHz       Compact
=====================================  ============  ============
Logic from synthesis                   34,634        35,108
Registers from synthesis               14,311        14,311
Port buffers                           2,494         2,494
Timing repair buffers and inverters    6,577         5,814
Timing repair logic                    468           185
Hold buffers, input ports              1,932         972
Hold buffers, SRAM pins                371           143
Hold buffers, register to register     62            208
Hold buffers, scan shift               65            35
Clock tree buffers                     934           892
Clock gates                            35            35
Scan lockup latches                    2             2
Spare gates                            111           111
Tie cells                              25            25
Taps and end caps                      5,737         2,314
=====================================  ============  ============

The shorter wires take fewer repair buffers and fewer hold buffers on the
inputs, whose port buffers stand at their pins. The taps fall with the
rows, which the channels no longer hold.

Power by group (``scripts/power_groups.py`` on the record run, est.):

=====================================  ============  ============
Group                                  900 MHz       Compact
=====================================  ============  ============
SRAM macros, their Liberty             58.2 mW       58.2 mW
Registers and latches                  8.0 mW        8.1 mW
Clock tree and clock gates             3.9 mW        3.8 mW
Buffers and inverters                  5.4 mW        4.8 mW
Other logic                            3.2 mW        3.2 mW
Macro power of the limits              62.4 mW       62.4 mW
Power figure of the run                141.1 mW      140.6 mW
=====================================  ============  ============

The released levels
-------------------

The shared scripts changed in the ECO planner, the ECO's hold step and
report, the routing script's slew margin and the own checks. Each new
setting is read only where the derivative sets it. The four released
levels were rebuilt with these scripts and compared with the build of
release 1.1 (the clean clone of ``400d899``, 1 GHz levels and the 900 MHz
base) and with the checksums of release 1.0 (900 MHz poison revision).

==============================================  ======================
File                                            SHA-256, first 16
==============================================  ======================
``build/flow/6_final.odb``                      ``b2402a756ae5e0c5``
``build/flow/final.def``                        ``75a57a373b9c24b1``
``build/flow/final.v``                          ``c1954f4674f36609``
``build/eco/poison/flow/6_final.odb``           ``9f2aea01de608215``
``build/eco/poison/flow/final.def``             ``1c612594ad480afe``
``build/eco/poison/flow/final.v``               ``b5697456195488ec``
``build/1ghz/flow/6_final.odb``                 ``110a9f1f194acffd``
``build/1ghz/flow/final.def``                   ``870679a070273314``
``build/1ghz/flow/final.v``                     ``e271a50d04b1963c``
``build/1ghz/eco/poison/flow/6_final.odb``      ``774aa536f288d508``
``build/1ghz/eco/poison/flow/final.def``        ``7f3bc292bbca6109``
``build/1ghz/eco/poison/flow/final.v``          ``913c7edee1fa5132``
==============================================  ======================

Every one is byte-identical, so the released levels keep their sign-off
and were not run again.
