module log_bank (
  input  logic         clk,

  // walk probes, highest priority
  input  logic         walk_continue,
  input  logic         walk_prev_sel,
  input  logic [7:0]   walk_prev_row,
  input  logic         walk_start_sel,
  input  logic [7:0]   walk_start_row,
  input  logic         walk_data_sel,
  input  logic [7:0]   walk_data_row,

  // entry write from the append sequencer
  input  logic         write_meta_req,
  input  logic         write_data_req,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_meta,
  input  logic [511:0] write_line,
  output logic         write_meta_grant,
  output logic         write_data_grant,

  // entry read for the drain
  input  logic         read_meta_req,
  input  logic         read_data_req,
  input  logic [7:0]   read_row,
  output logic         read_meta_grant,
  output logic         read_data_grant,

  output logic [127:0] meta_rdata,
  output logic [511:0] data_rdata
);

  logic         meta_ce;
  logic         meta_we;
  logic [7:0]   meta_addr;
  logic         data_ce;
  logic         data_we;
  logic [7:0]   data_addr;
  logic         walk_meta_sel;
  logic         other_req;
  logic [7:0]   other_row;

  // both outcomes of the walk's stop decision are prepared at the metadata port, so the decision
  // arrives last at the macro pins
  assign walk_meta_sel = walk_continue ? walk_prev_sel : walk_start_sel;
  assign write_meta_grant = write_meta_req & ~walk_meta_sel;
  assign read_meta_grant = read_meta_req & ~walk_meta_sel & ~write_meta_req;
  assign other_req = write_meta_req | read_meta_req;
  assign other_row = write_meta_req ? write_row : read_row;

  always_comb begin
    if (walk_continue) begin
      meta_ce = walk_prev_sel | other_req;
      meta_we = write_meta_req & ~walk_prev_sel;
      meta_addr = walk_prev_sel ? walk_prev_row : other_row;
    end else begin
      meta_ce = walk_start_sel | other_req;
      meta_we = write_meta_req & ~walk_start_sel;
      meta_addr = walk_start_sel ? walk_start_row : other_row;
    end
  end

  sram_256x128 u_meta (
    .clk   (clk),
    .ce    (meta_ce),
    .we    (meta_we),
    .addr  (meta_addr),
    .wdata (write_meta),
    .rdata (meta_rdata)
  );

  // data port
  assign write_data_grant = write_data_req & ~walk_data_sel;
  assign read_data_grant = read_data_req & ~walk_data_sel & ~write_data_req;
  assign data_ce = walk_data_sel | write_data_req | read_data_req;
  assign data_we = write_data_grant;

  always_comb begin
    if (walk_data_sel) begin
      data_addr = walk_data_row;
    end else if (write_data_req) begin
      data_addr = write_row;
    end else begin
      data_addr = read_row;
    end
  end

  sram_256x128 u_data0 (
    .clk   (clk),
    .ce    (data_ce),
    .we    (data_we),
    .addr  (data_addr),
    .wdata (write_line[127:0]),
    .rdata (data_rdata[127:0])
  );

  sram_256x128 u_data1 (
    .clk   (clk),
    .ce    (data_ce),
    .we    (data_we),
    .addr  (data_addr),
    .wdata (write_line[255:128]),
    .rdata (data_rdata[255:128])
  );

  sram_256x128 u_data2 (
    .clk   (clk),
    .ce    (data_ce),
    .we    (data_we),
    .addr  (data_addr),
    .wdata (write_line[383:256]),
    .rdata (data_rdata[383:256])
  );

  sram_256x128 u_data3 (
    .clk   (clk),
    .ce    (data_ce),
    .we    (data_we),
    .addr  (data_addr),
    .wdata (write_line[511:384]),
    .rdata (data_rdata[511:384])
  );

endmodule
