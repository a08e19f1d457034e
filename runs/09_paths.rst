Sign-off paths of wpq_1ghz_poison
=================================

Written by ``scripts/signoff_paths.py`` from the sign-off run in ``build/so-g1p`` on the 1 GHz poison revision of the development build at ``fa90090``, whose databases are byte-identical to the release clone's, with ``--only slack,frozen`` (sign-off 1.6d, verdict PARTIAL). Slack is in ps.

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
     - +18.3
   * - ``dr_ready``
     - ``u_replay.dr_valid$_DFFE_PP_``
     - clk
     - +19.1
   * - ``dw_ready``
     - ``u_dram_arb.u_skid_gate.u_icg``
     - clk
     - +28.2
   * - ``dr_ready``
     - ``u_replay.issue_seq[1]$_DFFE_PP_``
     - clk
     - +34.8
   * - ``dr_ready``
     - ``u_replay.reserved[1]$_DFF_P_``
     - clk
     - +37.4

Walk loop at SS
---------------

The loop is launched by a metadata macro and captured at the address pins of the four metadata macros. Of those pins, ``timing/func/SS/sta.tsv`` gives the worst setup slack at ``u_bank0.u_meta.u_macro/addr_in[2]``, +93.6 ps, on a path from ``u_append.pending_slot[9]$_DFFE_PP_/QN``. That path enters the loop at the forwarding select, so the worst path from a macro's read data may have more slack.

Sign-off lists only five paths of a group, so the worst path from each start point is taken from a separate timing session on the run's layout, parasitics, SS Liberty files and functional constraints (``build/loop-so-g1p.rpt``). Its worst path into the address pins agrees with ``timing/func/SS/sta.tsv`` within 0.5 ps. A stage starts at the first cell whose other inputs bring in its own registers (``layout/final.v``).

The worst path from a macro's read data runs from ``u_bank3.u_meta.u_macro/rd_out[84]`` to ``u_bank0.u_meta.u_macro/addr_in[2]`` (group walk_loop).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Delay (ps)
   * - Macro clock to output
     - ``fakeram_256x128``, ``clk`` to ``rd_out[84]``
     - 239.8
   * - Bank select
     - AO32x1_L, AO221x1_SL, AO32x1_SL, OA21x2_L, AND5x1_SL, AND3x1_SL, AND2x2_SL, OR2x2_SL
     - 233.4
   * - Tag compare
     - not on this path
     - 
   * - Coverage
     - AO31x2_SL, AO21x2_SL, INVx2_SL
     - 72.1
   * - Next-address select
     - AO32x1_SL, AND2x2_SL, INVx4_SL, INVx4_SL, AO221x2_L
     - 180.7
   * - Wire
     - nets into the cells and the address pin
     - 37.7

The macro clock arrives at 353.2 ps and the address at 1,117.1 ps, against 1,216.3 ps required, a slack of +99.3 ps.

The worst path from the probe pointer runs from ``u_walk.probe_ptr[2]$_DFF_P_/QN`` to ``u_bank0.u_meta.u_macro/addr_in[2]`` (group walk_loop). It starts at the register's clock to output instead of the macro's, and a select decode comes ahead of the bank select. The decode holds the cells that turn the pointer into the bank and forwarding selects, up to the first cell that takes a metadata macro's read data. From there the stages are split as on the macro path.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Delay (ps)
   * - Probe pointer clock to output
     - ``SDFHx1_ASAP7_75t_L``, ``CLK`` to ``QN``
     - 99.3
   * - Select decode
     - XOR2x1_SL, OR3x2_SL, OR3x1_SL, INVx3_SL, INVx2_R, INVx2_R
     - 302.8
   * - Bank select
     - AO32x2_SL, OR2x2_SL
     - 81.8
   * - Tag compare
     - not on this path
     - 
   * - Coverage
     - AO31x2_SL, AO21x2_SL, INVx2_SL
     - 73.0
   * - Next-address select
     - AO32x1_SL, AND2x2_SL, INVx4_SL, INVx4_SL, AO221x2_L
     - 177.1
   * - Wire
     - nets into the cells and the address pin
     - 50.8

The probe pointer clock arrives at 332.9 ps and the address at 1,117.8 ps, against 1,216.3 ps required, a slack of +98.5 ps.

Hold at FF
----------

The five worst hold paths of the functional mode at FF, from ``timing/func/FF/hold.rpt``.

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Group
     - Slack (ps)
   * - ``u_csr.first_seq[0]$_DFF_P_``
     - ``u_merge.result_poison$_DFF_P_``
     - clk
     - +1.4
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
     - +11.1

The five worst hold paths of the shift mode at FF, from ``timing/shift/FF/hold.rpt``.

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Group
     - Slack (ps)
   * - ``u_csr.first_seq[0]$_DFF_P_``
     - ``u_merge.result_poison$_DFF_P_``
     - clk
     - +1.4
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
     - +11.1
