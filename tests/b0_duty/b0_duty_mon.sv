// Duty of the SRAM macros' clock gates on a run of the bench (stepping B0).
//
// b0_duty_top instantiates the bench's top beside b0_duty_mon, which reaches the design by
// hierarchical reference and counts, at each rising edge of the ungated core clock, the edges at
// which each macro's gate enable is 1 (the macro is clocked), its ce is 1, and the enable of an
// alternative: for a data macro the one without the quarter lever (a probe reads all four data
// macros of its bank), for a metadata macro the tighter one that waits for the previous probe's
// metadata, (walk_active & walk_prev_sel) | walk_start_sel | other_req. The index macros have
// no alternative. It also counts the rising edges of each gated clock as the macro's pin sees
// them, over the whole run, to confirm the enable count.
//
// Windows, each a set of rising edges of the core clock:
//   whole      every edge from time zero to the end of the run, as a power tool that reads the
//              activity of the whole run sees it
//   after_init every edge from the first at which rst_n is 1 and the index clear has ended
//              (init_done) to the end of the run
//   sustained  the edges at which the bench's measured window is open (its 'measure' flag)
//
// At the end ($final) it prints one line per window and per macro and window, each starting with
// B0DUTY, for scripts/b0_duty.py.

`ifndef B0_DUTY_BENCH
`define B0_DUTY_BENCH b0_duty_top.tb
`endif
`ifndef B0_DUTY_DUT
`define B0_DUTY_DUT `B0_DUTY_BENCH.dut
`endif
// the fourth bank's instance; another name points the count at a missing signal
`ifndef B0_DUTY_BANK3
`define B0_DUTY_BANK3 u_bank3
`endif

module b0_duty_top;

  wpq_tb tb ();

  b0_duty_mon mon ();

endmodule

module b0_duty_mon;

  localparam int MACROS = 22;
  localparam int WINDOWS = 3;

  logic               clk;
  logic [MACROS-1:0]  enable;
  logic [MACROS-1:0]  ce;
  logic [MACROS-1:0]  alt;
  logic [MACROS-1:0]  gclk;

  assign clk = `B0_DUTY_BENCH.clk;

  // metadata macro of a bank, then its four data macros
`define B0_DUTY_BANK(B, INST) \
  assign enable[5*B]   = `B0_DUTY_DUT.INST.u_meta_gate.enable; \
  assign ce[5*B]       = `B0_DUTY_DUT.INST.u_meta.ce; \
  assign gclk[5*B]     = `B0_DUTY_DUT.INST.u_meta.clk; \
  assign alt[5*B]      = (`B0_DUTY_DUT.INST.walk_active & `B0_DUTY_DUT.INST.walk_prev_sel) \
                         | `B0_DUTY_DUT.INST.walk_start_sel | `B0_DUTY_DUT.INST.other_req; \
  assign enable[5*B+1] = `B0_DUTY_DUT.INST.u_data0_gate.enable; \
  assign enable[5*B+2] = `B0_DUTY_DUT.INST.u_data1_gate.enable; \
  assign enable[5*B+3] = `B0_DUTY_DUT.INST.u_data2_gate.enable; \
  assign enable[5*B+4] = `B0_DUTY_DUT.INST.u_data3_gate.enable; \
  assign ce[5*B+1]     = `B0_DUTY_DUT.INST.u_data0.ce; \
  assign ce[5*B+2]     = `B0_DUTY_DUT.INST.u_data1.ce; \
  assign ce[5*B+3]     = `B0_DUTY_DUT.INST.u_data2.ce; \
  assign ce[5*B+4]     = `B0_DUTY_DUT.INST.u_data3.ce; \
  assign gclk[5*B+1]   = `B0_DUTY_DUT.INST.u_data0.clk; \
  assign gclk[5*B+2]   = `B0_DUTY_DUT.INST.u_data1.clk; \
  assign gclk[5*B+3]   = `B0_DUTY_DUT.INST.u_data2.clk; \
  assign gclk[5*B+4]   = `B0_DUTY_DUT.INST.u_data3.clk; \
  assign alt[5*B+4:5*B+1] = {4{`B0_DUTY_DUT.INST.walk_data_sel | `B0_DUTY_DUT.INST.write_data_req \
                               | `B0_DUTY_DUT.INST.read_data_req}};

  `B0_DUTY_BANK(0, u_bank0)
  `B0_DUTY_BANK(1, u_bank1)
  `B0_DUTY_BANK(2, u_bank2)
  `B0_DUTY_BANK(3, `B0_DUTY_BANK3)

  assign enable[20] = `B0_DUTY_DUT.u_index.u_index0_gate.enable;
  assign enable[21] = `B0_DUTY_DUT.u_index.u_index1_gate.enable;
  assign ce[20]     = `B0_DUTY_DUT.u_index.u_index0.ce;
  assign ce[21]     = `B0_DUTY_DUT.u_index.u_index1.ce;
  assign gclk[20]   = `B0_DUTY_DUT.u_index.u_index0.clk;
  assign gclk[21]   = `B0_DUTY_DUT.u_index.u_index1.clk;
  assign alt[21:20] = '0;

  function automatic string macro_name(int m);
    if (m < 20) begin
      return (m % 5 == 0) ? $sformatf("u_bank%0d.u_meta", m / 5) : $sformatf("u_bank%0d.u_data%0d", m / 5, m % 5 - 1);
    end
    return $sformatf("u_index.u_index%0d", m - 20);
  endfunction

  function automatic string macro_kind(int m);
    if (m >= 20) return "index";
    return (m % 5 == 0) ? "meta" : "data";
  endfunction

  function automatic string window_name(int w);
    case (w)
      0: return "whole";
      1: return "after_init";
      default: return "sustained";
    endcase
  endfunction

  longint unsigned cycles [WINDOWS];
  realtime         first_edge [WINDOWS];
  realtime         last_edge [WINDOWS];
  longint unsigned enable_count [WINDOWS][MACROS];
  longint unsigned ce_count [WINDOWS][MACROS];
  longint unsigned alt_count [WINDOWS][MACROS];
  // edges at which the enable or ce is neither 0 nor 1
  longint unsigned unknown_count [WINDOWS][MACROS];
  // edges at which ce is 1 and the alternative enable is not: the alternative would lose an access
  longint unsigned alt_short [WINDOWS][MACROS];
  longint unsigned rises [MACROS];
  bit              after_init = 0;
  realtime         previous_edge = -1.0;
  realtime         shortest_period = 0.0;
  realtime         longest_period = 0.0;

  always @(posedge clk) begin
    bit open [WINDOWS];
    if (previous_edge >= 0.0) begin
      if (shortest_period == 0.0 || $realtime - previous_edge < shortest_period) shortest_period = $realtime - previous_edge;
      if ($realtime - previous_edge > longest_period) longest_period = $realtime - previous_edge;
    end
    previous_edge = $realtime;
    if (!after_init && `B0_DUTY_BENCH.rst_n === 1'b1 && `B0_DUTY_DUT.init_done === 1'b1) after_init = 1;
    open[0] = 1;
    open[1] = after_init;
    open[2] = (`B0_DUTY_BENCH.measure === 1'b1);
    for (int w = 0; w < WINDOWS; w++) begin
      if (open[w]) begin
        if (cycles[w] == 0) first_edge[w] = $realtime;
        last_edge[w] = $realtime;
        cycles[w]++;
        for (int m = 0; m < MACROS; m++) begin
          if (enable[m] === 1'b1) enable_count[w][m]++;
          if (ce[m] === 1'b1) ce_count[w][m]++;
          if (alt[m] === 1'b1) alt_count[w][m]++;
          if ($isunknown(enable[m]) || $isunknown(ce[m])) unknown_count[w][m]++;
          if (ce[m] === 1'b1 && alt[m] !== 1'b1) alt_short[w][m]++;
        end
      end
    end
  end

  // rising edges at the macros' clock pins, counted only where the pin reaches 1
  for (genvar m = 0; m < MACROS; m++) begin : g_rise
    always @(posedge gclk[m]) begin
      if (gclk[m] === 1'b1) rises[m]++;
    end
  end

  final begin
    $display("B0DUTY clock period_ps %0d %0d end_ns %0.3f", $rtoi(shortest_period * 1000.0 + 0.5),
             $rtoi(longest_period * 1000.0 + 0.5), $realtime);
    for (int w = 0; w < WINDOWS; w++) begin
      $display("B0DUTY window %s cycles %0d from_ns %0.3f to_ns %0.3f", window_name(w), cycles[w], first_edge[w], last_edge[w]);
    end
    for (int m = 0; m < MACROS; m++) begin
      for (int w = 0; w < WINDOWS; w++) begin
        $display("B0DUTY macro %s %s %s enable %0d ce %0d alt %s unknown %0d alt_short %s", macro_name(m), macro_kind(m),
                 window_name(w), enable_count[w][m], ce_count[w][m],
                 m < 20 ? $sformatf("%0d", alt_count[w][m]) : "-", unknown_count[w][m],
                 m < 20 ? $sformatf("%0d", alt_short[w][m]) : "-");
      end
      $display("B0DUTY rises %s %0d", macro_name(m), rises[m]);
    end
  end

endmodule
