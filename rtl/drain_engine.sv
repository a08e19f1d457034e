module drain_engine
  import wpq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   enable,

  // entries mirrored in log order, host acknowledgements or replayed entries written
  input  logic                   mirrored,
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

  // retirement
  input  logic                   oldest_load,
  input  logic [SEQ_BITS-1:0]    oldest_load_value,
  output logic                   retire_valid,
  output logic [BUCKET_BITS-1:0] retire_bucket,
  output logic [SLOT_BITS:0]     head,
  output logic [SEQ_BITS-1:0]    oldest_seq,
  output logic                   checkpoint_request
);

  logic                   reset;
  logic [SLOT_BITS:0]     next_read;
  logic [SLOT_BITS:0]     ready_limit;
  logic                   start_read;
  logic                   read_done;
  logic                   fill_free;
  logic                   reading;
  logic                   read_buffer;
  logic [1:0]             read_bank;
  logic [ROW_BITS-1:0]    row;
  logic                   meta_requested;
  logic                   data_requested;
  logic                   meta_arrive;
  logic                   data_arrive;
  logic                   meta_arrive_buffer;
  logic                   data_arrive_buffer;
  logic [1:0]             meta_arrive_bank;
  logic [1:0]             data_arrive_bank;
  logic                   fill_ptr;
  logic                   out_ptr;
  logic [1:0]             meta_held;
  logic [1:0]             data_held;
  logic [1:0]             meta_clk;
  logic [1:0]             data_clk;
  meta_t                  buffer_meta [2];
  logic [LINE_BITS-1:0]   buffer_line [2];
  logic [1:0]             wait_count;
  logic [7:0]             retired_count;

  logic [BUCKET_BITS-1:0] bucket_fifo [4];
  logic [1:0]             fifo_write;
  logic [1:0]             fifo_read;
  logic [1:0]             fifo_read_next;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // mirrored limit in log order
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_limit <= '0;
    end else if (mirrored) begin
      ready_limit <= ready_limit + 11'd1;
    end
  end

  // two beat buffers, so the next entry is read while a home write waits for the port
  assign fill_free = (~meta_held[fill_ptr] & ~data_held[fill_ptr] | (beat_grant & (out_ptr == fill_ptr)))
                   & ~(meta_arrive & (meta_arrive_buffer == fill_ptr)) & ~(data_arrive & (data_arrive_buffer == fill_ptr));
  assign read_done = reading & (meta_requested | (|read_meta_grant)) & (data_requested | (|read_data_grant));
  assign start_read = enable & (~reading | read_done) & fill_free & (next_read != ready_limit)
                    & ~(pending_valid & (pending_slot == next_read[SLOT_BITS-1:0]));
  assign read_row = row;

  for (genvar b = 0; b < 4; b++) begin : g_request
    assign read_meta_req[b] = reading & ~meta_requested & (read_bank == b[1:0]);
    assign read_data_req[b] = reading & ~data_requested & (read_bank == b[1:0]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_read <= '0;
      reading <= 1'b0;
      meta_requested <= 1'b0;
      data_requested <= 1'b0;
      meta_arrive <= 1'b0;
      data_arrive <= 1'b0;
      fill_ptr <= 1'b0;
      out_ptr <= 1'b0;
      wait_count <= '0;
      holdback_request <= 1'b0;
    end else begin
      if (start_read) begin
        next_read <= next_read + 11'd1;
        fill_ptr <= ~fill_ptr;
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
        out_ptr <= ~out_ptr;
      end
      if (!reading || (|read_meta_grant) || (|read_data_grant)) begin
        wait_count <= '0;
      end else begin
        wait_count <= wait_count + 2'd1;
      end
      holdback_request <= reading & ~(|read_meta_grant) & ~(|read_data_grant) & (wait_count == 2'd3);
    end
  end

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
  for (genvar k = 0; k < 2; k++) begin : g_buffer
    logic meta_load;
    logic data_load;

    assign meta_load = meta_arrive & (meta_arrive_buffer == k[0]);
    assign data_load = data_arrive & (data_arrive_buffer == k[0]);

    always_ff @(posedge clk) begin
      if (reset) begin
        meta_held[k] <= 1'b0;
        data_held[k] <= 1'b0;
      end else if (beat_grant && out_ptr == k[0]) begin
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

  assign beat_valid = enable & meta_held[out_ptr] & data_held[out_ptr];
  assign beat_addr = buffer_meta[out_ptr].tag;
  assign beat_be = buffer_meta[out_ptr].mask;
  assign beat_line = buffer_line[out_ptr];

  // home writes granted but not yet accepted
  assign fifo_read_next = fifo_read + {1'b0, beat_accepted};

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write <= '0;
      fifo_read <= '0;
    end else begin
      if (beat_grant) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (beat_accepted) begin
        fifo_read <= fifo_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_grant) begin
      bucket_fifo[fifo_write] <= bucket_of(buffer_meta[out_ptr].tag);
    end
  end

  // retire in the cycle after acceptance is seen, with the oldest bucket held in a register
  assign retire_valid = beat_accepted;

  always_ff @(posedge clk) begin
    if (beat_grant && fifo_write == fifo_read_next) begin
      retire_bucket <= bucket_of(buffer_meta[out_ptr].tag);
    end else begin
      retire_bucket <= bucket_fifo[fifo_read_next];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      oldest_seq <= '0;
      retired_count <= '0;
      checkpoint_request <= 1'b0;
    end else begin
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

endmodule
