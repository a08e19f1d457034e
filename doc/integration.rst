Integration
===========

Fiferail-WPQ is delivered as a hard macro for the persistent-memory module
controller, one instance per controller. Its west edge abuts the host
protocol layer, its east edge faces the controller's DRAM interface across
the die, and the controller's north-south DRAM data bus runs over it on
M7. This document gives what the chip team needs to place, connect, time
and test it. Port behaviour and the register map are in *Interface*, and
the floorplan behind the figures below is in *Specification*, section
Floorplan.

Grades and revisions
--------------------

The block ships in two speed grades, with ``clk`` at 900 MHz (1.111 ns)
and at 1 GHz (1.000 ns), and as a compact derivative of the 900 MHz
block in a smaller outline, each in two revisions. The 900 MHz block also
comes in stepping A1 of both revisions, a metal-only change of its
released stepping A0 (`Stepping A1`_), and in stepping B0 of both
revisions, a new layout with the SRAM macro clocks gated (`Stepping
B0`_). The poison revision is
a functional ECO on the routed base of its grade or derivative
(*Specification*, section Poison revision). The four levels of the two
grades have the same outline, pin shapes and order, supply pins, power
grid and free M7 tracks, so either grade fits the same place in the top
without a change to the floorplan or to the top's routing. The compact
derivative has the 900 MHz grade's ports, timing and constraints, and
keeps each port's edge and its order along the edge, but its outline, pin
positions and supply straps are its own (`Compact derivative`_). All
views name the cell ``wpq``.

=======  ==========  ======================  ========================================  ===========================
Grade    Revision    Sign-off level          Views                                     ``rsp_poison``
=======  ==========  ======================  ========================================  ===========================
900 MHz  Base        ``wpq``                 ``build/flow/views/``                     Tied to 0, no timing arc
900 MHz  Poison      ``wpq_poison``          ``build/eco/poison/flow/views/``          Registered, timed as a
                                                                                       host output
1 GHz    Base        ``wpq_1ghz``            ``build/1ghz/flow/views/``                Tied to 0, no timing arc
1 GHz    Poison      ``wpq_1ghz_poison``     ``build/1ghz/eco/poison/flow/views/``     Registered, timed as a
                                                                                       host output
Compact  Base        ``wpq_compact``         ``build/compact/flow/views/``             Tied to 0, no timing arc
Compact  Poison      ``wpq_compact_poison``  ``build/compact/eco/poison/flow/views/``  Registered, timed as a
                                                                                       host output
900 MHz  Base A1     ``wpq_a1``              ``build/a1/flow/views/``                  Tied to 0, no timing arc
900 MHz  Poison A1   ``wpq_poison_a1``       ``build/a1/poison/flow/views/``           Registered, timed as a
                                                                                       host output
900 MHz  Base B0     ``wpq_b0``              ``build/b0/flow/views/``                  Tied to 0, no timing arc
900 MHz  Poison B0   ``wpq_poison_b0``       ``build/b0/eco/poison/flow/views/``       Registered, timed as a
                                                                                       host output
=======  ==========  ======================  ========================================  ===========================

A grade and revision is chosen by taking all of its views from its own
folder. The GDS, netlist, parasitics and timing models differ between the
levels, so the views of two levels cannot be mixed. The only difference at the ports
is ``rsp_poison``. In the base revision it is always 0 and its model has
no arc. In the poison revision it rises with a lookup response that stopped
at a poisoned entry (*Interface*, section Lookup), and it has the clock to
output arc and the budget of the other host outputs.

Clocks
------

======================  =====================  ==========================================
Clock                   Period                 Source
======================  =====================  ==========================================
``clk``                 1.111 ns (900 MHz),    The controller's core clock
                        1.000 ns (1 GHz)
``reg_clk``             20 ns                  The register bus clock, asynchronous to
                                               ``clk``
Both, in shift mode     10 ns                  The tester
======================  =====================  ==========================================

The block contains the clock trees of both clock pins. The timing models
carry the insertion delay as clock tree path arcs, and at zero input slew
the ``clk`` tree takes 255 to 299 ps at SS and 161 to 192 ps at FF (900
MHz base views). The 1 GHz grade has its own tree, whose reference
register takes the clock 249.0 to 293.8 ps after the pin at SS and 159.9
to 189.0 ps at FF (1 GHz base views), and the compact derivative's
235.6 to 273.3 ps at SS and 146.3 to 168.5 ps at FF (compact base views),
so a top that changes level must take the new insertion delay from the
new views. The top therefore balances its registers at the far end of each
link against the block's port registers rather than against the clock pin.
No clock is generated or divided inside the block.

Resets and start-up
-------------------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain.
Both are asynchronous inputs and need no synchronizer at the top. Their
minimum lengths are given in *Interface*, section Resets. Because the
block asserts each reset synchronously, the domain's clock must run for
the whole minimum length. A reset given while the clock is stopped takes
effect only once the clock starts. In test mode both pins act directly as
synchronous resets, so the tester drives them like any other input.

After ``rst_n`` is released the block clears its index for 256 cycles.
The host write and lookup links then stay closed until software gives a
start command (*Interface*, section Starting up). An empty start writes
2,052 beats (two cleared checkpoints, 2,048 header beats and two
checkpoints) before the links open, so with DRAM accepting each beat at
once the links open no earlier than 2,308 cycles after the release. The
end of a replay writes 1,024 header beats, or 1,025 when the stopping
point is odd.

Pins and edges
--------------

=====  ================================================  =======  ==========
Edge   Ports                                             Layers   Faces
=====  ================================================  =======  ==========
West   ``hw_``, ``lk_``, ``rsp_``                        M4, M6   Host
                                                                  protocol
                                                                  layer
East   ``dw_``, ``dr_``                                  M4, M6   DRAM
                                                                  interface
South  ``reg_``, ``pwr_fail``, ``clk``, ``rst_n``,       M5       Register
       ``scan_en``, ``test_mode``, ``scan_in``,                   bus, test
       ``scan_out``
=====  ================================================  =======  ==========

The south pins stand within a 14 um span at the middle of the south edge.
The exact positions are in the LEF. Each port is registered just inside
its edge.

Port timing
-----------

The budgets count from the mean clock arrival at the block's port
registers. An input is timed as arriving the stated delay after the clock
edge, and an output as needed the stated delay before the next edge, so
the top may spend that much outside the block in each direction.

=================================  ===========  ===============  ======
Ports                              Clock        Delay            Load
=================================  ===========  ===============  ======
Host links, ``hw_ lk_ rsp_``       ``clk``      445 ps           5 fF
DRAM ports, ``dw_ dr_``            ``clk``      555 ps           10 fF
Register port, ``reg_``            ``reg_clk``  10 ns            5 fF
Test ports, functional mode        ``clk``      445 ps           5 fF
=================================  ===========  ===============  ======

These budgets are the same in both grades and in the compact derivative,
because the protocol layer and the wire across the die do not get faster
with the block. The delay applies to inputs and outputs alike. In shift
mode each budget stretches with the tester's clock, by 10 ns over the
grade's ``clk`` period, and the register port's by 10 ns over 20 ns. The
compact derivative takes the 900 MHz values.

=================================  ==========  ==========
Ports, shift mode                  900 MHz     1 GHz
=================================  ==========  ==========
Host links and test ports          4.005 ns    4.450 ns
DRAM ports                         4.995 ns    5.550 ns
Register port                      5.000 ns    5.000 ns
=================================  ==========  ==========

The block is timed with a ``BUFx2_ASAP7_75t_L`` driving each input and the loads above on its
outputs. Hold is checked with zero minimum delay at all ports.
In functional mode ``rst_n``, ``reg_rst_n`` and ``pwr_fail`` have no
budget, because each enters through a two-flop synchronizer. The wire
from each of these pins to its first flop is held to one ``clk`` period
inside the block. In test mode the two reset pins bypass their
synchronizers, and *Interface*, *Resets*, gives the window in which the
tester changes them.

The constraint views (``wpq_slow.sdc``, ``wpq_fast.sdc``) give these
budgets as plain numbers against the clock edge at the block's clock
ports, one file for each corner, because the insertion delay differs
between the corners. Each delay is the budget moved by the clock arrival
at the reference register, the register nearest the mean arrival,
taken at the end of its early-to-late window that is worse for the check.
The arrivals are listed at the head of each file (253.1 to 297.4 ps for
``clk`` at SS and 161.4 to 188.0 ps at FF, base views). A host input at
SS, for example, has 742.4 ps at setup and 253.1 ps at hold. The files also carry the clocks,
their uncertainty, the loads, the case analysis of functional mode, the
bounds of the asynchronous inputs and the 5% derates. They name nothing
inside the block, and they need no other file.

The models' setup and hold checks are derated already, while their clock
to output arcs are not, so the top must time the instance with the derates
that the constraint views give. Timed so, the models give every input the
block's own slack within 0.3 ps. They time each output 8 to 20 ps tighter
at SS and 6 to 13 ps tighter at FF, because they cannot credit the clock
path that the output's register shares with the reference register (base
views). The bounds of ``rst_n``, ``reg_rst_n`` and ``pwr_fail`` are met
inside the block, and the models read them with more slack than they have.

Hold at the inputs relies on the driver. With ideal inputs the models show
hold misses of up to 22 ps at SS and 7 ps at FF (base views), which the
delay of a ``BUFx2_ASAP7_75t_L`` covers. The top's driver and wire on each
input must therefore be at least that slow.

Shift mode has views of its own (``wpq_shift_slow.lib``,
``wpq_shift_fast.lib`` and their constraint files), written with
``scan_en`` and ``test_mode`` held at 1. They hold each chain's setup and
hold arcs from ``scan_in[k]`` against ``clk`` and the clock to output arc
of ``scan_out[k]``. The kit's scan flops check their data, scan enable and
scan input whatever ``scan_en`` holds, so the shift models carry the same
arcs as the functional ones, with the reset pins' setup arcs changed by
the synchronizer bypass.

M7 reservation
--------------

Every third M7 track over the whole block is left free for the
controller's DRAM data bus. The free tracks are the first M7 track of the
kit's grid (0.016 um from the block's west edge) and every third one after
it, at a 0.192 um pitch, which gives 1,283 tracks over the block's width.
The block's routes and power straps use only the other two tracks in
three. In the LEF the M7 obstruction leaves a window of 0.096 um around
each free track, the width of a minimum M7 wire and its spacing on either
side (0.064 um at the west edge). The block must be placed in R0 or MX,
which keep the x positions of the tracks, at an x origin on a multiple of
0.064 um, so that its free tracks fall on the top's tracks.

Power
-----

The block has one supply and one ground (``VDD``, ``VSS``). Its supply pins
are its 23 ``VDD`` and 23 ``VSS`` straps on M9, 1.6 um wide and 293.2 um
long. Each net's straps repeat every 10.8 um, and the first ``VSS`` and
``VDD`` straps start 2.22 um and 4.82 um from the west edge. The M8
straps below them are part of the block and appear in the LEF as
obstructions. The top's grid must connect to every M9 strap.

The block's static drop is held to 2% of the supply on each rail, with
every M9 strap taken as an ideal source, and measures 1.04% (7.3 mV) with
the sustained workload at 141.2 mW (900 MHz base, release build) and
1.12% (7.8 mV) at 150.7 mW (1 GHz base, release build of 1.1). The 1 GHz
grade's standard cells take 23.8 mW against 20.5 mW at 900 MHz. The top's own drop
down to the straps adds to the block's, so the chip's drop budget must
hold the top's share beside the block's 2%.

For the drop, each macro is taken as active at its limit figure, which
gives 62.4 mW for the macros alone (twenty ``fakeram_256x128`` at 3.0 mW
and two ``fakeram7_256x32`` at 1.2 mW).

Scan
----

The block has full scan in 12 chains, from ``scan_in[k]`` to
``scan_out[k]``, shifted at 100 MHz with ``scan_en`` and ``test_mode`` at
1 (*Interface*, section Test). A chain holds about 1,192 flops (release
build), so a full load takes about 11.9 us. ``scan_en`` also drives the
test enable of all clock gates, and ``test_mode`` bypasses the reset
synchronizers. Capture runs on the shift clock, and no at-speed capture
mode is constrained. In functional mode the top must hold ``scan_en`` and
``test_mode`` at 0.

Compact derivative
------------------

The compact derivative is the 900 MHz block in an outline of 222.48 by
266.76 um (59,349 um2, 18.4% less than the grades' 72,734 um2). Its
ports, port budgets, clocks, modes, constraints, reset and start-up rules
and scan chains are those of the 900 MHz grade, and so are its timing and
power targets. Each port keeps its edge and its order along the edge, so
the protocol layer's and the DRAM controller's bus order is unchanged.
The pin positions are new.

=========================  ==========================  ==========================
Item                       900 MHz grade               Compact derivative
=========================  ==========================  ==========================
Die                        246.24 x 295.38 um          222.48 x 266.76 um
West and east pins         within 87.3 to 208.1 um     spread evenly over 87.2
                           from the south edge         to 179.5 um, every second
                                                       M4 and M6 track
South pins                 middle of the edge, M5      the same shapes, moved to
                                                       the middle of the new edge
M9 supply straps           23 ``VDD``, 23 ``VSS``,     20 ``VDD``, 20 ``VSS``,
                           1.6 um, every 10.8 um       1.6 um, every 10.8 um
First ``VSS`` and ``VDD``  2.22 and 4.82 um            6.54 and 9.14 um
strap from the west edge
Free M7 tracks             1,283                       1,159
``clk`` insertion delay    253.1 to 297.4 ps at SS,    235.6 to 273.3 ps at SS,
(reference register)       161.4 to 188.0 ps at FF     146.3 to 168.5 ps at FF
Power on the workload      141.1 mW (est.)             140.6 mW (est.)
Static drop, worst rail    1.04% (7.3 mV, est.)        1.31% (9.2 mV, est.)
=========================  ==========================  ==========================

The exact pin positions are in the derivative's LEF. The free M7 tracks
follow the same rule as in the grades, the first M7 track of the kit's
grid and every third one after it, and the straps repeat at the grades'
pitch. The static drop is held to the same 2% with every M9 strap taken
as an ideal source. The figures are those of the compact base's views and
its sign-off run (``runs/11_compact_closure.rst``).

Stepping A1
-----------

Stepping A1 of the 900 MHz block, ``wpq_a1`` and ``wpq_poison_a1``, is a
metal-only change of the databases of release 1.0, which are stepping A0.
Every cell keeps its master, place and orientation, so the base-layer
masks of A0 serve A1. The two changes that the chip sees are in
*Interface*: ``ID`` reads ``0x57505102``, and an acknowledgement that has
waited 8 cycles takes the response link ahead of lookup responses
(section Response link).

==========================  ================================================
Item                        A1 against A0
==========================  ================================================
Pins and outline            The same: all 2,499 pins of the abstract, with
                            their shapes, and the outline and site
Abstract obstructions       M3, M4 and M5 differ inside the block where the
                            changed nets run; M1, M2 and M6 to M9 the same
Supply straps, free M7      The same
tracks, clock tree, scan
chains
Masks                       Eight change, the same in both revisions: M2,
                            M3, M4 and M5, and V1, V2, V3 and V4; the base
                            layers, M1 and V5 to M9 are the same
``ID``                      ``0x57505102`` (A0: ``0x57505101``)
Timing and parasitic views  New: Liberty and SPEF of both corners and modes,
                            and the routed netlist; the SDC is the same
==========================  ================================================

The comparison of the abstracts is ``make a1-boundary``, and that of the
GDS files, layer by layer, ``make a1-masks``. A top that was timed with
the A0 views needs the A1 Liberty and SPEF, since the changed nets add
load and delay on paths inside the block, although no port's budget
changes.

Stepping B0
-----------

Stepping B0 of the 900 MHz block, ``wpq_b0`` and ``wpq_poison_b0``, is a
new synthesis and layout of the A1 function in which each SRAM macro is
clocked through a clock gate of its own, open only in cycles in which the
macro may be accessed. It is a drop-in for A0 and A1: the outline, the pin
shapes and their order, the supply straps and the free M7 tracks are
those of A0. ``ID`` reads ``0x57505111`` (*Interface*, section Registers),
and nothing else changes at the ports or in the registers.

==========================  ================================================
Item                        B0 against A0
==========================  ================================================
Pins and outline            The same: all 2,499 pins of the abstract with
                            their shapes, and the outline and site
                            (``make b0-boundary``, both revisions)
Abstract obstructions       M2 to M6 and the implant layers differ inside
                            the block, as from any new layout; M1, M7, M8
                            and M9 the same
Supply straps, free M7      The same
tracks
Clock tree                  New. Each macro clock pin is driven by its gate
                            (through one clock buffer where the pin lies up
                            a channel). The macros still arrive inside the
                            registers' window: 341.2 to 362.0 ps at SS,
                            against 331.0 to 359.7 ps for the registers
                            (A0: 311.7 to 334.5 and 300.1 to 331.3 ps)
``ID``                      ``0x57505111`` (A0 ``0x57505101``, A1
                            ``0x57505102``)
Power on the workload       103.5 mW in both revisions (est.), against
                            141.1 mW at A0
Static drop, worst rail     0.79% (5.5 mV, est., base)
Timing and parasitic views  New: Liberty and SPEF of both corners and modes,
                            the routed netlist and the GDS; the SDC is the
                            same
==========================  ================================================

The clock tree of B0 is about 30 ps deeper than A0's, so a top that
balances its registers against the block's port registers must take the
insertion delay from the B0 views, as for a change of grade. The gates'
test enable is ``scan_en``, so every macro is clocked during shift, as in
A0. The figures are from the B0 run record (``runs/16_b0_stepping.rst``).

What the integrator provides
----------------------------

* ``clk`` and ``reg_clk`` running during every reset.
* A DRAM side that accepts byte-enabled 64-byte writes (home writes carry
  the entry's mask, lone headers one half of a beat) and returns each read
  beat within the bound of *Interface*, section DRAM read port.
* A mirror region of 6,146 lines at ``RING_BASE`` that nothing else
  writes.
* Software that sets ``RING_BASE`` and gives a start command after every
  core reset, and that gives an empty start only when the mirror ring may
  be discarded.
* A ``pwr_fail`` warning early enough for the block to reach
  ``PFAIL_DONE`` while DRAM still accepts writes. The block then writes
  the mirror beats of the records it has accepted, a home write it has
  already offered, and one checkpoint.
* A host that takes responses until ``PFAIL_DONE``. Once about 48
  acknowledgements wait, an accepted write is mirrored only as the host
  takes them, and the power-fail checkpoint waits for those mirrors.
* Drivers on the inputs that meet the hold note of `Port timing`_.

Hand-off views
--------------

``make views`` builds the views of all ten levels, each into the
``views/`` folder of its routed database (`Grades and revisions`_), and
``make views-900mhz``, ``make views-1ghz``, ``make views-compact``,
``make views-b0`` or ``make a1-views`` those of one grade, the derivative
or a stepping.

======================================  =====================================
View                                    Contents
======================================  =====================================
``wpq.gds``                             Layout, merged with the cell and
                                        macro GDS
``wpq.lef``                             Abstract with pins, obstructions and
                                        the free M7 tracks
``wpq_slow.lib``, ``wpq_fast.lib``      Timing models at SS (0.63 V, 100 C)
                                        and FF (0.77 V, 0 C)
``wpq_slow.sdc``, ``wpq_fast.sdc``      Constraints of functional mode at
                                        each corner, as numbers
``wpq_shift_slow.lib``,                 Timing models of shift mode
``wpq_shift_fast.lib``
``wpq_shift_slow.sdc``,                 Constraints of shift mode at each
``wpq_shift_fast.sdc``                  corner, as numbers
``wpq.v``                               Routed netlist with scan stitched,
                                        without taps and fill
``wpq_slow.spef``, ``wpq_fast.spef``    Extracted parasitics
======================================  =====================================

Each model is written in a session that holds its corner and mode alone, because
with both corners loaded the fast model would take the slow corner's clock
to output. The models are written from constraints without the input
drivers, so the top's drivers are not counted twice. The kit has one set
of extraction rules, so the two parasitics files hold the same wires. The
993 drivers that the parasitics leave out drive no load (base views).
OpenSTA's ``report_lib_cell`` crashes on the clock tree path arcs of the
models, which its timing reads without fault.
