module crc32_unit
  import wpq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [LINE_BITS-1:0] in_data,
  input  logic [MASK_BITS-1:0] in_mask,
  input  logic [SEQ_BITS-1:0]  in_seq,
  input  logic                 in_poison,
  input  logic [ADDR_BITS-1:0] in_addr,

  output logic                 out_valid,
  output logic [31:0]          out_crc
);

  logic                   reset;
  logic [RECORD_BITS-1:0] record;
  logic                   stage_valid;
  logic [31:0]            low_parity;
  logic [31:0]            high_parity;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // record bytes in the order of the mirror header definition
  assign record = {in_poison, 5'd0, in_addr, in_seq, in_mask, in_data};

  // each half reduced to one parity per crc bit, then joined
  always_ff @(posedge clk) begin
    for (int j = 0; j < 32; j++) begin
      low_parity[j] <= ^(record[RECORD_HALF-1:0] & RECORD_MASKS[j][RECORD_HALF-1:0]);
      high_parity[j] <= ^(record[RECORD_BITS-1:RECORD_HALF] & RECORD_MASKS[j][RECORD_BITS-1:RECORD_HALF]);
    end
    out_crc <= low_parity ^ high_parity ^ RECORD_OFFSET;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      out_valid <= stage_valid;
    end
  end

endmodule
