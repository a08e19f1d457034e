`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime HALF_PERIOD = 5.0;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int CYCLES = 2 * LONGEST + 64;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;

  wire hw_ready;
  wire lk_ready;
  wire rsp_valid;
  wire rsp_kind;
  wire [511:0] rsp_data;
  wire [63:0] rsp_cover;
  wire rsp_poison;
  wire dw_valid;
  wire [33:0] dw_addr;
  wire [511:0] dw_data;
  wire [63:0] dw_be;
  wire dr_valid;
  wire [33:0] dr_addr;
  wire dr_rready;
  wire reg_ack;
  wire [31:0] reg_rdata;

  wpq dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .hw_valid   (1'b0),
    .hw_ready   (hw_ready),
    .hw_addr    (34'd0),
    .hw_data    (512'd0),
    .hw_mask    (64'd0),
    .hw_poison  (1'b0),
    .lk_valid   (1'b0),
    .lk_ready   (lk_ready),
    .lk_addr    (34'd0),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (1'b0),
    .rsp_kind   (rsp_kind),
    .rsp_data   (rsp_data),
    .rsp_cover  (rsp_cover),
    .rsp_poison (rsp_poison),
    .dw_valid   (dw_valid),
    .dw_ready   (1'b0),
    .dw_addr    (dw_addr),
    .dw_data    (dw_data),
    .dw_be      (dw_be),
    .dr_valid   (dr_valid),
    .dr_ready   (1'b0),
    .dr_addr    (dr_addr),
    .dr_rvalid  (1'b0),
    .dr_rready  (dr_rready),
    .dr_rdata   (512'd0),
    .reg_clk    (reg_clk),
    .reg_rst_n  (1'b1),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .pwr_fail   (1'b0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // both clocks in phase at 100 MHz
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) reg_clk = ~reg_clk;

  // one pseudo-random sequence per chain, so that a chain read a cycle early or late, or
  // through another chain's output, differs within a few bits
  logic [31:0] state [CHAIN_COUNT];
  bit sent [CHAIN_COUNT][CYCLES];
  int errors = 0;
  int checked = 0;

  function automatic logic [31:0] step(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    foreach (state[chain]) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1);
    end
    $display("scan_shift_tb: %0d chains, longest %0d flops, %0d shift cycles", CHAIN_COUNT, LONGEST, CYCLES);

    // scan_out[k] shows the bit shifted in CHAIN_LENGTH[k] rising edges earlier; the
    // output is sampled and the next input set at the falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20) begin
              $display("scan_shift_tb: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
          end
        end
        state[chain] = step(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end

    if (errors > 0 || checked == 0) begin
      $error("scan_shift_tb: FAIL, %0d of %0d scan_out bits wrong", errors, checked);
    end else begin
      $display("scan_shift_tb: PASS, %0d scan_out bits over %0d chains as expected", checked, CHAIN_COUNT);
    end
    $finish;
  end

endmodule
