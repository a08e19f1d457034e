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
  input  logic [BUCKET_BITS-1:0] lookup_bucket,
  input  logic [SLOT_BITS:0]     lookup_limit,
  input  logic [1:0]             lookup_earlier,
  output logic                   lookup_pop,

  // unallocated host writes, oldest first
  input  logic [1:0]             write_valid,
  input  logic [BUCKET_BITS-1:0] write_bucket0,
  input  logic [BUCKET_BITS-1:0] write_bucket1,

  // log head and the allocation in this cycle
  input  logic [SLOT_BITS:0]     log_head,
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

  // macro selects, the metadata choice between the next probe and a new walk is made at the banks
  output logic                   walk_continue,
  output logic [3:0]             walk_prev_sel,
  output logic [ROW_BITS-1:0]    walk_prev_row,
  output logic [3:0]             walk_start_sel,
  output logic [ROW_BITS-1:0]    walk_start_row,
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
    logic [ADDR_BITS-1:0]   addr;
    logic [BUCKET_BITS-1:0] bucket;
    logic [SLOT_BITS:0]     limit;
    logic [1:0]             earlier;
    logic [SLOT_BITS-1:0]   newest;
    logic [COUNT_BITS-1:0]  count;
  } waiting_t;

  logic                   reset;

  logic                   write_pop;

  logic                   read_valid;
  logic [ADDR_BITS-1:0]   read_addr;
  logic [BUCKET_BITS-1:0] read_bucket;
  logic [SLOT_BITS:0]     read_limit;
  logic [1:0]             read_earlier;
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
  logic [BUCKET_BITS-1:0] candidate_bucket;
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
  logic                   walk_first;
  logic                   probe_empty;
  logic [SLOT_BITS-1:0]   probe_ptr;
  logic [COUNT_BITS-1:0]  remaining;
  logic [ADDR_BITS-1:0]   start_tag;
  logic [SLOT_BITS:0]     start_limit;
  logic [BUCKET_BITS-1:0] start_bucket;
  logic [COUNT_BITS-1:0]  start_remaining;
  logic [ADDR_BITS-1:0]   walk_tag_held;
  logic [SLOT_BITS:0]     walk_limit_held;
  logic [BUCKET_BITS-1:0] walk_bucket_held;
  logic [COUNT_BITS-1:0]  remaining_held;
  logic [MASK_BITS-1:0]   covered_held;
  logic [ADDR_BITS-1:0]   walk_tag;
  logic [SLOT_BITS:0]     walk_limit;
  logic [SLOT_BITS:0]     head_next;
  logic [SLOT_BITS:0]     start_span;
  logic [SLOT_BITS:0]     walk_span;
  logic                   start_span_whole;
  logic                   start_span_negative;
  logic                   walk_span_whole;
  logic                   walk_span_negative;
  logic                   span_whole;
  logic                   span_negative;
  logic [SLOT_BITS-1:0]   window_start;
  logic [SLOT_BITS-1:0]   window_end;
  logic                   in_window;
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
  logic                   tag_equal;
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
    logic first_hit;
    logic second_hit;
    logic removed;

    assign first_hit = (entry_now[e].earlier != 2'd0) & write_valid[0] & (write_bucket0 == entry_now[e].bucket);
    assign second_hit = entry_now[e].earlier[1] & write_valid[1] & (write_bucket1 == entry_now[e].bucket);
    assign removed = retire_valid & (retire_bucket == entry_now[e].bucket);

    // an earlier write to the bucket that stays unallocated this cycle holds the start
    assign entry_blocked[e] = second_hit | (first_hit & ~write_pop);

    assign entry_next[e].addr = entry_now[e].addr;
    assign entry_next[e].bucket = entry_now[e].bucket;
    assign entry_next[e].limit = entry_now[e].limit;
    assign entry_next[e].earlier = (write_pop && entry_now[e].earlier != 2'd0) ? entry_now[e].earlier - 2'd1
                                                                              : entry_now[e].earlier;
    assign entry_next[e].newest = (first_hit & write_pop) ? alloc_slot : entry_now[e].newest;
    assign entry_next[e].count = next_count(entry_now[e].count, first_hit & write_pop, removed);
  end

  // index read
  assign waiting_full = waiting_count[1] | (waiting_count[0] & read_valid);
  assign index_read = lookup_valid & ~waiting_full & ~index_block;
  assign index_bucket = lookup_bucket;
  assign lookup_pop = index_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_addr <= '0;
      read_bucket <= '0;
      read_limit <= '0;
      read_earlier <= '0;
    end else if (index_read) begin
      read_addr <= lookup_addr;
      read_bucket <= lookup_bucket;
      read_limit <= lookup_limit;
      read_earlier <= (write_pop && lookup_earlier != 2'd0) ? lookup_earlier - 2'd1 : lookup_earlier;
    end
  end

  assign read_entry.addr = read_addr;
  assign read_entry.bucket = read_bucket;
  assign read_entry.limit = read_limit;
  assign read_entry.earlier = read_earlier;
  assign read_entry.newest = index_newest;
  assign read_entry.count = index_count;

  // next lookup to start
  assign candidate_valid = (waiting_count != 2'd0) | read_valid;
  assign candidate_addr = (waiting_count != 2'd0) ? waiting[0].addr : read_addr;
  assign candidate_bucket = (waiting_count != 2'd0) ? waiting[0].bucket : read_bucket;
  assign candidate_limit = (waiting_count != 2'd0) ? waiting[0].limit : read_limit;
  assign candidate_blocked = (waiting_count != 2'd0) ? entry_blocked[0] : entry_blocked[2];
  assign start_newest = (waiting_count != 2'd0) ? entry_next[0].newest : entry_next[2].newest;
  assign start_count = (waiting_count != 2'd0) ? entry_next[0].count : entry_next[2].count;

  assign start_ok = candidate_valid & ~candidate_blocked & (credits != 2'd0) & ~holdback;

  // entries allocated after the lookup was accepted are passed over. The span from the head to
  // the lookup's limit is classed a cycle ahead for both a new and a continuing walk: from 1,024
  // it covers the whole log, from 1,536 it is negative and every live entry is newer.
  assign head_next = log_head + {10'd0, retire_valid};
  assign start_span = candidate_limit - head_next;
  assign walk_span = walk_limit - head_next;

  always_ff @(posedge clk) begin
    start_span_whole <= start_span[SLOT_BITS] & ~start_span[SLOT_BITS-1];
    start_span_negative <= start_span[SLOT_BITS] & start_span[SLOT_BITS-1];
    walk_span_whole <= walk_span[SLOT_BITS] & ~walk_span[SLOT_BITS-1];
    walk_span_negative <= walk_span[SLOT_BITS] & walk_span[SLOT_BITS-1];
  end

  assign span_whole = walk_first ? start_span_whole : walk_span_whole;
  assign span_negative = walk_first ? start_span_negative : walk_span_negative;
  assign window_start = log_head[SLOT_BITS-1:0];
  assign window_end = walk_limit[SLOT_BITS-1:0];

  always_comb begin
    if (window_start <= window_end) begin
      in_window = (probe_ptr >= window_start) & (probe_ptr < window_end);
    end else begin
      in_window = (probe_ptr >= window_start) | (probe_ptr < window_end);
    end
  end

  assign too_new = span_negative | (~span_whole & ~in_window);

  // probe loop
  assign forward = pending_valid & (pending_slot == probe_ptr);
  assign probe_meta = forward ? meta_t'(pending_meta) : meta_t'(meta_rdata[probe_ptr[1:0]]);
  assign probe_tag = probe_meta.tag;
  assign probe_mask = probe_meta.mask;
  assign probe_prev = probe_meta.prev;
  assign retire_hit = retire_valid & (retire_bucket == walk_bucket);
  assign last_by_count = (remaining <= 4'd1) | ((remaining == 4'd2) & retire_hit);
  // both candidates of the walk's tag and coverage are compared, and the first-probe select comes last
  assign tag_equal = probe_first ? (probe_tag == start_tag) : (probe_tag == walk_tag_held);
  assign full = probe_first ? &probe_mask : &(covered_held | probe_mask);
  assign match = ~probe_empty & ~too_new & tag_equal;
  assign stop = probe_empty | last_by_count | (match & full);
  assign take = match ? (probe_mask & ~covered) : '0;
  assign continue_walk = probe_valid & ~stop;
  assign start_now = start_ok & ~continue_walk;
  assign next_valid = continue_walk | start_now;
  assign next_ptr = continue_walk ? probe_prev : start_newest;
  assign next_empty = ~continue_walk & (start_count == 4'd0);

  // A new walk reads the newest entry's metadata even when the count turns out zero, which keeps
  // the count off the macro pins. The registered empty flag ends such a walk on its first probe.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign walk_prev_sel[b] = (probe_prev[1:0] == b[1:0]);
    assign walk_start_sel[b] = start_ok & (start_newest[1:0] == b[1:0]);
    assign walk_data_sel[b] = probe_valid & ~probe_empty & (probe_ptr[1:0] == b[1:0]);
  end

  assign walk_continue = continue_walk;
  assign walk_prev_row = probe_prev[9:2];
  assign walk_start_row = start_newest[9:2];
  assign walk_data_row = probe_ptr[9:2];

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_valid <= 1'b0;
    end else begin
      probe_valid <= next_valid;
    end
  end

  // walk state: a new walk's values are held beside it and taken on its first probe,
  // so the loop's stop decision only steers the next address
  always_ff @(posedge clk) begin
    probe_ptr <= next_ptr;
    probe_empty <= next_empty;
    probe_first <= start_now;
    walk_first <= start_now;
    start_tag <= candidate_addr;
    start_limit <= candidate_limit;
    start_bucket <= candidate_bucket;
    start_remaining <= start_count;
    walk_tag_held <= walk_tag;
    walk_limit_held <= walk_limit;
    walk_bucket_held <= walk_bucket;
    remaining_held <= remaining - (retire_hit ? 4'd2 : 4'd1);
    covered_held <= covered | take;
  end

  // a copy of the first-probe flag steers the wide selects, so the one in the loop stays lightly loaded
  assign walk_tag = walk_first ? start_tag : walk_tag_held;
  assign walk_limit = walk_first ? start_limit : walk_limit_held;
  assign walk_bucket = walk_first ? start_bucket : walk_bucket_held;
  assign remaining = walk_first ? start_remaining : remaining_held;
  assign covered = walk_first ? '0 : covered_held;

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

  // loaded under the walk's start decision, so no reset here; waiting_count qualifies both entries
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
    merge_first <= walk_first;
    merge_last <= stop;
    merge_forward <= forward;
    merge_bank <= probe_ptr[1:0];
    merge_take <= take;
  end

endmodule
