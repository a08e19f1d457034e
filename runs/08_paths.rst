Sign-off paths of wpq_1ghz
==========================

Written by ``scripts/signoff_paths.py`` from the sign-off run in ``build/signoff/wpq_1ghz`` of the release clone of ``400d899`` (sign-off 1.6d, verdict PASS). Slack is in ps.

Setup at SS
-----------

The five worst setup paths of the functional mode at SS, from ``timing/func/SS/setup.rpt``.

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Group
     - Slack (ps)
   * - ``dw_ready``
     - ``u_dram_arb.u_output_gate.u_icg``
     - clk
     - +17.1
   * - ``dr_ready``
     - ``u_replay.dr_valid$_DFFE_PP_``
     - clk
     - +17.8
   * - ``dw_ready``
     - ``u_dram_arb.u_skid_gate.u_icg``
     - clk
     - +27.0
   * - ``dr_ready``
     - ``u_replay.issue_seq[1]$_DFFE_PP_``
     - clk
     - +33.6
   * - ``dr_ready``
     - ``u_replay.reserved[1]$_DFF_P_``
     - clk
     - +36.1

Walk loop at SS
---------------

The loop is launched by a metadata macro and captured at the address pins of the four metadata macros. Of those pins, ``timing/func/SS/sta.tsv`` gives the worst setup slack at ``u_bank0.u_meta.u_macro/addr_in[2]``, +116.2 ps, on a path from ``u_bank3.u_meta.u_macro/rd_out[31]``.

Sign-off lists only five paths of a group, so the worst path from each start point is taken from a separate timing session on the run's layout, parasitics, SS Liberty files and functional constraints (``build/signoff/loop-wpq_1ghz.rpt``). Its worst path into the address pins agrees with ``timing/func/SS/sta.tsv`` within 0.5 ps. A stage starts at the first cell whose other inputs bring in its own registers (``layout/final.v``).

The worst path from a macro's read data runs from ``u_bank3.u_meta.u_macro/rd_out[31]`` to ``u_bank0.u_meta.u_macro/addr_in[2]`` (group walk_loop).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Delay (ps)
   * - Macro clock to output
     - ``fakeram_256x128``, ``clk`` to ``rd_out[31]``
     - 239.8
   * - Bank select
     - AO32x1_L, AO221x1_SL, AO32x1_SL
     - 94.4
   * - Tag compare
     - not on this path
     - 
   * - Coverage
     - OA22x2_L, OA331x1_SL, AND5x1_SL, AND5x1_SL, AO31x2_SL, AO21x2_SL, INVx2_SL
     - 200.7
   * - Next-address select
     - AO32x1_SL, AND2x2_SL, INVx4_SL, INVx4_SL, AO221x2_L
     - 177.1
   * - Wire
     - nets into the cells and the address pin
     - 34.8

The macro clock arrives at 353.1 ps and the address at 1,100.0 ps, against 1,216.2 ps required, a slack of +116.2 ps.

The worst path from the probe pointer runs from ``u_walk.probe_ptr[0]$_DFF_P_/QN`` to ``u_bank0.u_meta.u_macro/addr_in[2]`` (group walk_loop). It starts at the register's clock to output instead of the macro's, and a select decode comes ahead of the bank select. The decode holds the cells that turn the pointer into the bank and forwarding selects, up to the first cell that takes a metadata macro's read data. From there the stages are split as on the macro path.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Delay (ps)
   * - Probe pointer clock to output
     - ``SDFHx2_ASAP7_75t_SL``, ``CLK`` to ``QN``
     - 72.9
   * - Select decode
     - INVx2_SL, AND2x2_SL, BUFx3_SL, BUFx3_SL
     - 143.1
   * - Bank select
     - AO32x1_L, AO221x1_SL, AO32x1_SL
     - 111.2
   * - Tag compare
     - XOR2x2_L, AND4x1_SL, AND5x1_SL, AND5x1_SL, NAND2x1_SL, AOI21x1_SL
     - 168.8
   * - Coverage
     - AO21x2_SL, INVx2_SL
     - 42.0
   * - Next-address select
     - AO32x1_SL, AND2x2_SL, INVx4_SL, INVx4_SL, AO221x2_L
     - 177.1
   * - Wire
     - nets into the cells and the address pin
     - 45.1

The probe pointer clock arrives at 329.9 ps and the address at 1,090.0 ps, against 1,216.2 ps required, a slack of +126.3 ps.

Hold at FF
----------

The five worst hold paths of the functional mode at FF, from ``timing/func/FF/hold.rpt``.

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Group
     - Slack (ps)
   * - ``u_reg_if.reg_rdata[12]$_SDFF_PP0_``
     - ``u_reg_if.reg_rdata[21]$_SDFF_PP0_``
     - reg_clk
     - +9.6
   * - ``u_mirror.g_slot[0].stored[352]$_DFF_P_``
     - ``u_mirror.g_slot[0].stored[351]$_DFF_P_``
     - clk
     - +10.7
   * - ``u_mirror.header_issued[0]$_DFF_P_``
     - ``u_mirror.header_issued[1]$_DFF_P_``
     - clk
     - +11.1
   * - ``u_rsp_if.g_queue[2].stored[423]$_DFF_P_``
     - ``u_rsp_if.g_queue[2].stored[416]$_DFF_P_``
     - clk
     - +11.2
   * - ``u_index.pending_addr[5]$_SDFFE_PP0P_``
     - ``u_index.init_active$_SDFFE_PP1P_``
     - clk
     - +11.2

The five worst hold paths of the shift mode at FF, from ``timing/shift/FF/hold.rpt``.

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Group
     - Slack (ps)
   * - ``u_reg_if.reg_rdata[12]$_SDFF_PP0_``
     - ``u_reg_if.reg_rdata[21]$_SDFF_PP0_``
     - reg_clk
     - +9.6
   * - ``u_mirror.g_slot[0].stored[352]$_DFF_P_``
     - ``u_mirror.g_slot[0].stored[351]$_DFF_P_``
     - clk
     - +10.7
   * - ``u_mirror.header_issued[0]$_DFF_P_``
     - ``u_mirror.header_issued[1]$_DFF_P_``
     - clk
     - +11.1
   * - ``u_rsp_if.g_queue[2].stored[423]$_DFF_P_``
     - ``u_rsp_if.g_queue[2].stored[416]$_DFF_P_``
     - clk
     - +11.2
   * - ``u_index.pending_addr[5]$_SDFFE_PP0P_``
     - ``u_index.init_active$_SDFFE_PP1P_``
     - clk
     - +11.2

Port register skew
------------------

The spread of clock arrival among the port registers of each clock, from the ``clocks`` check of ``report.json``. The worst is 12.9 ps on ``clk`` in func at SS, at ``u_rsp_if.rsp_cover[42]$_DFF_P_/CLK``.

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
     - 12.9
     - 50.0
     - ``u_rsp_if.rsp_cover[42]$_DFF_P_/CLK``
     - 0 of 3703
   * - func
     - SS
     - ``reg_clk``
     - 3.7
     - 1000.0
     - ``u_reg_if.reg_rdata[1]$_SDFF_PP0_/CLK``
     - 0 of 76
   * - func
     - TT
     - ``clk``
     - 10.1
     - 50.0
     - ``u_dram_arb.out_kind[0]$_DFFE_PP_/CLK``
     - 0 of 3703
   * - func
     - TT
     - ``reg_clk``
     - 2.9
     - 1000.0
     - ``u_reg_if.reg_rdata[1]$_SDFF_PP0_/CLK``
     - 0 of 76
   * - func
     - FF
     - ``clk``
     - 11.5
     - 50.0
     - ``u_rsp_if.g_queue[0].stored[449]$_DFF_P_/CLK``
     - 0 of 3703
   * - func
     - FF
     - ``reg_clk``
     - 2.6
     - 1000.0
     - ``u_reg_if.reg_rdata[1]$_SDFF_PP0_/CLK``
     - 0 of 76
   * - shift
     - SS
     - ``clk``
     - 12.9
     - 500.0
     - ``u_rsp_if.rsp_cover[42]$_DFF_P_/CLK``
     - 0 of 3703
   * - shift
     - SS
     - ``reg_clk``
     - 3.7
     - 500.0
     - ``u_reg_if.reg_rdata[1]$_SDFF_PP0_/CLK``
     - 0 of 76
   * - shift
     - TT
     - ``clk``
     - 10.1
     - 500.0
     - ``u_dram_arb.out_kind[0]$_DFFE_PP_/CLK``
     - 0 of 3703
   * - shift
     - TT
     - ``reg_clk``
     - 2.9
     - 500.0
     - ``u_reg_if.reg_rdata[1]$_SDFF_PP0_/CLK``
     - 0 of 76
   * - shift
     - FF
     - ``clk``
     - 11.5
     - 500.0
     - ``u_rsp_if.g_queue[0].stored[449]$_DFF_P_/CLK``
     - 0 of 3703
   * - shift
     - FF
     - ``reg_clk``
     - 2.6
     - 500.0
     - ``u_reg_if.reg_rdata[1]$_SDFF_PP0_/CLK``
     - 0 of 76
