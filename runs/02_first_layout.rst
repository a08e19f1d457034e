First layout
============

The first pass of the layout flow over a synthesis of the complete RTL at
a mirror depth of 4 reached GDS and the hand-off views. Routing finished
with no router violation, and extracted setup and hold were met (hold
+11.6 ps). A sign-off run of the placement, grid, macros, clocks,
electrical and slack checks on that layout gave two faults.

::

    FAIL  electrical   fail port_buffers: 35 ports meet logic with no buffer
                       or pad between: lk_addr[10], lk_addr[11], ...
    FAIL  slack        fail output_setup/shift/SS: -3.1661 ns,
                       u_reg_if.request_wdata[24]$_DFF_P_/QN to scan_out[11]

The first came from setup repair removing buffers that the placement stage
had put on the ports. Port buffers are now inserted after stitching and
kept. The second came from chain 11, which ended on a ``reg_clk`` flop, so
``scan_out[11]``, timed against ``clk`` in shift mode, began on the other
clock. The ``reg_clk`` flops now sit inside chain 11 between two lockup
latches, one on each clock, so both ends of every chain are core-clock
flops.

======================  ===============  ===============
Item                    Before           After
======================  ===============  ===============
Unbuffered ports        35               0
Shift output setup      -3,166 ps        met
======================  ===============  ===============
