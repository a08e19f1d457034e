module wpq #(
  parameter int MIRROR_DEPTH = 2
) (
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // host write link
  input  logic         hw_valid,
  output logic         hw_ready,
  input  logic [33:0]  hw_addr,
  input  logic [511:0] hw_data,
  input  logic [63:0]  hw_mask,
  input  logic         hw_poison,

  // lookup link
  input  logic         lk_valid,
  output logic         lk_ready,
  input  logic [33:0]  lk_addr,

  // response link
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic         rsp_kind,
  output logic [511:0] rsp_data,
  output logic [63:0]  rsp_cover,
  output logic         rsp_poison,

  // dram write port
  output logic         dw_valid,
  input  logic         dw_ready,
  output logic [33:0]  dw_addr,
  output logic [511:0] dw_data,
  output logic [63:0]  dw_be,

  // dram read port
  output logic         dr_valid,
  input  logic         dr_ready,
  output logic [33:0]  dr_addr,
  input  logic         dr_rvalid,
  output logic         dr_rready,
  input  logic [511:0] dr_rdata,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // power fail
  input  logic         pwr_fail,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0]  scan_out
);

  import wpq_pkg::*;

  // resets and synchronizers
  logic                   core_rst_n;
  logic                   reg_core_rst_n;
  logic                   pwr_fail_seen;

  // host write link
  logic [1:0]             write_valid;
  logic [ADDR_BITS-1:0]   write_addr;
  logic [LINE_BITS-1:0]   write_data;
  logic [MASK_BITS-1:0]   write_mask;
  logic                   write_poison;
  logic [BUCKET_BITS-1:0] write_bucket;
  logic [BUCKET_BITS-1:0] write_second_bucket;
  logic [1:0]             write_pending_next;

  // lookup link
  logic                   lookup_valid;
  logic [ADDR_BITS-1:0]   lookup_addr;
  logic [BUCKET_BITS-1:0] lookup_bucket;
  logic [SLOT_BITS:0]     lookup_limit;
  logic                   lookup_pop;
  logic [SLOT_BITS:0]     lookup_head_limit;
  logic [1:0]             lookup_head_earlier;

  // index
  logic                   init_done;
  logic                   index_lookup_read;
  logic [BUCKET_BITS-1:0] index_lookup_bucket;
  logic                   index_lookup_block;
  logic [SLOT_BITS-1:0]   index_lookup_newest;
  logic [COUNT_BITS-1:0]  index_lookup_count;
  logic                   index_append_read;
  logic [BUCKET_BITS-1:0] index_append_bucket;
  logic                   index_append_room;
  logic                   index_word_ready;
  logic [SLOT_BITS-1:0]   index_prev;
  logic                   index_append_block;

  // append
  logic                   alloc;
  logic                   alloc_host;
  logic [SLOT_BITS-1:0]   alloc_slot;
  logic                   host_pop;
  logic [SLOT_BITS:0]     log_tail;
  logic [SLOT_BITS:0]     log_tail_next;
  logic [SEQ_BITS-1:0]    next_seq;
  logic                   slot_wait;
  logic                   pending_valid;
  logic [SLOT_BITS-1:0]   pending_slot;
  logic [127:0]           pending_meta;
  logic [LINE_BITS-1:0]   pending_line;
  logic [ROW_BITS-1:0]    write_row;
  logic [3:0]             write_meta_req;
  logic [3:0]             write_data_req;
  logic [3:0]             write_meta_grant;
  logic [3:0]             write_data_grant;
  logic                   append_holdback;
  logic                   replay_written;
  logic                   mirror_push;
  logic [ADDR_BITS-1:0]   mirror_addr;
  logic [LINE_BITS-1:0]   mirror_data;
  logic [MASK_BITS-1:0]   mirror_mask;
  logic                   mirror_poison;
  logic                   record_crc_valid;
  logic                   record_crc_host;
  logic                   record_check;
  logic [31:0]            record_crc;

  // log banks
  logic                   walk_continue;
  logic [3:0]             walk_prev_sel;
  logic [ROW_BITS-1:0]    walk_prev_row;
  logic [3:0]             walk_start_sel;
  logic [ROW_BITS-1:0]    walk_start_row;
  logic [3:0]             walk_data_sel;
  logic [ROW_BITS-1:0]    walk_data_row;
  logic [3:0][127:0]      meta_rdata;
  logic [3:0][LINE_BITS-1:0] data_rdata;

  // walk and merge
  logic                   merge_valid;
  logic                   merge_first;
  logic                   merge_last;
  logic                   merge_forward;
  logic [1:0]             merge_bank;
  logic [MASK_BITS-1:0]   merge_take;
  logic                   result_valid;
  logic [LINE_BITS-1:0]   result_line;
  logic [MASK_BITS-1:0]   result_cover;
  logic                   credit_return;
  logic                   ack_holdback;
  logic                   ack_full;
  logic                   walk_holdback;

  // mirror and dram write port
  logic                   mirror_room;
  logic                   mirror_ack;
  logic                   mirror_idle;
  logic                   data_beat_valid;
  logic [ADDR_BITS-1:0]   data_beat_addr;
  logic [LINE_BITS-1:0]   data_beat_line;
  logic                   data_beat_grant;
  logic                   data_beat_accepted;
  logic                   header_beat_valid;
  logic                   header_beat_pair;
  logic                   header_beat_promoted;
  logic [ADDR_BITS-1:0]   header_beat_addr;
  logic [LINE_BITS-1:0]   header_beat_line;
  logic [MASK_BITS-1:0]   header_beat_be;
  logic                   header_beat_grant;
  logic                   header_beat_accepted;
  logic                   header_beat_accepted_pair;
  logic                   clear_valid;
  logic [ADDR_BITS-1:0]   clear_addr;
  logic [LINE_BITS-1:0]   clear_line;
  logic [MASK_BITS-1:0]   clear_be;
  logic                   clear_grant;
  logic                   clear_accepted;
  logic                   checkpoint_valid;
  logic [ADDR_BITS-1:0]   checkpoint_addr;
  logic [LINE_BITS-1:0]   checkpoint_line;
  logic                   checkpoint_grant;
  logic                   checkpoint_accepted;
  logic                   home_valid;
  logic [ADDR_BITS-1:0]   home_addr;
  logic [LINE_BITS-1:0]   home_line;
  logic [MASK_BITS-1:0]   home_be;
  logic                   home_grant;
  logic                   home_accepted;
  logic                   home_dropped;
  logic                   checkpoint_dropped;
  logic                   checkpoint_owed;
  logic                   startup_halt;
  logic                   home_frees;
  logic                   drain_stopped;
  logic                   port_busy;

  // drain
  logic                   drain_enable;
  logic [3:0]             read_meta_req;
  logic [3:0]             read_data_req;
  logic [ROW_BITS-1:0]    read_row;
  logic [3:0]             read_meta_grant;
  logic [3:0]             read_data_grant;
  logic                   drain_holdback;
  logic                   retire_valid;
  logic [BUCKET_BITS-1:0] retire_bucket;
  logic [SLOT_BITS:0]     log_head;
  logic [SEQ_BITS-1:0]    oldest_seq;
  logic                   periodic_checkpoint;

  // start-up, replay and power fail
  logic [2:0]             startup_state;
  logic                   links_open;
  logic                   seq_load;
  logic [SEQ_BITS-1:0]    seq_load_value;
  logic                   oldest_load;
  logic [SEQ_BITS-1:0]    oldest_load_value;
  logic                   newer_load;
  logic                   newer_value;
  logic [31:0]            replay_count;
  logic [1:0]             replay_stop;
  logic                   replay_mode;
  logic                   record_valid;
  logic [ADDR_BITS-1:0]   record_addr;
  logic [BUCKET_BITS-1:0] record_bucket;
  logic [LINE_BITS-1:0]   record_data;
  logic [MASK_BITS-1:0]   record_mask;
  logic                   record_poison;
  logic [SEQ_BITS-1:0]    record_seq;
  logic                   record_pop;
  logic                   read_busy;
  logic                   failed;
  logic                   fail_done;
  logic                   checkpoint_taken;

  // registers
  logic [20:0]            ring_base;
  logic [SEQ_BITS-1:0]    first_seq;
  logic                   start_empty;
  logic                   start_replay;
  logic                   reg_start;
  logic                   reg_ready;
  logic                   reg_done;
  logic [31:0]            reg_done_rdata;
  logic                   request_we;
  logic [7:0]             request_addr;
  logic [31:0]            request_wdata;
  logic                   access;
  logic                   access_we;
  logic [7:0]             access_addr;
  logic [31:0]            access_wdata;
  logic [31:0]            access_rdata;

  reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n_pin  (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  reset_sync u_reg_rst_sync (
    .clk        (reg_clk),
    .rst_n_pin  (reg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (reg_core_rst_n)
  );

  sync_2ff u_pfail_sync (
    .clk (clk),
    .d   (pwr_fail),
    .q   (pwr_fail_seen)
  );

  // west links
  host_write_if u_hw_if (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .open         (links_open),
    .hw_valid     (hw_valid),
    .hw_ready     (hw_ready),
    .hw_addr      (hw_addr),
    .hw_data      (hw_data),
    .hw_mask      (hw_mask),
    .hw_poison    (hw_poison),
    .entry_valid  (write_valid),
    .head_addr    (write_addr),
    .head_bucket  (write_bucket),
    .head_data    (write_data),
    .head_mask    (write_mask),
    .head_poison  (write_poison),
    .second_bucket (write_second_bucket),
    .pop          (host_pop),
    .pending_next (write_pending_next)
  );

  // a lookup passes over entries from this log position on
  assign lookup_limit = log_tail_next + {9'd0, write_pending_next};

  lookup_if u_lk_if (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .open        (links_open),
    .lk_valid    (lk_valid),
    .lk_ready    (lk_ready),
    .lk_addr     (lk_addr),
    .write_limit (lookup_limit),
    .write_pending (write_pending_next),
    .write_pop   (host_pop),
    .head_valid  (lookup_valid),
    .head_addr   (lookup_addr),
    .head_bucket (lookup_bucket),
    .head_limit  (lookup_head_limit),
    .head_earlier (lookup_head_earlier),
    .pop         (lookup_pop)
  );

  response_if u_rsp_if (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .result_valid   (result_valid),
    .result_line    (result_line),
    .result_cover   (result_cover),
    .credit_return  (credit_return),
    .seq_load       (seq_load),
    .seq_load_value (seq_load_value),
    .ack_request    (mirror_ack),
    .ack_holdback   (ack_holdback),
    .ack_full       (ack_full),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_kind       (rsp_kind),
    .rsp_data       (rsp_data),
    .rsp_cover      (rsp_cover),
    .rsp_poison     (rsp_poison)
  );

  // walk
  assign walk_holdback = append_holdback | drain_holdback | ack_holdback;

  walk_engine u_walk (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .lookup_valid     (lookup_valid),
    .lookup_addr      (lookup_addr),
    .lookup_bucket    (lookup_bucket),
    .lookup_limit     (lookup_head_limit),
    .lookup_earlier   (lookup_head_earlier),
    .lookup_pop       (lookup_pop),
    .write_valid      (write_valid),
    .write_bucket0    (write_bucket),
    .write_bucket1    (write_second_bucket),
    .log_head         (log_head),
    .alloc_now        (alloc),
    .alloc_host       (alloc_host),
    .alloc_slot       (alloc_slot),
    .index_read       (index_lookup_read),
    .index_bucket     (index_lookup_bucket),
    .index_block      (index_lookup_block),
    .index_newest     (index_lookup_newest),
    .index_count      (index_lookup_count),
    .retire_valid     (retire_valid),
    .retire_bucket    (retire_bucket),
    .meta_rdata       (meta_rdata),
    .pending_valid    (pending_valid),
    .pending_slot     (pending_slot),
    .pending_meta     (pending_meta),
    .walk_continue    (walk_continue),
    .walk_prev_sel    (walk_prev_sel),
    .walk_prev_row    (walk_prev_row),
    .walk_start_sel   (walk_start_sel),
    .walk_start_row   (walk_start_row),
    .walk_data_sel    (walk_data_sel),
    .walk_data_row    (walk_data_row),
    .merge_valid      (merge_valid),
    .merge_first      (merge_first),
    .merge_last       (merge_last),
    .merge_forward    (merge_forward),
    .merge_bank       (merge_bank),
    .merge_take       (merge_take),
    .credit_return    (credit_return),
    .holdback_request (walk_holdback)
  );

  merge_unit u_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .merge_valid   (merge_valid),
    .merge_first   (merge_first),
    .merge_last    (merge_last),
    .merge_forward (merge_forward),
    .merge_bank    (merge_bank),
    .merge_take    (merge_take),
    .data_rdata    (data_rdata),
    .pending_line  (pending_line),
    .result_valid  (result_valid),
    .result_line   (result_line),
    .result_cover  (result_cover)
  );

  index_ctrl u_index (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .init_done         (init_done),
    .lookup_read       (index_lookup_read),
    .lookup_bucket     (index_lookup_bucket),
    .lookup_block      (index_lookup_block),
    .lookup_newest     (index_lookup_newest),
    .lookup_count      (index_lookup_count),
    .append_read       (index_append_read),
    .append_bucket     (index_append_bucket),
    .append_room       (index_append_room),
    .append_word_ready (index_word_ready),
    .append_prev       (index_prev),
    .append_block      (index_append_block),
    .append_alloc      (alloc),
    .append_slot       (alloc_slot),
    .retire_valid      (retire_valid),
    .retire_bucket     (retire_bucket)
  );

  // log banks
  log_bank u_bank0 (
    .clk              (clk),
    .walk_continue    (walk_continue),
    .walk_prev_sel    (walk_prev_sel[0]),
    .walk_prev_row    (walk_prev_row),
    .walk_start_sel   (walk_start_sel[0]),
    .walk_start_row   (walk_start_row),
    .walk_data_sel    (walk_data_sel[0]),
    .walk_data_row    (walk_data_row),
    .write_meta_req   (write_meta_req[0]),
    .write_data_req   (write_data_req[0]),
    .write_row        (write_row),
    .write_meta       (pending_meta),
    .write_line       (pending_line),
    .write_meta_grant (write_meta_grant[0]),
    .write_data_grant (write_data_grant[0]),
    .read_meta_req    (read_meta_req[0]),
    .read_data_req    (read_data_req[0]),
    .read_row         (read_row),
    .read_meta_grant  (read_meta_grant[0]),
    .read_data_grant  (read_data_grant[0]),
    .meta_rdata       (meta_rdata[0]),
    .data_rdata       (data_rdata[0])
  );

  log_bank u_bank1 (
    .clk              (clk),
    .walk_continue    (walk_continue),
    .walk_prev_sel    (walk_prev_sel[1]),
    .walk_prev_row    (walk_prev_row),
    .walk_start_sel   (walk_start_sel[1]),
    .walk_start_row   (walk_start_row),
    .walk_data_sel    (walk_data_sel[1]),
    .walk_data_row    (walk_data_row),
    .write_meta_req   (write_meta_req[1]),
    .write_data_req   (write_data_req[1]),
    .write_row        (write_row),
    .write_meta       (pending_meta),
    .write_line       (pending_line),
    .write_meta_grant (write_meta_grant[1]),
    .write_data_grant (write_data_grant[1]),
    .read_meta_req    (read_meta_req[1]),
    .read_data_req    (read_data_req[1]),
    .read_row         (read_row),
    .read_meta_grant  (read_meta_grant[1]),
    .read_data_grant  (read_data_grant[1]),
    .meta_rdata       (meta_rdata[1]),
    .data_rdata       (data_rdata[1])
  );

  log_bank u_bank2 (
    .clk              (clk),
    .walk_continue    (walk_continue),
    .walk_prev_sel    (walk_prev_sel[2]),
    .walk_prev_row    (walk_prev_row),
    .walk_start_sel   (walk_start_sel[2]),
    .walk_start_row   (walk_start_row),
    .walk_data_sel    (walk_data_sel[2]),
    .walk_data_row    (walk_data_row),
    .write_meta_req   (write_meta_req[2]),
    .write_data_req   (write_data_req[2]),
    .write_row        (write_row),
    .write_meta       (pending_meta),
    .write_line       (pending_line),
    .write_meta_grant (write_meta_grant[2]),
    .write_data_grant (write_data_grant[2]),
    .read_meta_req    (read_meta_req[2]),
    .read_data_req    (read_data_req[2]),
    .read_row         (read_row),
    .read_meta_grant  (read_meta_grant[2]),
    .read_data_grant  (read_data_grant[2]),
    .meta_rdata       (meta_rdata[2]),
    .data_rdata       (data_rdata[2])
  );

  log_bank u_bank3 (
    .clk              (clk),
    .walk_continue    (walk_continue),
    .walk_prev_sel    (walk_prev_sel[3]),
    .walk_prev_row    (walk_prev_row),
    .walk_start_sel   (walk_start_sel[3]),
    .walk_start_row   (walk_start_row),
    .walk_data_sel    (walk_data_sel[3]),
    .walk_data_row    (walk_data_row),
    .write_meta_req   (write_meta_req[3]),
    .write_data_req   (write_data_req[3]),
    .write_row        (write_row),
    .write_meta       (pending_meta),
    .write_line       (pending_line),
    .write_meta_grant (write_meta_grant[3]),
    .write_data_grant (write_data_grant[3]),
    .read_meta_req    (read_meta_req[3]),
    .read_data_req    (read_data_req[3]),
    .read_row         (read_row),
    .read_meta_grant  (read_meta_grant[3]),
    .read_data_grant  (read_data_grant[3]),
    .meta_rdata       (meta_rdata[3]),
    .data_rdata       (data_rdata[3])
  );

  // append
  append_seq u_append (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .init_done        (init_done),
    .host_valid       (write_valid[0]),
    .host_addr        (write_addr),
    .host_bucket      (write_bucket),
    .host_data        (write_data),
    .host_mask        (write_mask),
    .host_poison      (write_poison),
    .host_pop         (host_pop),
    .replay_mode      (replay_mode),
    .replay_valid     (record_valid),
    .replay_addr      (record_addr),
    .replay_bucket    (record_bucket),
    .replay_data      (record_data),
    .replay_mask      (record_mask),
    .replay_poison    (record_poison),
    .replay_seq       (record_seq),
    .replay_pop       (record_pop),
    .replay_written   (replay_written),
    .replay_check     (record_check),
    .seq_load         (seq_load),
    .seq_load_value   (seq_load_value),
    .next_seq         (next_seq),
    .index_read       (index_append_read),
    .index_bucket     (index_append_bucket),
    .index_room       (index_append_room),
    .index_word_ready (index_word_ready),
    .index_prev       (index_prev),
    .index_block      (index_append_block),
    .alloc            (alloc),
    .alloc_host       (alloc_host),
    .alloc_slot       (alloc_slot),
    .retire           (retire_valid),
    .head             (log_head),
    .tail             (log_tail),
    .tail_next        (log_tail_next),
    .write_meta_req   (write_meta_req),
    .write_data_req   (write_data_req),
    .write_row        (write_row),
    .write_meta       (pending_meta),
    .write_line       (pending_line),
    .write_meta_grant (write_meta_grant),
    .write_data_grant (write_data_grant),
    .pending_valid    (pending_valid),
    .pending_slot     (pending_slot),
    .holdback_request (append_holdback),
    .slot_wait        (slot_wait),
    .mirror_room      (mirror_room),
    .ack_full         (ack_full),
    .mirror_push      (mirror_push),
    .mirror_addr      (mirror_addr),
    .mirror_data      (mirror_data),
    .mirror_mask      (mirror_mask),
    .mirror_poison    (mirror_poison),
    .crc_valid        (record_crc_valid),
    .crc_host         (record_crc_host),
    .crc              (record_crc)
  );

  // east side
  mirror_buffer #(
    .MIRROR_DEPTH (MIRROR_DEPTH)
  ) u_mirror (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_enable          (scan_en),
    .ring_base            (ring_base),
    .seq_load             (seq_load),
    .seq_load_value       (seq_load_value),
    .room                 (mirror_room),
    .push                 (mirror_push),
    .push_addr            (mirror_addr),
    .push_data            (mirror_data),
    .push_mask            (mirror_mask),
    .push_poison          (mirror_poison),
    .crc_valid            (record_crc_valid & record_crc_host),
    .crc                  (record_crc),
    .data_valid           (data_beat_valid),
    .data_addr            (data_beat_addr),
    .data_line            (data_beat_line),
    .data_grant           (data_beat_grant),
    .data_accepted        (data_beat_accepted),
    .header_valid         (header_beat_valid),
    .header_pair          (header_beat_pair),
    .header_promoted      (header_beat_promoted),
    .header_addr          (header_beat_addr),
    .header_line          (header_beat_line),
    .header_be            (header_beat_be),
    .header_grant         (header_beat_grant),
    .header_accepted      (header_beat_accepted),
    .header_accepted_pair (header_beat_accepted_pair),
    .ack                  (mirror_ack),
    .idle                 (mirror_idle)
  );

  dram_write_arb u_dram_arb (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_enable          (scan_en),
    .data_valid           (data_beat_valid),
    .data_addr            (data_beat_addr),
    .data_line            (data_beat_line),
    .data_grant           (data_beat_grant),
    .data_accepted        (data_beat_accepted),
    .header_valid         (header_beat_valid),
    .header_pair          (header_beat_pair),
    .header_promoted      (header_beat_promoted),
    .header_addr          (header_beat_addr),
    .header_line          (header_beat_line),
    .header_be            (header_beat_be),
    .header_grant         (header_beat_grant),
    .header_accepted      (header_beat_accepted),
    .header_accepted_pair (header_beat_accepted_pair),
    .clear_valid          (clear_valid),
    .clear_addr           (clear_addr),
    .clear_line           (clear_line),
    .clear_be             (clear_be),
    .clear_grant          (clear_grant),
    .clear_accepted       (clear_accepted),
    .checkpoint_valid     (checkpoint_valid),
    .checkpoint_addr      (checkpoint_addr),
    .checkpoint_line      (checkpoint_line),
    .checkpoint_grant     (checkpoint_grant),
    .checkpoint_accepted  (checkpoint_accepted),
    .drain_valid          (home_valid),
    .drain_addr           (home_addr),
    .drain_line           (home_line),
    .drain_be             (home_be),
    .drain_grant          (home_grant),
    .drain_accepted       (home_accepted),
    .drain_dropped        (home_dropped),
    .drain_halt           (drain_stopped),
    .startup_halt         (startup_halt),
    .checkpoint_dropped   (checkpoint_dropped),
    .busy                 (port_busy),
    .dw_valid             (dw_valid),
    .dw_ready             (dw_ready),
    .dw_addr              (dw_addr),
    .dw_data              (dw_data),
    .dw_be                (dw_be)
  );

  drain_engine u_drain (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .enable             (drain_enable),
    .mirrored           (mirror_ack | replay_written),
    .tail               (log_tail),
    .pending_valid      (pending_valid),
    .pending_slot       (pending_slot),
    .read_meta_req      (read_meta_req),
    .read_data_req      (read_data_req),
    .read_row           (read_row),
    .read_meta_grant    (read_meta_grant),
    .read_data_grant    (read_data_grant),
    .meta_rdata         (meta_rdata),
    .data_rdata         (data_rdata),
    .holdback_request   (drain_holdback),
    .beat_valid         (home_valid),
    .beat_addr          (home_addr),
    .beat_line          (home_line),
    .beat_be            (home_be),
    .beat_grant         (home_grant),
    .beat_accepted      (home_accepted),
    .beat_dropped       (home_dropped),
    .checkpoint_grant   (checkpoint_grant),
    .checkpoint_owed    (checkpoint_owed),
    .wait_bucket        (write_bucket),
    .home_frees         (home_frees),
    .oldest_load        (oldest_load),
    .oldest_load_value  (oldest_load_value),
    .retire_valid       (retire_valid),
    .retire_bucket      (retire_bucket),
    .head               (log_head),
    .oldest_seq         (oldest_seq),
    .checkpoint_request (periodic_checkpoint)
  );

  replay_engine u_replay (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en),
    .init_done         (init_done),
    .ring_base         (ring_base),
    .failed            (failed),
    .start_empty       (start_empty),
    .start_replay      (start_replay),
    .first_seq         (first_seq),
    .state             (startup_state),
    .links_open        (links_open),
    .seq_load          (seq_load),
    .seq_load_value    (seq_load_value),
    .oldest_load       (oldest_load),
    .oldest_load_value (oldest_load_value),
    .newer_load        (newer_load),
    .newer_value       (newer_value),
    .replay_count      (replay_count),
    .replay_stop       (replay_stop),
    .replay_mode       (replay_mode),
    .record_valid      (record_valid),
    .record_addr       (record_addr),
    .record_bucket     (record_bucket),
    .record_data       (record_data),
    .record_mask       (record_mask),
    .record_poison     (record_poison),
    .record_seq        (record_seq),
    .record_pop        (record_pop),
    .record_check      (record_check),
    .check_valid       (record_crc_valid & ~record_crc_host),
    .check_crc         (record_crc),
    .clear_valid       (clear_valid),
    .clear_addr        (clear_addr),
    .clear_line        (clear_line),
    .clear_be          (clear_be),
    .clear_grant       (clear_grant),
    .clear_accepted    (clear_accepted),
    .read_busy         (read_busy),
    .dr_valid          (dr_valid),
    .dr_ready          (dr_ready),
    .dr_addr           (dr_addr),
    .dr_rvalid         (dr_rvalid),
    .dr_rready         (dr_rready),
    .dr_rdata          (dr_rdata)
  );

  pfail_ctrl u_pfail (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .ring_base           (ring_base),
    .pwr_fail            (pwr_fail_seen),
    .startup_state       (startup_state),
    .writes_waiting      (write_valid[0]),
    .slot_waiting        (slot_wait),
    .mirror_idle         (mirror_idle),
    .port_busy           (port_busy),
    .read_busy           (read_busy),
    .oldest_seq          (oldest_seq),
    .next_seq            (next_seq),
    .periodic_request    (periodic_checkpoint),
    .newer_load          (newer_load),
    .newer_value         (newer_value),
    .failed              (failed),
    .done                (fail_done),
    .checkpoint_taken    (checkpoint_taken),
    .drain_enable        (drain_enable),
    .drain_stopped       (drain_stopped),
    .home_frees          (home_frees),
    .startup_halt        (startup_halt),
    .checkpoint_owed     (checkpoint_owed),
    .checkpoint_valid    (checkpoint_valid),
    .checkpoint_addr     (checkpoint_addr),
    .checkpoint_line     (checkpoint_line),
    .checkpoint_grant    (checkpoint_grant),
    .checkpoint_accepted (checkpoint_accepted),
    .checkpoint_dropped  (checkpoint_dropped)
  );

  // register port
  reg_if u_reg_if (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_core_rst_n),
    .test_enable   (scan_en),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .start         (reg_start),
    .ready         (reg_ready),
    .done          (reg_done),
    .done_rdata    (reg_done_rdata),
    .request_we    (request_we),
    .request_addr  (request_addr),
    .request_wdata (request_wdata)
  );

  reg_cdc u_reg_cdc (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_core_rst_n),
    .start         (reg_start),
    .ready         (reg_ready),
    .done          (reg_done),
    .done_rdata    (reg_done_rdata),
    .request_we    (request_we),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .enable        (startup_state != 3'd0),
    .access        (access),
    .access_we     (access_we),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata)
  );

  csr u_csr (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .access           (access),
    .access_we        (access_we),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata),
    .startup_state    (startup_state),
    .failed           (failed),
    .fail_done        (fail_done),
    .checkpoint_taken (checkpoint_taken),
    .next_seq         (next_seq),
    .oldest_seq       (oldest_seq),
    .live_count       (log_tail - log_head),
    .replay_count     (replay_count),
    .replay_stop      (replay_stop),
    .ring_base        (ring_base),
    .first_seq        (first_seq),
    .start_empty      (start_empty),
    .start_replay     (start_replay)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
