Reworked flow
=============

The flow rebuilt with port buffers kept, the lockup latches, a die of
exactly 1.2 by 1 (246.67 by 295.92 um) and power-grid checks at placement,
still at a mirror depth of 4. Placement held 66,631 instances, 5,722 of
them taps and end caps and 2,494 port buffers. Setup at placement missed
by 26.8 ps on the record CRC and by a few picoseconds on the response
line::

    u_replay.fifo_read -> u_append.u_crc.low_parity[24]   -26.8 ps
    rsp_ready -> u_rsp_if.rsp_data[487]                    -2.6 ps

Both were met after the repair that follows the clock tree, and the routed
layout met setup and hold (+12 ps). ``rsp_ready`` reached 577 mux selects
of the response line, so the RTL now loads that bank from a registered
flag and ``rsp_ready`` drives only the clock gate and a few control flops.

The design rule deck found two markers of one rule, which stock blocks do
not break::

    rule/V7.M7.EN.1: 2 of 'Min. enclosure of V7 by M7 on at least two
    opposite sides : 11nm' at (135.63, 295.46), (130.26, 295.46)

The top M8 strap stood on the core's top edge, where the M7 straps end,
so its via to M7 had no end enclosure. The M8 and M9 straps are now
centred in the core with at least 1 um to its edges.

The testbench's stall run showed the log occupancy creeping up through
DRAM stalls (22 to 132 live entries over 150 stalls at the break-even
spacing). Part of it was the spacing, which leaves no spare port cycle,
and the interface now asks for six stall lengths between stalls. The rest
was the drain, which could not offer a home write in every free port
cycle after a stall. It now reads each entry as soon as it is written and
keeps three beat buffers, at a cost of about 2,500 cells, and the
occupancy stays at 6 to 8 entries.
