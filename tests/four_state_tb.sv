`timescale 1ns / 1ps

module four_state_tb;

  localparam realtime CLK_HALF = 0.5555;
  localparam realtime REG_CLK_HALF = 10.0;
  localparam realtime REG_CLK_PHASE = 3.7;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REGISTER_RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 6;
  localparam int INIT_CYCLES = 256;
  localparam int RUN_CYCLES = 3000;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'bx;
  logic reg_rst_n = 1'bx;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;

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
  wire [11:0] scan_out;

  // payloads stay unknown while their valid is low, so that none of them can reach a control output
  wpq dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hw_valid   (1'b0),
    .hw_ready   (hw_ready),
    .hw_addr    ('x),
    .hw_data    ('x),
    .hw_mask    ('x),
    .hw_poison  (1'bx),
    .lk_valid   (1'b0),
    .lk_ready   (lk_ready),
    .lk_addr    ('x),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (1'b1),
    .rsp_kind   (rsp_kind),
    .rsp_data   (rsp_data),
    .rsp_cover  (rsp_cover),
    .rsp_poison (rsp_poison),
    .dw_valid   (dw_valid),
    .dw_ready   (1'b1),
    .dw_addr    (dw_addr),
    .dw_data    (dw_data),
    .dw_be      (dw_be),
    .dr_valid   (dr_valid),
    .dr_ready   (1'b1),
    .dr_addr    (dr_addr),
    .dr_rvalid  (1'b0),
    .dr_rready  (dr_rready),
    .dr_rdata   ('x),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .pwr_fail   (1'b0),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (12'd0),
    .scan_out   (scan_out)
  );

  // clocks
  int core_edges = 0;
  bit core_checked = 1'b0;
  bit register_checked = 1'b0;
  int errors = 0;
  int checks = 0;
  int reset_edge = -1;
  int last_unknown_edge = -1;
  int register_edges = 0;
  int register_reset_edge = -1;
  int register_unknown_edge = -1;
  int writes = 0;

  always begin
    #(CLK_HALF);
    check_outputs("rising");
    clk = 1'b1;
    core_edges++;
    #(CLK_HALF);
    check_outputs("falling");
    clk = 1'b0;
  end

  initial begin
    #(REG_CLK_PHASE);
    forever begin
      #(REG_CLK_HALF);
      if ($isunknown(reg_ack)) begin
        register_unknown_edge = register_edges;
      end
      reg_clk = 1'b1;
      register_edges++;
      #(REG_CLK_HALF) reg_clk = 1'b0;
    end
  end

  // the values that the next clk edge samples
  function automatic void report(string name, logic value, string edge_name);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("four_state_tb: %s is %b before the %s clk edge %0d (%0.3f ns)", name, value, edge_name,
                 core_edges, $realtime);
      end
    end
  endfunction

  function automatic void check_outputs(string edge_name);
    if ($isunknown({hw_ready, lk_ready, rsp_valid, dw_valid, dr_valid, dr_rready})) begin
      last_unknown_edge = core_edges;
    end
    if (core_checked) begin
      checks++;
      report("hw_ready", hw_ready, edge_name);
      report("lk_ready", lk_ready, edge_name);
      report("rsp_valid", rsp_valid, edge_name);
      report("dw_valid", dw_valid, edge_name);
      report("dr_valid", dr_valid, edge_name);
      report("dr_rready", dr_rready, edge_name);
    end
    if (register_checked) begin
      report("reg_ack", reg_ack, edge_name);
    end
  endfunction

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= write ? data : 'x;
    for (int wait_cycles = 0; wait_cycles < 40; wait_cycles++) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        reg_req <= 1'b0;
        reg_we <= 1'b0;
        reg_addr <= 'x;
        reg_wdata <= 'x;
        return;
      end
    end
    $error("four_state_tb: no acknowledge for register 0x%02h", address);
    reg_req <= 1'b0;
    read_data = 'x;
  endtask

  // both resets at their minimum length from an unknown state
  initial begin
    logic [31:0] status;
    int first_hw_ready;

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reset_edge = core_edges;
    register_reset_edge = register_edges;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge clk);
        core_checked = 1'b1;
      end
      begin
        repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
        register_checked = 1'b1;
        #(REG_CLK_HALF);
        reg_rst_n = 1'b1;
      end
    join

    // initialization, then a status read and an empty start
    repeat (INIT_CYCLES + 16) @(posedge clk);
    register_access(1'b0, ADDR_STATUS, 'x, status);
    $display("four_state_tb: STATUS 0x%08h after initialization", status);
    if (status[2:0] !== 3'd1) begin
      $error("four_state_tb: state %b after initialization, expected IDLE", status[2:0]);
    end
    register_access(1'b1, ADDR_CONTROL, 32'd1, status);

    first_hw_ready = -1;
    repeat (RUN_CYCLES) begin
      @(posedge clk);
      if (first_hw_ready < 0 && hw_ready === 1'b1) begin
        first_hw_ready = core_edges;
      end
      if (dw_valid === 1'b1) begin
        writes++;
      end
    end

    $display("four_state_tb: core control outputs known from clk edge %0d after reset assertion",
             last_unknown_edge - reset_edge + 1);
    $display("four_state_tb: reg_ack known from reg_clk edge %0d after reset assertion",
             register_unknown_edge - register_reset_edge + 1);
    $display("four_state_tb: %0d DRAM writes after the empty start, hw_ready first 1 at clk edge %0d",
             writes, first_hw_ready);

    $display("four_state_tb: %0d clk edges, %0d half-cycle checks of the control outputs", core_edges, checks);
    if (errors > 0) begin
      $error("four_state_tb: FAIL, %0d unknown control output values", errors);
    end else begin
      $display("four_state_tb: PASS, no unknown control output from %0d clk cycles after reset assertion",
               SETTLE_CYCLES);
    end
    $finish;
  end

endmodule
