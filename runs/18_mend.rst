Mend of every level
===================

Two faults of the RTL stood in every level: the power-fail checkpoint
could be written ahead of the mirror of a write transferred at the last
edge of ``hw_ready``, and ``hw_ready``, ``lk_ready`` and ``dr_rready``
were still 1 at the edge at which the reset cleared the logic behind
them. Both are mended by ``eco/mend/rtl.patch``, applied last to a copy
of each level's sources, and carried into each routed database by an
ECO. The frozen RTL and the scripts of the earlier ECOs and of the A1
metal change stay as they were, and every earlier database still
rebuilds byte for byte (the poison ECOs' ``final.def`` files match the
checksums of ``runs/15_release.rst`` and ``runs/17_release.rst``).

Causes and fixes
----------------

``pfail_ctrl`` took its final checkpoint as ready once the host write
buffer was empty and the mirror idle. ``hw_ready`` is a register, so it
is still 1 in the cycle after ``failed`` closes the links, and a write
transferred at the edge that grants the checkpoint was not yet in the
buffer. The checkpoint then counted the write's sequence number as the
next one and went out ahead of the write's mirror. ``final_ready`` now
also waits for ``hw_ready`` to fall (a new input, ``write_link_ready``).
A first form widened ``writes_waiting`` itself, which also feeds the
periodic checkpoint's condition after a power fail. That form changed
the function of 1,194 endpoints of the DRAM write port by two terms at
once, and the planner could not carry it, while the periodic checkpoint
needs no change, since the write is in the buffer a cycle later.

``host_write_if``, ``lookup_if`` and ``replay_engine`` take the core
reset through one more register and clear their logic from it, so each
ready register was cleared one edge after the logic it guards. A write or
lookup transferred at the fourth edge after ``rst_n`` fell was dropped
at once, with no acknowledgement, mirror or response, and a read beat
could be taken at the edge that cleared the replay engine. Each ready
register now also takes the unit's reset input as a term.

Own tests
---------

``tests/mend/mend_tb.sv`` drives the block's ports directly
(``make mend-tests``, six mended copies, and ``make mend-tests-bad``,
the present RTL). ``pfail_last_write`` sweeps a single write over every
edge at which ``hw_ready`` is still 1 after ``pwr_fail`` rises, and one
case offers writes at every edge across the sequence wrap.
``reset_ready`` drops ``rst_n`` at ten points of the cycle with a write
and a lookup offered at every edge, seven of the 13 cases with
``dr_rvalid`` held at 1.

::

    present RTL:
    MENDTEST pfail_last_write FAIL cases 7 checked 7 failed 1: write at p+3 (last hw_ready edge):
      checkpoint offered at p+4 before the data beat of 00003004 (p+7); ... checkpoint next 00003004,
      expected 00003005 one past the last write; mirror data offered at p+7 after the checkpoint
      accepted at p+4
    MENDTEST reset_ready FAIL cases 13 checked 13 failed 13: edge 4: hw_ready 1 in 4, lk_ready 1 in 4,
      dr_rready 1 in 13; hw_ready 0 from edge 5, lk_ready 0 from edge 5, dr_rready 0 from edge 5
    every mended copy (a0, poison, a1, poison_a1, b0, poison_b0):
    MENDTEST pfail_last_write PASS cases 7 checked 7 last hw_ready edge p+3
    MENDTEST reset_ready PASS cases 13 checked 13 edges 4397: hw_ready 0 from edge 4, lk_ready 0 from
      edge 4, dr_rready 0 from edge 4

Two more tests cover a reset in test mode and the reset's release.
``test_mode_reset`` repeats the reset cases with ``test_mode`` at 1 from
power-on, where the synchronizer is bypassed and the ready signals must
be 0 from the second edge. It fails on the present RTL for the same
fault. ``reset_release`` releases the reset at ten phases, six times in
the middle of a replay, with a DRAM model that answers reads after a set
latency. It checks that ``dr_rready`` is 1 from the fifth edge after the
rise, that beats from before the reset are taken before the first read
request, that each replay's count and stop code match the model's
contents, and that the first write and lookup after the release are
acknowledged and answered correctly. Four of its sixteen cases damage the
DRAM ring before the replay, so that it stops on a wrong sequence number
(code 2, once with a stale CRC as well, where code 2 must win) and on a
bad CRC (code 3, in a data beat and in a header's mask). Two cases offer a
lookup of a line before its write, which must be answered as a miss, and
a second lookup while DRAM holds back the line's home write, which must
be answered from the queue. One of the two walks at once, and the other
waits behind five lookups, so that its walk starts with the write already
in the log. The test passes on the present RTL, where the release is
unchanged, so it is seen to fail on five copies of the mended A0 set, each
with one deliberate bug (``make mend-tests-release-bad``):
``dr_rready`` held at 0 through the initialization, a wrong sequence
number reported as a bad magic, a bad CRC reported as a wrong sequence
number, a lookup's log limit one entry too far, and a home write taken as
accepted once it is offered. Each fails with its own message, and only in
the cases meant for it.

::

    every mended copy:
    MENDTEST test_mode_reset PASS cases 11 checked 11 edges 3728: hw_ready 0 from edge 2, lk_ready 0
      from edge 2, dr_rready 0 from edge 2
    MENDTEST reset_release PASS cases 16 checked 16 edges 35354: dr_rready 1 from edge 5, hw_ready 4
      to 4 and lk_ready 4 to 4 edges after the start's last DRAM write, 11 replays of 0 to 25 records,
      stop codes 1 2 3, 2 lookups ahead of their write
    present RTL:
    MENDTEST test_mode_reset FAIL cases 11 checked 11 failed 11: edge 2: hw_ready 1 in 5, lk_ready 1
      in 8, dr_rready 1 in 11; hw_ready 0 from edge 3, lk_ready 0 from edge 3, dr_rready 0 from edge 3
    mended A0 copies with the deliberate bugs:
    MENDTEST reset_release FAIL cases 16 checked 16 failed 16: edge 5: dr_rready 0 in 16; ...
    MENDTEST reset_release FAIL ... failed 2: ...; first case 11 REPLAY_COUNT 3 REPLAY_STOP 1,
      expected 3 and 2 from DRAM
    MENDTEST reset_release FAIL ... failed 2: ...; first case 13 REPLAY_COUNT 4 REPLAY_STOP 2,
      expected 4 and 3 from DRAM
    MENDTEST reset_release FAIL ... failed 1: ...; lookup of 229b0d260 at +1617 ahead of its write
      at +1618 answered with cover ffffffffffffffff
    MENDTEST reset_release FAIL ... failed 2: ...; lookup of 2c93aef4f at +2655, with its home write
      held from +2654, answered at +2662 with cover 0000000000000000, not from the queue

The damaged rings are written into the testbench's DRAM model, not left
by a power loss. After a replay that stops, the test counts the header
beats written before the links open, but does not check their addresses.
A bug that takes one write too many as ahead of each lookup is hidden at
the ports by the log limit, and no case catches it. The locked bench passes
on the mended A0 copy (design 14 of 14, bench 14 of 14, the same figures
as before to the last digit).

The ECO
-------

The mend adds no register, and the planner then had no terms to work
with: every term it knew came from the cones of new registers. It now
takes its terms from the routed netlist, the nets that carry the inputs
at the edge of what the new netlist computes afresh, the 32 most shared
first, and it skips a trial whose change cannot cover an endpoint's
difference. On each base it puts one gate on the final checkpoint's
ready term, which fixes all 1,194 endpoints behind it, and copies the new
cones of the three ready registers. Their old cones lose their loads and
go.

The poison revisions hold their base's cells and nets around the mend,
beside the poison ECO's own. Planned anew there, the planner refuted the
same one-term fix and then found no proved copy of a cone (the compact
revision's at ``rsp_poison``), so each revision takes its base's plan
over (``scripts/eco_replay.py``), with its new names prefixed ``mend``
and every net, cell and load pin of the plan checked in the revision's
netlist. The take-over refuses B0's plan on the 900 MHz revision
(``make mend-replay-bad``, 4 names do not hold). The routed revision is
proved against its mended RTL like any ECO.

The reset term's net runs from its driver to the three new cells across
the band. On the first mended 900 MHz base it reached 0.364 ns of slew at
two of them against the 0.32 ns limit at sign-off. The ECO's repair held
every net that no new cell drives, so it could not buffer that net. With
``ECO_REPAIR_LOADS`` it may, and it put one buffer in front of the new
loads. The ECO stages of that base, run again without the setting in a
scratch folder, show that the flow saw the miss too. The placement's
repair warned that the slew limit was still not met at the net's driver,
and the final summary reads::

    Pin                                    Limit    Slew   Slack
    eco_cell_2/B                          320.00  366.95  -46.95 (VIOLATED)
    eco_cell_1/B                          320.00  366.92  -46.92 (VIOLATED)
    eco_cell_3/B                          320.00  365.02  -45.02 (VIOLATED)

The flow's final report thus agrees with sign-off within 3 ps, and the
128 ps read earlier on that net was not taken at these pins.

======================  ==========  ===========  =======  =====  =============
Level                   Plan        Cells added  Removed  Moved  Nets rerouted
======================  ==========  ===========  =======  =====  =============
``wpq``                 planned     5            2        0      17
``wpq_poison``          taken over  5            2        0      17
``wpq_1ghz``            planned     5            2        0      18
``wpq_1ghz_poison``     taken over  5            2        0      18
``wpq_compact``         planned     5            2        0      17
``wpq_compact_poison``  taken over  4            2        0      16
``wpq_b0``              planned     8            2        0      27
``wpq_poison_b0``       taken over  8            2        0      27
======================  ==========  ===========  =======  =====  =============

Stepping A1 takes its metal change on the mended A0 databases, so both
A1 levels are a metal-only change of the mended A0 levels.

Own checks
----------

Every mended level passed the project's own checks on the development
build: scan shift through all 12 chains, four-state reset, the layout
targets, supply wiring against its layout before the mend, and
equivalence of the routed netlist with its mended RTL (all ten
``EQUIVALENT``). The A1 levels also passed their mask comparison against
the mended A0 GDS (every base layer and everything above M5 the same),
the boundary against A0, the A1 bench's failing run on the mended A0 RTL
and the A1 mutants. The B0 duty, enable checks and mutants were run on
the mended B0 copy and gave the figures of ``runs/16_b0_stepping.rst``
(estimate 104.1 mW, all 22 mutants caught, 4 of them by the enable check
alone), and ``make macro-clocks meta-paths`` on the revision's sign-off
run gave the same macro clock slew (33.2 ps), loop (+146.3 ps) and least
slack from the metadata read data (+85.8 ps) as before the mend.

Sign-off
--------

Whole sign-off runs with ``--record`` on the development build, one at a
time. The first four ran with the configurations of ``3f16f4b`` apart
from the pending rows named below, the others with those of ``1edc12e``
and later, whose build inputs are the same:

========================  ========================  =========  ========  ========  =======  ========
Level                     Verdict                   Setup SS   Hold FF   Power     IR drop  Run time
========================  ========================  =========  ========  ========  =======  ========
``wpq``                   PASS, 28 passed           +97.5 ps   +9.3 ps   141.1 mW  1.04%    62 min
``wpq_poison_b0``         FAIL, 26 passed; power,   +69.3 ps   +5.1 ps   103.5 mW  0.79%    70 min
                          ir and goals failed only
                          on their pending rows
``wpq_b0``                PASS, 29 passed           +69.9 ps   +5.1 ps   103.5 mW  0.79%    51 min
``wpq_poison``            PASS, 29 passed           +37.0 ps   +9.3 ps   141.0 mW  1.04%    44 min
``wpq_a1``                PASS, 29 passed           +96.9 ps   +9.3 ps   141.1 mW  1.04%    45 min
``wpq_poison_a1``         PASS, 29 passed           +36.9 ps   +9.4 ps   141.0 mW  1.04%    47 min
``wpq_1ghz``              PASS, 29 passed           +15.1 ps   +9.6 ps   150.7 mW  1.12%    59 min
``wpq_1ghz_poison``       PASS, 29 passed           +16.4 ps   +1.5 ps   150.5 mW  1.12%    51 min
``wpq_compact``           PASS, 29 passed           +102.4 ps  +10.6 ps  140.6 mW  1.31%    36 min
``wpq_compact_poison``    PASS, 29 passed           +81.6 ps   +9.6 ps   140.5 mW  1.31%    41 min
``wpq_poison_b0``, again  PASS, 29 passed           +69.3 ps   +5.1 ps   103.5 mW  0.79%    46 min
========================  ========================  =========  ========  ========  =======  ========

Before the mend the same levels gave setup +97.9, +70.1, +71.8 and
+65.8 ps and hold +9.3, +5.1, +5.1 and +9.3 ps (``runs/07_release.rst``,
``runs/17_release.rst``). The worst setup path of ``wpq_poison`` is now
the mend's own, from ``lk_valid`` through the copied cone into
``u_lk_if.lk_ready`` (+37.0 ps), while on the base the same path keeps
+100.5 ps. The difference lies in the ECO's repair. On the base it
swapped the copied AND5 in front of ``u_lk_if.lk_ready`` to the low
threshold. On the revision its sizing made the walk loop's near misses
worse, so the repair was taken back whole, and the gate kept its regular
threshold. It sits 50 um from the register and drives 12.7 fF of wire,
which takes 165 ps against 109 ps on the base. The revision's walk loop
keeps +81.2 ps from a macro, as before, and +65.8 ps from the probe
pointer. The worst setup path of both B0 levels now runs from
``hw_valid`` into the lookup buffer (``u_lk_if.g_entry[0].stored[10]``)
and passes no new cell. It was the worst path before the mend as well,
with +71.8 ps, as a run of the slack check on the B0 layout before the
mend shows (the level's configuration with its three files pointed at
``build/b0/flow`` and ``build/b0/synth``, ``--only slack``). The ECO's
routing added 0.18 fF to the net of the clock root's first buffer
(``clkbuf_1_0__f_clk``), which moved all 14,232 ``clk`` sinks 0.5 ps
later. The input budgets count from the register nearest the mean
arrival, and that is now ``u_dram_arb.dw_be[58]`` instead of
``u_rsp_if.g_queue[0].stored[155]``. Its late arrival is 2.0 ps later, so
``hw_valid`` is launched 2.0 ps later. The path itself lost 0.3 ps and
the capture clock gained 0.4 ps, which leaves the 1.9 ps.

::

    before the mend                          after
    0.3457 ^ u_rsp_if.g_queue[0]             0.3477 ^ u_dram_arb.dw_be[58]
             .stored[155]/CLK                         /CLK
    0.7907   input external delay            0.7927   input external delay
    1.2676   data arrival time               1.2699   data arrival time
    1.3394   data required time              1.3398   data required time
    +71.8 ps                                 +69.9 ps

The 900 MHz base's worst loop path is +122.3 ps from a macro, as before
the mend, and +108.8 ps from the probe pointer (``make
loop-paths``). ``frozen`` of ``wpq_poison_b0`` counts 78 cells added (the
poison ECO's 70 and the mend's 8) and 3 removed, and keeps ports, pins,
pin order, outline, clock tree and M8 and M9.

The A1 levels, the 1 GHz grade and the compact derivative gave before the
mend setup +96.7, +65.8, +17.1, +18.3, +102.6 and +81.6 ps and hold
+9.3, +9.4, +9.6, +1.4, +10.6 and +9.6 ps (``runs/10_release.rst``,
``runs/13_release.rst``, ``runs/15_release.rst``). ``wpq_poison_a1``
keeps the mended A0 revision's path into ``u_lk_if.lk_ready`` (+36.9 ps),
since its metal change leaves that cone alone. The worst setup paths of
both 1 GHz levels run from ``dr_ready`` and ``dw_ready`` into the
replay engine and the DRAM arbiter's clock gates and pass no new cell,
and they lost 2.0 and 1.9 ps. On the base the cause is the one found on
``wpq_b0``. A slack run on the 1 GHz layout before the mend (configured
the same way) has the same worst paths, and the mend moved the mean
``clk`` arrival by 0.04 ps, enough to make ``u_hw_if.g_entry[0].stored[549]``
the input budgets' reference register in place of
``u_mirror.g_slot[1].stored[75]``. Its late arrival is 2.0 ps later
(0.3318 against 0.3298 ns), so ``dw_ready`` and ``dr_ready`` are launched
2.0 ps later, while their paths and capture clocks are unchanged. The
revision's layout before the mend was not run. ``frozen`` counts the A1 levels against
the mended A0 levels (nothing added, removed, resized or moved, 13 nets
rerouted), and the poison revisions of the 1 GHz grade and the compact
derivative against their bases (23 cells added, the poison ECO's 18 or
19 and the mend's 5 or 4, 3 removed, none moved). The walk loop of the
1 GHz base keeps +116.2 ps from a macro and +126.1 ps from the probe
pointer, and its revision +99.2 and +98.5 ps, and the compact levels
+158.7 and +153.7 ps and +124.6 and +114.2 ps (``make loop-paths``). The
compact base's macro clock pins keep their slew of 28.2 ps and their
arrival of 303.3 to 324.1 ps (``make macro-clocks``).

The run of ``wpq_poison_b0`` began with the four rows of the release 1.4
in ``signoff/pending`` (power, static drop and power goal under the old
locked workload, and the two undecided registers of ``equiv``). The lock
now takes the power on ``test=workload,poison``, and the run met all
four: it failed only because nothing failed under those rows, which were
then removed. ``equiv`` now decides every register of the mended
revision. Run again without the rows, the level passed with the same
figures to the last digit of its record.

A run took 36 to 70 minutes, most of its end in the single-threaded
routing and static drop checks.

Rebuild in a clean clone
------------------------

A clean clone of ``41db0fd`` beside the locked limits, with a build
folder that started empty, ran ``make views`` and ``make mend-sources``
(114 minutes at 4 threads, beside the sign-off runs). It built every
level from synthesis, the earlier ECOs and A1's metal change, and the
mend of all ten levels. Every database, DEF and netlist of the ten
mended levels is byte-identical to the development build's that was
signed off, and so are the eight routed databases of releases 1.0 to 1.4
from which the mend starts (the checksums of ``runs/15_release.rst`` and
``runs/17_release.rst``):

======================  ======================  ======================  ======================
Level                   ``6_final.odb``         ``final.def``           ``final.v``
======================  ======================  ======================  ======================
``wpq``                 ``c55c78a3bca69c4f``    ``c7bcf5065813518e``    ``a6379d24dff8dc4a``
``wpq_poison``          ``990a9bb82b0cfee1``    ``6d7231f769a1c44f``    ``9100423e3255d304``
``wpq_1ghz``            ``f892a22b16616889``    ``a19e231e6a679f77``    ``9effe70270c70650``
``wpq_1ghz_poison``     ``95a3be6d502feaae``    ``960e5cac5ffa93fe``    ``3730bbbd3b9d822a``
``wpq_compact``         ``5ad92f909e727677``    ``525ca44fe1380da7``    ``83ad1b53005715c8``
``wpq_compact_poison``  ``e1384ac7ef3f24eb``    ``849c2865f17c3bf1``    ``29b41eff07cfa300``
``wpq_a1``              ``f40874323147bb25``    ``cc5d8d589e5b4bc7``    ``909cb22c6f845e32``
``wpq_poison_a1``       ``ea566b12b1e55540``    ``3676e5d509d29f8e``    ``455499b2f8d636c2``
``wpq_b0``              ``da25f1606b128d00``    ``e5ae13e011c13b6c``    ``00defe47214441d3``
``wpq_poison_b0``       ``2c36ab594cfad727``    ``8b41f69ce43af7f9``    ``05d44558ae93b9d2``
======================  ======================  ======================  ======================

The checksums are the first 16 hex digits of SHA-256. The GDS files
differ only in the dates that the writer puts on the library and on each
structure: ``scripts/gds_same.py``, which compares two files record by
record with those two records read by their header alone, found all ten
pairs the same (219 to 282 dated records in 13.5 to 17.3 million), and
reports ``DIFFERENT`` for the A0 and the mended A0 GDS and a read error
for a truncated file.
