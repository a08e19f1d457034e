module append_seq
  import wpq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   init_done,

  // host writes, oldest first
  input  logic                   host_valid,
  input  logic [ADDR_BITS-1:0]   host_addr,
  input  logic [BUCKET_BITS-1:0] host_bucket,
  input  logic [LINE_BITS-1:0]   host_data,
  input  logic [MASK_BITS-1:0]   host_mask,
  input  logic                   host_poison,
  output logic                   host_pop,

  // replayed records
  input  logic                   replay_mode,
  input  logic                   replay_valid,
  input  logic [ADDR_BITS-1:0]   replay_addr,
  input  logic [BUCKET_BITS-1:0] replay_bucket,
  input  logic [LINE_BITS-1:0]   replay_data,
  input  logic [MASK_BITS-1:0]   replay_mask,
  input  logic                   replay_poison,
  input  logic [SEQ_BITS-1:0]    replay_seq,
  output logic                   replay_pop,
  output logic                   replay_written,
  input  logic                   replay_check,

  input  logic                   seq_load,
  input  logic [SEQ_BITS-1:0]    seq_load_value,
  output logic [SEQ_BITS-1:0]    next_seq,

  // index and counts
  output logic                   index_read,
  output logic [BUCKET_BITS-1:0] index_bucket,
  input  logic                   index_room,
  input  logic                   index_word_ready,
  input  logic [SLOT_BITS-1:0]   index_prev,
  input  logic                   index_block,
  output logic                   alloc,
  output logic                   alloc_host,
  output logic [SLOT_BITS-1:0]   alloc_slot,

  // log positions
  input  logic                   retire,
  input  logic [SLOT_BITS:0]     head,
  output logic [SLOT_BITS:0]     tail,
  output logic [SLOT_BITS:0]     tail_next,

  // entry write
  output logic [3:0]             write_meta_req,
  output logic [3:0]             write_data_req,
  output logic [ROW_BITS-1:0]    write_row,
  output logic [127:0]           write_meta,
  output logic [LINE_BITS-1:0]   write_line,
  input  logic [3:0]             write_meta_grant,
  input  logic [3:0]             write_data_grant,
  output logic                   pending_valid,
  output logic [SLOT_BITS-1:0]   pending_slot,
  output logic                   holdback_request,

  // mirror record
  output logic                   slot_wait,
  input  logic                   mirror_room,
  input  logic                   ack_full,
  output logic                   mirror_push,
  output logic [ADDR_BITS-1:0]   mirror_addr,
  output logic [LINE_BITS-1:0]   mirror_data,
  output logic [MASK_BITS-1:0]   mirror_mask,
  output logic                   mirror_poison,
  output logic                   crc_valid,
  output logic                   crc_host,
  output logic [31:0]            crc
);

  logic                   reset;

  logic                   source_valid;
  logic [ADDR_BITS-1:0]   source_addr;
  logic [LINE_BITS-1:0]   source_data;
  logic [MASK_BITS-1:0]   source_mask;
  logic                   source_poison;
  logic [SEQ_BITS-1:0]    stamp;

  logic [SLOT_BITS:0]     reuse_head;
  logic [SLOT_BITS:0]     reuse_head_next;
  logic [SLOT_BITS:0]     occupied_next;
  logic [15:0]            retire_delay;
  logic                   log_full;
  logic [SLOT_BITS:0]     live;

  meta_t                  entry_meta;
  logic                   entry_clk;
  logic                   meta_done;
  logic                   data_done;
  logic                   meta_done_next;
  logic                   data_done_next;
  logic                   complete;
  logic                   entry_replayed;
  logic [1:0]             wait_count;
  logic [1:0]             host_launch;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // source
  assign source_valid = replay_mode ? replay_valid : host_valid;
  assign source_addr = replay_mode ? replay_addr : host_addr;
  assign source_data = replay_mode ? replay_data : host_data;
  assign source_mask = replay_mode ? replay_mask : host_mask;
  assign source_poison = replay_mode ? replay_poison : host_poison;
  assign stamp = replay_mode ? replay_seq : next_seq;

  // the bucket word is read once the write reaches the head
  assign index_bucket = replay_mode ? replay_bucket : host_bucket;
  assign index_read = init_done & source_valid & ~index_word_ready;

  // a freed slot is held back for 16 cycles, so a walk under way never sees it rewritten
  assign reuse_head_next = reuse_head + {10'd0, retire_delay[15]};
  assign occupied_next = tail_next - reuse_head_next;

  // log full, registered from the next positions so it is exact in the following cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_delay <= '0;
      reuse_head <= '0;
      log_full <= 1'b0;
    end else begin
      retire_delay <= {retire_delay[14:0], retire};
      reuse_head <= reuse_head_next;
      log_full <= occupied_next[SLOT_BITS];
    end
  end

  // allocation
  assign alloc = init_done & source_valid & index_word_ready & ~index_block & ~pending_valid & ~log_full
               & index_room & (replay_mode | (mirror_room & ~ack_full));

  // A write waits for a slot while its bucket is full or 1,024 entries are live. The reuse delay
  // of a freed slot is left out, so that the drain after a power fail stops at the retirement.
  assign live = tail - head;
  assign slot_wait = init_done & source_valid & index_word_ready & (live[SLOT_BITS] | ~index_room);
  assign alloc_host = ~replay_mode;
  assign alloc_slot = tail[SLOT_BITS-1:0];
  assign host_pop = alloc & ~replay_mode;
  assign replay_pop = alloc & replay_mode;
  assign tail_next = tail + {10'd0, alloc};

  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= '0;
    end else begin
      tail <= tail_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_seq <= '0;
    end else if (seq_load) begin
      next_seq <= seq_load_value;
    end else if (alloc) begin
      next_seq <= stamp + 32'd1;
    end
  end

  // write register, the one allocated entry not yet in its bank
  assign entry_meta = '{tag: source_addr, mask: source_mask, prev: index_prev, poison: source_poison,
                        seq: stamp[SEQ_LOW_BITS-1:0]};

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (alloc),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    write_meta <= entry_meta;
    write_line <= source_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_slot <= '0;
    end else if (alloc) begin
      pending_slot <= alloc_slot;
    end
  end

  assign write_row = pending_slot[SLOT_BITS-1:2];

  for (genvar b = 0; b < 4; b++) begin : g_request
    assign write_meta_req[b] = pending_valid & ~meta_done & (pending_slot[1:0] == b[1:0]);
    assign write_data_req[b] = pending_valid & ~data_done & (pending_slot[1:0] == b[1:0]);
  end

  assign meta_done_next = meta_done | (|write_meta_grant);
  assign data_done_next = data_done | (|write_data_grant);
  assign complete = pending_valid & meta_done_next & data_done_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      meta_done <= 1'b0;
      data_done <= 1'b0;
      entry_replayed <= 1'b0;
      replay_written <= 1'b0;
      wait_count <= '0;
      holdback_request <= 1'b0;
    end else begin
      if (alloc) begin
        pending_valid <= 1'b1;
        meta_done <= 1'b0;
        data_done <= 1'b0;
        entry_replayed <= replay_mode;
      end else if (complete) begin
        pending_valid <= 1'b0;
        meta_done <= 1'b0;
        data_done <= 1'b0;
      end else begin
        meta_done <= meta_done_next;
        data_done <= data_done_next;
      end
      replay_written <= complete & entry_replayed;
      if (alloc || complete || !pending_valid) begin
        wait_count <= '0;
      end else begin
        wait_count <= wait_count + 2'd1;
      end
      holdback_request <= pending_valid & ~complete & (wait_count == 2'd3);
    end
  end

  // mirror record and crc, the same unit also checks replayed records (they never meet host writes)
  assign mirror_push = alloc & ~replay_mode;
  assign mirror_addr = source_addr;
  assign mirror_data = source_data;
  assign mirror_mask = source_mask;
  assign mirror_poison = source_poison;

  always_ff @(posedge clk) begin
    if (reset) begin
      host_launch <= '0;
    end else begin
      host_launch <= {host_launch[0], mirror_push};
    end
  end

  assign crc_host = host_launch[1];

  crc32_unit u_crc (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (mirror_push | (replay_mode & replay_check)),
    .in_data   (source_data),
    .in_mask   (source_mask),
    .in_seq    (stamp),
    .in_poison (source_poison),
    .in_addr   (source_addr),
    .out_valid (crc_valid),
    .out_crc   (crc)
  );

endmodule
