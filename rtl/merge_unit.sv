module merge_unit
  import wpq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   merge_valid,
  input  logic                   merge_first,
  input  logic                   merge_last,
  input  logic                   merge_forward,
  input  logic [1:0]             merge_bank,
  input  logic [MASK_BITS-1:0]   merge_take,

  input  logic [3:0][LINE_BITS-1:0] data_rdata,
  input  logic [LINE_BITS-1:0]   pending_line,

  output logic                   result_valid,
  output logic [LINE_BITS-1:0]   result_line,
  output logic [MASK_BITS-1:0]   result_cover
);

  logic                 reset;
  logic                 line_clk;
  logic [LINE_BITS-1:0] source;
  logic [LINE_BITS-1:0] line_next;
  logic [MASK_BITS-1:0] cover_next;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  assign source = merge_forward ? pending_line : data_rdata[merge_bank];

  // bytes taken by this probe, the rest kept from newer probes
  always_comb begin
    for (int j = 0; j < MASK_BITS; j++) begin
      if (merge_take[j]) begin
        line_next[8*j +: 8] = source[8*j +: 8];
      end else if (merge_first) begin
        line_next[8*j +: 8] = 8'd0;
      end else begin
        line_next[8*j +: 8] = result_line[8*j +: 8];
      end
    end
  end

  assign cover_next = (merge_first ? '0 : result_cover) | merge_take;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (merge_valid),
    .test_enable (test_enable),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    result_line <= line_next;
    result_cover <= cover_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= merge_valid & merge_last;
    end
  end

endmodule
