Stepping A1
===========

Stepping A1 is a metal-only change of both 900 MHz revisions on their
routed databases of release 1.0 (stepping A0), ``build/flow`` for ``wpq``
and ``build/eco/poison/flow`` for ``wpq_poison``. It gives an
acknowledgement that has waited 8 cycles the response output ahead of
lookup responses, and makes ``ID`` read ``0x57505102`` (*Specification*,
section A1 metal stepping). The levels are ``wpq_a1`` and
``wpq_poison_a1``. Figures below come from the development build at
commit ``56ba041`` (the edit and stage scripts, unchanged since) unless a
run names another.

The change and its bench
------------------------

The RTL change is ``eco/a1/rtl.patch``: bit 3 of ``ack_wait`` is held once
reached, and while it is set the lookup queue counts as not ready, so
``load_lookup`` and the output data select are held off and ``load_ack``
is taken. ``ID`` becomes ``0x57505102``. The patch applies after the poison
patch as well. The bench change is ``eco/a1/tb.patch``: the expected
``ID`` and the run ``backpressure``, which checks every acknowledgement
against the bound of the specification in three cases (one ``rsp_ready``
cycle in three, ``rsp_ready`` random at 50%, and ``rsp_ready`` at 1, where
no acknowledgement may wait 8 cycles).

``make a1-bench-on-a0`` runs the A1 bench's ``backpressure`` run with the
sign-off command's bench check on the A0 RTL of both revisions, and
expects it to fail. The A1 figures are those of the whole sign-off runs
of both A1 levels.

==============================  ===============  ===============  ===============  ===============
Figure (cycles)                 A0 base          A0 poison        A1 base          A1 poison
==============================  ===============  ===============  ===============  ===============
``ack_wait_third``              129              129              12               12    
``ack_wait_half``               62               62               23               23    
``ack_wait_past_bound``         117              117              0                0     
``ack_wait_full``               5                5                5                5     
Late acknowledgements           36 of 297 and    36 of 297 and    none             none
(third, half)                   105 of 482       105 of 482
Verdict of ``backpressure``     fail             fail             pass             pass
==============================  ===============  ===============  ===============  ===============

The worst wait counts from the edge ``W`` at which the acknowledgement's
wait starts to the edge of its transfer. ``ack_wait_past_bound`` is the
latest transfer less its bound edge, so 0 means that the latest
acknowledgement came exactly at its bound. The A0 RTL misses the bound by
up to 117 cycles, since its retries come 16 cycles apart. The specification
cites a cycle model's 57 and 77 cycles for A0; the bench, which offers a
lookup in every cycle, measured 129 and 62 and does not reproduce those
two numbers.

The rates and latencies of the targets stay as in A0 on both A1 levels
(sign-off bench runs):

==============================  ===========  ===========  ===========  ===========
Figure                          A0 base      A1 base      A0 poison    A1 poison
==============================  ===========  ===========  ===========  ===========
``append_interval``             2.416        2.416        2.429        2.429  
``lookup_interval``             2.438        2.438        2.400        2.400  
``stall_append_interval``       3.000        3.000        3.000        3.000  
``first_probe_latency``         6            6            6            6      
``lookup_latency``              13           13           13           13     
``ack_wait_max`` (hot bank)     7            7            7            7      
==============================  ===========  ===========  ===========  ===========

Legs
----

Before the edit, ``make a1-legs`` measured on both A0 layouts the wire
from each cell of the change to the nearest free ``OR2x2`` spare of each
group, with the existing driver and loads, by placement estimate on M4 at
SS (``scripts/a1_legs.tcl``, one leg at a time). The ``csr`` registers and read
multiplexer lie in the band at x = 112 to 129 um, y = 110 to 156 um, not
on the south side as the plan put it, so its legs are 44 to 89 um long.
Rows of the base layout (the poison layout's differ by at most 1 ps and
0.3 um, and up to 6 ps on ``net15994``, which has one more load there).
``_022092_`` is the last AND term of ID bit 1 and ``_022093_`` the bit at
the register input, ``_021501_`` the address-0x00 decode with the access
enable and ``_021502_`` its inverse, ``net15994`` the lookup queue's empty
term and ``_051005_`` bit 3 of ``ack_wait``:

========  ================  ===========  ========  ======  ======  ======  ======  =====
Leg       Net or load       Driver       Group     Length    Load   Limit    Slew  Loads
                                                     (um)    (fF)    (fF)    (ps)       
========  ================  ===========  ========  ======  ======  ======  ======  =====
outgoing  _022092_          NAND2x1      walk        53.3   11.11   46.08   178.1      2
outgoing  _022092_          NAND2x1      merge       66.0   14.08   46.08   224.0      2
outgoing  _022092_          NAND2x1      response    77.3   16.21   46.08   257.7      2
outgoing  _021501_          AND3x1       walk        76.6   16.16   46.08   253.1      2
outgoing  _021501_          AND3x1       merge       43.5    9.88   46.08   155.9      2
outgoing  _021501_          AND3x1       response    54.7   12.01   46.08   188.0      2
outgoing  _021502_          INVx2        walk        76.9   24.20   92.16   192.3     12
outgoing  _021502_          INVx2        merge       43.7   19.89   92.16   153.5     12
outgoing  _021502_          INVx2        response    55.0   22.02   92.16   170.6     12
outgoing  _022093_          AO332x1      walk        50.2   18.03   46.08   281.8      2
outgoing  _022093_          AO332x1      merge       68.9   14.00   46.08   225.5      2
outgoing  _022093_          AO332x1      response    80.1   16.43   46.08   264.5      2
return    _058463_/C2       OR2x2 spare  walk        50.2   10.03   92.16    70.9      1
return    _058463_/C2       OR2x2 spare  merge       68.9   13.56   92.16    95.9      1
return    _058463_/C2       OR2x2 spare  response    80.1   15.69   92.16   112.1      1
return    rdata[1] D        OR2x2 spare  walk        89.3   17.34   92.16   123.3      1
return    rdata[1] D        OR2x2 spare  merge       28.0    5.74   92.16    44.6      1
return    rdata[1] D        OR2x2 spare  response    42.5    8.48   92.16    62.5      1
outgoing  net15994          AND3x2       walk        51.0   12.38   92.16    85.6      2
outgoing  net15994          AND3x2       merge       47.8   11.85   92.16    82.0      2
outgoing  net15994          AND3x2       response    59.0   13.98   92.16    96.5      2
outgoing  _051005_          INVx1        walk        38.3    8.81   46.08   137.3      3
outgoing  _051005_          INVx1        merge       60.6   12.91   46.08   200.1      3
outgoing  _051005_          INVx1        response    71.8   15.04   46.08   233.5      3
return    rebuffer9673/A    OR2x2 spare  walk        50.7   11.89   92.16    82.1      1
return    rebuffer9673/A    OR2x2 spare  merge       48.2   11.34   92.16    78.2      1
return    rebuffer9673/A    OR2x2 spare  response    59.4   13.46   92.16    93.5      1
========  ================  ===========  ========  ======  ======  ======  ======  =====

Every leg meets the 320 ps transition limit, the driver's capacitance
limit and the fanout limit, so the ``ID`` change is made on both levels.
The ``ID`` term needs an OR of two signals of the multiplexer, so two
outgoing legs and one return leg; there is no inverting x2 spare, so the
outgoing address leg comes from the ``AND3x1`` that feeds the stronger
``INVx2``. The merge group gives the lower worst slew (224 ps against
253 ps through the walk group), and in the poison revision the walk group
has one free ``OR2x2``, which the acknowledgement change takes.

The edit
--------

``make a1`` runs the metal-only stage (``flow/metal_eco.tcl``) with the
edit list ``eco/a1/metal.tcl`` on the routed A0 DEF of each revision. The
same list serves both, since the poison ECO kept the base's names:

==================================  ===============================================
Edit                                Function
==================================  ===============================================
``spare_walk_11`` (``OR2x2``, at    lookup queue empty or ``ack_wait[3]``, in place
111.35, 191.97 um) on ``net15994``  of the queue-empty term: ``load_lookup``, the
and ``ack_wait[3]``, driving what   data select and ``load_ack`` follow it (in the
``net15994`` drove                  poison revision the ``rsp_poison`` select too)
``_086723_`` (``AO33x2``) A2 to     ``ack_wait[3]`` next value becomes
``ack_wait[3]``, B3 to the carry    ``en & (bit 3 | carry)`` instead of the XOR
``_058457_`` (``AO32x1``) A3 to     ``ID`` bit 0 loses the address-0x00 term
its own A2 net
``spare_merge_13`` (``OR2x2``, at   ``ID`` bit 1 gains the address-0x00 term, in the
95.15, 109.35 um) on ``_022092_``   multiplexer's last AND term, whose enable it
and ``_021501_``, driving           shares
``_058463_`` C2
==================================  ===============================================

The stage reads the DEF, makes the edits, and checks that no cell was
added, removed, moved or resized (902,273 cells in the base, 902,171 in
the poison revision, fill included). It then turns every other net with
wires into a special net whose shapes are special wires (65,693 and
65,718 nets), so the router takes them as fixed, removes the wires of the
13 changed nets and routes them on M2 to M5. The routed nets are spliced
into the A0 DEF (``scripts/def_splice.py``), and every other line of it
stays as it was. Routing took 4 s, with no violation:
391 um of wire in the base (M2 63, M3 75, M4 89, M5 164 um).

The first edit list joined the ``ID`` term at the register input of
``rdata[1]``, with the ``OR2x2`` between the multiplexer and the register.
It signed off (``wpq_a1``, 29 checks passing, with no record yet), but the
register's input net ran on M6 in A0, and its new route on M2 to M5 left
M6 and V5 changed as well, ten masks. Joining the term at the
multiplexer's last AND term (``_058463_`` C2, whose C1 is the same enable
as the address decode's) leaves that net as it was and brings the stepping
to eight masks.

Changed paths
-------------

``make a1-paths`` times each changed net on the extracted wires of the
views, at SS for setup and FF for hold. The ``ID`` nets are timed as the
register crossing's 1,111 ps maximum delay, and their hold is not timed.

=====================  ===============  ========  ========  ========  ========
Net                    Driver           Setup     Slew SS   Hold FF   Slew FF
                                        (ps)      (ps)      (ps)      (ps)
=====================  ===============  ========  ========  ========  ========
``_014126_``           ``SDFHx1``          102.8      37.7      21.5      17.6
``_021501_``           ``AND3x1``          436.6     164.7   untimed      74.8
``_021502_``           ``INVx2``           445.4     110.6   untimed      53.2
``_022086_``           ``OA332x1``         446.6      37.3      96.7      19.0
``_022092_``           ``NAND2x1``         215.5     221.8     168.7      99.7
``_051002_``           ``OR3x1``           785.7      25.6      55.0      13.0
``_051003_``           ``INVx1``           785.7      29.2      55.0      14.4
``_051005_``           ``INVx1``           102.8     152.8      65.5      67.8
``a1_id_bit1``         ``OR2x2``           215.5     103.2     168.7      57.2
``a1_queue_empty``     ``OR2x2``           102.8      86.6     131.9      48.9
``net15994``           ``AND3x2``          138.1      82.7     131.9      45.6
``spare_merge_low``    ``TIELOx1``       untimed      10.0   untimed      11.9
``spare_walk_low``     ``TIELOx1``       untimed       8.6   untimed      10.2
=====================  ===============  ========  ========  ========  ========

In the poison revision the queue-empty term also drives the
``rsp_poison`` select: its paths keep +93.9 ps of setup (against +102.8)
and +84.5 ps of hold (against +131.9), with 99.4 ps of slew at SS on
``a1_queue_empty``. Every other figure is within 2 ps of the base's.

Masks and boundary
------------------

``make a1-masks`` compares each A1 GDS with its A0 GDS layer by layer,
with an XOR of the flattened layout (``scripts/gds_layers.py``). Both
levels give the same list, the masks of the stepping:

========  ======  ===============  ==========
Layer     Name     XOR area (um2)    Polygons
========  ======  ===============  ==========
20/0      M2               1.0553         101
21/0      V1               0.0285          88
25/0      V2               0.0476         147
30/0      M3               1.6998          68
35/0      V3               0.0156          36
40/0      M4               2.1422          50
45/0      V4               0.0369          64
50/0      M5               3.9809          32
========  ======  ===============  ==========

The base layers, M1, and V5 to M9 are the same, as the check requires.
``make a1-boundary`` compares the abstracts: all 2,499 pins and the
outline are the same, and the obstructions differ on M3, M4 and M5 alone.

Before and after
----------------

The whole sign-off runs with ``--record`` of both A1 levels on the
development build of the edit of ``56ba041``, set against the records of
release 1.0 (``runs/signoff.csv``):

==============================  ===========  ===========  ===========  ===========
Figure                          ``wpq``      ``wpq_a1``   ``wpq_       ``wpq_
                                                          poison``     poison_a1``
==============================  ===========  ===========  ===========  ===========
Setup slack at SS (est.)        +97.9 ps     +96.7 ps     +65.8 ps     +65.8 ps
Hold slack at FF                +9.3 ps      +9.3 ps      +9.3 ps      +9.4 ps
Power on the workload (est.)    141.08 mW    141.08 mW    141.01 mW    141.01 mW
Wire length                     1,144,010    1,144,320    1,145,120    1,145,430
                                um           um           um           um
Cell area                       10,220 um2   10,220 um2   10,224 um2   10,224 um2
Cells added, removed, resized   ..           0            19 added     0
or moved
Nets rerouted                   ..           13           60           13
==============================  ===========  ===========  ===========  ===========

The worst setup path of ``wpq_a1`` runs from ``dr_ready`` to
``u_replay.dr_valid`` (+96.7 ps), a port path that the change does not
touch; the next is ``dr_rvalid`` to the same register at +97.8 ps. The
release 1.0 record of ``wpq`` came from an earlier run, and its worst path
was not compared with this one. Of the poison revision's figures, setup is
that of the walk loop as in A0.


Refusal
-------

``make metal-eco-refusal`` gives the stage the poison ECO's planned patch
on the A0 base, and the stage stops::

    metal_eco: stopped: the patch needs 6 new registers, which no spare is, and
    9 gates that no unused spare provides; a metal-only change adds no cell:
    u_merge.result_poison$_DFF_P_ (DFFHQNx1_ASAP7_75t_L), ...

The nine gates are the patch's ``AO21``, ``OA332``, ``NOR2``, ``AO332``,
``AO221`` and ``AND3`` cells, which no spare group holds, and three
``INVx1`` of another threshold voltage than the spare inverters. Its one
``INVx1`` of the spares' voltage and its three inserted ``AND2x2`` and
``OR2x2`` gates found spares. The stage compares
masters exactly and maps no cell to another master.

Equivalence
-----------

eqcheck proved each A1 routed netlist equivalent to its patched RTL
(``make equivalence-a1``), and the sign-off command's ``equiv`` and ``rtl``
checks passed on both levels.

Mutants
-------

The sign-off command's mutant draw on the patched sources of ``wpq_a1``
(52 mutants) left one survivor, the ``reg_if`` mutant of A0, which is
proved equal under the stated clock relation (*Specification*, section
Verification); none of its mutants lay in the A1 change. ``make
a1-mutants`` therefore mutates the change itself, and the bench catches
each mutant:

======================  =================================================  ================
Mutant                  Change                                             Caught by
======================  =================================================  ================
``priority_off``        the queue ready again while bit 3 is set           ``backpressure``
``priority_bit_2``      priority on bit 2, which is not held               ``backpressure``
``bit_3_wraps``         bit 3 from an XOR, so it clears after 16 cycles    ``backpressure``
``bit_3_never_set``     bit 3 never set                                    ``backpressure``
``id_of_stepping_a0``   ``ID`` of A0                                       ``registers``
======================  =================================================  ================

``make a1-mutants-bad`` gives the check an unchanged copy, which it
reports as a survivor.

What failed or went unchecked
-----------------------------

- The first edit list, with the ``ID`` term at the register input, changed
  M6 and V5 as well. Its ``wpq_a1`` sign-off passed every check but the
  record, and the edit was replaced before any record was written.
- The A1 bound is exact: in both back-pressure cases the latest
  acknowledgement is transferred on its bound edge
  (``ack_wait_past_bound`` 0).
- The cycle model's A0 waits of 57 and 77 cycles, which the specification
  cites, are not reproduced by the bench (129 and 62).
- The legs were measured on placement estimates before the edit; the
  routed nets' slews are those of the changed-path table.
- The ``ID`` path's hold is not timed, as the crossing's constraints
  state.
- The hand-made mutants run on the base's A1 sources only; the poison
  revision's copy differs from them only by the poison patch.
- The stage refuses a planner's patch that needs cells no spare provides,
  and maps none; the A1 edit list is written by hand and proved by
  equivalence.
- The DRC deck of the sign-off command ran on 150 of the die's 750
  windows of about 11 um, of which about 18 lie on the changed nets'
  paths; the rest of those paths was not checked by the deck. The router
  and the sign-off routing check found no violation over the whole die.
