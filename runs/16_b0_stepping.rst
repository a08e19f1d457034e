Stepping B0
===========

Stepping B0 is an all-layer stepping of both 900 MHz revisions that gates
the clock of each SRAM macro (*Specification*, section B0 power stepping).
It is a new synthesis and layout of the A1 function, ``wpq_b0`` in
``build/b0/flow``, and the poison ECO on that routed base,
``wpq_poison_b0`` in ``build/b0/eco/poison/flow``. The sources are copies
made by ``make b0-sources``: the A1 patches and ``eco/b0/rtl.patch`` and
``eco/b0/tb.patch`` for the base, and the poison patches ahead of those
for the revision. Figures below come from the development build at
commits ``7812c6d`` (the base, whose database has not changed since)
and ``2b198d9`` (the ECO's hold margin) unless a run names another.

Enables and the estimate
------------------------

``make b0-duty`` runs the ``workload`` test on the B0 RTL beside a monitor
that counts, at each rising edge of the ungated clock, the edges at which
each gate is enabled and each macro's ``ce`` is 1. The sign-off command's
power check takes its activity from the same run in the same simulator
over the whole run (17,987 edges), so that window gives the estimate. The
table also gives the sustained window of the bench (12,000 edges), where
the plan's rates hold.

=========================  ===============  ===============  ===============
Macro kind (duty, %)       Whole run        Sustained        Plan
=========================  ===============  ===============  ===============
Metadata, gate enable      55.8 to 56.8     78.7 to 79.7     80 to 90
Metadata, ``ce``           26.4 to 27.7     36.1 to 37.7
Data, gate enable (the     20.3 to 20.9     27.4 to 28.3
quarter select)
Data, every probe reads    25.1 to 25.5     34.4 to 35.1     about 38
all four
Index, gate enable         59.7 to 60.9     82.4 to 82.8     about 82
=========================  ===============  ===============  ===============

The metadata gate is open for about twice its macro's ``ce``, because a
walk in progress opens all four metadata gates. From the duties, with
1.345 pJ on each edge of a clock pin, 0.129 mW of leakage a macro and the
plan's 2.1 mW of input-pin energy, the estimate is 105.9 mW without the
quarter select and 104.1 mW with it. A tighter metadata enable, a walk in
progress only into the bank that the probe's next pointer names, would
give 101.8 mW, but its enable path starts at the metadata read data and
ends at four metadata gates, which puts a gate's setup beside the loop.
The target was met without it, so it was not taken. The quarter select
was taken: its enable path ends at the data gates with +118.6 ps of slack
at sign-off.

The first routed layout gave 103.54 mW on the sign-off command's power
check, against the 104.1 mW estimate. The estimate keeps the plan's
2.1 mW of input-pin energy, while a macro that is not clocked keeps its
read data still, so part of that goes as well; this was not measured
apart.

Power by group
--------------

``make b0-power-groups`` sums the power check's instance table by group.

==========================  =======  ==========  =================
Group (mW)                  ``wpq``  ``wpq_b0``  ``wpq_poison_b0``
==========================  =======  ==========  =================
SRAM macros, their Liberty  58.18    20.42       20.39
Registers and latches       8.02     7.98        7.95
Clock tree and clock gates  3.92     4.45        4.46
Buffers and inverters       5.41     5.43        5.39
Other logic                 3.15     2.88        2.87
Macro power of the limits   62.40    62.40       62.40
Power figure of the run     141.07   103.54      103.47
==========================  =======  ==========  =================

The figures are those of the release clone's ``make b0-power-groups``
(``runs/17_release.rst``): A0's from a power run of the released ``wpq``,
the B0 base's from its sign-off run and the revision's from ``make
b0-poison-power`` on its own run. The macros' own Liberty falls from
58.18 to 20.42 mW. The clock tree and gates group gains 0.53 mW: the 22 gates, the
buffers behind them and the tree's extra branches. The limits' macro figure
(62.4 mW) is added whatever the activity.

Layout
------

The floorplan, macro places, pins, grid and spare groups are those of A0,
from the same floorplan script with the 900 MHz pin plan; no budget called
for a change. The first routed layout met its targets, so there was no
closure loop.

=============================  ====================  ====================
Figure, first routed layout    A0 ``wpq``            ``wpq_b0``
=============================  ====================  ====================
Synthesized cells              49,955                52,015
Setup at SS (sign-off)         +97.9 ps              +71.8 ps
Hold at FF (sign-off)          +9.3 ps               +5.1 ps
Power on the workload          141.1 mW              103.5 mW
Static drop, worst rail        1.04% (7.3 mV)        0.79% (5.5 mV)
Wire length                    1.144 m               1.164 m
=============================  ====================  ====================

The synthesized A1 function has 2,060 more cells than A0, about as many as
its area (36,421 against 36,262 um2) suggests; the acknowledgement priority
and the enables account for few of them, and the rest is a different
mapping of the same logic.

Gates and macro clocks
----------------------

The tree builder takes each gate as a node: it balances the gated
branches against the registers and takes the gate's delay out ahead of
it. Repair resized the gates (x1, x2 or x8DC) and put one BUFx12f behind
every gate whose macro pin lies along the channel, so each data gate sits
at the band edge at the mouth of its channel, 3 to 11 um from the macro's
clock pin. ``make macro-clocks`` on the sign-off run:

=========================  ==========================  ==========================
Figure at SS               A0 ``wpq``                  ``wpq_b0``
=========================  ==========================  ==========================
Macro clock pins, arrival  311.7 to 334.5 ps           341.2 to 362.0 ps
Registers, arrival         300.1 to 331.3 ps           331.0 to 359.7 ps
Macro clock pins, slew     up to 29.1 ps (limit 227)   up to 33.2 ps (limit 227)
Gate stage, clock pin to   none                        35.7 to 64.9 ps (0 or 1
macro pin                                              buffer)
Gate to macro pin          none                        2.8 to 11.3 um
Gates' own slews           none                        at least +285.8 ps (in) and
                                                       +275.9 ps (out) inside their
                                                       320 ps limits
=========================  ==========================  ==========================

The tree is about 30 ps deeper than A0's, since the gates' clock pins
must be reached a gate stage ahead of the registers; the latest macro
still comes within 2.3 ps of the latest register, as in A0 (3.2 ps).

The macros arrive inside the registers' window at SS, and the skew over
both stays under the 55.6 ps target. Each metadata macro has a gate of its
own: a bank's enable holds that bank's start and requests, so a shared
gate for a pair would be open whenever either bank is, and the loop keeps
+154 ps with the gates' OCV counted. The OCV that the metadata gates add
to a loop path is at most 5.8 ps (5% of a 57.9 ps stage on each side).

Paths from the metadata read data
---------------------------------

``make meta-paths`` times every path launched at a metadata macro's clock
in the sign-off run's session, and groups the worst by endpoint. Each
must keep the 48 ps reserve for the poison stop term.

=============  ==========  ==========  =================
Endpoints      A0 ``wpq``  ``wpq_b0``  ``wpq_poison_b0``
=============  ==========  ==========  =================
Loop           +107.3      +154.2      +146.3
Probe pointer  +281.5      +220.5      +206.4
Probe valid    +346.6      +228.3      +209.7
Merge take     +178.0      +181.7      +130.1
Poison flag    none        none        +341.6
Data gates     none        +118.6      +115.7
Data macros    none        +170.4      +167.5
Other          +123.6      +103.8      +85.8
=============  ==========  ==========  =================

Setup slack in ps at SS on the sign-off runs' extracted wires. The least
is +85.8 ps, in the revision (``u_drain.holdback_request``), so the
reserve holds on every path in both levels. A0's figures are from a
sign-off run of its released database. The loop keeps 47 ps more than in
A0 in this layout, while the two register starts of the stop logic keep
less, though still over 200 ps.

The revision's stop term sits on the loop and on the take, as in A0, and
its new register (``u_walk.merge_poison``) is an endpoint of its own.

Poison ECO
----------

The ECO's planner compared the routed base with the synthesized revision
and found 6 new registers, 13 cone cells and 46 inserted gates. In A0 the
stop term and the take shared one net, so 3 inserted gates served all 64
bits of the take; in B0 the base's ``match`` also feeds the quarter
select, and synthesis spread it over the take's bits, so the planner
gates them in pairs.

The first placement of the ECO left a hold miss of -11.7 ps at FF on the
scan input of ``u_merge.result_poison``, whose chain neighbour hangs on
another gated branch of the tree 47 ps earlier. The ECO's hold margin
(10 ps over the base's, as in the compact derivative) pads such inputs
ahead of routing.

=================================  ========================  ====================
Figure                             A0 ECO (``wpq_poison``)   B0 ECO
=================================  ========================  ====================
Registers, cone cells, inserted    6, 10, 3                  6, 13, 46
gates (the plan)
Cells added, moved                 19, 0                     70, 0 (5 hold cells)
Setup, hold at sign-off            +65.8, +9.3 ps            +70.1, +5.1 ps
New registers' chains              joined their leaves       joined their leaves
=================================  ========================  ====================

The gates and every other clock-tree cell stay: the revision's frozen
table keeps the clock tree with the six new registers as its only new
sinks, and the sign-off command's ``frozen`` check passed.

Mutants
-------

``make b0-mutants`` runs 22 hand-made mutants of the change through the
bench. Each dropped source of a metadata enable fires the gate's
assertion; each dropped term of a data or index ``ce`` and each wrong
quarter is caught by the bench's checks. Four pass the bench, because
none changes what the block returns: every probe reading all four data
macros, either index left uncleared at initialisation (bucket counts are
reset, so stale words are never read), and the metadata enable stuck at
1, which the sign-off command's own draw also left as a survivor. The own
enable check (``make b0-enable-check``) catches all four: a walk read of
a data macro must give bytes in its quarter, both index macros must read
zero when ``init_done`` rises, and a gate must stay shut in a cycle with
no access for its macro (``make b0-enable-check-bad``). ``make
b0-mutants-bad`` shows an unchanged copy reported as a survivor.

Before and after
----------------

=======================  ==========  ==========  ==============  ==================
Figure                   ``wpq``     ``wpq_b0``  ``wpq_poison``  ``wpq_poison_b0``
=======================  ==========  ==========  ==============  ==================
Setup at SS              +97.9 ps    +71.8 ps    +65.8 ps        +70.1 ps
Hold at FF               +9.3 ps     +5.1 ps     +9.3 ps         +5.1 ps
Power on the workload    141.1 mW    103.5 mW    141.0 mW        103.5 mW (own run)
Static drop, worst rail  1.04%       0.79%       1.04%           0.79% (own run)
Synthesized cells        49,955      52,015      49,809          51,673
Cell area                10,220 um2  10,419 um2  10,224 um2      10,427 um2
Wire length              1.144 m     1.164 m     1.145 m         1.166 m
Append, lookup interval  2.42, 2.44  2.42, 2.44  2.43, 2.40      2.43, 2.40
Latencies                6, 13       6, 13       6, 13           6, 13
Ack. past its bound      no bound    0 cycles    no bound        0 cycles
=======================  ==========  ==========  ==============  ==================

Sign-off runs with ``--record`` (``runs/signoff.csv``); the revision's
power and drop come from ``make b0-poison-power``, since its level's own
power check cannot run on the locked workload (see below).

What failed or went unchecked
-----------------------------

- The first whole sign-off run of ``wpq_b0`` stopped its ``rtl`` check
  when the machine ran out of memory with other runs beside it; the check
  passed alone (1,079 s).
- The two simulators take different courses through the bench from
  bring-up on, so the duties differ by under 2 points between them; the
  estimate uses the trace of the sign-off command's simulator.
- The plan's 2.1 mW of input-pin energy is kept in the estimate, although
  most of it is read-data switching that a gated macro does not have.
- The tighter metadata enable was measured, not built.
- ``wpq_poison_b0`` cannot take its own sign-off power, drop and power
  goal: the locked limits fix the workload to ``test=workload``, a run
  that the revision's bench does not have, since each of its runs carries
  ``+poison`` for the revision's reference model. These stay open rows of
  ``signoff/pending``, and ``make b0-poison-power`` takes the same checks
  on ``test=workload,poison`` in their place (103.5 mW, 0.79%).
- The sign-off command's ``equiv`` leaves two registers of the revision
  (``u_replay.slot0_valid``, ``slot1_valid``) undecided at its SAT
  conflict limit, through the stop logic that the ECO edited. The
  project's equivalence run proves the routed netlist equal to the
  patched RTL, and the check stays an open ``tool:`` row.
- The DRC deck sampled 150 of the die's 750 windows.
