module mirror_buffer
  import wpq_pkg::*;
#(
  parameter int MIRROR_DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic [20:0]          ring_base,

  input  logic                 seq_load,
  input  logic [SEQ_BITS-1:0]  seq_load_value,

  // records from the append sequencer
  output logic                 room,
  input  logic                 push,
  input  logic [ADDR_BITS-1:0] push_addr,
  input  logic [LINE_BITS-1:0] push_data,
  input  logic [MASK_BITS-1:0] push_mask,
  input  logic                 push_poison,
  input  logic                 crc_valid,
  input  logic [31:0]          crc,

  // data beats
  output logic                 data_valid,
  output logic [ADDR_BITS-1:0] data_addr,
  output logic [LINE_BITS-1:0] data_line,
  input  logic                 data_grant,
  input  logic                 data_accepted,

  // header beats
  output logic                 header_valid,
  output logic                 header_pair,
  output logic                 header_promoted,
  output logic [ADDR_BITS-1:0] header_addr,
  output logic [LINE_BITS-1:0] header_line,
  output logic [MASK_BITS-1:0] header_be,
  input  logic                 header_grant,
  input  logic                 header_accepted,
  input  logic                 header_accepted_pair,

  output logic                 ack,
  output logic                 idle
);

  localparam int RECORDS = MIRROR_DEPTH + 2;
  localparam int DATA_PTR_BITS = $clog2(MIRROR_DEPTH);
  localparam int RECORD_PTR_BITS = $clog2(RECORDS);

  typedef struct packed {
    logic [ADDR_BITS-1:0] addr;
    logic [MASK_BITS-1:0] mask;
    logic                 poison;
  } header_t;

  logic                       reset;

  logic [LINE_BITS-1:0]       slot [MIRROR_DEPTH];
  logic [MIRROR_DEPTH-1:0]    slot_clk;
  logic [DATA_PTR_BITS-1:0]   slot_write;
  logic [DATA_PTR_BITS-1:0]   slot_read;

  header_t                    header [RECORDS];
  logic [31:0]                header_crc [RECORDS];
  logic [RECORDS-1:0]         header_clk;
  logic [RECORDS-1:0]         crc_clk;
  logic [RECORD_PTR_BITS-1:0] header_write;
  logic [RECORD_PTR_BITS-1:0] header_read;
  logic [RECORD_PTR_BITS-1:0] header_next;
  logic [RECORD_PTR_BITS-1:0] crc_write;

  // record counts, modulo 32
  logic [4:0]                 pushed;
  logic [4:0]                 pushed_next;
  logic [4:0]                 data_issued_next;
  logic [4:0]                 header_issued_next;
  logic [4:0]                 crc_done;
  logic [4:0]                 data_issued;
  logic [4:0]                 data_taken;
  logic [4:0]                 header_issued;
  logic [4:0]                 header_taken;
  logic [4:0]                 acked;
  logic [4:0]                 header_ready;

  logic [11:0]                data_seq;
  logic [SEQ_BITS-1:0]        header_seq;
  logic [2:0]                 lone_wait;
  logic                       lone;
  header_t                    first_fields;
  header_t                    second_fields;
  logic [31:0]                first_crc;
  logic [31:0]                second_crc;
  logic [255:0]               first_half;
  logic [255:0]               second_half;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  function automatic logic [RECORD_PTR_BITS-1:0] record_step(input logic [RECORD_PTR_BITS-1:0] ptr);
    return (ptr == RECORD_PTR_BITS'(RECORDS - 1)) ? '0 : ptr + 1'b1;
  endfunction

  function automatic logic [DATA_PTR_BITS-1:0] slot_step(input logic [DATA_PTR_BITS-1:0] ptr);
    return (ptr == DATA_PTR_BITS'(MIRROR_DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  function automatic logic [255:0] header_half(input header_t fields, input logic [31:0] check, input logic [31:0] seq);
    return {64'd0, HEADER_MAGIC, 13'd0, fields.poison, fields.addr, fields.mask, check, seq};
  endfunction

  // room for one more record, registered from the next counts so it is exact in the following cycle
  assign pushed_next = pushed + {4'd0, push};
  assign data_issued_next = data_issued + {4'd0, data_grant};
  assign header_issued_next = header_issued + (header_grant ? (lone ? 5'd1 : 5'd2) : 5'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      room <= 1'b0;
    end else begin
      room <= (5'(pushed_next - data_issued_next) < 5'(MIRROR_DEPTH)) & (5'(pushed_next - header_issued_next) < 5'(RECORDS));
    end
  end
  assign idle = (pushed == acked);

  // data slots
  for (genvar e = 0; e < MIRROR_DEPTH; e++) begin : g_slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (slot_write == DATA_PTR_BITS'(e))),
      .test_enable (test_enable),
      .gated_clk   (slot_clk[e])
    );

    logic [LINE_BITS-1:0] stored;

    always_ff @(posedge slot_clk[e]) begin
      stored <= push_data;
    end

    assign slot[e] = stored;
  end

  assign data_valid = (pushed != data_issued);
  assign data_addr = {ring_base, 1'b0, data_seq};
  always_comb begin
    data_line = slot[0];
    for (int e = 1; e < MIRROR_DEPTH; e++) begin
      if (slot_read == DATA_PTR_BITS'(e)) begin
        data_line = slot[e];
      end
    end
  end

  // header queue, crc filled two cycles after the push
  for (genvar e = 0; e < RECORDS; e++) begin : g_header
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (header_write == RECORD_PTR_BITS'(e))),
      .test_enable (test_enable),
      .gated_clk   (header_clk[e])
    );

    clock_gate u_crc_gate (
      .clk         (clk),
      .enable      (crc_valid & (crc_write == RECORD_PTR_BITS'(e))),
      .test_enable (test_enable),
      .gated_clk   (crc_clk[e])
    );

    header_t     stored;
    logic [31:0] stored_crc;

    always_ff @(posedge header_clk[e]) begin
      stored <= '{addr: push_addr, mask: push_mask, poison: push_poison};
    end

    always_ff @(posedge crc_clk[e]) begin
      stored_crc <= crc;
    end

    assign header[e] = stored;
    assign header_crc[e] = stored_crc;
  end

  assign header_ready = crc_done - header_issued;
  assign header_next = record_step(header_read);
  // an even header alone is held for its partner until promoted, or the odd one would need a beat of its own
  assign lone = header_seq[0] | (header_ready == 5'd1);
  assign header_promoted = lone & (lone_wait == 3'd7);
  assign header_valid = (header_ready != 5'd0) & (~lone | header_seq[0] | header_promoted);
  assign header_pair = ~lone;
  assign header_addr = {ring_base, 2'b10, header_seq[11:1]};
  always_comb begin
    first_fields = header[0];
    first_crc = header_crc[0];
    second_fields = header[0];
    second_crc = header_crc[0];
    for (int e = 1; e < RECORDS; e++) begin
      if (header_read == RECORD_PTR_BITS'(e)) begin
        first_fields = header[e];
        first_crc = header_crc[e];
      end
      if (header_next == RECORD_PTR_BITS'(e)) begin
        second_fields = header[e];
        second_crc = header_crc[e];
      end
    end
  end

  assign first_half = header_half(first_fields, first_crc, header_seq);
  assign second_half = header_half(second_fields, second_crc, header_seq + 32'd1);

  always_comb begin
    if (header_seq[0]) begin
      header_line = {first_half, 256'd0};
      header_be = {{32{1'b1}}, 32'd0};
    end else if (lone) begin
      header_line = {256'd0, first_half};
      header_be = {32'd0, {32{1'b1}}};
    end else begin
      header_line = {second_half, first_half};
      header_be = '1;
    end
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_write <= '0;
      slot_read <= '0;
      header_write <= '0;
      header_read <= '0;
      crc_write <= '0;
      pushed <= '0;
      crc_done <= '0;
      data_issued <= '0;
      data_taken <= '0;
      header_issued <= '0;
      header_taken <= '0;
      acked <= '0;
      lone_wait <= '0;
      ack <= 1'b0;
    end else begin
      if (push) begin
        slot_write <= slot_step(slot_write);
        header_write <= record_step(header_write);
      end
      pushed <= pushed_next;
      if (crc_valid) begin
        crc_write <= record_step(crc_write);
        crc_done <= crc_done + 5'd1;
      end
      if (data_grant) begin
        slot_read <= slot_step(slot_read);
      end
      if (header_grant) begin
        header_read <= lone ? header_next : record_step(header_next);
      end
      data_issued <= data_issued_next;
      header_issued <= header_issued_next;
      if (data_accepted) begin
        data_taken <= data_taken + 5'd1;
      end
      if (header_accepted) begin
        header_taken <= header_taken + (header_accepted_pair ? 5'd2 : 5'd1);
      end
      if (header_ready == 5'd0 || !lone || header_grant) begin
        lone_wait <= '0;
      end else if (lone_wait != 3'd7) begin
        lone_wait <= lone_wait + 3'd1;
      end
      ack <= (acked != data_taken) & (acked != header_taken);
      if ((acked != data_taken) && (acked != header_taken)) begin
        acked <= acked + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      data_seq <= '0;
      header_seq <= '0;
    end else if (seq_load) begin
      data_seq <= seq_load_value[11:0];
      header_seq <= seq_load_value;
    end else begin
      if (data_grant) begin
        data_seq <= data_seq + 12'd1;
      end
      if (header_grant) begin
        header_seq <= header_seq + (lone ? 32'd1 : 32'd2);
      end
    end
  end

endmodule
