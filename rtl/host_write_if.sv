module host_write_if
  import wpq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 open,

  input  logic                 hw_valid,
  output logic                 hw_ready,
  input  logic [ADDR_BITS-1:0] hw_addr,
  input  logic [LINE_BITS-1:0] hw_data,
  input  logic [MASK_BITS-1:0] hw_mask,
  input  logic                 hw_poison,

  // oldest first
  output logic [1:0]           entry_valid,
  output logic [ADDR_BITS-1:0] head_addr,
  output logic [BUCKET_BITS-1:0] head_bucket,
  output logic [LINE_BITS-1:0] head_data,
  output logic [MASK_BITS-1:0] head_mask,
  output logic                 head_poison,
  output logic [BUCKET_BITS-1:0] second_bucket,
  input  logic                 pop,

  output logic [1:0]           pending_next
);

  typedef struct packed {
    logic [ADDR_BITS-1:0]   addr;
    logic [BUCKET_BITS-1:0] bucket;
    logic [LINE_BITS-1:0]   data;
    logic [MASK_BITS-1:0] mask;
    logic                 poison;
  } write_t;

  logic       reset;
  logic       accept;
  logic [1:0] occupancy;
  logic [1:0] occupancy_next;
  logic       write_ptr;
  logic       read_ptr;
  write_t     entry [2];
  logic [1:0] entry_clk;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  assign accept = hw_valid & hw_ready;
  assign occupancy_next = occupancy + {1'b0, accept} - {1'b0, pop};
  assign pending_next = occupancy_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      hw_ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      write_ptr <= write_ptr ^ accept;
      read_ptr <= read_ptr ^ pop;
      hw_ready <= open & ~occupancy_next[1];
    end
  end

  // entries load straight from the port
  for (genvar e = 0; e < 2; e++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept & (write_ptr == e[0])),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[e])
    );

    write_t stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= '{addr: hw_addr, bucket: bucket_of(hw_addr), data: hw_data, mask: hw_mask, poison: hw_poison};
    end

    assign entry[e] = stored;
  end

  assign entry_valid = {occupancy[1], occupancy != 2'd0};
  assign head_addr = entry[read_ptr].addr;
  assign head_data = entry[read_ptr].data;
  assign head_mask = entry[read_ptr].mask;
  assign head_poison = entry[read_ptr].poison;
  assign head_bucket = entry[read_ptr].bucket;
  assign second_bucket = entry[~read_ptr].bucket;

endmodule
