module reg_if (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_enable,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        start,
  input  logic        ready,
  input  logic        done,
  input  logic [31:0] done_rdata,
  output logic        request_we,
  output logic [7:0]  request_addr,
  output logic [31:0] request_wdata
);

  logic reset;
  logic busy;
  logic payload_clk;

  // the register domain is small, so its flops take the synchronized reset without a further stage
  assign reset = ~reg_rst_n;

  // a request is taken when the crossing is free, and the edge after an acknowledge is skipped
  assign start = reg_req & ready & ~busy & ~reg_ack;

  clock_gate u_payload_gate (
    .clk         (reg_clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    request_we <= reg_we;
    request_addr <= reg_addr;
    request_wdata <= reg_wdata;
  end

  always_ff @(posedge reg_clk) begin
    if (reset) begin
      busy <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
      reg_ack <= busy & done;
      reg_rdata <= (busy & done & ~request_we) ? done_rdata : 32'd0;
    end
  end

endmodule
