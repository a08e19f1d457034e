module response_if
  import wpq_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // merged lookup result
  input  logic                 result_valid,
  input  logic [LINE_BITS-1:0] result_line,
  input  logic [MASK_BITS-1:0] result_cover,
  output logic                 credit_return,

  // acknowledgements in sequence order
  input  logic                 seq_load,
  input  logic [SEQ_BITS-1:0]  seq_load_value,
  input  logic                 ack_request,
  output logic                 ack_holdback,
  output logic                 ack_full,

  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic                 rsp_kind,
  output logic [LINE_BITS-1:0] rsp_data,
  output logic [MASK_BITS-1:0] rsp_cover,
  output logic                 rsp_poison
);

  localparam int PTR_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic [LINE_BITS-1:0] line;
    logic [MASK_BITS-1:0] coverage;
  } result_t;

  logic                reset;

  result_t             queue [DEPTH];
  logic [DEPTH-1:0]    queue_clk;
  logic [PTR_BITS-1:0] queue_head;
  logic [PTR_BITS-1:0] queue_tail;
  logic [PTR_BITS:0]   queue_count;
  result_t             queue_first;

  logic [SEQ_BITS-1:0] ack_seq;
  logic [5:0]          ack_pending;
  logic [5:0]          ack_pending_more;
  logic [5:0]          ack_pending_less;
  logic [3:0]          ack_wait;
  logic                output_free;
  logic                output_load;
  logic                load_lookup;
  logic                queue_ready;
  logic                load_ack;
  logic                output_clk;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // every result is carried to the west edge in a queue entry, one per walk credit
  for (genvar e = 0; e < DEPTH; e++) begin : g_queue
    result_t stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (result_valid & (queue_tail == PTR_BITS'(e))),
      .test_enable (test_enable),
      .gated_clk   (queue_clk[e])
    );

    always_ff @(posedge queue_clk[e]) begin
      stored <= '{line: result_line, coverage: result_cover};
    end

    assign queue[e] = stored;
  end

  always_comb begin
    queue_first = queue[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (queue_head == PTR_BITS'(e)) begin
        queue_first = queue[e];
      end
    end
  end

  // lookups first, then acknowledgements
  assign queue_ready = (queue_count != '0);
  assign output_free = ~rsp_valid | rsp_ready;
  assign load_lookup = output_free & queue_ready;
  assign load_ack = output_free & ~queue_ready & (ack_pending != 6'd0);
  assign output_load = load_lookup | load_ack;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (result_valid) begin
        queue_tail <= (queue_tail == PTR_BITS'(DEPTH - 1)) ? '0 : queue_tail + 1'b1;
      end
      if (load_lookup) begin
        queue_head <= (queue_head == PTR_BITS'(DEPTH - 1)) ? '0 : queue_head + 1'b1;
      end
      queue_count <= queue_count + (PTR_BITS+1)'(result_valid) - (PTR_BITS+1)'(load_lookup);
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  // rsp_ready reaches only the gate's enable, and the select of the wide bank comes from registers
  always_ff @(posedge output_clk) begin
    if (queue_ready) begin
      rsp_data <= queue_first.line;
      rsp_cover <= queue_first.coverage;
    end else begin
      rsp_data <= {{(LINE_BITS-SEQ_BITS){1'b0}}, ack_seq};
      rsp_cover <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      rsp_kind <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (output_load) begin
        rsp_valid <= 1'b1;
        rsp_kind <= load_lookup;
      end else if (rsp_ready) begin
        rsp_valid <= 1'b0;
      end
      credit_return <= load_lookup;
    end
  end

  assign rsp_poison = 1'b0;

  // acknowledgements, both counts ready before rsp_ready picks one
  assign ack_pending_more = ack_pending + 6'(ack_request);
  assign ack_pending_less = ack_pending + 6'(ack_request) - 6'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_pending <= '0;
      ack_wait <= '0;
      ack_holdback <= 1'b0;
    end else begin
      ack_pending <= load_ack ? ack_pending_less : ack_pending_more;
      if (ack_pending == 6'd0 || load_ack) begin
        ack_wait <= '0;
      end else begin
        ack_wait <= ack_wait + 4'd1;
      end
      ack_holdback <= (ack_pending != 6'd0) & ~load_ack & (ack_wait == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_seq <= '0;
    end else if (seq_load) begin
      ack_seq <= seq_load_value;
    end else if (load_ack) begin
      ack_seq <= ack_seq + 1'b1;
    end
  end

  // appends stop before the count can overflow
  assign ack_full = &ack_pending[5:4];

endmodule
