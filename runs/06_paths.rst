Sign-off paths of wpq_poison
============================

From the sign-off run in ``build/signoff/wpq_poison`` of the clean clone of ``6a096ae`` (sign-off 1.6d, verdict PASS). Slack is in ps.

Setup at SS
-----------

The five worst setup paths of the functional mode at SS, from ``timing/func/SS/setup.rpt``.

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Group
     - Slack (ps)
   * - ``u_walk.probe_ptr[4]$_DFF_P_``
     - ``u_bank3.u_meta.u_macro``
     - clk
     - +65.8
   * - ``u_walk.probe_ptr[4]$_DFF_P_``
     - ``u_bank3.u_meta.u_macro``
     - clk
     - +66.2
   * - ``u_walk.probe_ptr[4]$_DFF_P_``
     - ``u_bank3.u_meta.u_macro``
     - clk
     - +66.2
   * - ``u_walk.probe_ptr[4]$_DFF_P_``
     - ``u_bank3.u_meta.u_macro``
     - clk
     - +66.3
   * - ``u_walk.probe_ptr[4]$_DFF_P_``
     - ``u_bank3.u_meta.u_macro``
     - clk
     - +66.6

Walk loop at SS
---------------

The loop is launched by a metadata macro and captured at the address pins of the four metadata macros. Of those pins, ``timing/func/SS/sta.tsv`` gives the worst setup slack at ``u_bank3.u_meta.u_macro/addr_in[6]``, +65.8 ps, on a path from ``u_walk.probe_ptr[4]$_DFF_P_/QN``. That path enters the loop at the forwarding select, so the worst path from a macro's read data may have more slack.

The worst listed loop path runs from ``u_bank0.u_meta.u_macro/rd_out[103]`` to ``u_bank3.u_meta.u_macro/addr_in[6]`` (``timing/func/SS/setup.rpt``, group walk_loop). A stage starts at the first cell whose other inputs bring in its own registers (``layout/final.v``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Delay (ps)
   * - Macro clock to output
     - ``fakeram_256x128``, ``clk`` to ``rd_out[103]``
     - 239.8
   * - Bank select
     - AO32x1_R, AO221x1_L, AO32x1_L
     - 146.5
   * - Tag compare
     - XOR2x2_R, AND4x1_L, AND5x1_L, AND4x1_SL, AO33x2_SL, AND3x4_L
     - 229.8
   * - Coverage
     - OR2x2_L, INVx4_L, BUFx3_L
     - 106.6
   * - Next-address select
     - AO32x1_L, NOR2x1_L, BUFx6f_L, AO221x2_L
     - 216.0
   * - Wire
     - in the stages above, since the listing has no input pins
     - 

The macro clock arrives at 319.4 ps and the address at 1,258.2 ps, against 1,339.4 ps required, a slack of +81.2 ps.

Hold at FF
----------

The five worst hold paths of the functional mode at FF, from ``timing/func/FF/hold.rpt``.

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Group
     - Slack (ps)
   * - ``u_walk.waiting[0][25]$_DFF_P_``
     - ``u_walk.waiting[0][26]$_DFF_P_``
     - clk
     - +9.3
   * - ``u_replay.issue_seq[6]$_DFFE_PP_``
     - ``u_replay.issue_seq[9]$_DFFE_PP_``
     - clk
     - +9.6
   * - ``u_merge.result_line[147]$_DFFE_PP_``
     - ``u_merge.result_line[187]$_DFFE_PP_``
     - clk
     - +9.6
   * - ``u_merge.result_line[184]$_DFFE_PP_``
     - ``u_merge.result_line[195]$_DFFE_PP_``
     - clk
     - +9.6
   * - ``u_index.pending_word[12]$_DFFE_PP_``
     - ``u_index.pending_word[13]$_DFFE_PP_``
     - clk
     - +9.8

The five worst hold paths of the shift mode at FF, from ``timing/shift/FF/hold.rpt``.

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Group
     - Slack (ps)
   * - ``u_walk.waiting[0][25]$_DFF_P_``
     - ``u_walk.waiting[0][26]$_DFF_P_``
     - clk
     - +9.3
   * - ``u_replay.issue_seq[6]$_DFFE_PP_``
     - ``u_replay.issue_seq[9]$_DFFE_PP_``
     - clk
     - +9.6
   * - ``u_merge.result_line[147]$_DFFE_PP_``
     - ``u_merge.result_line[187]$_DFFE_PP_``
     - clk
     - +9.6
   * - ``u_merge.result_line[184]$_DFFE_PP_``
     - ``u_merge.result_line[195]$_DFFE_PP_``
     - clk
     - +9.6
   * - ``u_index.pending_word[12]$_DFFE_PP_``
     - ``u_index.pending_word[13]$_DFFE_PP_``
     - clk
     - +9.8

Port register skew
------------------

The spread of clock arrival among the port registers of each clock, from the ``clocks`` check of ``report.json``. The worst is 25.4 ps on ``clk`` in func at FF, at ``u_rsp_if.g_queue[1].stored[395]$_DFF_P_/CLK``.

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
     - 23.2
     - 55.6
     - ``u_rsp_if.g_queue[1].stored[395]$_DFF_P_/CLK``
     - 0 of 3705
   * - func
     - SS
     - ``reg_clk``
     - 1.6
     - 1000.0
     - ``u_reg_if.request_wdata[31]$_DFF_P_/CLK``
     - 0 of 76
   * - func
     - TT
     - ``clk``
     - 24.8
     - 55.6
     - ``u_rsp_if.g_queue[1].stored[395]$_DFF_P_/CLK``
     - 0 of 3705
   * - func
     - TT
     - ``reg_clk``
     - 1.3
     - 1000.0
     - ``u_reg_if.request_wdata[31]$_DFF_P_/CLK``
     - 0 of 76
   * - func
     - FF
     - ``clk``
     - 25.4
     - 55.6
     - ``u_rsp_if.g_queue[1].stored[395]$_DFF_P_/CLK``
     - 0 of 3705
   * - func
     - FF
     - ``reg_clk``
     - 1.3
     - 1000.0
     - ``u_reg_if.request_wdata[9]$_DFF_P_/CLK``
     - 0 of 76
   * - shift
     - SS
     - ``clk``
     - 23.2
     - 500.0
     - ``u_rsp_if.g_queue[1].stored[395]$_DFF_P_/CLK``
     - 0 of 3705
   * - shift
     - SS
     - ``reg_clk``
     - 1.6
     - 500.0
     - ``u_reg_if.request_wdata[31]$_DFF_P_/CLK``
     - 0 of 76
   * - shift
     - TT
     - ``clk``
     - 24.8
     - 500.0
     - ``u_rsp_if.g_queue[1].stored[395]$_DFF_P_/CLK``
     - 0 of 3705
   * - shift
     - TT
     - ``reg_clk``
     - 1.3
     - 500.0
     - ``u_reg_if.request_wdata[31]$_DFF_P_/CLK``
     - 0 of 76
   * - shift
     - FF
     - ``clk``
     - 25.4
     - 500.0
     - ``u_rsp_if.g_queue[1].stored[395]$_DFF_P_/CLK``
     - 0 of 3705
   * - shift
     - FF
     - ``reg_clk``
     - 1.3
     - 500.0
     - ``u_reg_if.request_wdata[9]$_DFF_P_/CLK``
     - 0 of 76
