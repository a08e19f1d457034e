module lookup_if
  import wpq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 open,

  input  logic                 lk_valid,
  output logic                 lk_ready,
  input  logic [ADDR_BITS-1:0] lk_addr,

  // Log position of the first write accepted after the lookup, and the writes before it still to
  // be allocated. A write accepted with the lookup counts as before it.
  input  logic [SLOT_BITS:0]   write_limit,
  input  logic [1:0]           write_pending,
  input  logic                 write_pop,

  output logic                 head_valid,
  output logic [ADDR_BITS-1:0] head_addr,
  output logic [BUCKET_BITS-1:0] head_bucket,
  output logic [SLOT_BITS:0]   head_limit,
  output logic [1:0]           head_earlier,
  input  logic                 pop
);

  typedef struct packed {
    logic [ADDR_BITS-1:0]   addr;
    logic [BUCKET_BITS-1:0] bucket;
    logic [SLOT_BITS:0]     limit;
  } lookup_t;

  logic [1:0] earlier [2];

  logic       reset;
  logic       accept;
  logic [1:0] occupancy;
  logic [1:0] occupancy_next;
  logic       write_ptr;
  logic       read_ptr;
  lookup_t    entry [2];
  logic [1:0] entry_clk;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  assign accept = lk_valid & lk_ready;
  assign occupancy_next = occupancy + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      lk_ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      write_ptr <= write_ptr ^ accept;
      read_ptr <= read_ptr ^ pop;
      lk_ready <= open & ~occupancy_next[1];
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept & (write_ptr == e[0])),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[e])
    );

    lookup_t stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= '{addr: lk_addr, bucket: bucket_of(lk_addr), limit: write_limit};
    end

    assign entry[e] = stored;

    always_ff @(posedge clk) begin
      if (reset) begin
        earlier[e] <= 2'd0;
      end else if (accept && write_ptr == e[0]) begin
        earlier[e] <= write_pending;
      end else if (write_pop && earlier[e] != 2'd0) begin
        earlier[e] <= earlier[e] - 2'd1;
      end
    end
  end

  assign head_valid = occupancy != 2'd0;
  assign head_addr = entry[read_ptr].addr;
  assign head_bucket = entry[read_ptr].bucket;
  assign head_limit = entry[read_ptr].limit;
  assign head_earlier = earlier[read_ptr];

endmodule
