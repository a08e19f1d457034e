Runs
====

Each row is a run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, hold at the
fast corner. Placement figures use ideal clocks; later ones are
propagated and, from routing on, extracted. Overflow counts global-route
edges above the real track capacity.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Area (um2)
   * - 1
     - First synthesis, depth 4
     - netlist
     - +63
     - 0
     - -15
     - not run
     - not run
     - 36,530
   * - 2
     - First layout, depth 4
     - routed
     - met
     - 0
     - +11.6
     - 0
     - 0
     - 39,778
   * - 3
     - Reworked flow, depth 4
     - routed
     - -26.8 at placement, met routed
     - -30.1 at placement, 0 routed
     - +12
     - 0
     - 0
     - not recorded
   * - 4
     - Depth 2 with the drain and power-fail fixes, release build, whole
       sign-off (27 checks pass, record open)
     - routed
     - +33 at placement, +88.9 at sign-off
     - 0
     - +9.6 at sign-off
     - 0
     - 0
     - 39,301
   * - 5
     - Reworked hold repair, clean clone of ``220f6f4``, whole sign-off
       with ``--record`` and a release run
     - routed
     - +97.9 at sign-off
     - 0
     - +9.3 at sign-off
     - 0
     - 0
     - 39,012
   * - 6
     - Poison revision by ECO on run 5 (20 cells added, none moved);
       sign-off's equivalence left two registers undecided
     - routed
     - +97.3 at sign-off
     - 0
     - +7.6 at sign-off
     - 0
     - 0
     - 39,014
   * - 7
     - Poison revision built like the base, ECO with sizing of its new
       cells (19 added, none moved); release clone of ``6a096ae``, whole
       sign-off of both revisions and release runs
     - routed
     - +65.8 at sign-off (base +97.9)
     - 0
     - +9.3 at sign-off
     - 0
     - 0
     - 39,015
   * - 8
     - The routed 900 MHz base timed against the 1 GHz grade's
       constraints, sign-off slack check alone
     - routed
     - -13.1 at sign-off
     - -35.4 (func SS endpoints)
     - +9.3 at sign-off
     - 0
     - 0
     - 39,179
   * - 9
     - 1 GHz grade, first layout, every port buffer held at its pin
     - global route
     - not reached
     - not reached
     - not reached
     - failed (GRT-0116)
     - not run
     - not recorded
   * - 10
     - 1 GHz grade base: host and DRAM port buffers at their pins, loop
       reserve of 48 ps in the repairs, SLVT free
     - routed
     - +17.1 at sign-off
     - 0
     - +9.6 at sign-off
     - 0
     - 0
     - 39,531
   * - 11
     - 1 GHz poison revision by ECO on run 10 (18 cells added, none
       moved)
     - routed
     - +18.3 at sign-off
     - 0
     - +1.4 at sign-off
     - 0
     - 0
     - 39,534
   * - 12
     - Release 1.1: clean clone of ``400d899``, whole sign-off of both
       levels of the 1 GHz grade with ``--record``, then release runs
     - routed
     - +17.1 and +18.3 at sign-off
     - 0
     - +9.6 and +1.4 at sign-off
     - 0
     - 0
     - 39,531 and 39,534
   * - 13
     - Compact derivative, first placement and global route, index pair
       after slot 0, 1 or 2 of the north tier (slot 1 kept)
     - global route
     - met at placement (all three)
     - 0
     - ..
     - 0 (663, 518 and 1,422 tracks over the adjusted capacity)
     - ..
     - 38,696
   * - 14
     - Compact base, first routed layout
     - routed
     - +102.6 at sign-off
     - 0
     - +10.2 at sign-off, 2 slew misses of delay cells
     - 0
     - 0
     - 39,021
   * - 15
     - Compact base, 10% slew margin after the last hold repair
     - routed
     - +102.6 at sign-off
     - 0
     - +10.6 at sign-off
     - 0
     - 0
     - 39,021
   * - 16
     - Compact poison revision by ECO on run 15, hold target of 15 ps on
       the new registers' paths (19 cells added, none moved)
     - routed
     - +81.6 at sign-off
     - 0
     - +9.6 at sign-off
     - 0
     - 0
     - 39,025
   * - 17
     - Release 1.2: clean clone of ``ad2bd13``, whole sign-off of both
       compact levels with ``--release``, the revision again at
       ``ca394c2`` after its design file was mended
     - routed
     - +102.6 and +81.6 at sign-off
     - 0
     - +10.6 and +9.6 at sign-off
     - 0
     - 0
     - 39,021 and 39,025
   * - 18
     - Stepping A1 of the 900 MHz base, first edit with the ``ID`` term at
       the register input: metal-only stage on the routed base, whole
       sign-off of ``wpq_a1`` (29 checks pass, no record yet); M6 and V5
       changed as well, so the edit was replaced
     - routed
     - +96.7 at sign-off
     - 0
     - +9.3 at sign-off
     - 0 (13 changed nets)
     - 0
     - 39,012
   * - 19
     - Stepping A1 of both 900 MHz revisions, the edit of ``56ba041``
       (eight masks), whole sign-off of both levels with ``--record``
     - routed
     - +96.7 and +65.8 at sign-off
     - 0
     - +9.3 and +9.4 at sign-off
     - 0 (13 changed nets)
     - 0
     - 39,012 and 39,015
   * - 20
     - Release 1.3: clean clone of ``a209498``, whole sign-off of both
       A1 levels with ``--release``, own checks again at ``42b2bfc``
     - routed
     - +96.7 and +65.8 at sign-off
     - 0
     - +9.3 and +9.4 at sign-off
     - 0 (13 changed nets)
     - 0
     - 39,012 and 39,015
   * - 21
     - Stepping B0 base, first layout of the gated RTL (``7812c6d``):
       partial sign-off runs, then a whole one with ``--record`` (28
       checks pass, ``rtl`` out of memory beside other runs and passed
       alone)
     - routed
     - met at the flow, +71.8 at sign-off
     - 0
     - +5.1 at sign-off
     - not counted (1,246 edges over their adjusted capacity, A0 966)
     - 0
     - 39,378
   * - 22
     - Stepping B0 poison ECO on the routed B0 base: a -11.7 ps hold miss
       at FF on a new register's scan input, then the ECO's hold margin
       of 15 ps (70 cells added, none moved); whole sign-off with
       ``--record``
     - routed
     - +70.1 at sign-off
     - 0
     - +5.1 at sign-off
     - not counted
     - 0
     - 39,386
   * - 23
     - Release 1.4: clean clone of ``5de1cbd``, whole sign-off of both B0
       levels with ``--release`` (base passes, revision fails on its four
       open items) and the own checks of both
     - routed
     - +71.8 and +70.1 at sign-off
     - 0
     - +5.1 and +5.1 at sign-off
     - not counted
     - 0
     - 39,378 and 39,386

   * - 24
     - Mend of every level by ECO (``eco/mend/rtl.patch``): planned on
       each base with terms from the routed netlist, taken over on each
       poison revision, the reset term's net buffered by the repair; A1's
       metal change again on the mended A0 databases; whole sign-off runs
       with ``--record`` of all ten levels (``runs/18_mend.rst``); a clean
       clone rebuilt every database byte for byte
     - routed
     - +97.5, +37.0, +15.1, +16.4, +102.4, +81.6, +96.9, +36.9, +69.9 and
       +69.3 at sign-off (``wpq``, ``wpq_poison``, both 1 GHz, both
       compact, both A1 and both B0 levels)
     - 0
     - +9.3, +9.3, +9.6, +1.5, +10.6, +9.6, +9.3, +9.4, +5.1 and +5.1 at
       sign-off
     - not counted
     - 0
     - 39,022 to 39,535

   * - 25
     - Release 1.5: clean clones beside the locked limits, build folder
       filled from empty at ``41db0fd``, whole sign-off with ``--release``
       of all ten levels, seven at ``33e683d`` and ``wpq_compact_poison``
       and both 1 GHz levels at ``2a04101``, and their own checks
       (``runs/19_release.rst``); all pass with the figures of run 24
     - routed
     - as run 24
     - 0
     - as run 24
     - not counted
     - 0
     - as run 24

   * - 26
     - ``make signoff-900mhz`` from a clean checkout with an empty build
       folder at ``14f4592``, the sign-off targets now writing the mended
       copies of the sources; A1's design and bench through
       ``signoff-a1-base`` and ``signoff-a1-poison`` (``runs/20_clean_signoff.rst``)
     - routed
     - +97.5 and +37.0 at sign-off (``wpq``, ``wpq_poison``)
     - 0
     - +9.3 and +9.3
     - not counted
     - 0
     - as run 24

   * - 27
     - ``make signoff-compact`` and the first level of ``make signoff-b0``
       at ``a9e9649``, over the build folder of run 26 with empty folders
       for the 1 GHz, compact and B0 levels (``runs/20_clean_signoff.rst``);
       the run was stopped in the sign-off of ``wpq_poison_b0``
     - routed
     - +102.4, +81.6 and +69.9 at sign-off (``wpq_compact``,
       ``wpq_compact_poison``, ``wpq_b0``)
     - 0
     - +10.6, +9.6 and +5.1
     - not counted
     - 0
     - as run 24

Area is standard cells and macros. Run 1's slack is from a static timing
run of the netlist with ideal clocks and no wires; its hold figure is at
ports with zero input delay, before any hold repair.

Runs 8 to 20 take their area from the flow's final report (standard cells
and macros), and their overflow counts global-route edges above the real
track capacity. Runs 18 to 20 change no cell, so their area is that of
the A0 level, and their global route covers the changed nets alone.

Records: `First synthesis`_, `First layout`_, `Reworked flow`_,
`Release build`_, `Closure`_, `Poison ECO`_, `Release`_, `1 GHz closure`_,
`1 GHz poison ECO`_, `Release 1.1`_, `Compact closure`_, `Compact poison ECO`_,
`Release 1.2`_, `A1 stepping`_, `Release 1.3`_, `B0 stepping`_, `Release 1.4`_,
`Mend`_, `Release 1.5`_ and `Clean sign-off`_ (each in a file of its own in this folder).

.. _First synthesis: 01_first_synthesis.rst
.. _First layout: 02_first_layout.rst
.. _Reworked flow: 03_reworked_flow.rst
.. _Release build: 04_release_build.rst
.. _Closure: 05_closure.rst
.. _Poison ECO: 06_poison_eco.rst
.. _Release: 07_release.rst
.. _1 GHz closure: 08_1ghz_closure.rst
.. _1 GHz poison ECO: 09_1ghz_poison_eco.rst
.. _Release 1.1: 10_release.rst
.. _Compact closure: 11_compact_closure.rst
.. _Compact poison ECO: 12_compact_poison_eco.rst
.. _Release 1.2: 13_release.rst
.. _A1 stepping: 14_a1_stepping.rst
.. _Release 1.3: 15_release.rst
.. _B0 stepping: 16_b0_stepping.rst
.. _Release 1.4: 17_release.rst
.. _Mend: 18_mend.rst
.. _Release 1.5: 19_release.rst
.. _Clean sign-off: 20_clean_signoff.rst
