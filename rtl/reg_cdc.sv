module reg_cdc (
  // register domain
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        start,
  output logic        ready,
  output logic        done,
  output logic [31:0] done_rdata,
  input  logic        request_we,
  input  logic [7:0]  request_addr,
  input  logic [31:0] request_wdata,

  // core domain
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        enable,
  output logic        access,
  output logic        access_we,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        reg_reset;
  logic        request;
  logic        ack_seen;

  logic        core_reset;
  logic        request_seen;
  logic        ack;
  logic [31:0] rdata;
  logic        rdata_clk;

  // register side holds the request until the acknowledge is seen
  assign reg_reset = ~reg_rst_n;

  sync_2ff u_ack_sync (
    .clk (reg_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (ack_seen) begin
      request <= 1'b0;
    end
  end

  assign ready = ~request & ~ack_seen;
  assign done = request & ack_seen;
  assign done_rdata = rdata;

  // core side, the payload is stable while the request is up
  always_ff @(posedge clk) begin
    core_reset <= ~rst_n;
  end

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign access = enable & request_seen & ~ack;
  assign access_we = request_we;
  assign access_addr = request_addr;
  assign access_wdata = request_wdata;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ack <= 1'b0;
    end else if (access) begin
      ack <= 1'b1;
    end else if (!request_seen) begin
      ack <= 1'b0;
    end
  end

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= access_rdata;
  end

endmodule
