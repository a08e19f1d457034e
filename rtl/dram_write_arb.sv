module dram_write_arb
  import wpq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // mirror data beats, first rank
  input  logic                 data_valid,
  input  logic [ADDR_BITS-1:0] data_addr,
  input  logic [LINE_BITS-1:0] data_line,
  output logic                 data_grant,
  output logic                 data_accepted,

  // header beats, paired second and lone last unless promoted
  input  logic                 header_valid,
  input  logic                 header_pair,
  input  logic                 header_promoted,
  input  logic [ADDR_BITS-1:0] header_addr,
  input  logic [LINE_BITS-1:0] header_line,
  input  logic [MASK_BITS-1:0] header_be,
  output logic                 header_grant,
  output logic                 header_accepted,
  output logic                 header_accepted_pair,

  // ring clearing and start checkpoints
  input  logic                 clear_valid,
  input  logic [ADDR_BITS-1:0] clear_addr,
  input  logic [LINE_BITS-1:0] clear_line,
  input  logic [MASK_BITS-1:0] clear_be,
  output logic                 clear_grant,
  output logic                 clear_accepted,

  // checkpoints
  input  logic                 checkpoint_valid,
  input  logic [ADDR_BITS-1:0] checkpoint_addr,
  input  logic [LINE_BITS-1:0] checkpoint_line,
  output logic                 checkpoint_grant,
  output logic                 checkpoint_accepted,

  // home writes
  input  logic                 drain_valid,
  input  logic [ADDR_BITS-1:0] drain_addr,
  input  logic [LINE_BITS-1:0] drain_line,
  input  logic [MASK_BITS-1:0] drain_be,
  output logic                 drain_grant,
  output logic                 drain_accepted,
  output logic                 drain_dropped,

  // after a power fail, beats that must not start any more
  input  logic                 drain_halt,
  input  logic                 startup_halt,
  output logic                 checkpoint_dropped,

  output logic                 busy,

  output logic                 dw_valid,
  input  logic                 dw_ready,
  output logic [ADDR_BITS-1:0] dw_addr,
  output logic [LINE_BITS-1:0] dw_data,
  output logic [MASK_BITS-1:0] dw_be
);

  typedef enum logic [2:0] {
    KIND_DATA,
    KIND_HEADER,
    KIND_PAIR,
    KIND_CLEAR,
    KIND_CHECKPOINT,
    KIND_DRAIN
  } kind_t;

  typedef struct packed {
    kind_t                kind;
    logic [ADDR_BITS-1:0] addr;
    logic [LINE_BITS-1:0] line;
    logic [MASK_BITS-1:0] be;
  } beat_t;

  logic  reset;
  logic  take;
  beat_t chosen;
  beat_t skid;
  logic  skid_valid;
  kind_t out_kind;
  logic  output_free;
  logic  output_load;
  logic  skid_load;
  logic  output_clk;
  logic  skid_clk;
  logic  accepted;
  logic  drop;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // rank: data, paired headers, clearing, checkpoints, promoted lone headers, home writes, lone headers
  always_comb begin
    data_grant = 1'b0;
    header_grant = 1'b0;
    clear_grant = 1'b0;
    checkpoint_grant = 1'b0;
    drain_grant = 1'b0;
    chosen = '{kind: KIND_DATA, addr: data_addr, line: data_line, be: '1};
    if (data_valid) begin
      data_grant = ~skid_valid;
    end else if (header_valid && header_pair) begin
      header_grant = ~skid_valid;
      chosen = '{kind: KIND_PAIR, addr: header_addr, line: header_line, be: header_be};
    end else if (clear_valid) begin
      clear_grant = ~skid_valid;
      chosen = '{kind: KIND_CLEAR, addr: clear_addr, line: clear_line, be: clear_be};
    end else if (checkpoint_valid) begin
      checkpoint_grant = ~skid_valid;
      chosen = '{kind: KIND_CHECKPOINT, addr: checkpoint_addr, line: checkpoint_line, be: '1};
    end else if (header_valid && header_promoted) begin
      header_grant = ~skid_valid;
      chosen = '{kind: KIND_HEADER, addr: header_addr, line: header_line, be: header_be};
    end else if (drain_valid) begin
      drain_grant = ~skid_valid;
      chosen = '{kind: KIND_DRAIN, addr: drain_addr, line: drain_line, be: drain_be};
    end else if (header_valid) begin
      header_grant = ~skid_valid;
      chosen = '{kind: KIND_HEADER, addr: header_addr, line: header_line, be: header_be};
    end
  end

  assign take = data_grant | header_grant | clear_grant | checkpoint_grant | drain_grant;

  // A beat in the skid entry has not been offered yet. After a power fail it is dropped when it is
  // a home write of a stopped drain, or a clearing beat or checkpoint of a stopped start-up.
  assign drop = skid_valid & (((skid.kind == KIND_DRAIN) & drain_halt)
                            | (((skid.kind == KIND_CLEAR) | (skid.kind == KIND_CHECKPOINT)) & startup_halt));
  assign drain_dropped = drop & (skid.kind == KIND_DRAIN);
  assign checkpoint_dropped = drop & (skid.kind == KIND_CHECKPOINT);

  // output register with a skid entry, so grants never wait on dw_ready
  assign output_free = ~dw_valid | dw_ready;
  assign output_load = output_free & ((skid_valid & ~drop) | take);
  assign skid_load = take & ~output_free;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= chosen;
  end

  always_ff @(posedge output_clk) begin
    if (skid_valid) begin
      dw_addr <= skid.addr;
      dw_data <= skid.line;
      dw_be <= skid.be;
    end else begin
      dw_addr <= chosen.addr;
      dw_data <= chosen.line;
      dw_be <= chosen.be;
    end
  end

  assign accepted = dw_valid & dw_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      dw_valid <= 1'b0;
      skid_valid <= 1'b0;
      out_kind <= KIND_DATA;
      data_accepted <= 1'b0;
      header_accepted <= 1'b0;
      header_accepted_pair <= 1'b0;
      clear_accepted <= 1'b0;
      checkpoint_accepted <= 1'b0;
      drain_accepted <= 1'b0;
    end else begin
      if (output_load) begin
        dw_valid <= 1'b1;
        out_kind <= skid_valid ? skid.kind : chosen.kind;
      end else if (dw_ready) begin
        dw_valid <= 1'b0;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (output_free || drop) begin
        skid_valid <= 1'b0;
      end
      data_accepted <= accepted & (out_kind == KIND_DATA);
      header_accepted <= accepted & ((out_kind == KIND_HEADER) | (out_kind == KIND_PAIR));
      header_accepted_pair <= accepted & (out_kind == KIND_PAIR);
      clear_accepted <= accepted & (out_kind == KIND_CLEAR);
      checkpoint_accepted <= accepted & (out_kind == KIND_CHECKPOINT);
      drain_accepted <= accepted & (out_kind == KIND_DRAIN);
    end
  end

  assign busy = dw_valid | skid_valid;

endmodule
