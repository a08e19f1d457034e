module drain_engine
  import wpq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   enable,

  // entries mirrored in log order, host acknowledgements or replayed entries written
  input  logic                   mirrored,
  input  logic [SLOT_BITS:0]     tail,
  input  logic                   pending_valid,
  input  logic [SLOT_BITS-1:0]   pending_slot,

  // entry read
  output logic [3:0]             read_meta_req,
  output logic [3:0]             read_data_req,
  output logic [ROW_BITS-1:0]    read_row,
  input  logic [3:0]             read_meta_grant,
  input  logic [3:0]             read_data_grant,
  input  logic [3:0][127:0]      meta_rdata,
  input  logic [3:0][LINE_BITS-1:0] data_rdata,
  output logic                   holdback_request,

  // home write
  output logic                   beat_valid,
  output logic [ADDR_BITS-1:0]   beat_addr,
  output logic [LINE_BITS-1:0]   beat_line,
  output logic [MASK_BITS-1:0]   beat_be,
  input  logic                   beat_grant,
  input  logic                   beat_accepted,
  input  logic                   beat_dropped,

  // a checkpoint takes the place of the next home write
  input  logic                   checkpoint_grant,
  output logic                   checkpoint_owed,

  // a home write under way that frees the slot of the waiting write
  input  logic [BUCKET_BITS-1:0] wait_bucket,
  output logic                   home_frees,

  // retirement
  input  logic                   oldest_load,
  input  logic [SEQ_BITS-1:0]    oldest_load_value,
  output logic                   retire_valid,
  output logic [BUCKET_BITS-1:0] retire_bucket,
  output logic [SLOT_BITS:0]     head,
  output logic [SEQ_BITS-1:0]    oldest_seq,
  output logic                   checkpoint_request
);

  localparam int BUFFERS = 3;
  localparam int BUFFER_BITS = 2;

  logic                   reset;
  logic [SLOT_BITS:0]     next_read;
  logic [SLOT_BITS:0]     granted;
  logic [SLOT_BITS:0]     granted_last;
  logic                   dropped;
  logic [SLOT_BITS:0]     ready_limit;
  logic                   start_read;
  logic                   read_done;
  logic                   fill_free;
  logic                   reading;
  logic [BUFFER_BITS-1:0] read_buffer;
  logic [1:0]             read_bank;
  logic [ROW_BITS-1:0]    row;
  logic                   meta_requested;
  logic                   data_requested;
  logic                   meta_arrive;
  logic                   data_arrive;
  logic [BUFFER_BITS-1:0] meta_arrive_buffer;
  logic [BUFFER_BITS-1:0] data_arrive_buffer;
  logic [1:0]             meta_arrive_bank;
  logic [1:0]             data_arrive_bank;
  logic [BUFFER_BITS-1:0] fill_ptr;
  logic [BUFFER_BITS-1:0] out_ptr;
  logic [BUFFERS-1:0]     meta_held;
  logic [BUFFERS-1:0]     data_held;
  logic [BUFFERS-1:0]     meta_clk;
  logic [BUFFERS-1:0]     data_clk;
  meta_t                  buffer_meta [BUFFERS];
  logic [LINE_BITS-1:0]   buffer_line [BUFFERS];
  logic [ADDR_BITS-1:0]   out_tag;
  logic [MASK_BITS-1:0]   out_mask;
  logic [LINE_BITS-1:0]   out_line;
  logic                   out_held;
  logic                   fill_held;
  logic [1:0]             wait_count;
  logic [7:0]             retired_count;
  logic                   retired;
  logic [BUCKET_BITS-1:0] retired_bucket;
  logic [1:0]             in_flight;
  logic [3:0]             flight_hit;
  logic                   flight_any;
  logic                   live_full;

  logic [BUCKET_BITS-1:0] bucket_fifo [4];
  logic [1:0]             fifo_write;
  logic [1:0]             fifo_read;
  logic [1:0]             fifo_read_next;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  function automatic logic [BUFFER_BITS-1:0] buffer_step(input logic [BUFFER_BITS-1:0] ptr);
    return (ptr == BUFFER_BITS'(BUFFERS - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // mirrored limit in log order
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_limit <= '0;
    end else if (mirrored) begin
      ready_limit <= ready_limit + 11'd1;
    end
  end

  // Entries are read into three beat buffers as soon as they are in their bank, and offered once
  // mirrored. After a DRAM stall the port has one beat in six to spare, so the drain must offer a
  // home write in every cycle the port is free, which two buffers with a three-cycle refill cannot.
  assign fill_free = (~fill_held | (beat_grant & (out_ptr == fill_ptr)))
                   & ~(meta_arrive & (meta_arrive_buffer == fill_ptr)) & ~(data_arrive & (data_arrive_buffer == fill_ptr));
  assign read_done = reading & (meta_requested | (|read_meta_grant)) & (data_requested | (|read_data_grant));
  assign start_read = enable & (~reading | read_done) & fill_free & (next_read != tail)
                    & ~(pending_valid & (pending_slot == next_read[SLOT_BITS-1:0]));
  assign read_row = row;

  for (genvar b = 0; b < 4; b++) begin : g_request
    assign read_meta_req[b] = reading & ~meta_requested & (read_bank == b[1:0]);
    assign read_data_req[b] = reading & ~data_requested & (read_bank == b[1:0]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_read <= '0;
      dropped <= 1'b0;
      reading <= 1'b0;
      meta_requested <= 1'b0;
      data_requested <= 1'b0;
      meta_arrive <= 1'b0;
      data_arrive <= 1'b0;
      fill_ptr <= '0;
      out_ptr <= '0;
      wait_count <= '0;
      holdback_request <= 1'b0;
    end else begin
      if (beat_dropped) begin
        next_read <= granted_last;
        fill_ptr <= out_ptr;
        reading <= 1'b0;
      end else if (start_read) begin
        next_read <= next_read + 11'd1;
        fill_ptr <= buffer_step(fill_ptr);
        reading <= 1'b1;
        meta_requested <= 1'b0;
        data_requested <= 1'b0;
      end else if (reading) begin
        meta_requested <= meta_requested | (|read_meta_grant);
        data_requested <= data_requested | (|read_data_grant);
        reading <= ~read_done;
      end
      meta_arrive <= |read_meta_grant;
      data_arrive <= |read_data_grant;
      if (beat_grant) begin
        out_ptr <= buffer_step(out_ptr);
      end
      if (!reading || (|read_meta_grant) || (|read_data_grant)) begin
        wait_count <= '0;
      end else begin
        wait_count <= wait_count + 2'd1;
      end
      holdback_request <= reading & ~(|read_meta_grant) & ~(|read_data_grant) & (wait_count == 2'd3);
      dropped <= beat_dropped;
    end
  end

  // The walk's stop decision reaches these enables through the bank grants, so they take no reset
  // and are read only under reading, meta_arrive and data_arrive, which have one.
  always_ff @(posedge clk) begin
    if (start_read) begin
      read_buffer <= fill_ptr;
      read_bank <= next_read[1:0];
      row <= next_read[SLOT_BITS-1:2];
    end
    if (|read_meta_grant) begin
      meta_arrive_buffer <= read_buffer;
      meta_arrive_bank <= read_bank;
    end
    if (|read_data_grant) begin
      data_arrive_buffer <= read_buffer;
      data_arrive_bank <= read_bank;
    end
  end

  // read data lands the cycle after each grant
  for (genvar k = 0; k < BUFFERS; k++) begin : g_buffer
    logic meta_load;
    logic data_load;

    // a read that lands just after a drop belongs to the abandoned entry
    assign meta_load = meta_arrive & ~dropped & (meta_arrive_buffer == BUFFER_BITS'(k));
    assign data_load = data_arrive & ~dropped & (data_arrive_buffer == BUFFER_BITS'(k));

    always_ff @(posedge clk) begin
      if (reset || beat_dropped) begin
        meta_held[k] <= 1'b0;
        data_held[k] <= 1'b0;
      end else if (beat_grant && out_ptr == BUFFER_BITS'(k)) begin
        meta_held[k] <= 1'b0;
        data_held[k] <= 1'b0;
      end else begin
        meta_held[k] <= meta_held[k] | meta_load;
        data_held[k] <= data_held[k] | data_load;
      end
    end

    clock_gate u_meta_gate (
      .clk         (clk),
      .enable      (meta_load),
      .test_enable (test_enable),
      .gated_clk   (meta_clk[k])
    );

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_load),
      .test_enable (test_enable),
      .gated_clk   (data_clk[k])
    );

    meta_t                stored_meta;
    logic [LINE_BITS-1:0] stored_line;

    always_ff @(posedge meta_clk[k]) begin
      stored_meta <= meta_t'(meta_rdata[meta_arrive_bank]);
    end

    always_ff @(posedge data_clk[k]) begin
      stored_line <= data_rdata[data_arrive_bank];
    end

    assign buffer_meta[k] = stored_meta;
    assign buffer_line[k] = stored_line;
  end

  always_comb begin
    out_tag = buffer_meta[0].tag;
    out_mask = buffer_meta[0].mask;
    out_line = buffer_line[0];
    out_held = meta_held[0] & data_held[0];
    fill_held = meta_held[0] | data_held[0];
    for (int k = 1; k < BUFFERS; k++) begin
      if (out_ptr == BUFFER_BITS'(k)) begin
        out_tag = buffer_meta[k].tag;
        out_mask = buffer_meta[k].mask;
        out_line = buffer_line[k];
        out_held = meta_held[k] & data_held[k];
      end
      if (fill_ptr == BUFFER_BITS'(k)) begin
        fill_held = meta_held[k] | data_held[k];
      end
    end
  end

  assign beat_valid = enable & ~checkpoint_owed & (granted != ready_limit) & out_held;
  assign beat_addr = out_tag;
  assign beat_be = out_mask;
  assign beat_line = out_line;

  // home writes granted but not yet accepted
  assign fifo_read_next = fifo_read + {1'b0, beat_accepted};

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write <= '0;
      fifo_read <= '0;
    end else begin
      if (beat_grant) begin
        fifo_write <= fifo_write + 2'd1;
      end else if (beat_dropped) begin
        fifo_write <= fifo_write - 2'd1;
      end
      if (beat_accepted) begin
        fifo_read <= fifo_read + 2'd1;
      end
    end
  end

  // After a power fail the arbiter drops a home write that was granted but never offered. The
  // entry stays live and is read again from the log, should the drain run once more.
  assign granted_last = granted - 11'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      granted <= '0;
      checkpoint_owed <= 1'b0;
    end else begin
      if (beat_grant) begin
        granted <= granted + 11'd1;
      end else if (beat_dropped) begin
        granted <= granted_last;
      end
      if (checkpoint_grant) begin
        checkpoint_owed <= 1'b0;
      end else if (beat_grant && granted[7:0] == 8'hff) begin
        checkpoint_owed <= 1'b1;
      end else if (beat_dropped && granted_last[7:0] == 8'hff) begin
        checkpoint_owed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_grant) begin
      bucket_fifo[fifo_write] <= bucket_of(out_tag);
    end
  end

  // retire in the cycle after acceptance is seen, with the oldest bucket held in a register
  assign retire_valid = beat_accepted;

  always_ff @(posedge clk) begin
    if (beat_grant && fifo_write == fifo_read_next) begin
      retire_bucket <= bucket_of(out_tag);
    end else begin
      retire_bucket <= bucket_fifo[fifo_read_next];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      oldest_seq <= '0;
      retired_count <= '0;
      retired <= 1'b0;
      retired_bucket <= '0;
      checkpoint_request <= 1'b0;
    end else begin
      retired <= beat_accepted;
      retired_bucket <= retire_bucket;
      if (oldest_load) begin
        oldest_seq <= oldest_load_value;
      end else if (beat_accepted) begin
        oldest_seq <= oldest_seq + 32'd1;
      end
      if (beat_accepted) begin
        head <= head + 11'd1;
        retired_count <= retired_count + 8'd1;
      end
      checkpoint_request <= beat_accepted & (retired_count == 8'hff);
    end
  end

  // Home writes granted, waiting for the port, or retired but not yet in the bucket counts. One of
  // the waiting write's bucket frees its slot, and any one does when the log is full.
  assign in_flight = fifo_write - fifo_read;
  assign live_full = (tail - head) >= 11'd1024;

  for (genvar f = 0; f < 4; f++) begin : g_flight
    logic [1:0] age;

    assign age = 2'(f) - fifo_read;
    assign flight_hit[f] = (age < in_flight) & (bucket_fifo[f] == wait_bucket);
  end

  assign flight_any = beat_grant | (in_flight != 2'd0) | retired;
  assign home_frees = live_full ? flight_any
                                : (beat_grant & (bucket_of(out_tag) == wait_bucket)) | (|flight_hit)
                                  | (retired & (retired_bucket == wait_bucket));

endmodule
