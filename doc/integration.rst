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

Clocks
------

======================  ===========  ==========================================
Clock                   Period       Source
======================  ===========  ==========================================
``clk``                 1.111 ns     The controller's core clock
``reg_clk``             20 ns        The register bus clock, asynchronous to
                                     ``clk``
Both, in shift mode     10 ns        The tester
======================  ===========  ==========================================

The block contains the clock trees of both clock pins. The Liberty
views carry their insertion delay, so the top balances its registers at
the far end of each link against the block's port registers rather than
against the clock pin. No clock is generated or divided inside the block.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain.
Both are asynchronous inputs and need no synchronizer at the top. Their
minimum lengths are given in *Interface*, section Resets. Because the
block asserts each reset synchronously, the domain's clock must run for
the whole minimum length. A reset given while the clock is stopped takes
effect only once the clock starts. In test mode both pins act directly as
synchronous resets, so the tester drives them like any other input.

After ``rst_n`` the host write and lookup links stay closed until software
gives a start command (*Interface*, section Starting up). An empty start
writes 2,048 header beats and two checkpoints before the links open, so it
takes at least 2,050 cycles with DRAM accepting each beat at once. The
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

Port budgets
------------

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
All ports, shift mode              tester       40% of 10 ns     5 fF
=================================  ===========  ===============  ======

The delay applies to inputs and outputs alike. The block is timed with a
``BUFx2_ASAP7_75t_L`` driving each input and the loads above on its
outputs. Hold is checked with zero minimum delay at all ports.
``rst_n``, ``reg_rst_n`` and ``pwr_fail`` have no budget, because each
enters through a two-flop synchronizer. The wire from each of these pins to its first flop is held
to one ``clk`` period.

M7 reservation
--------------

Every third M7 track over the whole block is left free for the
controller's DRAM data bus, which runs north-south over it. The free
tracks are the first M7 track of the kit's grid (0.016 um from the
block's west edge) and every third one after it, at a 0.192 um pitch,
about 1,320 tracks over the block's width. The block's routes and
power straps use only the other two tracks in three, and the LEF leaves
the free tracks unobstructed. The block must be placed unmirrored, at an
x origin on the 0.064 um M7 grid, so that its free tracks fall on the
top's tracks.

Power
-----

The block has one supply and one ground (``VDD``, ``VSS``). Its grid ends
in M8 and M9 straps, 1.6 um wide at a 21.6 um pitch, which are its supply
pins, and the top's grid connects to them.
The block is signed off with its straps taken as ideal sources and a
static drop of 2% of the supply on each rail. The top's own drop down to
those straps adds to it, so the top must budget its share separately.

With all macros active, the macros alone draw 62.4 mW (twenty
``fakeram_256x128`` at 3.0 mW and two ``fakeram7_256x32`` at 1.2 mW). The
logic's power is taken from the activity of the sustained workload at
sign-off and is given in the run records. It is not known before the
first routed layout.

Scan
----

The block has full scan in 12 chains, from ``scan_in[k]`` to
``scan_out[k]``, shifted at 100 MHz with ``scan_en`` and ``test_mode`` at
1 (*Interface*, section Test). The chains are planned at about 1,140 flops
each, so a full load takes about 11.4 us. ``scan_en`` also drives the test
enable of all clock gates, and ``test_mode`` bypasses the reset
synchronizers. Capture runs on the shift clock, and no at-speed capture
mode is constrained. In functional mode the top must hold ``scan_en`` and
``test_mode`` at 0.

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

Hand-off views
--------------

``make handoff`` builds the views of both revisions from the routed
databases, in ``build/handoff/base/`` and ``build/handoff/poison/``.

======================================  =====================================
View                                    Contents
======================================  =====================================
``wpq.gds``                             Layout, merged with the cell and
                                        macro GDS
``wpq.lef``                             Abstract with pins, obstructions and
                                        the free M7 tracks
``wpq_slow.lib``, ``wpq_fast.lib``      Timing models at SS (0.63 V, 100 C)
                                        and FF, written one corner a session
``wpq.v``                               Routed netlist with scan stitched
``wpq_slow.spef``, ``wpq_fast.spef``    Extracted parasitics per corner
``wpq_func.sdc``, ``wpq_shift.sdc``     Constraints of each mode
======================================  =====================================

The Liberty views are written from constraints without the driving-cell
lines, so the top's drivers are not counted twice. The poison
revision has the same outline, pins, clock tree and power grid as the
base, so the views of either fit the same place in the top.
