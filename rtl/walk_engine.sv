module walk_engine
  import wpq_pkg::*;
#(
  parameter int CREDITS = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // lookup at the head of the link buffer
  input  logic                   lookup_valid,
  input  logic [ADDR_BITS-1:0]   lookup_addr,
  input  logic [SLOT_BITS:0]     lookup_limit,
  output logic                   lookup_pop,

  // unallocated host writes, oldest first
  input  logic [1:0]             write_valid,
  input  logic [ADDR_BITS-1:0]   write_addr0,
  input  logic [ADDR_BITS-1:0]   write_addr1,

  // log positions and the allocation in this cycle
  input  logic [SLOT_BITS:0]     log_head,
  input  logic [SLOT_BITS:0]     log_tail,
  input  logic                   alloc_now,
  input  logic                   alloc_host,
  input  logic [SLOT_BITS-1:0]   alloc_slot,

  // index
  output logic                   index_read,
  output logic [BUCKET_BITS-1:0] index_bucket,
  input  logic                   index_block,
  input  logic [SLOT_BITS-1:0]   index_newest,
  input  logic [COUNT_BITS-1:0]  index_count,

  input  logic                   retire_valid,
  input  logic [BUCKET_BITS-1:0] retire_bucket,

  // metadata of the probed entry
  input  logic [3:0][127:0]      meta_rdata,
  input  logic                   pending_valid,
  input  logic [SLOT_BITS-1:0]   pending_slot,
  input  logic [127:0]           pending_meta,

  // macro selects
  output logic [3:0]             walk_meta_sel,
  output logic [ROW_BITS-1:0]    walk_meta_row,
  output logic [3:0]             walk_data_sel,
  output logic [ROW_BITS-1:0]    walk_data_row,

  // per-probe merge control
  output logic                   merge_valid,
  output logic                   merge_first,
  output logic                   merge_last,
  output logic                   merge_forward,
  output logic [1:0]             merge_bank,
  output logic [MASK_BITS-1:0]   merge_take,

  input  logic                   credit_return,
  input  logic                   holdback_request
);

  typedef struct packed {
    logic [ADDR_BITS-1:0]  addr;
    logic [SLOT_BITS:0]    limit;
    logic [SLOT_BITS-1:0]  newest;
    logic [COUNT_BITS-1:0] count;
  } waiting_t;

  logic                   reset;

  logic [BUCKET_BITS-1:0] write_bucket0;
  logic [BUCKET_BITS-1:0] write_bucket1;
  logic                   write_pop;

  logic                   read_valid;
  logic [ADDR_BITS-1:0]   read_addr;
  logic [SLOT_BITS:0]     read_limit;
  waiting_t               read_entry;
  waiting_t               waiting [2];
  waiting_t               entry_now [3];
  waiting_t               entry_next [3];
  // the second held lookup never starts before the first
  // verilator lint_off UNUSEDSIGNAL
  logic [2:0]             entry_blocked;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]             waiting_count;
  logic                   waiting_full;

  logic [ADDR_BITS-1:0]   candidate_addr;
  logic [SLOT_BITS:0]     candidate_limit;
  logic                   candidate_valid;
  logic                   candidate_blocked;
  logic [SLOT_BITS-1:0]   start_newest;
  logic [COUNT_BITS-1:0]  start_count;
  logic                   start_ok;

  logic [1:0]             credits;
  logic                   holdback;

  logic                   probe_valid;
  logic                   probe_first;
  logic                   probe_empty;
  logic [SLOT_BITS-1:0]   probe_ptr;
  logic [COUNT_BITS-1:0]  remaining;
  logic [ADDR_BITS-1:0]   walk_tag;
  logic [SLOT_BITS:0]     walk_limit;
  logic [SLOT_BITS:0]     limit_span;
  logic [SLOT_BITS-1:0]   probe_age;
  logic                   too_new;
  logic [BUCKET_BITS-1:0] walk_bucket;
  logic [MASK_BITS-1:0]   covered;

  // poison and sequence bits reach the compare but are not used by this revision
  // verilator lint_off UNUSEDSIGNAL
  meta_t                  probe_meta;
  // verilator lint_on UNUSEDSIGNAL
  logic [ADDR_BITS-1:0]   probe_tag;
  logic [MASK_BITS-1:0]   probe_mask;
  logic [SLOT_BITS-1:0]   probe_prev;
  logic                   forward;
  logic                   retire_hit;
  logic                   last_by_count;
  logic                   match;
  logic                   full;
  logic                   stop;
  logic [MASK_BITS-1:0]   take;
  logic                   continue_walk;
  logic                   start_now;
  logic                   next_valid;
  logic                   next_empty;
  logic [SLOT_BITS-1:0]   next_ptr;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  assign write_bucket0 = bucket_of(write_addr0);
  assign write_bucket1 = bucket_of(write_addr1);
  assign write_pop = alloc_now & alloc_host;

  function automatic logic [COUNT_BITS-1:0] next_count(input logic [COUNT_BITS-1:0] count, input logic up, input logic down);
    if (up && !down) begin
      return count + 4'd1;
    end else if (down && !up && count != 4'd0) begin
      return count - 4'd1;
    end else begin
      return count;
    end
  endfunction

  // waiting lookups (two held, one being read) see earlier writes allocated now and retirements
  assign entry_now[0] = waiting[0];
  assign entry_now[1] = waiting[1];
  assign entry_now[2] = read_entry;

  for (genvar e = 0; e < 3; e++) begin : g_snapshot
    logic [BUCKET_BITS-1:0] bucket;
    logic [SLOT_BITS:0]     span;
    logic                   first_earlier;
    logic                   second_earlier;
    logic                   first_hit;
    logic                   second_hit;
    logic                   removed;

    assign bucket = bucket_of(entry_now[e].addr);
    assign span = entry_now[e].limit - log_tail;
    assign first_earlier = (span == 11'd1) | (span == 11'd2);
    assign second_earlier = (span == 11'd2);
    assign first_hit = first_earlier & write_valid[0] & (write_bucket0 == bucket);
    assign second_hit = second_earlier & write_valid[1] & (write_bucket1 == bucket);
    assign removed = retire_valid & (retire_bucket == bucket);

    // an earlier write to the bucket that stays unallocated this cycle holds the start
    assign entry_blocked[e] = second_hit | (first_hit & ~write_pop);

    assign entry_next[e].addr = entry_now[e].addr;
    assign entry_next[e].limit = entry_now[e].limit;
    assign entry_next[e].newest = (first_hit & write_pop) ? alloc_slot : entry_now[e].newest;
    assign entry_next[e].count = next_count(entry_now[e].count, first_hit & write_pop, removed);
  end

  // index read
  assign waiting_full = waiting_count[1] | (waiting_count[0] & read_valid);
  assign index_read = lookup_valid & ~waiting_full & ~index_block;
  assign index_bucket = bucket_of(lookup_addr);
  assign lookup_pop = index_read;

  always_ff @(posedge clk) begin
    if (index_read) begin
      read_addr <= lookup_addr;
      read_limit <= lookup_limit;
    end
  end

  assign read_entry.addr = read_addr;
  assign read_entry.limit = read_limit;
  assign read_entry.newest = index_newest;
  assign read_entry.count = index_count;

  // next lookup to start
  assign candidate_valid = (waiting_count != 2'd0) | read_valid;
  assign candidate_addr = (waiting_count != 2'd0) ? waiting[0].addr : read_addr;
  assign candidate_limit = (waiting_count != 2'd0) ? waiting[0].limit : read_limit;
  assign candidate_blocked = (waiting_count != 2'd0) ? entry_blocked[0] : entry_blocked[2];
  assign start_newest = (waiting_count != 2'd0) ? entry_next[0].newest : entry_next[2].newest;
  assign start_count = (waiting_count != 2'd0) ? entry_next[0].count : entry_next[2].count;

  assign start_ok = candidate_valid & ~candidate_blocked & (credits != 2'd0) & ~holdback;

  // entries allocated after the lookup was accepted are passed over
  assign limit_span = walk_limit - log_head;
  assign probe_age = probe_ptr - log_head[SLOT_BITS-1:0];

  // a span from 1,024 up covers the whole log, a span from 1,536 up is negative
  always_comb begin
    if (limit_span[SLOT_BITS] && limit_span[SLOT_BITS-1]) begin
      too_new = 1'b1;
    end else if (limit_span[SLOT_BITS]) begin
      too_new = 1'b0;
    end else begin
      too_new = probe_age >= limit_span[SLOT_BITS-1:0];
    end
  end

  // probe loop
  assign forward = pending_valid & (pending_slot == probe_ptr);
  assign probe_meta = forward ? meta_t'(pending_meta) : meta_t'(meta_rdata[probe_ptr[1:0]]);
  assign probe_tag = probe_meta.tag;
  assign probe_mask = probe_meta.mask;
  assign probe_prev = probe_meta.prev;
  assign retire_hit = retire_valid & (retire_bucket == walk_bucket);
  assign last_by_count = (remaining <= 4'd1) | ((remaining == 4'd2) & retire_hit);
  assign match = ~probe_empty & ~too_new & (probe_tag == walk_tag);
  assign full = &(covered | probe_mask);
  assign stop = probe_empty | last_by_count | (match & full);
  assign take = match ? (probe_mask & ~covered) : '0;
  assign continue_walk = probe_valid & ~stop;
  assign start_now = start_ok & ~continue_walk;
  assign next_valid = continue_walk | start_now;
  assign next_ptr = continue_walk ? probe_prev : start_newest;
  assign next_empty = ~continue_walk & (start_count == 4'd0);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign walk_meta_sel[b] = next_valid & ~next_empty & (next_ptr[1:0] == b[1:0]);
    assign walk_data_sel[b] = probe_valid & ~probe_empty & (probe_ptr[1:0] == b[1:0]);
  end

  assign walk_meta_row = next_ptr[9:2];
  assign walk_data_row = probe_ptr[9:2];

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_valid <= 1'b0;
    end else begin
      probe_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    probe_ptr <= next_ptr;
    probe_empty <= next_empty;
    probe_first <= start_now;
    if (start_now) begin
      walk_tag <= candidate_addr;
      walk_limit <= candidate_limit;
      walk_bucket <= bucket_of(candidate_addr);
      remaining <= start_count;
      covered <= '0;
    end else if (continue_walk) begin
      remaining <= remaining - (retire_hit ? 4'd2 : 4'd1);
      covered <= covered | take;
    end
  end

  // waiting lookups
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      waiting_count <= 2'd0;
    end else begin
      read_valid <= index_read;
      waiting_count <= waiting_count + {1'b0, read_valid & ~(start_now & (waiting_count == 2'd0))} - {1'b0, start_now & (waiting_count != 2'd0)};
    end
  end

  always_ff @(posedge clk) begin
    if (start_now && waiting_count != 2'd0) begin
      if (waiting_count == 2'd2) begin
        waiting[0] <= entry_next[1];
      end else begin
        waiting[0] <= entry_next[2];
      end
      waiting[1] <= entry_next[2];
    end else begin
      if (waiting_count == 2'd0) begin
        waiting[0] <= entry_next[2];
      end else begin
        waiting[0] <= entry_next[0];
      end
      if (waiting_count == 2'd2) begin
        waiting[1] <= entry_next[1];
      end else begin
        waiting[1] <= entry_next[2];
      end
    end
  end

  // response credits and hold-back
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 2'(CREDITS);
      holdback <= 1'b0;
    end else begin
      credits <= credits - {1'b0, start_now} + {1'b0, credit_return};
      if (holdback_request) begin
        holdback <= 1'b1;
      end else if (~continue_walk) begin
        holdback <= 1'b0;
      end
    end
  end

  // merge control
  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= probe_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_first <= probe_first;
    merge_last <= stop;
    merge_forward <= forward;
    merge_bank <= probe_ptr[1:0];
    merge_take <= take;
  end

endmodule
