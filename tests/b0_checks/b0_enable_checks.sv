`ifndef B0_CHECKS_DUT
`define B0_CHECKS_DUT wpq_tb.dut
`endif

module b0_enable_checks;

  localparam int BANKS = 4;
  localparam int QUARTERS = 4;
  localparam int INDEX_WORDS = 256;

  logic                 clk;
  logic [QUARTERS-1:0]  data_enable [BANKS];
  logic [BANKS-1:0]     walk_data_sel;
  logic [BANKS-1:0]     write_data_req;
  logic [BANKS-1:0]     read_data_req;
  logic [BANKS-1:0]     meta_enable;
  logic [BANKS-1:0]     meta_access;
  logic                 walk_in_progress;
  logic [63:0]          merge_take;
  logic [1:0]           merge_bank;
  logic                 init_done;

  // the checks run as a second top beside the bench and reach the design by hierarchical reference
  assign clk = `B0_CHECKS_DUT.clk;
  assign merge_take = `B0_CHECKS_DUT.u_walk.merge_take;
  assign merge_bank = `B0_CHECKS_DUT.u_walk.merge_bank;
  assign init_done = `B0_CHECKS_DUT.u_index.init_done;
  assign walk_in_progress = `B0_CHECKS_DUT.u_walk.probe_valid;

`define B0_CHECKS_BANK(B, INST) \
  assign data_enable[B] = {`B0_CHECKS_DUT.INST.u_data3_gate.enable, `B0_CHECKS_DUT.INST.u_data2_gate.enable, \
                           `B0_CHECKS_DUT.INST.u_data1_gate.enable, `B0_CHECKS_DUT.INST.u_data0_gate.enable}; \
  assign walk_data_sel[B] = `B0_CHECKS_DUT.INST.walk_data_sel; \
  assign write_data_req[B] = `B0_CHECKS_DUT.INST.write_data_req; \
  assign read_data_req[B] = `B0_CHECKS_DUT.INST.read_data_req; \
  assign meta_enable[B] = `B0_CHECKS_DUT.INST.u_meta_gate.enable; \
  assign meta_access[B] = `B0_CHECKS_DUT.INST.walk_start_sel | `B0_CHECKS_DUT.INST.write_meta_req | \
                          `B0_CHECKS_DUT.INST.read_meta_req;

  `B0_CHECKS_BANK(0, u_bank0)
  `B0_CHECKS_BANK(1, u_bank1)
  `B0_CHECKS_BANK(2, u_bank2)
  `B0_CHECKS_BANK(3, u_bank3)

  // walk reads of the data macros
  bit [QUARTERS-1:0] pending [BANKS];
  longint unsigned   reads_checked = 0;
  longint unsigned   reads_failed = 0;
  longint unsigned   reads_skipped = 0;

  always @(posedge clk) begin
    bit walk_alone;
    for (int b = 0; b < BANKS; b++) begin
      for (int q = 0; q < QUARTERS; q++) begin
        if (pending[b][q]) begin
          reads_checked++;
          if (|merge_take[16*q +: 16] !== 1'b1 || merge_bank !== 2'(b)) begin
            reads_failed++;
            $error("b0_enable_checks: walk read of u_bank%0d.u_data%0d without bytes to give: the merge takes %h in quarter %0d from bank %0d",
                   b, q, merge_take[16*q +: 16], q, merge_bank);
          end
        end
      end
    end

    // judged one edge later, when the merge holds what this edge's probe takes
    for (int b = 0; b < BANKS; b++) begin
      for (int q = 0; q < QUARTERS; q++) begin
        walk_alone = walk_data_sel[b] === 1'b1 && write_data_req[b] !== 1'b1 && read_data_req[b] !== 1'b1;
        pending[b][q] = walk_alone && data_enable[b][q] === 1'b1;
        if (walk_alone && data_enable[b][q] === 1'b0) reads_skipped++;
      end
    end
  end

  // a gate stays shut in a cycle in which its macro cannot be accessed: no walk in progress,
  // no walk starting in the bank and no request to it, and no data request or walk read
  longint unsigned idle_checked = 0;
  longint unsigned idle_failed = 0;

  always @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (walk_in_progress === 1'b0 && meta_access[b] === 1'b0) begin
        idle_checked++;
        if (meta_enable[b] !== 1'b0) begin
          idle_failed++;
          $error("b0_enable_checks: metadata gate of u_bank%0d open in a cycle without a walk or a request", b);
        end
      end
      if (walk_data_sel[b] === 1'b0 && write_data_req[b] === 1'b0 && read_data_req[b] === 1'b0) begin
        idle_checked++;
        if (data_enable[b] !== '0) begin
          idle_failed++;
          $error("b0_enable_checks: data gates of u_bank%0d open (%b) in a cycle without a walk read or a request", b, data_enable[b]);
        end
      end
    end
  end

  // index clear at each end of initialization
  bit              init_done_before = 0;
  longint unsigned clears_checked = 0;
  longint unsigned clears_failed = 0;

  task automatic check_index_clear(input int macro);
    int          nonzero;
    int          first_word;
    logic [31:0] first_value;
    clears_checked++;
    nonzero = 0;
    first_word = -1;
    first_value = '0;
    for (int i = 0; i < INDEX_WORDS; i++) begin
      logic [31:0] word;
      word = (macro == 0) ? `B0_CHECKS_DUT.u_index.u_index0.u_macro.mem[i] : `B0_CHECKS_DUT.u_index.u_index1.u_macro.mem[i];
      if (word !== 32'd0) begin
        if (nonzero == 0) begin
          first_word = i;
          first_value = word;
        end
        nonzero++;
      end
    end
    if (nonzero != 0) begin
      clears_failed++;
      $error("b0_enable_checks: index macro u_index%0d not cleared when init_done rose: %0d of %0d words not zero, the first word %0d = %h",
             macro, nonzero, INDEX_WORDS, first_word, first_value);
    end
  endtask

  // sampled at the falling edge, after the last clear write has landed and before any later write
  always @(negedge clk) begin
    if (init_done === 1'b1 && !init_done_before) begin
      check_index_clear(0);
      check_index_clear(1);
    end
    init_done_before = (init_done === 1'b1);
  end

  final begin
    $display("B0CHECK walk_reads checked %0d failed %0d skipped %0d", reads_checked, reads_failed, reads_skipped);
    $display("B0CHECK index_clears checked %0d failed %0d", clears_checked, clears_failed);
    $display("B0CHECK idle_gates checked %0d failed %0d", idle_checked, idle_failed);
    if (reads_checked == 0) $error("b0_enable_checks: no walk read of a data macro was checked");
    if (clears_checked == 0) $error("b0_enable_checks: init_done never rose, so no index clear was checked");
    if (idle_checked == 0) $error("b0_enable_checks: no cycle without an access was checked");
  end

endmodule
