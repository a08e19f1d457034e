Sign-off paths of wpq
=====================

Written by ``scripts/signoff_paths.py`` from the sign-off run in ``build/signoff-dev/wpq900`` of the development build of commit 6eb4094, a run of the slack check alone on the 900 MHz base, whose database is byte-identical to release 1.0's (sign-off 1.6d, verdict PARTIAL). Slack is in ps.

Setup at SS
-----------

The five worst setup paths of the functional mode at SS, from ``timing/func/SS/setup.rpt``.

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Group
     - Slack (ps)
   * - ``dr_ready``
     - ``u_replay.dr_valid$_DFFE_PP_``
     - clk
     - +97.9
   * - ``dr_rvalid``
     - ``u_replay.fifo_count[1]$_DFF_P_``
     - clk
     - +99.1
   * - ``u_walk.probe_ptr[4]$_DFF_P_``
     - ``u_bank3.u_meta.u_macro``
     - walk_loop
     - +108.8
   * - ``u_walk.probe_ptr[4]$_DFF_P_``
     - ``u_bank3.u_meta.u_macro``
     - walk_loop
     - +109.2
   * - ``u_walk.probe_ptr[4]$_DFF_P_``
     - ``u_bank3.u_meta.u_macro``
     - walk_loop
     - +109.2

Walk loop at SS
---------------

The loop is launched by a metadata macro and captured at the address pins of the four metadata macros. Of those pins, ``timing/func/SS/sta.tsv`` gives the worst setup slack at ``u_bank3.u_meta.u_macro/addr_in[6]``, +108.8 ps, on a path from ``u_walk.probe_ptr[4]$_DFF_P_/QN``. That path enters the loop at the forwarding select, so the worst path from a macro's read data may have more slack.

Sign-off lists only five paths of a group, so the worst path from each start point is taken from a separate timing session on the run's layout, parasitics, SS Liberty files and functional constraints (``build/signoff-dev/loop-wpq900.rpt``). Its worst path into the address pins agrees with ``timing/func/SS/sta.tsv`` within 0.5 ps. A stage starts at the first cell whose other inputs bring in its own registers (``layout/final.v``).

The worst path from a macro's read data runs from ``u_bank0.u_meta.u_macro/rd_out[103]`` to ``u_bank3.u_meta.u_macro/addr_in[6]`` (group walk_loop).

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
     - 134.9
   * - Tag compare
     - XOR2x2_R, AND4x1_L, AND5x1_L, AND4x1_SL, AO33x2_SL
     - 191.1
   * - Coverage
     - AO31x2_L, INVx4_L, BUFx3_L
     - 102.3
   * - Next-address select
     - AO32x1_L, NOR2x1_L, BUFx6f_L, AO221x2_L
     - 191.7
   * - Wire
     - nets into the cells and the address pin
     - 38.0

The macro clock arrives at 319.3 ps and the address at 1,217.0 ps, against 1,339.3 ps required, a slack of +122.3 ps.

The worst path from the probe pointer runs from ``u_walk.probe_ptr[4]$_DFF_P_/QN`` to ``u_bank3.u_meta.u_macro/addr_in[6]`` (group walk_loop). It starts at the register's clock to output instead of the macro's, and a select decode comes ahead of the bank select. The decode holds the cells that turn the pointer into the bank and forwarding selects, up to the first cell that takes a metadata macro's read data. From there the stages are split as on the macro path.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Delay (ps)
   * - Probe pointer clock to output
     - ``SDFHx2_ASAP7_75t_L``, ``CLK`` to ``QN``
     - 77.0
   * - Select decode
     - INVx1_SL, AO32x1_SL, AO221x1_SL, NOR2x1_SL, AND5x1_SL, AND2x4_L, INVx8_L, AND2x4_L
     - 240.2
   * - Bank select
     - AO332x1_L, AO221x2_L
     - 107.3
   * - Tag compare
     - XOR2x2_R, AND4x1_L, AND5x1_L, AO33x2_SL
     - 163.4
   * - Coverage
     - AO31x2_L, INVx4_L, BUFx3_L
     - 102.3
   * - Next-address select
     - AO32x1_L, NOR2x1_L, BUFx6f_L, AO221x2_L
     - 191.7
   * - Wire
     - nets into the cells and the address pin
     - 35.0

The probe pointer clock arrives at 306.7 ps and the address at 1,223.5 ps, against 1,332.3 ps required, a slack of +108.8 ps.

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
     - +9.7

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
     - +9.7
