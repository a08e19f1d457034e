module reg_mutant #(
  parameter int REG_RESET_CYCLES = 4,
  parameter int CORE_RESET_CYCLES = 8,
  parameter int INIT_CYCLES = 256,
  parameter int CLOCK_LEAST = 0,
  parameter int CLOCK_MOST = 0,
  parameter int CLOCK_WINDOW = 0
) (
  input  logic        reg_clk,
  input  logic        clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,

  input  logic        enable,
  input  logic [31:0] read_data
);

  logic        reg_core_rst_n;
  logic        core_rst_n;

  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        start;
  logic        request_we;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;

  logic        mutant_ack;
  logic [31:0] mutant_rdata;
  logic        mutant_start;
  logic        mutant_request_we;
  logic [7:0]  mutant_request_addr;
  logic [31:0] mutant_request_wdata;

  logic        ready;
  logic        done;
  logic [31:0] done_rdata;
  logic        access;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  // register path as wpq connects it, in functional mode
  reset_sync u_reg_rst_sync (
    .clk        (reg_clk),
    .rst_n_pin  (reg_rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (reg_core_rst_n)
  );

  reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n_pin  (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (core_rst_n)
  );

  reg_if u_reg_if (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_core_rst_n),
    .test_enable   (1'b0),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .start         (start),
    .ready         (ready),
    .done          (done),
    .done_rdata    (done_rdata),
    .request_we    (request_we),
    .request_addr  (request_addr),
    .request_wdata (request_wdata)
  );

  // The mutant changes only reg_rdata, which no other logic reads, so two copies of the
  // whole path that start in the same state differ nowhere else. The mutated copy therefore
  // shares the crossing, and the assertions below check that it drives the crossing as the
  // original does.
  reg_if_mutant u_reg_if_mutant (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_core_rst_n),
    .test_enable   (1'b0),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (mutant_ack),
    .reg_rdata     (mutant_rdata),
    .start         (mutant_start),
    .ready         (ready),
    .done          (done),
    .done_rdata    (done_rdata),
    .request_we    (mutant_request_we),
    .request_addr  (mutant_request_addr),
    .request_wdata (mutant_request_wdata)
  );

  reg_cdc u_reg_cdc (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_core_rst_n),
    .start         (start),
    .ready         (ready),
    .done          (done),
    .done_rdata    (done_rdata),
    .request_we    (request_we),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (1'b0),
    .enable        (enable),
    .access        (access),
    .access_we     (access_we),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata)
  );

  // csr read data, free on a read and 0 on a write as csr_write_zero proves
  assign access_rdata = access_we ? 32'd0 : read_data;

  // start in the reset state of both domains
  logic reg_power_up = 1'b1;
  logic core_power_up = 1'b1;

  always_ff @(posedge reg_clk) begin
    reg_power_up <= 1'b0;
  end

  always_ff @(posedge clk) begin
    core_power_up <= 1'b0;
  end

  // The payload and read data registers have no reset, so they start in any state, the
  // same in both copies.
  always_comb begin
    if (reg_power_up) begin
      assume (!reg_rst_n);
      assume (!u_reg_rst_sync.stage1 && !u_reg_rst_sync.stage2);
      assume (!u_reg_if.busy && !u_reg_if.reg_ack && reg_rdata == '0);
      assume (!u_reg_if_mutant.busy && !mutant_ack && mutant_rdata == '0);
      assume (mutant_request_we == request_we);
      assume (mutant_request_addr == request_addr);
      assume (mutant_request_wdata == request_wdata);
      assume (!u_reg_cdc.request);
      assume (!u_reg_cdc.u_ack_sync.meta && !u_reg_cdc.u_ack_sync.q);
    end
    if (core_power_up) begin
      assume (!rst_n);
      assume (!u_rst_sync.stage1 && !u_rst_sync.stage2);
      assume (u_reg_cdc.core_reset && !u_reg_cdc.ack);
      assume (!u_reg_cdc.u_request_sync.meta && !u_reg_cdc.u_request_sync.q);
    end
  end

  // reset pulses
  logic [$clog2(REG_RESET_CYCLES+1)-1:0]  reg_low_samples = REG_RESET_CYCLES;
  logic [$clog2(CORE_RESET_CYCLES+1)-1:0] core_low_samples = CORE_RESET_CYCLES;

  always_ff @(posedge reg_clk) begin
    if (reg_rst_n) begin
      reg_low_samples <= '0;
    end else if (reg_low_samples < REG_RESET_CYCLES) begin
      reg_low_samples <= reg_low_samples + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      core_low_samples <= '0;
    end else if (core_low_samples < CORE_RESET_CYCLES) begin
      core_low_samples <= core_low_samples + 1'b1;
    end
  end

  // Once a synchronizer has sampled its pin low, the pin stays low until it has been
  // sampled low on the minimum number of edges. The reset at the start counts as long enough.
  always_comb begin
    if (reg_low_samples != 0 && reg_low_samples < REG_RESET_CYCLES) begin
      assume (!reg_rst_n);
    end
    if (core_low_samples != 0 && core_low_samples < CORE_RESET_CYCLES) begin
      assume (!rst_n);
    end
  end

  // The crossing's enable is the start-up state other than INIT. startup_closed proves
  // that the state stays INIT for INIT_CYCLES edges after an edge with the core reset
  // applied, and replay_engine's reset flop is a copy of core_reset.
  logic [$clog2(INIT_CYCLES+1)-1:0] init_count = '0;

  always_ff @(posedge clk) begin
    if (u_reg_cdc.core_reset) begin
      init_count <= '0;
    end else if (init_count < INIT_CYCLES) begin
      init_count <= init_count + 1'b1;
    end
  end

  always_comb begin
    if (init_count < INIT_CYCLES) begin
      assume (!enable);
    end
  end

  // clk edges in each reg_clk period, with no upper bound when CLOCK_MOST is 0 and free
  // when both are 0
  if (CLOCK_MOST > 0) begin : g_periods
    clock_ratio u_clock_ratio (
      .fast  (clk),
      .slow  (reg_clk),
      .least (8'(CLOCK_LEAST)),
      .most  (8'(CLOCK_MOST))
    );
  end else if (CLOCK_LEAST > 0) begin : g_least
    clock_least u_clock_least (
      .fast  (clk),
      .slow  (reg_clk),
      .least (8'(CLOCK_LEAST))
    );
  end

  // two reg_clk edges before clk edge CLOCK_WINDOW after a core reset, which window_ratio
  // proves of the clock ratio
  if (CLOCK_WINDOW > 0) begin : g_window
    clock_window u_clock_window (
      .slow  (reg_clk),
      .open  (init_count != 0),
      .due   (init_count >= CLOCK_WINDOW),
      .claim (1'b0)
    );
  end

  // outputs, and what the mutated copy drives into the crossing
  always_comb begin
    ack_equal: assert (mutant_ack == reg_ack);
    rdata_equal: assert (mutant_rdata == reg_rdata);
    start_equal: assert (mutant_start == start);
    payload_equal: assert (mutant_request_we == request_we && mutant_request_addr == request_addr
                           && mutant_request_wdata == request_wdata);
  end

endmodule
