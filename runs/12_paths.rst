Sign-off paths of wpq_compact_poison
====================================

Written by ``scripts/signoff_paths.py`` from the sign-off run in ``build/signoff/wpq_compact_poison`` of the development build of commit e9a4ac9 (sign-off 1.6d, verdict PASS). Slack is in ps.

Setup at SS
-----------

The five worst setup paths of the functional mode at SS, from ``timing/func/SS/setup.rpt``.

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Group
     - Slack (ps)
   * - ``u_append.pending_slot[4]$_DFFE_PP_``
     - ``u_drain.read_buffer[1]$_DFFE_PP_``
     - clk
     - +81.6
   * - ``u_append.pending_slot[4]$_DFFE_PP_``
     - ``u_drain.wait_count[1]$_DFF_P_``
     - clk
     - +89.9
   * - ``u_append.pending_slot[4]$_DFFE_PP_``
     - ``u_drain.next_read[0]$_DFFE_PP_``
     - clk
     - +90.9
   * - ``u_append.pending_slot[4]$_DFFE_PP_``
     - ``u_drain.row[1]$_DFFE_PP_``
     - clk
     - +98.1
   * - ``u_append.pending_slot[4]$_DFFE_PP_``
     - ``u_drain.row[4]$_DFFE_PP_``
     - clk
     - +98.7

Walk loop at SS
---------------

The loop is launched by a metadata macro and captured at the address pins of the four metadata macros. Of those pins, ``timing/func/SS/sta.tsv`` gives the worst setup slack at ``u_bank0.u_meta.u_macro/addr_in[7]``, +108.9 ps, on a path from ``u_append.pending_slot[4]$_DFFE_PP_/QN``. That path enters the loop at the forwarding select, so the worst path from a macro's read data may have more slack.

Sign-off lists only five paths of a group, so the worst path from each start point is taken from a separate timing session on the run's layout, parasitics, SS Liberty files and functional constraints (``build/signoff/loop-wpq_compact_poison.rpt``). Its worst path into the address pins agrees with ``timing/func/SS/sta.tsv`` within 0.5 ps. A stage starts at the first cell whose other inputs bring in its own registers (``layout/final.v``).

The worst path from a macro's read data runs from ``u_bank2.u_meta.u_macro/rd_out[105]`` to ``u_bank0.u_meta.u_macro/addr_in[7]`` (group walk_loop).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Delay (ps)
   * - Macro clock to output
     - ``fakeram_256x128``, ``clk`` to ``rd_out[105]``
     - 239.8
   * - Bank select
     - AO32x1_L, AO221x1_L, AO32x1_L
     - 118.9
   * - Tag compare
     - XOR2x2_R, AND4x1_L, AND5x1_L, AND4x1_SL, AO33x2_SL, AND3x2_L
     - 235.7
   * - Coverage
     - OR2x6_L, INVx5_L
     - 44.1
   * - Next-address select
     - OR2x2_SL, AO332x1_L, AND2x2_L, BUFx3_L, AO221x1_R
     - 224.0
   * - Wire
     - nets into the cells and the address pin
     - 25.4

The macro clock arrives at 316.6 ps and the address at 1,204.4 ps, against 1,329.0 ps required, a slack of +124.6 ps.

The worst path from the probe pointer runs from ``u_walk.probe_ptr[4]$_DFF_P_/QN`` to ``u_bank0.u_meta.u_macro/addr_in[7]`` (group walk_loop). It starts at the register's clock to output instead of the macro's, and a select decode comes ahead of the bank select. The decode holds the cells that turn the pointer into the bank and forwarding selects, up to the first cell that takes a metadata macro's read data. From there the stages are split as on the macro path.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Delay (ps)
   * - Probe pointer clock to output
     - ``SDFHx2_ASAP7_75t_L``, ``CLK`` to ``QN``
     - 79.1
   * - Select decode
     - INVx2_L, AO32x1_SL, AO221x1_SL, NOR2x1_SL, AND5x1_SL, AND2x6_L, INVx6_L, AND2x6_L
     - 243.2
   * - Bank select
     - AO222x2_L, AO221x2_L
     - 105.4
   * - Tag compare
     - XOR2x1_L, AND5x1_L, AND4x1_SL, AO33x2_SL, AND3x2_L
     - 155.5
   * - Coverage
     - OR2x6_L, OR3x2_L
     - 94.2
   * - Next-address select
     - AO332x1_L, AND2x2_L, BUFx3_L, AO221x1_R
     - 204.8
   * - Wire
     - nets into the cells and the address pin
     - 18.0

The probe pointer clock arrives at 314.2 ps and the address at 1,214.8 ps, against 1,329.0 ps required, a slack of +114.2 ps.

Hold at FF
----------

The five worst hold paths of the functional mode at FF, from ``timing/func/FF/hold.rpt``.

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Group
     - Slack (ps)
   * - ``u_rsp_if.g_queue[0].stored[530]$_DFF_P_``
     - ``u_rsp_if.g_queue[0].stored[535]$_DFF_P_``
     - clk
     - +9.6
   * - ``u_rsp_if.g_queue[0].stored[554]$_DFF_P_``
     - ``u_rsp_if.g_queue[0].stored[517]$_DFF_P_``
     - clk
     - +9.6
   * - ``u_rsp_if.g_queue[0].stored[565]$_DFF_P_``
     - ``u_rsp_if.g_queue[0].stored[448]$_DFF_P_``
     - clk
     - +10.2
   * - ``u_append.write_line[408]$_DFF_P_``
     - ``u_bank3.u_data3.u_macro``
     - clk
     - +10.6
   * - ``u_hw_if.occupancy[1]$_DFF_P_``
     - ``u_hw_if.occupancy[0]$_DFF_P_``
     - clk
     - +10.7

The five worst hold paths of the shift mode at FF, from ``timing/shift/FF/hold.rpt``.

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Group
     - Slack (ps)
   * - ``u_rsp_if.g_queue[0].stored[530]$_DFF_P_``
     - ``u_rsp_if.g_queue[0].stored[535]$_DFF_P_``
     - clk
     - +9.6
   * - ``u_rsp_if.g_queue[0].stored[554]$_DFF_P_``
     - ``u_rsp_if.g_queue[0].stored[517]$_DFF_P_``
     - clk
     - +9.6
   * - ``u_rsp_if.g_queue[0].stored[565]$_DFF_P_``
     - ``u_rsp_if.g_queue[0].stored[448]$_DFF_P_``
     - clk
     - +10.2
   * - ``u_append.write_line[408]$_DFF_P_``
     - ``u_bank3.u_data3.u_macro``
     - clk
     - +10.6
   * - ``u_hw_if.occupancy[1]$_DFF_P_``
     - ``u_hw_if.occupancy[0]$_DFF_P_``
     - clk
     - +10.7

Port register skew
------------------

The spread of clock arrival among the port registers of each clock, from the ``clocks`` check of ``report.json``. The worst is 14.7 ps on ``clk`` in func at SS, at ``u_hw_if.g_entry[1].stored[579]$_DFF_P_/CLK``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Clock
     - Skew (ps)
     - Limit (ps)
     - Farthest register
     - Over
   * - func
     - SS
     - ``clk``
     - 14.7
     - 55.6
     - ``u_hw_if.g_entry[1].stored[579]$_DFF_P_/CLK``
     - 0 of 3708
   * - func
     - SS
     - ``reg_clk``
     - 4.1
     - 1000.0
     - ``u_reg_if.busy$_SDFFE_PP0P_/CLK``
     - 0 of 76
   * - func
     - TT
     - ``clk``
     - 12.9
     - 55.6
     - ``u_hw_if.g_entry[1].stored[579]$_DFF_P_/CLK``
     - 0 of 3708
   * - func
     - TT
     - ``reg_clk``
     - 3.4
     - 1000.0
     - ``u_reg_if.busy$_SDFFE_PP0P_/CLK``
     - 0 of 76
   * - func
     - FF
     - ``clk``
     - 11.1
     - 55.6
     - ``u_hw_if.g_entry[1].stored[579]$_DFF_P_/CLK``
     - 0 of 3708
   * - func
     - FF
     - ``reg_clk``
     - 3.2
     - 1000.0
     - ``u_reg_if.busy$_SDFFE_PP0P_/CLK``
     - 0 of 76
   * - shift
     - SS
     - ``clk``
     - 14.7
     - 500.0
     - ``u_hw_if.g_entry[1].stored[579]$_DFF_P_/CLK``
     - 0 of 3708
   * - shift
     - SS
     - ``reg_clk``
     - 4.1
     - 500.0
     - ``u_reg_if.busy$_SDFFE_PP0P_/CLK``
     - 0 of 76
   * - shift
     - TT
     - ``clk``
     - 12.9
     - 500.0
     - ``u_hw_if.g_entry[1].stored[579]$_DFF_P_/CLK``
     - 0 of 3708
   * - shift
     - TT
     - ``reg_clk``
     - 3.4
     - 500.0
     - ``u_reg_if.busy$_SDFFE_PP0P_/CLK``
     - 0 of 76
   * - shift
     - FF
     - ``clk``
     - 11.1
     - 500.0
     - ``u_hw_if.g_entry[1].stored[579]$_DFF_P_/CLK``
     - 0 of 3708
   * - shift
     - FF
     - ``reg_clk``
     - 3.2
     - 500.0
     - ``u_reg_if.busy$_SDFFE_PP0P_/CLK``
     - 0 of 76
