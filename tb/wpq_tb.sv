`timescale 1ns/1ps

module wpq_tb;

  // register map
  localparam bit [7:0] REG_ID           = 8'h00;
  localparam bit [7:0] REG_CONTROL      = 8'h04;
  localparam bit [7:0] REG_STATUS       = 8'h08;
  localparam bit [7:0] REG_RING_BASE    = 8'h0C;
  localparam bit [7:0] REG_FIRST_SEQ    = 8'h10;
  localparam bit [7:0] REG_NEXT_SEQ     = 8'h14;
  localparam bit [7:0] REG_OLDEST_SEQ   = 8'h18;
  localparam bit [7:0] REG_LIVE_COUNT   = 8'h1C;
  localparam bit [7:0] REG_REPLAY_COUNT = 8'h20;
  localparam bit [7:0] REG_REPLAY_STOP  = 8'h24;
  localparam bit [31:0] ID_VALUE        = 32'h5750_5101;

  localparam int STATE_INIT          = 0;
  localparam int STATE_IDLE          = 1;
  localparam int STATE_REPLAY        = 2;
  localparam int STATE_CLEAR         = 3;
  localparam int STATE_RUN           = 4;
  localparam int STATE_PFAIL         = 5;
  localparam int STATE_PFAIL_DONE    = 6;
  localparam int STATE_NO_CHECKPOINT = 7;

  // the design's default MIRROR_DEPTH, which no run overrides
  localparam int MIRROR_DEPTH = 2;
  localparam int STALL_CYCLES = 3 * MIRROR_DEPTH;
  localparam int STALL_SPACING_DEFAULT = 21 * MIRROR_DEPTH;
  int stall_spacing = STALL_SPACING_DEFAULT;

  localparam int RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;
  localparam int INIT_CYCLES = 256;
  localparam int REG_ACCESS_LIMIT = 12;

  // 16 cycles of waiting, one held-back walk start, the 13-cycle walk that
  // takes the freed slot's place, and two cycles to queue the acknowledgement
  localparam int ACK_WAIT_LIMIT = 16 + 1 + 13 + 2;

  localparam real INTERVAL_TARGET = 3.0;
  localparam int  FIRST_PROBE_TARGET = 6;
  localparam int  LOOKUP_LATENCY_TARGET = 13;

  // ports
  logic         clk;
  logic         rst_n;
  logic         hw_valid;
  logic         hw_ready;
  logic [33:0]  hw_addr;
  logic [511:0] hw_data;
  logic [63:0]  hw_mask;
  logic         hw_poison;
  logic         lk_valid;
  logic         lk_ready;
  logic [33:0]  lk_addr;
  logic         rsp_valid;
  logic         rsp_ready;
  logic         rsp_kind;
  logic [511:0] rsp_data;
  logic [63:0]  rsp_cover;
  logic         rsp_poison;
  logic         dw_valid;
  logic         dw_ready;
  logic [33:0]  dw_addr;
  logic [511:0] dw_data;
  logic [63:0]  dw_be;
  logic         dr_valid;
  logic         dr_ready;
  logic [33:0]  dr_addr;
  logic         dr_rvalid;
  logic         dr_rready;
  logic [511:0] dr_rdata;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         pwr_fail;
  logic         scan_en;
  logic         test_mode;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  wpq dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hw_valid   (hw_valid),
    .hw_ready   (hw_ready),
    .hw_addr    (hw_addr),
    .hw_data    (hw_data),
    .hw_mask    (hw_mask),
    .hw_poison  (hw_poison),
    .lk_valid   (lk_valid),
    .lk_ready   (lk_ready),
    .lk_addr    (lk_addr),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_kind   (rsp_kind),
    .rsp_data   (rsp_data),
    .rsp_cover  (rsp_cover),
    .rsp_poison (rsp_poison),
    .dw_valid   (dw_valid),
    .dw_ready   (dw_ready),
    .dw_addr    (dw_addr),
    .dw_data    (dw_data),
    .dw_be      (dw_be),
    .dr_valid   (dr_valid),
    .dr_ready   (dr_ready),
    .dr_addr    (dr_addr),
    .dr_rvalid  (dr_rvalid),
    .dr_rready  (dr_rready),
    .dr_rdata   (dr_rdata),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .pwr_fail   (pwr_fail),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  wpq_ref u_ref ();

  // run options
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 1.111;
  int     period_ps = 1111;
  longint cycle_limit = 400000;
  bit     trace = 0;

  // random numbers, the same in every simulator
  bit [63:0] prng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [31:0] random32();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 7;
    prng_state ^= prng_state << 17;
    return prng_state[63:32] ^ prng_state[31:0];
  endfunction

  function automatic int unsigned random_below(int unsigned n);
    return n == 0 ? 0 : random32() % n;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit [511:0] random_line();
    bit [511:0] d;
    for (int i = 0; i < 16; i++) d[32*i +: 32] = random32();
    return d;
  endfunction

  function automatic bit [63:0] random_mask();
    bit [63:0] m;
    int first;
    int last;
    case (random_below(20))
      0, 1, 2, 3, 4, 5: m = '1;
      6, 7, 8, 9, 10: m = {random32(), random32()};
      11, 12, 13: begin
        first = random_range(0, 63);
        last = random_range(first, 63);
        m = '0;
        for (int i = first; i <= last; i++) m[i] = 1;
      end
      14, 15: m = 64'hFFFF << (16 * random_range(0, 3));
      16, 17: m = {random32() & random32(), random32() & random32()};
      18: m = 64'd1 << random_range(0, 63);
      default: m = chance(30) ? '0 : {random32() | random32(), random32() | random32()};
    endcase
    return m;
  endfunction

  function automatic bit [63:0] partial_mask();
    bit [63:0] m;
    do m = {random32(), random32()} & {random32(), random32()}; while (m == '0 || m == '1);
    return m;
  endfunction

  // clocks
  longint cycle = 0;
  longint reg_cycle = 0;

  initial begin
    clk = 0;
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0);
      clk = 1;
      #(real'(period_ps / 2) / 1000.0);
      clk = 0;
    end
  end

  bit seeded = 0;
  int reg_phase_ps = 0;

  initial begin
    reg_clk = 0;
    wait (seeded);
    #(real'(reg_phase_ps) / 1000.0 + 0.001);
    forever begin
      reg_clk = 1;
      #10.0;
      reg_clk = 0;
      #10.0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  // ring placement
  bit [20:0] ring_base = 21'h0_1234;

  function automatic bit [33:0] ring_line();
    return {ring_base, 13'b0};
  endfunction

  function automatic bit [33:0] host_line();
    bit [33:0] a;
    a = {random32(), random32()};
    if (a[33:13] == ring_base) a[33] = ~a[33];
    return a;
  endfunction

  function automatic bit [33:0] line_in_bucket(int b);
    bit [33:0] a;
    a = host_line();
    a[8:0] = 9'(b) ^ a[17:9] ^ a[26:18] ^ {2'b0, a[33:27]};
    return a;
  endfunction

  function automatic bit [33:0] line_in_empty_bucket();
    bit [33:0] a;
    for (int n = 0; n < 64; n++) begin
      a = host_line();
      if (u_ref.bucket_live(u_ref.bucket_of(a)) == 0) return a;
    end
    return a;
  endfunction

  // traffic items
  typedef struct {
    bit [33:0]  addr;
    bit [511:0] data;
    bit [63:0]  mask;
    bit         poison;
  } write_t;

  typedef enum int {
    PATTERN_SPREAD,
    PATTERN_AVOID,
    PATTERN_HOT_LINE,
    PATTERN_STRIDE,
    PATTERN_HOT_BANK,
    PATTERN_FIXED,
    PATTERN_EMPTY
  } pattern_t;

  write_t    hw_queue [$];
  bit [33:0] lk_queue [$];
  bit        hw_auto = 0;
  bit        lk_auto = 0;
  int        hw_offer_pct = 100;
  int        lk_offer_pct = 100;
  bit        paced = 0;
  int        hw_credit = 0;
  int        lk_credit = 0;
  pattern_t  hw_pattern = PATTERN_SPREAD;
  pattern_t  lk_pattern = PATTERN_SPREAD;
  bit [33:0] pool [$];
  bit [33:0] recent [$];
  bit [33:0] hot_addr = '0;
  bit [33:0] stride_addr = '0;
  int        stride_written = 0;
  int        hot_bank_count = 0;
  bit        avoid_bucket [int];
  int        full_mask_pct = 90;

  function automatic void make_pool(int n);
    pool.delete();
    for (int i = 0; i < n; i++) pool.push_back(host_line());
  endfunction

  function automatic bit [33:0] spread_line();
    if (pool.size() != 0 && chance(70)) return pool[random_below(pool.size())];
    return host_line();
  endfunction

  function automatic write_t make_write(bit [33:0] a, bit [63:0] m);
    write_t w;
    w.addr = a;
    w.data = random_line();
    w.mask = m;
    w.poison = chance(10);
    return w;
  endfunction

  function automatic write_t generate_write();
    bit [33:0] a;
    case (hw_pattern)
      PATTERN_HOT_LINE: return make_write(hot_addr, chance(full_mask_pct) ? '1 : partial_mask());
      PATTERN_STRIDE: begin
        a = stride_addr + 34'(2 * stride_written);
        stride_written++;
        return make_write(a, chance(full_mask_pct) ? '1 : partial_mask());
      end
      PATTERN_HOT_BANK: begin
        hot_bank_count++;
        // thirds of the line, so that each walk takes the three newest entries, all in one bank
        if (hot_bank_count % 4 == 0) begin
          case ((hot_bank_count / 4) % 3)
            0: return make_write(hot_addr, 64'h0000_0000_003F_FFFF);
            1: return make_write(hot_addr, 64'h0000_07FF_FFC0_0000);
            default: return make_write(hot_addr, 64'hFFFF_F800_0000_0000);
          endcase
        end
        a = spread_line();
        while (a == hot_addr) a = host_line();
        return make_write(a, random_mask());
      end
      PATTERN_AVOID: begin
        a = host_line();
        while (avoid_bucket.exists(u_ref.bucket_of(a))) a = host_line();
        return make_write(a, random_mask());
      end
      default: return make_write(spread_line(), random_mask());
    endcase
  endfunction

  function automatic bit [33:0] generate_lookup();
    case (lk_pattern)
      PATTERN_HOT_LINE, PATTERN_HOT_BANK, PATTERN_FIXED: return hot_addr;
      PATTERN_STRIDE: return stride_addr + 34'(2 * (stride_written > 4 ? stride_written - random_range(1, 4) : 0));
      PATTERN_EMPTY: return line_in_empty_bucket();
      default: begin
        if (recent.size() != 0 && chance(50)) return recent[random_below(recent.size())];
        return spread_line();
      end
    endcase
  endfunction

  // link and dram policies
  int        rsp_ready_pct = 100;

  typedef enum int {DW_ON, DW_RANDOM, DW_STALLS, DW_OFF, DW_HOLD_HOME, DW_SLOW_HOME, DW_DIRECTED} dw_mode_t;
  dw_mode_t  dw_mode = DW_ON;
  int        dw_pct = 100;
  longint    dw_stall_origin = 0;
  int        dw_stall_count = 0;
  bit [33:0] dw_hold_addr = '0;
  int        dw_hold_cycles = 0;
  int        dw_hold_left = 0;
  bit        dw_hold_active = 0;
  bit        dw_hold_done = 0;

  int        dr_ready_pct = 100;
  int        dr_latency_min = 2;
  int        dr_latency_max = 30;

  typedef struct {
    bit [511:0] data;
    int         wait_left;
  } read_t;
  read_t     reads [$];

  // pairs of a write and a lookup with a fixed distance
  bit        pair_active = 0;
  write_t    pair_write;
  bit [33:0] pair_lookup = '0;
  int        pair_distance = 0;
  int        pair_stage = 0;
  longint    pair_edge = 0;
  int        pair_gap = 0;

  // driver state
  bit        hw_taken = 0;
  bit        lk_taken = 0;
  bit        dr_rtaken = 0;

  // previous offers of the block
  bit         rsp_prev_valid = 0;
  bit         rsp_prev_taken = 0;
  bit [577:0] rsp_prev_payload = '0;
  int         rsp_prev_reset = 0;
  bit         dw_prev_valid = 0;
  bit         dw_prev_taken = 0;
  bit [609:0] dw_prev_payload = '0;
  longint     dw_offer_edge = 0;
  int         dw_prev_reset = 0;
  bit         dr_prev_valid = 0;
  bit         dr_prev_taken = 0;
  bit [33:0]  dr_prev_addr = '0;
  int         dr_prev_reset = 0;

  // reset bookkeeping
  int        rst_fall_count = 0;
  longint    rst_fall_cycle = 0;
  longint    rst_rise_cycle = 0;
  realtime   rst_rise_time = 0;
  realtime   rst_fall_time = 0;
  int        reg_rst_fall_count = 0;
  longint    reg_rst_fall_cycle = 0;
  realtime   reg_rst_rise_time = 0;
  bit        core_armed = 0;
  bit        reg_armed = 0;
  bit        awaiting_open = 0;
  longint    open_edge = -1;
  bit        in_replay = 0;

  // measurements
  bit        measure = 0;
  longint    write_count = 0;
  longint    lookup_count = 0;
  longint    first_write_edge = 0;
  longint    last_write_edge = 0;
  longint    first_lookup_edge = 0;
  longint    last_lookup_edge = 0;
  longint    probe_sum = 0;
  longint    probe_count = 0;
  longint    max_write_gap = 0;
  bit        measure_home = 0;
  longint    last_home_edge = 0;
  longint    home_gap_max = 0;
  int        max_ack_wait = 0;
  bit        check_ack_wait = 0;
  longint    writes_accepted = 0;
  longint    lookups_accepted = 0;
  longint    last_write_accept = 0;
  longint    responses_done = 0;
  longint    dram_writes = 0;
  longint    dw_idle_with_work = 0;
  longint    dw_ready_cycles = 0;

  typedef struct {
    longint accepted;
    int     probes;
    bit     timed;
  } pending_t;
  pending_t  latency_queue [$];
  bit        time_lookups = 0;
  int        last_latency = -1;
  int        last_probes = 0;
  int        first_probe_max = 0;
  int        latency_max = 0;
  int        timed_lookups = 0;

  // register windows for values that move under traffic
  bit          window_on = 0;
  int unsigned window_live_min = 0;
  int unsigned window_live_max = 0;

  event step_done;
  event reg_step_done;

  function automatic void fail(string text);
    u_ref.fail($sformatf("[%s cycle %0d] %s", test_name, cycle, text));
  endfunction

  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  // core clock step, taken at the falling edge before edge cycle + 1
  always @(negedge clk) begin
    core_step();
    -> step_done;
  end

  task automatic core_step();
    longint e;
    bit reset_window;
    e = cycle + 1;
    reset_window = !rst_n || cycle < rst_fall_cycle + RESET_CYCLES + 2;

    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      $finish;
    end

    // outputs mean nothing until the first reset has acted
    if (!core_armed) begin
      hw_valid = 0;
      lk_valid = 0;
      rsp_ready = 0;
      dw_ready = 0;
      dr_ready = 0;
      dr_rvalid = 0;
      return;
    end

    if (core_armed) check_control_outputs(reset_window);
    if (!rst_n && cycle >= rst_fall_cycle + 6) check_reset_outputs();

    state_step(e);
    response_step(e);
    pair_step(e);
    write_step(e);
    lookup_step(e);
    dram_write_step(e);
    dram_read_step(e);

    if (window_on) begin
      if (u_ref.live() < window_live_min) window_live_min = u_ref.live();
      if (u_ref.live() > window_live_max) window_live_max = u_ref.live();
    end
  endtask

  task automatic check_control_outputs(bit reset_window);
    if (!known(hw_ready) || !known(lk_ready) || !known(rsp_valid) || !known(dw_valid) || !known(dr_valid) || !known(dr_rready))
      fail($sformatf("control output unknown: hw_ready %b lk_ready %b rsp_valid %b dw_valid %b dr_valid %b dr_rready %b",
                     hw_ready, lk_ready, rsp_valid, dw_valid, dr_valid, dr_rready));
    if (rsp_valid === 1'b1 && ($isunknown(rsp_kind) || $isunknown(rsp_data) || $isunknown(rsp_cover) || $isunknown(rsp_poison)))
      fail("response payload unknown while rsp_valid");
    if (dw_valid === 1'b1 && ($isunknown(dw_addr) || $isunknown(dw_data) || $isunknown(dw_be)))
      fail("DRAM write payload unknown while dw_valid");
    if (dr_valid === 1'b1 && $isunknown(dr_addr)) fail("DRAM read address unknown while dr_valid");
  endtask

  task automatic check_reset_outputs();
    if (hw_ready !== 1'b0 || lk_ready !== 1'b0 || rsp_valid !== 1'b0 || dw_valid !== 1'b0 || dr_valid !== 1'b0 || dr_rready !== 1'b0)
      fail($sformatf("outputs not at reset values %0d cycles after rst_n fell: hw_ready %b lk_ready %b rsp_valid %b dw_valid %b dr_valid %b dr_rready %b",
                     cycle - rst_fall_cycle, hw_ready, lk_ready, rsp_valid, dw_valid, dr_valid, dr_rready));
  endtask

  // response link
  task automatic response_step(longint e);
    bit first_shown;
    bit [577:0] payload;
    rsp_ready = chance(rsp_ready_pct);
    payload = {rsp_kind, rsp_poison, rsp_cover, rsp_data};
    first_shown = 0;
    if (rsp_valid === 1'b1) begin
      if (rsp_prev_valid && !rsp_prev_taken && rsp_prev_reset == rst_fall_count) begin
        if (payload != rsp_prev_payload) fail("response payload changed before its transfer");
      end else begin
        first_shown = 1;
      end
    end else if (rsp_prev_valid && !rsp_prev_taken && rsp_prev_reset == rst_fall_count && rst_n) begin
      fail("rsp_valid dropped before its transfer");
    end

    if (rsp_valid === 1'b1) u_ref.response_shown(e, rsp_kind);

    if (first_shown && rsp_kind === 1'b1 && latency_queue.size() != 0) begin
      pending_t p;
      int latency;
      p = latency_queue.pop_front();
      latency = int'((e - 1) - p.accepted);
      last_latency = latency;
      last_probes = p.probes;
      if (p.timed) begin
        timed_lookups++;
        if (latency != 5 + p.probes)
          fail($sformatf("lookup accepted at edge %0d with %0d probes answered from edge %0d: latency %0d, expected %0d",
                         p.accepted, p.probes, e - 1, latency, 5 + p.probes));
        if (p.probes == 1 && latency > first_probe_max) first_probe_max = latency;
        if (latency > latency_max) latency_max = latency;
      end
    end

    rsp_prev_valid = rsp_valid === 1'b1;
    rsp_prev_taken = 0;
    rsp_prev_payload = payload;
    if (first_shown) rsp_prev_reset = rst_fall_count;
    if (rsp_valid === 1'b1 && rsp_ready) begin
      rsp_prev_taken = 1;
      if (rsp_kind === 1'b0 && u_ref.unacked() != 0 && u_ref.mirror_done_edge.exists(u_ref.ack_seq)) begin
        int wait_cycles;
        wait_cycles = int'(e - u_ref.mirror_done_edge[u_ref.ack_seq]);
        if (wait_cycles > max_ack_wait) max_ack_wait = wait_cycles;
        if (check_ack_wait && wait_cycles > ACK_WAIT_LIMIT)
          fail($sformatf("acknowledgement of %08h waited %0d cycles after its mirror, limit %0d", u_ref.ack_seq, wait_cycles, ACK_WAIT_LIMIT));
      end
      if (trace) $display("%0d rsp kind %0d cover %016h data %h", e, rsp_kind, rsp_cover, rsp_data[127:0]);
      u_ref.on_response(e, rsp_kind, rsp_data, rsp_cover, rsp_poison);
      responses_done++;
    end
  endtask

  // a write and a lookup at a set distance in edges (negative: lookup first)
  task automatic pair_step(longint e);
    bit hw_free;
    bit lk_free;
    if (!pair_active) return;
    hw_free = !(hw_valid && !hw_taken) && hw_queue.size() == 0;
    lk_free = !(lk_valid && !lk_taken) && lk_queue.size() == 0;
    case (pair_stage)
      0: begin
        if (pair_distance == 0) begin
          if (hw_free && lk_free && hw_ready === 1'b1 && lk_ready === 1'b1) begin
            hw_queue.push_back(pair_write);
            lk_queue.push_back(pair_lookup);
            pair_edge = e;
            pair_stage = 2;
          end
        end else if (pair_distance > 0) begin
          if (hw_free && hw_ready === 1'b1) begin
            hw_queue.push_back(pair_write);
            pair_edge = e;
            pair_stage = 1;
          end
        end else begin
          if (lk_free && lk_ready === 1'b1) begin
            lk_queue.push_back(pair_lookup);
            pair_edge = e;
            pair_stage = 1;
          end
        end
      end
      1: begin
        if (pair_distance > 0 && e >= pair_edge + pair_distance && lk_free) begin
          lk_queue.push_back(pair_lookup);
          pair_stage = 2;
        end else if (pair_distance < 0 && e >= pair_edge - pair_distance && hw_free) begin
          hw_queue.push_back(pair_write);
          pair_stage = 2;
        end
      end
      default: pair_active = 0;
    endcase
  endtask

  // host write link
  task automatic write_step(longint e);
    if (!(hw_valid && !hw_taken)) begin
      hw_valid = 0;
      if (hw_queue.size() == 0 && hw_auto && chance(hw_offer_pct) && (!paced || hw_credit >= 3)) hw_queue.push_back(generate_write());
      if (hw_queue.size() != 0) begin
        write_t w;
        w = hw_queue.pop_front();
        hw_valid = 1;
        hw_addr = w.addr;
        hw_data = w.data;
        hw_mask = w.mask;
        hw_poison = w.poison;
      end
    end
    hw_taken = 0;
    if (!paced) hw_credit = 3;
    else if (hw_credit < 6) hw_credit++;
    if (hw_valid && hw_ready === 1'b1) begin
      hw_taken = 1;
      if (paced) hw_credit -= 3;
      if (trace) $display("%0d hw %09h mask %016h seq %08h", e, hw_addr, hw_mask, u_ref.next_seq);
      u_ref.on_write(e, hw_addr, hw_data, hw_mask, hw_poison);
      writes_accepted++;
      if (measure) begin
        if (write_count == 0) first_write_edge = e;
        else if (e - last_write_edge > max_write_gap) max_write_gap = e - last_write_edge;
        last_write_edge = e;
        write_count++;
      end
      last_write_accept = e;
      recent.push_back(hw_addr);
      if (recent.size() > 16) void'(recent.pop_front());
    end
  endtask

  // lookup link
  task automatic lookup_step(longint e);
    if (!(lk_valid && !lk_taken)) begin
      lk_valid = 0;
      if (lk_queue.size() == 0 && lk_auto && chance(lk_offer_pct) && (!paced || lk_credit >= 3)) lk_queue.push_back(generate_lookup());
      if (lk_queue.size() != 0) begin
        lk_valid = 1;
        lk_addr = lk_queue.pop_front();
      end
    end
    lk_taken = 0;
    if (!paced) lk_credit = 3;
    else if (lk_credit < 6) lk_credit++;
    if (lk_valid && lk_ready === 1'b1) begin
      pending_t p;
      lk_taken = 1;
      if (paced) lk_credit -= 3;
      p.accepted = e;
      if (trace) $display("%0d lk %09h", e, lk_addr);
      p.probes = u_ref.on_lookup(e, lk_addr);
      p.timed = time_lookups;
      latency_queue.push_back(p);
      lookups_accepted++;
      if (measure) begin
        if (lookup_count == 0) first_lookup_edge = e;
        last_lookup_edge = e;
        lookup_count++;
        probe_sum += p.probes;
        probe_count++;
      end
    end
  endtask

  // dram write port
  function automatic bit dw_ready_policy(longint e);
    case (dw_mode)
      DW_ON: return 1;
      DW_OFF: return 0;
      DW_RANDOM: return chance(dw_pct);
      DW_SLOW_HOME: return dw_addr - ring_line() < 34'd6146 || chance(dw_pct);
      DW_DIRECTED: return directed_ready();
      DW_STALLS: return ((e - dw_stall_origin) % stall_spacing) >= STALL_CYCLES;
      DW_HOLD_HOME: begin
        if (dw_hold_active) begin
          if (dw_hold_left > 0) begin
            dw_hold_left--;
            return 0;
          end
          dw_hold_active = 0;
          dw_hold_done = 1;
          return 1;
        end
        if (!dw_hold_done && dw_valid === 1'b1 && dw_addr == dw_hold_addr) begin
          dw_hold_active = 1;
          dw_hold_left = dw_hold_cycles - 1;
          return 0;
        end
        return 1;
      end
      default: return 1;
    endcase
  endfunction

  task automatic dram_write_step(longint e);
    bit [609:0] payload;
    dw_ready = dw_ready_policy(e);
    payload = {dw_addr, dw_be, dw_data};
    if (dw_valid === 1'b1) begin
      if (dw_prev_valid && !dw_prev_taken && dw_prev_reset == rst_fall_count) begin
        if (payload != dw_prev_payload) fail($sformatf("DRAM write payload changed before its transfer (address %09h to %09h)", dw_prev_payload[609:576], dw_addr));
      end else begin
        dw_offer_edge = e;
        dw_prev_reset = rst_fall_count;
      end
    end else if (dw_prev_valid && !dw_prev_taken && dw_prev_reset == rst_fall_count && rst_n) begin
      fail("dw_valid dropped before its transfer");
    end
    if (dw_ready && dw_valid !== 1'b1 && u_ref.live() != 0 && u_ref.log.exists(u_ref.oldest_seq) && u_ref.log[u_ref.oldest_seq].data_done && u_ref.log[u_ref.oldest_seq].header_done) dw_idle_with_work++;
    if (dw_ready) dw_ready_cycles++;
    if (trace && dw_valid === 1'b1 && !(dw_prev_valid && !dw_prev_taken)) $display("%0d dw offer %09h be %016h ready %0d", e, dw_addr, dw_be, dw_ready);
    dw_prev_valid = dw_valid === 1'b1;
    dw_prev_taken = 0;
    dw_prev_payload = payload;
    if (dw_valid === 1'b1 && dw_ready) begin
      dw_prev_taken = 1;
      if (measure_home && dw_addr - ring_line() >= 34'd6146) begin
        if (e - last_home_edge > home_gap_max) home_gap_max = e - last_home_edge;
        last_home_edge = e;
      end
      dram_writes++;
      if (trace) $display("%0d dw %09h be %016h data %h", e, dw_addr, dw_be, dw_data[127:0]);
      u_ref.on_dram_write(e, dw_addr, dw_data, dw_be, dw_offer_edge);
    end
  endtask

  // dram read port; the model is never reset with the block
  task automatic dram_read_step(longint e);
    dr_ready = chance(dr_ready_pct);
    if (dr_valid === 1'b1) begin
      if (dr_prev_valid && !dr_prev_taken && dr_prev_reset == rst_fall_count && dr_addr != dr_prev_addr)
        fail("DRAM read address changed before its transfer");
      if (!(dr_prev_valid && !dr_prev_taken)) dr_prev_reset = rst_fall_count;
      if (!in_replay && !reset_pending()) fail($sformatf("DRAM read of %09h requested with no replay running", dr_addr));
      if (dr_addr - ring_line() >= 34'd6146) fail($sformatf("DRAM read of %09h outside the mirror region", dr_addr));
    end else if (dr_prev_valid && !dr_prev_taken && dr_prev_reset == rst_fall_count && rst_n) begin
      fail("dr_valid dropped before its transfer");
    end
    dr_prev_valid = dr_valid === 1'b1;
    dr_prev_taken = 0;
    dr_prev_addr = dr_addr;
    if (dr_valid === 1'b1 && dr_ready) begin
      read_t r;
      dr_prev_taken = 1;
      r.data = u_ref.mem_read(dr_addr);
      r.wait_left = random_range(dr_latency_min, dr_latency_max);
      reads.push_back(r);
    end

    if (!(dr_rvalid && !dr_rtaken)) begin
      dr_rvalid = 0;
      if (reads.size() != 0 && reads[0].wait_left <= 0) begin
        read_t r;
        r = reads.pop_front();
        dr_rvalid = 1;
        dr_rdata = r.data;
      end
    end
    dr_rtaken = 0;
    if (dr_rvalid && dr_rready === 1'b1) dr_rtaken = 1;
    if (dr_rready === 1'b1) foreach (reads[i]) reads[i].wait_left--;
  endtask

  function automatic bit reset_pending();
    return !rst_n || cycle < rst_fall_cycle + 6;
  endfunction

  // state rules seen at the ports
  task automatic state_step(longint e);
    if (reset_pending()) return;
    if (hw_ready === 1'b1 || lk_ready === 1'b1) begin
      if (awaiting_open) begin
        awaiting_open = 0;
        open_edge = e;
        in_replay = 0;
        u_ref.links_open(e);
      end else if (u_ref.phase != u_ref.PHASE_RUN) begin
        fail($sformatf("hw_ready %b lk_ready %b with the links closed", hw_ready, lk_ready));
      end
    end
    if (u_ref.pfail && e > u_ref.pfail_edge + u_ref.PFAIL_SETTLE && (hw_ready === 1'b1 || lk_ready === 1'b1))
      fail($sformatf("hw_ready %b lk_ready %b after power fail", hw_ready, lk_ready));
    if (u_ref.phase == u_ref.PHASE_OFF && !awaiting_open) begin
      if (rsp_valid === 1'b1 || dw_valid === 1'b1 || dr_valid === 1'b1)
        fail($sformatf("output active before a start command: rsp_valid %b dw_valid %b dr_valid %b", rsp_valid, dw_valid, dr_valid));
    end
    if (rst_n && cycle >= rst_rise_cycle + 6 && !in_replay && dr_rready !== 1'b1)
      fail("dr_rready low with no replay running");
  endtask

  // register port
  bit     reg_prev_ack = 0;

  always @(negedge reg_clk) begin
    if (reg_armed && !known(reg_ack)) fail("reg_ack unknown");
    if (reg_armed && reg_ack === 1'b1) begin
      if (reg_prev_ack) fail("reg_ack high for two cycles");
      // the port must be quiet by the end of a minimum-length reg_rst_n
      if (!reg_req && reg_rst_n && reg_cycle > reg_rst_fall_cycle + REG_RESET_CYCLES) fail("reg_ack with no request");
      if (!reg_rst_n && reg_cycle >= reg_rst_fall_cycle + REG_RESET_CYCLES) fail($sformatf("reg_ack %0d reg_clk edges after reg_rst_n fell", reg_cycle - reg_rst_fall_cycle));
    end
    reg_prev_ack = reg_ack === 1'b1;
    -> reg_step_done;
  end

  // stimulus and checks; a class keeps each task a separate coroutine in Verilator
  class bench;

    bit      reg_aborted = 0;
    realtime reg_done_time = 0;
    longint  reg_done_cycle = 0;
    bit      reg_keep = 0;

    // one access; returns when its completing edge is next
    task automatic reg_access(input bit we, input bit [7:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                              input int limit = REG_ACCESS_LIMIT);
      longint start;
      int rst_seen;
      bit core_starting;
      bit acknowledged;
      if (!reg_keep || !reg_req) @(reg_step_done);
      core_starting = !rst_n || cycle < rst_rise_cycle + INIT_CYCLES + 8;
      reg_req = 1;
      reg_we = we;
      reg_addr = addr;
      reg_wdata = wdata;
      start = reg_cycle + 1;
      rst_seen = reg_rst_fall_count;
      reg_aborted = 0;
      rdata = 0;
      acknowledged = 0;
      while (!acknowledged) begin
        @(reg_step_done);
        if (reg_rst_fall_count != rst_seen) begin
          reg_req = 0;
          reg_aborted = 1;
          return;
        end
        if (reg_ack === 1'b1) begin
          rdata = reg_rdata;
          reg_done_time = $realtime;
          reg_done_cycle = cycle;
          if (limit > 0 && !core_starting && rst_n && reg_cycle + 1 - start > limit)
            fail($sformatf("register access to %02h took %0d reg_clk cycles, limit %0d", addr, reg_cycle + 1 - start, limit));
          if (we && reg_rdata !== 32'h0) fail($sformatf("reg_rdata %08h on a write acknowledge", reg_rdata));
          acknowledged = 1;
        end
        if (reg_cycle - start > 4000) begin
          fail($sformatf("register access to %02h never acknowledged", addr));
          $finish;
        end
      end
      if (!reg_keep) begin
        @(reg_step_done);
        reg_req = 0;
      end
    endtask

    // exact when no write has been taken since the start, else within the window
    task automatic expect_sequence(bit [31:0] next, bit [31:0] oldest, string what);
      if (u_ref.next_seq == next && !(hw_valid && !hw_taken) && hw_queue.size() == 0) begin
        reg_expect(REG_NEXT_SEQ, next, what);
        if (u_ref.oldest_seq == oldest) reg_expect(REG_OLDEST_SEQ, oldest, what);
        else reg_read_window(REG_OLDEST_SEQ);
      end else begin
        reg_read_window(REG_NEXT_SEQ);
        reg_read_window(REG_OLDEST_SEQ);
      end
    endtask

    task automatic reg_write(bit [7:0] addr, bit [31:0] value, int limit = REG_ACCESS_LIMIT);
      bit [31:0] unused;
      reg_access(1, addr, value, unused, limit);
    endtask

    task automatic reg_read(input bit [7:0] addr, output bit [31:0] value, input int limit = REG_ACCESS_LIMIT);
      reg_access(0, addr, 0, value, limit);
    endtask

    task automatic reg_expect(bit [7:0] addr, bit [31:0] value, string what = "");
      bit [31:0] got;
      reg_read(addr, got);
      if (got !== value) fail($sformatf("register %02h reads %08h, expected %08h %s", addr, got, value, what));
    endtask

    task automatic read_state(output int state, output bit [31:0] status);
      reg_read(REG_STATUS, status);
      state = status[2:0];
    endtask

    task automatic wait_state(int state, int max_reads = 400);
      int s;
      bit [31:0] status;
      for (int n = 0; n < max_reads; n++) begin
        read_state(s, status);
        if (s == state) return;
      end
      fail($sformatf("state %0d not reached, STATUS %08h", state, status));
      $finish;
    endtask

    // reads of values that move under traffic
    task automatic reg_read_window(bit [7:0] addr);
      bit [31:0] value;
      bit [31:0] next_low;
      bit [31:0] oldest_low;
      window_live_min = u_ref.live();
      window_live_max = u_ref.live();
      next_low = u_ref.next_seq;
      oldest_low = u_ref.oldest_seq;
      window_on = 1;
      reg_read(addr, value);
      window_on = 0;
      case (addr)
        REG_NEXT_SEQ:
          if (!u_ref.seq_le(next_low - 3, value) || !u_ref.seq_le(value, u_ref.next_seq))
            fail($sformatf("NEXT_SEQ %08h outside %08h..%08h", value, next_low - 3, u_ref.next_seq));
        REG_OLDEST_SEQ:
          if (!u_ref.seq_le(oldest_low, value) || !u_ref.seq_le(value, u_ref.oldest_seq))
            fail($sformatf("OLDEST_SEQ %08h outside %08h..%08h", value, oldest_low, u_ref.oldest_seq));
        REG_LIVE_COUNT:
          if (value[31:11] != 0 || int'(value) + 3 < int'(window_live_min) || int'(value) > int'(window_live_max) + 2)
            fail($sformatf("LIVE_COUNT %0d outside %0d..%0d", value, window_live_min, window_live_max));
        default: ;
      endcase
    endtask

    bit poller_on = 0;

    task automatic register_poller();
      while (poller_on) begin
        case (random_below(3))
          0: reg_read_window(REG_NEXT_SEQ);
          1: reg_read_window(REG_OLDEST_SEQ);
          default: reg_read_window(REG_LIVE_COUNT);
        endcase
      end
    endtask

    // waits
    task automatic wait_cycles(int n);
      repeat (n) @(step_done);
    endtask

    task automatic wait_until_open(int limit);
      for (int n = 0; n < limit; n++) begin
        if (!awaiting_open) return;
        @(step_done);
      end
      fail($sformatf("links not open %0d cycles after the start command", limit));
      $finish;
    endtask

    task automatic wait_drivers_idle(int limit = 20000);
      for (int n = 0; n < limit; n++) begin
        if (hw_queue.size() == 0 && lk_queue.size() == 0 && !(hw_valid && !hw_taken) && !(lk_valid && !lk_taken) && !pair_active) return;
        @(step_done);
      end
      fail("host offers not accepted");
      $finish;
    endtask

    task automatic stop_traffic();
      hw_auto = 0;
      lk_auto = 0;
    endtask

    task automatic quiesce(int limit = 40000);
      stop_traffic();
      wait_drivers_idle(limit);
      for (int n = 0; n < limit; n++) begin
        if (u_ref.quiet() && !rsp_valid && !dw_valid) begin
          wait_cycles(4);
          u_ref.check_idle(cycle);
          return;
        end
        @(step_done);
      end
      fail($sformatf("block not idle: %0d live, %0d unacknowledged, %0d lookups pending", u_ref.live(), u_ref.unacked(), u_ref.pending_lookups()));
      $finish;
    endtask

    task automatic wait_mirrored(int limit = 20000);
      for (int n = 0; n < limit; n++) begin
        if (u_ref.mirror_seq == u_ref.next_seq && !(hw_valid && !hw_taken) && hw_queue.size() == 0) return;
        @(step_done);
      end
      fail("mirror data beats not accepted");
      $finish;
    endtask

    task automatic wait_writes(longint count, int limit = 40000);
      for (int n = 0; n < limit; n++) begin
        if (writes_accepted >= count) return;
        @(step_done);
      end
      fail($sformatf("only %0d of %0d writes accepted", writes_accepted, count));
      $finish;
    endtask

    // resets
    task automatic core_reset_assert();
      @(step_done);
      #(real'(random_below(period_ps - 20) + 10) / 1000.0);
      rst_n = 0;
      rst_fall_cycle = cycle;
      rst_fall_time = $realtime;
      rst_fall_count++;
    endtask

    task automatic core_reset_release(int cycles_low = RESET_CYCLES);
      repeat (cycles_low) @(posedge clk);
      #(real'(random_below(period_ps - 20) + 10) / 1000.0);
      rst_n = 1;
      rst_rise_cycle = cycle;
      rst_rise_time = $realtime;
      awaiting_open = 0;
      in_replay = 0;
      pair_active = 0;
      latency_queue.delete();
      u_ref.core_reset();
    endtask

    task automatic core_reset(int cycles_low = RESET_CYCLES);
      core_reset_assert();
      core_reset_release(cycles_low);
    endtask

    task automatic reg_reset_assert();
      @(reg_step_done);
      #(real'(random_below(19000) + 500) / 1000.0);
      reg_rst_n = 0;
      reg_rst_fall_cycle = reg_cycle;
      reg_rst_fall_count++;
    endtask

    task automatic reg_reset_release(int cycles_low = REG_RESET_CYCLES);
      repeat (cycles_low) @(posedge reg_clk);
      #(real'(random_below(19000) + 500) / 1000.0);
      reg_rst_n = 1;
      reg_rst_rise_time = $realtime;
    endtask

    task automatic reg_reset(int cycles_low = REG_RESET_CYCLES);
      reg_reset_assert();
      reg_reset_release(cycles_low);
    endtask

    // both resets from time zero
    task automatic power_on(int core_cycles = RESET_CYCLES, int reg_cycles = REG_RESET_CYCLES);
      fork
        begin
          repeat (core_cycles) @(posedge clk);
          core_armed = 1;
          #(real'(random_below(period_ps - 20) + 10) / 1000.0);
          rst_n = 1;
          rst_rise_cycle = cycle;
          rst_rise_time = $realtime;
        end
        begin
          repeat (reg_cycles) @(posedge reg_clk);
          reg_armed = 1;
          #(real'(random_below(19000) + 500) / 1000.0);
          reg_rst_n = 1;
          reg_rst_rise_time = $realtime;
        end
      join
    endtask

    // start commands
    task automatic empty_start(bit [31:0] first, int limit = 20000);
      reg_write(REG_RING_BASE, {11'b0, ring_base});
      reg_write(REG_FIRST_SEQ, first);
      u_ref.start_empty(first, ring_line());
      awaiting_open = 1;
      reg_write(REG_CONTROL, 32'h1);
      wait_until_open(limit);
      reg_expect(REG_STATUS, STATE_RUN, "after an empty start");
      expect_sequence(first, first, "after an empty start");
    endtask

    int        replay_count = 0;
    int        replay_stop = 0;
    bit [31:0] replay_end = 0;
    bit        replay_none = 0;

    // issues the command; the caller waits
    task automatic replay_command();
      reg_write(REG_RING_BASE, {11'b0, ring_base});
      u_ref.start_replay(ring_line());
      replay_count = u_ref.replay_expected_count;
      replay_stop = u_ref.replay_expected_stop;
      replay_end = u_ref.replay_expected_end;
      replay_none = u_ref.replay_no_checkpoint;
      awaiting_open = !replay_none;
      in_replay = 1;
      reg_write(REG_CONTROL, 32'h2);
    endtask

    task automatic replay_finish(int limit = 200000);
      if (replay_none) begin
        wait_state(STATE_NO_CHECKPOINT);
        in_replay = 0;
        reg_expect(REG_REPLAY_COUNT, 0, "with no checkpoint");
        reg_expect(REG_REPLAY_STOP, 0, "with no checkpoint");
        return;
      end
      wait_until_open(limit);
      reg_expect(REG_STATUS, STATE_RUN, "after replay");
      reg_expect(REG_REPLAY_COUNT, replay_count, "after replay");
      reg_expect(REG_REPLAY_STOP, replay_stop, "after replay");
      expect_sequence(replay_end, u_ref.oldest_seq, "after replay");
    endtask

    task automatic replay(int limit = 200000);
      replay_command();
      replay_finish(limit);
      $display("replay: %0d records, stop %0d at %08h%s", replay_count, replay_stop, replay_end, replay_none ? ", no checkpoint" : "");
    endtask

    // power fail
    longint pfail_cycle = 0;
    longint pfail_checkpoint_max = 0;

    task automatic power_fail_assert(int pulse_cycles = 0);
      @(step_done);
      #(real'(random_below(period_ps - 20) + 10) / 1000.0);
      pwr_fail = 1;
      pfail_cycle = cycle;
      u_ref.pfail_asserted(cycle + 1);
      if (pulse_cycles > 0) begin
        fork
          begin
            repeat (pulse_cycles) @(posedge clk);
            #(real'(random_below(period_ps - 20) + 10) / 1000.0);
            pwr_fail = 0;
          end
        join_none
      end
    endtask

    task automatic wait_pfail_done(bit checkpoint_expected, bit timed = 1);
      int s;
      bit [31:0] status;
      s = STATE_PFAIL;
      for (int n = 0; n < 400 && s != STATE_PFAIL_DONE; n++) begin
        read_state(s, status);
        if (s != STATE_PFAIL && s != STATE_PFAIL_DONE) fail($sformatf("STATUS %08h after power fail", status));
      end
      if (s != STATE_PFAIL_DONE) begin
        fail($sformatf("PFAIL_DONE not reached: STATUS %08h, %0d unacknowledged, %0d lookups pending, %0d live, mirror %08h next %08h, waiting write %0d",
                       status, u_ref.unacked(), u_ref.pending_lookups(), u_ref.live(), u_ref.mirror_seq, u_ref.next_seq, u_ref.write_waiting()));
        $finish;
      end
      if (status != {22'b0, checkpoint_expected, 1'b1, 5'b0, 3'(STATE_PFAIL_DONE)})
        fail($sformatf("STATUS %08h at PFAIL_DONE, expected checkpoint bit %0d", status, checkpoint_expected));
      u_ref.pfail_finished(cycle);
      if (timed && u_ref.pfail_checkpoint_done && u_ref.pfail_checkpoint_edge - pfail_cycle > pfail_checkpoint_max)
        pfail_checkpoint_max = u_ref.pfail_checkpoint_edge - pfail_cycle;
    endtask

    // a power loss: the core is reset and pwr_fail falls with it
    task automatic power_loss();
      stop_traffic();
      hw_queue.delete();
      lk_queue.delete();
      pair_active = 0;
      core_reset_assert();
      pwr_fail = 0;
      core_reset_release();
    endtask

    // interval figures
    task automatic measure_start();
      write_count = 0;
      lookup_count = 0;
      probe_sum = 0;
      probe_count = 0;
      max_write_gap = 0;
      measure = 1;
    endtask

    // ends a measured window; a write still waiting counts in the gap
    task automatic measure_stop();
      measure = 0;
      if (write_count == 0 || cycle + 1 - last_write_edge > max_write_gap)
        max_write_gap = write_count == 0 ? cycle : cycle + 1 - last_write_edge;
    endtask

    function automatic real write_interval();
      return write_count > 1 ? real'(last_write_edge - first_write_edge) / real'(write_count - 1) : 1.0e9;
    endfunction

    function automatic real lookup_interval();
      return lookup_count > 1 ? real'(last_lookup_edge - first_lookup_edge) / real'(lookup_count - 1) : 1.0e9;
    endfunction

    function automatic real mean_probes();
      return probe_count > 0 ? real'(probe_sum) / real'(probe_count) : 0.0;
    endfunction

    function automatic void check_interval(string name, real value);
      $display("FIGURE %s %.3f", name, value);
      if ($rtoi(value * 100.0 + 0.5) > $rtoi(INTERVAL_TARGET * 100.0 + 0.5))
        fail($sformatf("%s %.3f above the target %.1f", name, value, INTERVAL_TARGET));
    endfunction

    // one lookup with an idle walk engine, timed against 5 + P
    task automatic timed_lookup(bit [33:0] a);
      longint done;
      wait_drivers_idle();
      wait_cycles(3);
      time_lookups = 1;
      done = responses_done;
      lk_queue.push_back(a);
      wait_drivers_idle();
      time_lookups = 0;
      for (int n = 0; n < 200 && latency_queue.size() != 0; n++) @(step_done);
      for (int n = 0; n < 200 && u_ref.pending_lookups() != 0; n++) @(step_done);
      if (latency_queue.size() != 0 || u_ref.pending_lookups() != 0) fail($sformatf("timed lookup of %09h not answered", a));
    endtask

    // builds buckets of one to eight live entries behind a backlog, then
    // stops the DRAM port so that nothing retires while the lookups run
    task automatic latency_sweep(int rounds);
      int targets [9];
      bit [33:0] lines [9][$];
      dw_mode_t saved_mode;
      int saved_pct;
      saved_mode = dw_mode;
      saved_pct = dw_pct;
      quiesce();
      avoid_bucket.delete();
      for (int k = 1; k <= 8; k++) begin
        int b;
        do b = random_below(512); while (avoid_bucket.exists(b));
        targets[k] = b;
        avoid_bucket[b] = 1;
      end

      dw_mode = DW_SLOW_HOME;
      dw_pct = 5;
      hw_pattern = PATTERN_AVOID;
      hw_auto = 1;
      wait_writes(writes_accepted + 160);
      hw_auto = 0;
      wait_drivers_idle();

      for (int k = 1; k <= 8; k++) begin
        bit [33:0] own [3];
        for (int j = 0; j < 3; j++) own[j] = line_in_bucket(targets[k]);
        lines[k].delete();
        for (int j = 0; j < k; j++) begin
          bit [33:0] a;
          a = own[random_below(3)];
          lines[k].push_back(a);
          hw_queue.push_back(make_write(a, chance(20) ? '1 : partial_mask()));
        end
      end
      wait_drivers_idle();
      wait_mirrored();
      wait_cycles(10);
      dw_mode = DW_OFF;
      wait_cycles(80);
      for (int k = 1; k <= 8; k++)
        if (u_ref.bucket_live(targets[k]) != k) begin
          fail($sformatf("bench: bucket %0d holds %0d live entries, expected %0d; the backlog drained too soon",
                         targets[k], u_ref.bucket_live(targets[k]), k));
          $finish;
        end

      for (int r = 0; r < rounds; r++) begin
        for (int k = 1; k <= 8; k++) begin
          timed_lookup(line_in_bucket(targets[k]));
          timed_lookup(lines[k][random_below(lines[k].size())]);
        end
        timed_lookup(line_in_empty_bucket());
      end

      dw_mode = saved_mode;
      dw_pct = saved_pct;
      hw_pattern = PATTERN_SPREAD;
      avoid_bucket.delete();
      quiesce();
    endtask

    // register values right after a core reset
    task automatic expect_reset_registers(int state);
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_CONTROL, 0);
      reg_expect(REG_STATUS, state);
      reg_expect(REG_RING_BASE, 0);
      reg_expect(REG_FIRST_SEQ, 0);
      reg_expect(REG_NEXT_SEQ, 0);
      reg_expect(REG_OLDEST_SEQ, 0);
      reg_expect(REG_LIVE_COUNT, 0);
      reg_expect(REG_REPLAY_COUNT, 0);
      reg_expect(REG_REPLAY_STOP, 0);
    endtask

    task automatic traffic_spread();
      hw_pattern = PATTERN_SPREAD;
      lk_pattern = PATTERN_SPREAD;
      hw_offer_pct = 100;
      lk_offer_pct = 100;
      hw_auto = 1;
      lk_auto = 1;
    endtask

    // sustained workload
    bit poller_busy = 0;

    task automatic start_poller();
      poller_on = 1;
      fork
        begin
          poller_busy = 1;
          register_poller();
          poller_busy = 0;
        end
      join_none
    endtask

    task automatic stop_poller();
      poller_on = 0;
      while (poller_busy) @(step_done);
    endtask

    task automatic bring_up(bit [31:0] first);
      power_on(16, 6);
      wait_state(STATE_IDLE);
      empty_start(first);
    endtask

    task automatic report_latency();
      $display("FIGURE first_probe_latency %0d", first_probe_max);
      $display("FIGURE lookup_latency %0d", latency_max);
      if (timed_lookups == 0) fail("no lookup was timed");
      if (first_probe_max > FIRST_PROBE_TARGET) fail($sformatf("first_probe_latency %0d above %0d", first_probe_max, FIRST_PROBE_TARGET));
      if (latency_max > LOOKUP_LATENCY_TARGET) fail($sformatf("lookup_latency %0d above %0d", latency_max, LOOKUP_LATENCY_TARGET));
    endtask

    task automatic run_workload();
      cycle_limit = 60000;
      bring_up(random32());
      make_pool(600);
      traffic_spread();
      wait_cycles(300);
      start_poller();
      $display("FIGURE sustained_from_ns %0d", $rtoi($realtime));
      measure_start();
      wait_cycles(12000);
      measure = 0;
      $display("FIGURE sustained_to_ns %0d", $rtoi($realtime));
      stop_poller();
      $display("FIGURE mean_probes %.2f", mean_probes());
      if (mean_probes() > 3.0) fail($sformatf("bench: the address spread gave %.2f probes a walk, above three", mean_probes()));
      check_interval("append_interval", write_interval());
      check_interval("lookup_interval", lookup_interval());
      quiesce();
      for (int n = 0; n < 8; n++) timed_lookup(line_in_empty_bucket());
      latency_sweep(1);
      report_latency();
    endtask

    // dram write stalls of 3 x MIRROR_DEPTH cycles, one every 18 x MIRROR_DEPTH
    task automatic run_stalls();
      int occupancy [$];
      int stalls;
      int early;
      int late;
      cycle_limit = 40000 + 400 * 2 * STALL_SPACING_DEFAULT;
      void'($value$plusargs("cycle_limit=%d", cycle_limit));
      bring_up(random32());
      make_pool(600);
      paced = 1;
      traffic_spread();
      dw_stall_origin = cycle + 1;
      dw_mode = DW_STALLS;
      wait_cycles(5 * stall_spacing);
      start_poller();
      measure_start();
      stalls = 400;
      void'($value$plusargs("stalls=%d", stalls));
      for (int s = 0; s < stalls; s++) begin
        while ((cycle + 1 - dw_stall_origin) % stall_spacing != 0) @(step_done);
        occupancy.push_back(u_ref.live());
        if (trace) $display("stall %0d occupancy %0d", s, u_ref.live());
        if (u_ref.live() > 256) fail($sformatf("log occupancy %0d at stall %0d", u_ref.live(), s));
        @(step_done);
      end
      measure = 0;
      stop_poller();
      check_interval("stall_append_interval", write_interval());
      early = 0;
      late = 0;
      for (int s = 0; s < 20; s++) begin
        early = occupancy[s] > early ? occupancy[s] : early;
        late = occupancy[stalls - 1 - s] > late ? occupancy[stalls - 1 - s] : late;
      end
      $display("FIGURE stall_occupancy_early %0d", early);
      $display("FIGURE stall_occupancy_late %0d", late);
      $display("port ready cycles %0d, idle with a home write due %0d", dw_ready_cycles, dw_idle_with_work);
      // the live count moves by a few entries with the addresses; a leak of
      // one entry in ten stalls adds 15 over the run
      if (late > early + 16)
        fail($sformatf("log occupancy grows through the stalls: %0d at the start, %0d at the end", early, late));
      dw_mode = DW_ON;
      paced = 0;
      quiesce();
    endtask

    // one write and one lookup of a line at a distance, waiting for both
    task automatic pair(write_t w, bit [33:0] a, int distance);
      wait_drivers_idle();
      pair_write = w;
      pair_lookup = a;
      pair_distance = distance;
      pair_stage = 0;
      pair_active = 1;
      wait_drivers_idle();
    endtask

    // a backlog in the drain, so that later entries stay live
    task automatic build_backlog(int count, int percent);
      dw_mode = DW_SLOW_HOME;
      dw_pct = percent;
      hw_pattern = PATTERN_AVOID;
      hw_offer_pct = 100;
      hw_auto = 1;
      wait_writes(writes_accepted + count);
      hw_auto = 0;
      wait_drivers_idle();
    endtask

    task automatic run_hazards();
      bit [33:0] a;
      bit [33:0] others [3];
      int b;
      longint held_lookups;
      cycle_limit = 150000;
      bring_up(random32());
      make_pool(200);

      // write and lookup of one line, same edge and one or two apart
      for (int rep = 0; rep < 100; rep++) begin
        int distance;
        a = host_line();
        if (rep % 4 == 3) begin
          lk_pattern = PATTERN_SPREAD;
          lk_offer_pct = 60;
          lk_auto = 1;
        end else begin
          lk_auto = 0;
        end
        for (int n = random_range(0, 3); n > 0; n--) hw_queue.push_back(make_write(a, partial_mask()));
        wait_cycles(random_range(0, 12));
        distance = random_range(-2, 2);
        pair(make_write(a, partial_mask()), a, distance);
        if (chance(50)) pair(make_write(a, random_mask()), a, -distance);
        lk_queue.push_back(a);
      end
      quiesce();

      // the same while the write waits on a full bucket
      for (int rep = 0; rep < 3; rep++) begin
        b = random_below(512);
        avoid_bucket.delete();
        avoid_bucket[b] = 1;
        build_backlog(150, 5);
        dw_pct = 3;
        a = line_in_bucket(b);
        for (int j = 0; j < 3; j++) others[j] = line_in_bucket(b);
        for (int j = 0; j < 8; j++) hw_queue.push_back(make_write(j % 3 == 0 ? a : others[j % 3], partial_mask()));
        wait_drivers_idle();
        pair(make_write(a, partial_mask()), a, rep);
        lk_queue.push_back(line_in_bucket(b));
        lk_queue.push_back(host_line());
        wait_cycles(40);
        if (!u_ref.write_waiting()) fail($sformatf("bench: no write is waiting on the full bucket %0d, which holds %0d, with %0d live", b, u_ref.bucket_live(b), u_ref.live()));

        // later writes queue behind the waiting one
        for (int j = 0; j < 6; j++) hw_queue.push_back(make_write(host_line(), random_mask()));
        wait_cycles(60);
        dw_mode = DW_ON;
        quiesce();
        avoid_bucket.delete();
      end

      // lookups of a line whose only entry drains across a DRAM stall
      for (int rep = 0; rep < 4; rep++) begin
        a = host_line();
        dw_hold_addr = a;
        dw_hold_cycles = 40 + 20 * rep;
        dw_hold_active = 0;
        dw_hold_done = 0;
        dw_mode = DW_HOLD_HOME;
        hw_queue.push_back(make_write(a, rep == 0 ? '1 : random_mask()));
        wait_drivers_idle();
        hot_addr = a;
        lk_pattern = PATTERN_FIXED;
        lk_offer_pct = 30;
        lk_auto = 1;
        held_lookups = 0;
        for (int n = 0; n < 2000 && !dw_hold_done; n++) begin
          @(step_done);
          if (dw_hold_active && lk_valid && lk_taken) held_lookups++;
        end
        wait_cycles(20);
        lk_auto = 0;
        if (!dw_hold_done) fail("bench: the home write was never offered");
        if (held_lookups < 3) fail($sformatf("bench: only %0d lookups while the home write was held", held_lookups));
        quiesce();
      end
      dw_mode = DW_ON;

      // one hot bucket: lookups wait behind long walks while later writes of
      // their lines arrive, and must not see them
      b = random_below(512);
      pool.delete();
      for (int j = 0; j < 5; j++) pool.push_back(line_in_bucket(b));
      lk_pattern = PATTERN_SPREAD;
      hw_pattern = PATTERN_SPREAD;
      recent.delete();
      hw_offer_pct = 40;
      lk_offer_pct = 100;
      hw_auto = 1;
      lk_auto = 1;
      wait_cycles(2500);
      quiesce();
      hw_offer_pct = 100;
      make_pool(200);

      // a full log: slots are reused as soon as the drain frees them
      dw_mode = DW_SLOW_HOME;
      dw_pct = 2;
      avoid_bucket.delete();
      hw_pattern = PATTERN_AVOID;
      hw_offer_pct = 100;
      hw_auto = 1;
      for (int n = 0; n < 30000 && u_ref.live() < 1026; n++) @(step_done);
      if (u_ref.live() < 1026) fail($sformatf("bench: the log holds only %0d entries", u_ref.live()));
      hw_pattern = PATTERN_SPREAD;
      lk_pattern = PATTERN_SPREAD;
      hw_auto = 1;
      lk_auto = 1;
      dw_pct = 20;
      wait_cycles(1500);
      dw_mode = DW_ON;
      quiesce();

      // one hot line written with full masks: one-probe walks, full rate
      hot_addr = host_line();
      hw_pattern = PATTERN_HOT_LINE;
      lk_pattern = PATTERN_FIXED;
      full_mask_pct = 100;
      hw_auto = 1;
      lk_auto = 1;
      wait_cycles(200);
      measure_start();
      wait_cycles(2000);
      measure = 0;
      check_interval("hot_line_full_append_interval", write_interval());
      check_interval("hot_line_full_lookup_interval", lookup_interval());
      quiesce();
      full_mask_pct = 90;

      // hot bank: every fourth write and every lookup on one line, bounded wait
      hot_addr = host_line();
      hw_queue.push_back(make_write(hot_addr, '1));
      wait_drivers_idle();
      hot_bank_count = 0;
      hw_pattern = PATTERN_HOT_BANK;
      lk_pattern = PATTERN_FIXED;
      hw_offer_pct = 100;
      lk_offer_pct = 100;
      hw_auto = 1;
      lk_auto = 1;
      check_ack_wait = 1;
      wait_cycles(200);
      measure_start();
      wait_cycles(4000);
      measure_stop();
      $display("FIGURE hot_bank_mean_probes %.2f", mean_probes());
      $display("FIGURE hot_bank_append_interval %.3f", write_interval());
      $display("FIGURE hot_bank_lookup_interval %.3f", lookup_interval());
      $display("FIGURE hot_bank_write_gap %0d", max_write_gap);
      // three cycles of the normal interval, four of waiting for the bank,
      // one walk of at most eight probes, the held-back cycle and four of buffering
      if (max_write_gap > 3 + 4 + 8 + 1 + 4) fail($sformatf("a write waited %0d cycles on the hot bank", max_write_gap));

      quiesce();

      // walks of seven probes back to back, every probe in the bank that
      // every fourth write goes to; writes must still pass within the bound
      b = random_below(512);
      avoid_bucket.delete();
      avoid_bucket[b] = 1;
      build_backlog(500, 5);
      dw_pct = 2;
      for (int j = 0; j < 28; j++) hw_queue.push_back(make_write(j % 4 == 0 ? line_in_bucket(b) : host_line(), random_mask()));
      wait_drivers_idle();
      wait_mirrored();
      if (u_ref.bucket_live(b) != 7) fail($sformatf("bench: bucket %0d holds %0d live entries, expected 7", b, u_ref.bucket_live(b)));
      hot_addr = line_in_bucket(b);
      hw_pattern = PATTERN_AVOID;
      lk_pattern = PATTERN_FIXED;
      dw_mode = DW_ON;
      hw_auto = 1;
      lk_auto = 1;
      measure_start();
      wait_cycles(300);
      measure_stop();
      if (mean_probes() < 6.5) fail($sformatf("bench: walks of %.2f probes, the bucket drained too soon", mean_probes()));
      $display("FIGURE busy_bank_append_interval %.3f", write_interval());
      $display("FIGURE busy_bank_mean_probes %.2f", mean_probes());
      $display("FIGURE busy_bank_write_gap %0d", max_write_gap);
      if (max_write_gap > 3 + 4 + 8 + 1 + 4) fail($sformatf("a write waited %0d cycles on a bank busy with walks", max_write_gap));

      // the drain alone against the walks
      hw_auto = 0;
      wait_drivers_idle();
      home_gap_max = 0;
      last_home_edge = cycle + 1;
      measure_home = 1;
      wait_cycles(150);
      measure_home = 0;
      if (cycle + 1 - last_home_edge > home_gap_max) home_gap_max = cycle + 1 - last_home_edge;
      $display("FIGURE busy_bank_home_gap %0d", home_gap_max);
      if (u_ref.bucket_live(b) != 7) fail($sformatf("bench: bucket %0d drained during the walks", b));
      if (home_gap_max > 3 + 4 + 8 + 1 + 4) fail($sformatf("the drain waited %0d cycles on a bank busy with walks", home_gap_max));
      stop_traffic();
      dw_mode = DW_ON;
      avoid_bucket.delete();
      quiesce();
      hot_bank_count = 0;
      hw_pattern = PATTERN_HOT_BANK;
      hw_auto = 1;
      lk_auto = 1;

      // the same at exactly one write and one lookup every three cycles; the
      // bank then carries more than one access a cycle, so only the wait is held
      paced = 1;
      wait_cycles(200);
      measure_start();
      wait_cycles(4000);
      measure_stop();
      paced = 0;
      $display("FIGURE hot_bank_paced_mean_probes %.2f", mean_probes());
      $display("FIGURE hot_bank_paced_append_interval %.3f", write_interval());
      $display("FIGURE hot_bank_paced_lookup_interval %.3f", lookup_interval());
      $display("FIGURE hot_bank_paced_write_gap %0d", max_write_gap);
      if (max_write_gap > 3 + 4 + 8 + 1 + 4) fail($sformatf("a write waited %0d cycles on the hot bank", max_write_gap));
      check_ack_wait = 0;
      quiesce();
      hw_pattern = PATTERN_SPREAD;

      // lookups of empty buckets every cycle against single writes
      lk_pattern = PATTERN_EMPTY;
      lk_offer_pct = 100;
      lk_auto = 1;
      max_ack_wait = 0;
      for (int rep = 0; rep < 40; rep++) begin
        hw_queue.push_back(make_write(host_line(), random_mask()));
        wait_drivers_idle();
        for (int n = 0; n < 400 && u_ref.unacked() != 0; n++) @(step_done);
        if (u_ref.unacked() != 0) fail("acknowledgement starved by lookups");
        wait_cycles(random_range(0, 20));
      end
      $display("FIGURE ack_wait_max %0d", max_ack_wait);
      lk_auto = 0;
      check_ack_wait = 0;
      quiesce();

      // response back-pressure
      rsp_ready_pct = 40;
      traffic_spread();
      wait_cycles(3000);
      quiesce();
      rsp_ready_pct = 100;
    endtask

    // a hot line and a 128-byte stride at full rate
    task automatic run_hot_lines();
      cycle_limit = 40000;
      bring_up(random32());

      hot_addr = host_line();
      hw_pattern = PATTERN_HOT_LINE;
      lk_pattern = PATTERN_HOT_LINE;
      full_mask_pct = 90;
      hw_auto = 1;
      lk_auto = 1;
      wait_cycles(300);
      measure_start();
      wait_cycles(6000);
      measure = 0;
      $display("FIGURE hot_line_mean_probes %.2f", mean_probes());
      check_interval("hot_line_append_interval", write_interval());
      check_interval("hot_line_lookup_interval", lookup_interval());
      quiesce();

      stride_addr = host_line();
      stride_addr[33:32] = 0;
      if (stride_addr[31:13] == ring_base[18:0] || ring_base[20:19] == 0) stride_addr[33] = 1;
      stride_written = 0;
      hw_pattern = PATTERN_STRIDE;
      lk_pattern = PATTERN_STRIDE;
      hw_auto = 1;
      lk_auto = 1;
      wait_cycles(300);
      measure_start();
      wait_cycles(6000);
      measure = 0;
      $display("FIGURE stride_mean_probes %.2f", mean_probes());
      check_interval("stride_append_interval", write_interval());
      check_interval("stride_lookup_interval", lookup_interval());
      quiesce();
      hw_pattern = PATTERN_SPREAD;
      lk_pattern = PATTERN_SPREAD;
    endtask

    // lookup latency against 5 + P with an idle walk engine
    task automatic run_latency();
      cycle_limit = 40000;
      bring_up(random32());
      for (int n = 0; n < 16; n++) timed_lookup(line_in_empty_bucket());
      for (int n = 0; n < 8; n++) begin
        bit [33:0] a;
        a = line_in_empty_bucket();
        hw_queue.push_back(make_write(a, '1));
        wait_drivers_idle();
        timed_lookup(a);
        quiesce();
      end
      for (int n = 0; n < 24; n++) begin
        bit [33:0] a;
        bit [33:0] other;
        a = line_in_empty_bucket();
        other = line_in_empty_bucket();
        while (u_ref.bucket_of(other) == u_ref.bucket_of(a)) other = host_line();
        quiesce();
        time_lookups = 1;
        pair(make_write(other, random_mask()), a, n % 3 - 1);
        time_lookups = 0;
        for (int k = 0; k < 200 && latency_queue.size() != 0; k++) @(step_done);
      end
      quiesce();
      latency_sweep(3);
      report_latency();
    endtask

    // resets
    task automatic offer_one_each();
      hw_queue.push_back(make_write(host_line(), random_mask()));
      lk_queue.push_back(host_line());
    endtask

    // an access in the first register cycle after a release, held until the
    // core's initialization has ended
    task automatic access_after_core_release(bit [7:0] addr, bit [31:0] value);
      bit [31:0] got;
      reg_read(addr, got, 0);
      if (reg_done_time < rst_rise_time + real'(INIT_CYCLES * period_ps) / 1000.0)
        fail($sformatf("register access acknowledged %.1f ns after rst_n rose, inside the initialization", reg_done_time - rst_rise_time));
      if (got !== value) fail($sformatf("register %02h reads %08h after the core reset, expected %08h", addr, got, value));
    endtask

    task automatic restart_after_loss();
      wait_state(STATE_IDLE);
      replay();
      if (replay_none) empty_start(random32());
    endtask

    task automatic reset_in_dram_transfer(int delay);
      traffic_spread();
      wait_cycles(random_range(100, 400));
      dw_mode = DW_OFF;
      for (int n = 0; n < 200 && !(dw_valid === 1'b1); n++) @(step_done);
      wait_cycles(3);
      stop_traffic();
      core_reset_assert();
      fork
        begin
          repeat (delay) @(posedge clk);
          #0.1;
          dw_mode = DW_ON;
        end
      join_none
      pwr_fail = 0;
      core_reset_release();
      hw_queue.delete();
      lk_queue.delete();
      wait_cycles(delay + 1);
      dw_mode = DW_ON;
    endtask

    // rst_n falls at a set number of clk cycles into a FIRST_SEQ write
    task automatic core_reset_in_crossing(int offset);
      bit [31:0] value;
      bit [31:0] got;
      bit ack_before;
      bit race;
      value = random32();
      fork
        reg_write(REG_FIRST_SEQ, value, 0);
        begin
          while (!reg_req) @(posedge clk);
          repeat (offset) @(posedge clk);
          core_reset();
        end
      join
      ack_before = reg_done_time < rst_fall_time;
      race = !ack_before && reg_done_time < rst_fall_time + 3 * 20.0;
      if (!ack_before && !race && reg_done_time < rst_rise_time + real'(INIT_CYCLES * period_ps) / 1000.0)
        fail($sformatf("write acknowledged %.1f ns after rst_n fell, before the initialization ended", reg_done_time - rst_fall_time));
      reg_read(REG_FIRST_SEQ, got, 0);
      if (ack_before ? got != 0 : race ? (got != 0 && got != value) : got != value)
        fail($sformatf("FIRST_SEQ %08h after rst_n at %0d cycles into its write of %08h", got, offset, value));
    endtask

    // reg_rst_n falls at a set number of reg_clk cycles into a FIRST_SEQ write
    bit [31:0] first_seq_value = 0;

    task automatic reg_reset_in_crossing(int offset);
      bit [31:0] value;
      bit [31:0] got;
      bit done;
      value = random32();
      done = 0;
      fork
        begin
          reg_write(REG_FIRST_SEQ, value, 0);
          done = !reg_aborted;
        end
        begin
          while (!reg_req) @(posedge reg_clk);
          repeat (offset) @(posedge reg_clk);
          reg_reset();
        end
      join
      reg_read(REG_FIRST_SEQ, got, 2 * REG_ACCESS_LIMIT);
      if (done ? got != value : (got != value && got != first_seq_value))
        fail($sformatf("FIRST_SEQ %08h after reg_rst_n at %0d cycles into its write of %08h over %08h", got, offset, value, first_seq_value));
      first_seq_value = got;
    endtask

    task automatic run_resets();
      bit [31:0] got;
      longint crossing;
      cycle_limit = 300000;

      // both resets at their minimum length from the start state, with an
      // access offered on every port from the first cycle
      offer_one_each();
      fork
        power_on(RESET_CYCLES, REG_RESET_CYCLES);
        begin
          wait (reg_rst_n === 1'b1);
          wait (rst_n === 1'b1);
          @(negedge reg_clk);
          access_after_core_release(REG_ID, ID_VALUE);
        end
      join
      wait_state(STATE_IDLE);
      expect_reset_registers(STATE_IDLE);
      wait_cycles(100);
      if (writes_accepted != 0 || lookups_accepted != 0) fail("an access was accepted before the start command");
      empty_start(random32());
      wait_drivers_idle();
      make_pool(400);

      // rst_n alone in mid traffic
      for (int rep = 0; rep < 3; rep++) begin
        traffic_spread();
        wait_cycles(random_range(300, 900));
        core_reset_assert();
        core_reset_release();
        @(negedge reg_clk);
        access_after_core_release(REG_STATUS, STATE_IDLE);
        stop_traffic();
        expect_reset_registers(STATE_IDLE);
        wait_cycles(50);
        replay();
        if (replay_none) empty_start(random32());
        wait_drivers_idle();
      end

      // reg_rst_n alone in mid traffic
      for (int rep = 0; rep < 3; rep++) begin
        traffic_spread();
        wait_cycles(random_range(100, 300));
        reg_reset();
        reg_read(REG_RING_BASE, got, 2 * REG_ACCESS_LIMIT);
        if (got != {11'b0, ring_base}) fail($sformatf("RING_BASE %08h after reg_rst_n alone", got));
        reg_expect(REG_STATUS, STATE_RUN, "after reg_rst_n alone");
        wait_cycles(random_range(100, 300));
      end

      // both together in mid traffic
      for (int rep = 0; rep < 2; rep++) begin
        traffic_spread();
        wait_cycles(random_range(200, 600));
        fork
          core_reset();
          reg_reset();
        join
        @(negedge reg_clk);
        access_after_core_release(REG_STATUS, STATE_IDLE);
        stop_traffic();
        restart_after_loss();
        wait_drivers_idle();
      end

      // rst_n in each cycle of a stalled DRAM write, accepted or withdrawn whole
      for (int delay = 0; delay < 8; delay++) begin
        reset_in_dram_transfer(delay);
        restart_after_loss();
      end

      // rst_n during replay with read beats outstanding
      for (int rep = 0; rep < 2; rep++) begin
        traffic_spread();
        wait_cycles(600);
        power_loss();
        wait_state(STATE_IDLE);
        dr_latency_min = 120;
        dr_latency_max = 190;
        dr_ready_pct = 70;
        replay_command();
        wait_cycles(random_range(1, 300));
        for (int n = 0; n < 5000 && reads.size() < 1; n++) @(step_done);
        if (reads.size() < 1) fail("bench: no read beats outstanding during replay");
        core_reset_assert();
        core_reset_release();
        dr_latency_min = 2;
        dr_latency_max = 30;
        dr_ready_pct = 100;
        wait_state(STATE_IDLE);
        if (reads.size() != 0) fail($sformatf("%0d read beats still outstanding after the initialization", reads.size()));
        replay();
        if (replay_none) empty_start(random32());
      end
      quiesce();

      // rst_n in each part of a register crossing
      power_loss();
      wait_state(STATE_IDLE);
      reg_write(REG_FIRST_SEQ, 32'h1, 0);
      crossing = reg_done_cycle;
      reg_write(REG_FIRST_SEQ, 32'h2, 0);
      crossing = reg_done_cycle - crossing;
      $display("register crossing: %0d clk cycles an access", crossing);
      for (int offset = 0; offset <= crossing + 20; offset += 3) core_reset_in_crossing(offset);

      // reg_rst_n in each register cycle of a crossing
      reg_read(REG_FIRST_SEQ, first_seq_value);
      for (int offset = 0; offset < 14; offset++) reg_reset_in_crossing(offset);

      // start again after all of it
      ring_base = ring_base + 21'd1;
      empty_start(random32());
      traffic_spread();
      wait_cycles(500);
      quiesce();
    endtask

    // replay

    // writes a ring image from a checkpoint at start: count good records,
    // then one with the given fault, then extra good records past it
    task automatic make_image(bit [31:0] start, int count, int fault, int extra, bit [33:0] lines [$], int older_slot_fault = 0);
      int slot;
      slot = random_below(2);
      u_ref.set_base(ring_line());
      u_ref.put_checkpoint(slot, start, start + count, 0);
      u_ref.put_checkpoint(1 - slot, start - 32'd300, start - 32'd10, older_slot_fault);
      for (int n = 0; n < count + 1 + extra; n++) begin
        bit [33:0] a;
        a = lines.size() != 0 ? lines[random_below(lines.size())] : host_line();
        u_ref.put_record(start + 32'(n), a, random_line(), n == count ? partial_mask() : random_mask(), chance(10), n == count ? fault : 0);
      end
      if (fault == 0) u_ref.put_record(start + 32'(count), host_line(), random_line(), '1, 0, 1);
      u_ref.forget_durable();
    endtask

    task automatic fresh_replay(int expected_count, int expected_stop);
      power_loss();
      u_ref.forget_durable();
      wait_state(STATE_IDLE);
      replay();
      if (replay_count != expected_count || replay_stop != expected_stop)
        fail($sformatf("bench: image gives %0d records, stop %0d; built for %0d, stop %0d", replay_count, replay_stop, expected_count, expected_stop));
    endtask

    // a power loss part way through an empty start, then replay
    task automatic loss_in_empty_start(int writes_before_loss);
      bit [31:0] first;
      bit [31:0] old_low;
      bit [31:0] old_high;
      longint start_writes;
      bit durable;
      durable = u_ref.durable_check;
      old_low = u_ref.durable_low;
      old_high = u_ref.durable_high;
      first = random32();
      reg_write(REG_RING_BASE, {11'b0, ring_base});
      reg_write(REG_FIRST_SEQ, first);
      u_ref.start_empty(first, ring_line());
      awaiting_open = 1;
      start_writes = dram_writes;
      reg_write(REG_CONTROL, 32'h1);
      for (int n = 0; n < 20000 && dram_writes < start_writes + writes_before_loss; n++) @(step_done);
      power_loss();
      wait_state(STATE_IDLE);
      replay();
      if (!replay_none) begin
        if (u_ref.replay_checkpoint_oldest == first && replay_end == first) begin
          if (replay_count != 0) fail("replay after a finished empty start restored records");
        end else if (durable && old_low != old_high) begin
          if (!u_ref.seq_le(u_ref.replay_checkpoint_oldest, old_low) || !u_ref.seq_le(old_high, replay_end))
            fail($sformatf("replay after an empty start cut short restored part of the old session: %08h..%08h of %08h..%08h",
                           u_ref.replay_checkpoint_oldest, replay_end, old_low, old_high));
        end
      end else begin
        empty_start(random32());
      end
    endtask

    task automatic run_replay();
      bit [33:0] lines [$];
      bit [33:0] one_line [$];
      bit [31:0] start;
      int loss_points [7];
      loss_points = '{0, 1, 2, 900, 2049, 2050, 2051};
      cycle_limit = 400000;
      power_on(16, 6);
      wait_state(STATE_IDLE);

      // nothing in DRAM: no checkpoint, writes stay out
      offer_one_each();
      replay();
      if (!replay_none) fail("replay found a checkpoint in an empty DRAM");
      wait_cycles(50);
      if (writes_accepted != 0) fail("a write was accepted with no start command");
      empty_start(32'hFFFF_FE00 + (random32() & 32'hFF));
      wait_drivers_idle();

      // power loss in mid traffic across the sequence number wrap
      make_pool(300);
      traffic_spread();
      wait_writes(writes_accepted + 700 + random_below(300));
      power_loss();
      wait_state(STATE_IDLE);
      offer_one_each();
      wait_cycles(40);
      replay();
      wait_drivers_idle();

      // power fail at a random point, then loss and replay
      traffic_spread();
      wait_writes(writes_accepted + 200 + random_below(400));
      power_fail_assert();
      wait_pfail_done(1);
      power_loss();
      wait_state(STATE_IDLE);
      replay();
      traffic_spread();
      wait_cycles(400);
      quiesce();

      // torn and stale records
      make_image(random32(), 20, 3, 6, lines);
      fresh_replay(20, 3);
      quiesce();
      make_image(random32(), 5, 1, 6, lines);
      fresh_replay(5, 1);
      quiesce();
      make_image(random32(), 13, 2, 6, lines);
      fresh_replay(13, 2);
      quiesce();
      make_image(random32(), 0, 4, 3, lines);
      fresh_replay(0, 3);
      quiesce();

      // torn and stale checkpoints
      start = random32();
      make_image(start, 30, 3, 0, lines);
      u_ref.put_checkpoint(0, start + 32'd10, start + 32'd40, 2);
      u_ref.put_checkpoint(1, start, start + 32'd30, 0);
      fresh_replay(30, 3);
      quiesce();
      start = 32'hFFFF_FFF0;
      make_image(32'h0000_0010, 12, 3, 0, lines);
      u_ref.put_checkpoint(0, 32'h0000_0010, 32'h0000_0020, 0);
      u_ref.put_checkpoint(1, start, 32'h0000_0010, 0);
      fresh_replay(12, 3);
      quiesce();
      start = random32();
      make_image(start, 9, 3, 0, lines);
      u_ref.put_checkpoint(1, start + 32'd5, start + 32'd9, 1);
      u_ref.put_checkpoint(0, start, start + 32'd9, 0);
      fresh_replay(9, 3);
      quiesce();
      u_ref.put_checkpoint(0, start, start, 1);
      u_ref.put_checkpoint(1, start, start, 2);
      power_loss();
      wait_state(STATE_IDLE);
      replay();
      if (!replay_none) fail("replay took a torn checkpoint");
      empty_start(random32());

      // more than eight records of one line, and more than 1,024 records
      one_line.delete();
      one_line.push_back(host_line());
      make_image(random32(), 24, 3, 0, one_line);
      fresh_replay(24, 3);
      lk_queue.push_back(one_line[0]);
      quiesce();
      lines.delete();
      for (int n = 0; n < 40; n++) lines.push_back(host_line());
      make_image(random32(), 1300, 1, 0, lines);
      fresh_replay(1300, 1);
      lk_pattern = PATTERN_SPREAD;
      pool = lines;
      lk_auto = 1;
      wait_cycles(200);
      lk_auto = 0;

      // new writes past a long replay reuse the ring, then a second loss
      traffic_spread();
      wait_writes(writes_accepted + 3000);
      power_loss();
      wait_state(STATE_IDLE);
      replay();
      quiesce();

      // good records after a torn one, new writes, a second loss
      for (int rep = 0; rep < 2; rep++) begin
        start = random32() & ~32'h1;
        make_image(start, 100 + rep, 3, 60, lines);
        fresh_replay(100 + rep, 3);
        for (int n = 0; n < 5; n++) pair(make_write(host_line(), random_mask()), lines[random_below(lines.size())], random_range(-2, 2));
        for (int n = 0; n < 2000 && u_ref.unacked() != 0; n++) @(step_done);
        power_loss();
        wait_state(STATE_IDLE);
        replay();
        if (replay_end != start + 32'd105 + rep || replay_stop != 1)
          fail($sformatf("second replay ended at %08h stop %0d, expected %08h stop 1", replay_end, replay_stop, start + 32'd105 + rep));
        quiesce();
      end

      // an empty start over an old ring with the same sequence numbers
      start = u_ref.next_seq;
      traffic_spread();
      wait_cycles(300);
      power_fail_assert();
      wait_pfail_done(1);
      power_loss();
      wait_state(STATE_IDLE);
      empty_start(start);
      for (int n = 0; n < 10; n++) hw_queue.push_back(make_write(host_line(), random_mask()));
      wait_drivers_idle();
      for (int n = 0; n < 2000 && u_ref.unacked() != 0; n++) @(step_done);
      start = u_ref.next_seq;
      power_loss();
      wait_state(STATE_IDLE);
      replay();
      if (replay_end != start) fail($sformatf("replay after an empty start ended at %08h, expected %08h", replay_end, start));
      quiesce();

      // a power loss at points of an empty start
      for (int i = 0; i < 7; i++) begin
        traffic_spread();
        wait_cycles(200);
        power_loss();
        wait_state(STATE_IDLE);
        loss_in_empty_start(loss_points[i]);
      end
      quiesce();
    endtask

    // power fail in each state
    task automatic run_power_fail();
      int b;
      bit [33:0] a;
      int s;
      bit [31:0] status;
      cycle_limit = 300000;
      power_on(16, 6);
      wait_state(STATE_IDLE);
      empty_start(random32());
      make_pool(400);

      // RUN, with a pulse of the shortest length that is seen
      traffic_spread();
      wait_writes(writes_accepted + 300 + random_below(300));
      power_fail_assert(3);
      wait_pfail_done(1);
      power_loss();

      // INIT and IDLE: no checkpoint, the old one must survive
      core_reset_assert();
      core_reset_release();
      wait_cycles(random_range(10, 200));
      power_fail_assert();
      wait_pfail_done(0);
      power_loss();
      wait_state(STATE_IDLE);
      power_fail_assert();
      wait_pfail_done(0);
      power_loss();
      wait_state(STATE_IDLE);
      replay();
      if (replay_none) fail("the checkpoint did not survive a power fail before the start command");

      // a write waiting on a full bucket when power fails
      b = random_below(512);
      avoid_bucket.delete();
      avoid_bucket[b] = 1;
      build_backlog(150, 5);
      dw_pct = 3;
      for (int j = 0; j < 12; j++) hw_queue.push_back(make_write(line_in_bucket(b), partial_mask()));
      for (int n = 0; n < 400 && !u_ref.write_waiting(); n++) @(step_done);
      if (!u_ref.write_waiting()) fail("bench: no write waits on the full bucket");
      wait_cycles(10);
      power_fail_assert();

      // a port that stalls often, so that home writes also wait behind other beats
      dw_mode = DW_RANDOM;
      dw_pct = 50;
      wait_pfail_done(1);
      dw_mode = DW_ON;
      avoid_bucket.delete();
      power_loss();
      wait_state(STATE_IDLE);
      replay();

      // REPLAY, with slow reads
      traffic_spread();
      wait_cycles(800);
      power_loss();
      wait_state(STATE_IDLE);
      dr_latency_min = 60;
      dr_latency_max = 120;
      replay_command();
      wait_cycles(random_range(100, 600));
      power_fail_assert();
      wait_pfail_done(0);
      in_replay = 0;
      dr_latency_min = 2;
      dr_latency_max = 30;
      power_loss();
      wait_state(STATE_IDLE);
      replay();

      // CLEAR after replay
      traffic_spread();
      wait_cycles(500);
      power_loss();
      wait_state(STATE_IDLE);
      dw_mode = DW_RANDOM;
      dw_pct = 25;
      replay_command();
      for (int n = 0; n < 40000 && !(u_ref.invalidate_kind.num() < 900 && u_ref.invalidate_kind.num() > 0); n++) @(step_done);
      power_fail_assert();
      wait_pfail_done(0);
      in_replay = 0;
      awaiting_open = 0;
      dw_mode = DW_ON;
      power_loss();
      wait_state(STATE_IDLE);
      replay();

      // CLEAR of an empty start
      traffic_spread();
      wait_cycles(300);
      power_loss();
      wait_state(STATE_IDLE);
      dw_mode = DW_RANDOM;
      dw_pct = 30;
      status = random32();
      reg_write(REG_RING_BASE, {11'b0, ring_base});
      reg_write(REG_FIRST_SEQ, status);
      u_ref.start_empty(status, ring_line());
      awaiting_open = 1;
      reg_write(REG_CONTROL, 32'h1);
      wait_cycles(random_range(200, 2000));
      read_state(s, status);
      if (s != STATE_CLEAR) fail($sformatf("STATUS %08h during an empty start", status));
      power_fail_assert();
      wait_pfail_done(0);
      awaiting_open = 0;
      dw_mode = DW_ON;
      power_loss();
      wait_state(STATE_IDLE);
      replay();

      // NO_CHECKPOINT
      if (!replay_none) begin
        power_loss();
        wait_state(STATE_IDLE);
        u_ref.set_base(ring_line());
        u_ref.put_checkpoint(0, 0, 0, 1);
        u_ref.put_checkpoint(1, 0, 0, 2);
        replay();
      end
      power_fail_assert();
      wait_pfail_done(0);
      power_loss();
      wait_state(STATE_IDLE);
      empty_start(random32());

      // PFAIL held by a DRAM stall
      traffic_spread();
      wait_cycles(400);
      dw_mode = DW_OFF;
      power_fail_assert(3);
      wait_cycles(40);
      read_state(s, status);
      if (status != {22'b0, 1'b0, 1'b1, 5'b0, 3'(STATE_PFAIL)}) fail($sformatf("STATUS %08h with the power-fail checkpoint held", status));
      expect_writes_ignored("PFAIL");
      dw_mode = DW_ON;
      wait_pfail_done(1, 0);
      power_loss();
      wait_state(STATE_IDLE);
      replay();
      quiesce();
      $display("FIGURE pfail_checkpoint_cycles %0d", pfail_checkpoint_max);
    endtask

    // registers
    task automatic expect_writes_ignored(string state);
      bit [31:0] base_before;
      bit [31:0] first_before;
      reg_read(REG_RING_BASE, base_before);
      reg_read(REG_FIRST_SEQ, first_before);
      reg_write(REG_RING_BASE, ~base_before);
      reg_write(REG_FIRST_SEQ, ~first_before);
      reg_expect(REG_RING_BASE, base_before, {"after a write in ", state});
      reg_expect(REG_FIRST_SEQ, first_before, {"after a write in ", state});
    endtask

    task automatic run_registers();
      bit [31:0] got;
      bit [31:0] value;
      int s;
      bit [31:0] status;
      cycle_limit = 300000;
      power_on(16, 6);

      // INIT: held until the initialization ends, then carried out
      reg_write(REG_RING_BASE, {11'b0, ring_base}, 0);
      if (reg_done_time < rst_rise_time + real'(INIT_CYCLES * period_ps) / 1000.0) fail("register write acknowledged during the initialization");
      reg_expect(REG_RING_BASE, {11'b0, ring_base}, "written in INIT");

      // IDLE: every register, unlisted addresses, read-only registers
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_CONTROL, 0);
      reg_expect(REG_STATUS, STATE_IDLE);
      reg_expect(REG_FIRST_SEQ, 0);
      reg_expect(REG_NEXT_SEQ, 0);
      reg_expect(REG_OLDEST_SEQ, 0);
      reg_expect(REG_LIVE_COUNT, 0);
      reg_expect(REG_REPLAY_COUNT, 0);
      reg_expect(REG_REPLAY_STOP, 0);
      reg_write(REG_RING_BASE, 32'hFFFF_FFFF);
      reg_expect(REG_RING_BASE, 32'h001F_FFFF, "bits above 20");
      reg_write(REG_RING_BASE, {11'b0, ring_base});
      value = random32();
      reg_write(REG_FIRST_SEQ, value);
      reg_expect(REG_FIRST_SEQ, value);
      for (int r = 0; r < 10; r++) begin
        bit [7:0] addr;
        addr = 8'(4 * r);
        if (addr != REG_CONTROL && addr != REG_RING_BASE && addr != REG_FIRST_SEQ) reg_write(addr, 32'hFFFF_FFFF);
      end
      reg_expect(REG_ID, ID_VALUE, "after a write");
      reg_expect(REG_STATUS, STATE_IDLE, "after a write");
      reg_expect(REG_NEXT_SEQ, 0, "after a write");
      reg_expect(REG_OLDEST_SEQ, 0, "after a write");
      reg_expect(REG_LIVE_COUNT, 0, "after a write");
      reg_expect(REG_REPLAY_COUNT, 0, "after a write");
      reg_expect(REG_REPLAY_STOP, 0, "after a write");
      for (int r = 10; r < 64; r += 1 + random_below(6)) begin
        reg_write(8'(4 * r), random32());
        reg_expect(8'(4 * r), 0, "unlisted");
      end
      reg_expect(REG_FIRST_SEQ, value, "after unlisted writes");

      // back to back accesses
      reg_keep = 1;
      for (int n = 0; n < 6; n++) begin
        reg_read(REG_ID, got);
        if (got != ID_VALUE) fail($sformatf("ID %08h in back-to-back reads", got));
        reg_write(REG_FIRST_SEQ, value + 32'(n));
      end
      reg_keep = 0;
      reg_read(REG_FIRST_SEQ, got);
      if (got != value + 32'd5) fail($sformatf("FIRST_SEQ %08h after back-to-back writes", got));

      // CLEAR of an empty start, slowed by the DRAM
      dw_mode = DW_RANDOM;
      dw_pct = 30;
      u_ref.start_empty(got, ring_line());
      awaiting_open = 1;
      reg_write(REG_CONTROL, 32'h3);
      read_state(s, status);
      if (status != STATE_CLEAR) fail($sformatf("STATUS %08h during an empty start", status));
      expect_writes_ignored("CLEAR");
      reg_write(REG_CONTROL, 32'h2);
      reg_write(REG_CONTROL, 32'h1);
      reg_expect(REG_CONTROL, 0);
      dw_mode = DW_ON;
      wait_until_open(20000);
      reg_expect(REG_STATUS, STATE_RUN);

      // RUN: moving values, ignored writes and commands
      make_pool(300);
      traffic_spread();
      for (int n = 0; n < 30; n++) begin
        reg_read_window(REG_NEXT_SEQ);
        reg_read_window(REG_OLDEST_SEQ);
        reg_read_window(REG_LIVE_COUNT);
      end
      expect_writes_ignored("RUN");
      reg_write(REG_CONTROL, 32'h1);
      reg_write(REG_CONTROL, 32'h2);
      reg_expect(REG_STATUS, STATE_RUN, "after start commands in RUN");
      quiesce();
      reg_expect(REG_NEXT_SEQ, u_ref.next_seq, "when idle");
      reg_expect(REG_OLDEST_SEQ, u_ref.oldest_seq, "when idle");
      reg_expect(REG_LIVE_COUNT, 0, "when idle");

      // reg_rst_n during accesses while the core runs
      traffic_spread();
      for (int offset = 0; offset < 10; offset += 3) begin
        fork
          reg_write(REG_CONTROL, 32'h1, 0);
          begin
            while (!reg_req) @(posedge reg_clk);
            repeat (offset) @(posedge reg_clk);
            reg_reset();
          end
        join
        reg_expect(REG_STATUS, STATE_RUN, "after reg_rst_n");
      end

      // PFAIL and PFAIL_DONE
      dw_mode = DW_OFF;
      power_fail_assert();
      wait_cycles(40);
      read_state(s, status);
      if (status != 32'h0000_0105) fail($sformatf("STATUS %08h in PFAIL", status));
      expect_writes_ignored("PFAIL");
      dw_mode = DW_ON;
      wait_pfail_done(1);
      expect_writes_ignored("PFAIL_DONE");
      reg_write(REG_CONTROL, 32'h1);
      reg_write(REG_CONTROL, 32'h2);
      read_state(s, status);
      if (status != 32'h0000_0306) fail($sformatf("STATUS %08h after commands in PFAIL_DONE", status));

      // rst_n during an access, and REPLAY
      stop_traffic();
      hw_queue.delete();
      lk_queue.delete();
      fork
        reg_write(REG_RING_BASE, {11'b0, ring_base}, 0);
        begin
          while (!reg_req) @(posedge clk);
          repeat (random_range(0, 8)) @(posedge clk);
          core_reset_assert();
          pwr_fail = 0;
          core_reset_release();
        end
      join
      reg_expect(REG_RING_BASE, {11'b0, ring_base}, "written across rst_n");
      expect_reset_registers_but_base();
      dr_ready_pct = 0;
      replay_command();
      read_state(s, status);
      if (status != STATE_REPLAY) fail($sformatf("STATUS %08h during replay", status));
      expect_writes_ignored("REPLAY");
      reg_write(REG_CONTROL, 32'h1);
      dr_ready_pct = 100;
      replay_finish();
      quiesce();

      // NO_CHECKPOINT: configuration writes and an empty start are taken
      power_loss();
      wait_state(STATE_IDLE);
      u_ref.set_base(ring_line());
      u_ref.put_checkpoint(0, 0, 0, 2);
      u_ref.put_checkpoint(1, 0, 0, 1);
      u_ref.forget_durable();
      replay();
      if (!replay_none) fail("bench: both checkpoints were spoiled");
      reg_expect(REG_STATUS, STATE_NO_CHECKPOINT);
      value = random32();
      reg_write(REG_FIRST_SEQ, value);
      reg_expect(REG_FIRST_SEQ, value, "written in NO_CHECKPOINT");
      ring_base = ring_base ^ 21'h10;
      empty_start(value);
      traffic_spread();
      wait_cycles(300);
      quiesce();
    endtask

    task automatic expect_reset_registers_but_base();
      reg_expect(REG_STATUS, STATE_IDLE);
      reg_expect(REG_FIRST_SEQ, 0);
      reg_expect(REG_NEXT_SEQ, 0);
      reg_expect(REG_OLDEST_SEQ, 0);
      reg_expect(REG_LIVE_COUNT, 0);
      reg_expect(REG_REPLAY_COUNT, 0);
      reg_expect(REG_REPLAY_STOP, 0);
    endtask

  endclass

  // directed runs
  localparam int COUNT_GROUP = 64;
  // the drain pauses a few cycles at each home write that frees a slot, four of them a run
  localparam int DRAIN_IDLE_LIMIT = 16;

  // port policy of the directed runs: ring beats pass at once, and a home write only while
  // the oldest entry lies below retire_gate; with home_hold set it also waits that many
  // cycles and for a write short of its mirror, which keeps a backlog from draining.
  // second_cycle takes every beat in its second cycle instead.
  bit [31:0] retire_gate = 0;
  int        home_hold = 0;
  bit        second_cycle = 0;

  function automatic bit directed_ready();
    bit again;
    again = dw_prev_valid && !dw_prev_taken && dw_prev_reset == rst_fall_count;
    if (dw_valid !== 1'b1) return 1;
    if (second_cycle) return again;
    if (dw_addr - ring_line() < 34'd6146) return 1;
    if (!u_ref.seq_lt(u_ref.oldest_seq, retire_gate)) return 0;
    return home_hold == 0 || (again && cycle + 1 - dw_offer_edge >= home_hold && !u_ref.mirror_complete());
  endfunction

  function automatic bit [33:0] line_outside();
    bit [33:0] a;
    do a = host_line(); while (avoid_bucket.exists(u_ref.bucket_of(a)));
    return a;
  endfunction

  // the oldest entry is mirrored, so its home write is due
  function automatic bit home_due();
    return u_ref.live() != 0 && u_ref.log.exists(u_ref.oldest_seq)
           && u_ref.log[u_ref.oldest_seq].data_done && u_ref.log[u_ref.oldest_seq].header_done;
  endfunction

  class directed extends bench;

    bit brought_up;

    // the directed runs share one simulation, and each later one starts from a
    // quiet log, a core reset and an empty start
    task automatic bring_up(bit [31:0] first);
      if (!brought_up) begin
        brought_up = 1;
        super.bring_up(first);
        return;
      end
      cycle_limit += cycle;
      dw_mode = DW_ON;
      quiesce();
      core_reset();
      wait_state(STATE_IDLE);
      empty_start(first);
    endtask

    task automatic run_all();
      run_bank_wait();
      run_live_counts();
      run_pfail_drain();
    endtask

    task automatic wait_acknowledged(int limit = 2000);
      for (int n = 0; n < limit && u_ref.unacked() != 0; n++) @(step_done);
      if (u_ref.unacked() != 0) begin
        fail($sformatf("%0d writes unacknowledged after %0d cycles", u_ref.unacked(), limit));
        $finish;
      end
    endtask

    // A write waits at most 20 cycles for a bank that walks keep busy, so a DRAM stall that
    // begins with empty data slots lets exactly MIRROR_DEPTH writes take their slots, and
    // two more fill the input buffer. Seven entries four writes apart put every probe in
    // the bank of the next write. The drain is idle behind the stall and no acknowledgement
    // waits, so only the append's own hold-back can open the bank.
    task automatic run_bank_wait();
      int b;
      bit [31:0] hot_seq;
      longint stall_start;
      longint taken;
      cycle_limit = 200000;
      bring_up(random32());
      make_pool(200);
      for (int rep = 0; rep < 6; rep++) begin
        b = random_below(512);
        avoid_bucket.delete();
        avoid_bucket[b] = 1;
        build_backlog(100, 5);
        dw_pct = 2;
        for (int j = 0; j < 28; j++) hw_queue.push_back(make_write(j % 4 == 0 ? line_in_bucket(b) : line_outside(), random_mask()));
        wait_drivers_idle();

        // the next write goes to the bank of the bucket's entries
        hot_seq = u_ref.bucket_entries[b][0];
        while (2'(u_ref.next_seq - hot_seq) != 2'd0) begin
          hw_queue.push_back(make_write(line_outside(), random_mask()));
          wait_drivers_idle();
        end
        wait_mirrored();
        wait_acknowledged();
        if (u_ref.bucket_live(b) != 7) fail($sformatf("bench: bucket %0d holds %0d live entries, expected 7", b, u_ref.bucket_live(b)));

        // stall, let the drain fill its buffers, then walks back to back
        dw_mode = DW_OFF;
        wait_cycles(40);
        hot_addr = line_in_bucket(b);
        lk_pattern = PATTERN_FIXED;
        lk_offer_pct = 100;
        lk_auto = 1;
        wait_cycles(30);

        // writes into the stall
        measure_start();
        stall_start = writes_accepted;
        hw_pattern = PATTERN_AVOID;
        hw_offer_pct = 100;
        hw_auto = 1;
        wait_cycles(4 + 20 + 3 * MIRROR_DEPTH + 10);
        taken = writes_accepted - stall_start;
        measure = 0;
        hw_auto = 0;
        lk_auto = 0;
        $display("bank wait %0d: bucket %0d in bank %0d, walks of %.2f probes, %0d writes taken in the stall",
                 rep, b, 2'(hot_seq - u_ref.session_oldest), mean_probes(), taken);
        if (mean_probes() < 6.5) fail($sformatf("bench: walks of %.2f probes, the bucket drained too soon", mean_probes()));
        if (taken != MIRROR_DEPTH + 2)
          fail($sformatf("%0d writes accepted in a DRAM stall against walks on the bank of the first, expected %0d",
                         taken, MIRROR_DEPTH + 2));
        dw_mode = DW_ON;
        avoid_bucket.delete();
        quiesce();
      end
      hw_pattern = PATTERN_SPREAD;
      lk_pattern = PATTERN_SPREAD;
    endtask

    task automatic wait_slots(int count, string what);
      for (int n = 0; n < 12 * count + 200; n++) begin
        if (u_ref.mirror_seq == u_ref.next_seq && !(hw_valid && !hw_taken) && hw_queue.size() == 0) return;
        @(step_done);
      end
      fail($sformatf("writes %0s waited for a slot: %0d of %0d still without their mirror",
                     what, int'(u_ref.next_seq - u_ref.mirror_seq) + hw_queue.size() + (hw_valid && !hw_taken), count));
      $finish;
    endtask

    // one timed walk a bucket, of as many probes as the bucket has live entries; the extra
    // bucket holds one more
    task automatic expect_probes(int group [$], int live, string what, int extra = -1);
      foreach (group[i]) begin
        int want;
        want = group[i] == extra ? live + 1 : live;
        if (u_ref.bucket_live(group[i]) != want)
          fail($sformatf("bench: bucket %0d holds %0d live entries %0s, expected %0d", group[i], u_ref.bucket_live(group[i]), what, want));
        timed_lookup(line_in_bucket(group[i]));
      end
    endtask

    task automatic retire_to(bit [31:0] gate);
      retire_gate = gate;
      home_hold = 0;
      for (int n = 0; n < 20000 && u_ref.seq_lt(u_ref.oldest_seq, gate); n++) @(step_done);
      if (u_ref.oldest_seq != gate) begin
        fail($sformatf("bench: oldest entry %08h, the drain did not reach %08h", u_ref.oldest_seq, gate));
        $finish;
      end
      wait_cycles(20);
    endtask

    // Every bucket goes from empty to eight live entries and back, 64 buckets at a time.
    // Each step is seen in the probes of a walk and in the slots that writes take, and the
    // limit in a ninth write that must wait. The group's entries stay live behind a backlog
    // in other buckets, which loses about one entry for two writes of the group.
    task automatic run_live_counts();
      int order [512];
      cycle_limit = 2000000;
      bring_up(random32());
      for (int i = 0; i < 512; i++) order[i] = i;
      for (int i = 511; i > 0; i--) begin
        int j;
        int t;
        j = random_below(i + 1);
        t = order[i];
        order[i] = order[j];
        order[j] = t;
      end
      dw_mode = DW_DIRECTED;
      for (int g = 0; g < 512 / COUNT_GROUP; g++) begin
        int group [$];
        bit [31:0] first;
        bit [31:0] ninth;
        group.delete();
        avoid_bucket.delete();
        for (int i = 0; i < COUNT_GROUP; i++) begin
          group.push_back(order[COUNT_GROUP * g + i]);
          avoid_bucket[order[COUNT_GROUP * g + i]] = 1;
        end

        // backlog
        retire_gate = u_ref.next_seq + 32'h1000_0000;
        home_hold = 8;
        hw_pattern = PATTERN_AVOID;
        hw_offer_pct = 100;
        hw_auto = 1;
        for (int n = 0; n < 40000 && u_ref.live() < COUNT_GROUP * 8 / 2 + 160; n++) @(step_done);
        hw_auto = 0;
        wait_drivers_idle();
        first = u_ref.next_seq;
        retire_gate = first;

        // up, one entry a bucket a round
        for (int k = 1; k <= 8; k++) begin
          foreach (group[i]) hw_queue.push_back(make_write(line_in_bucket(group[i]), random_mask()));
          wait_slots(COUNT_GROUP, $sformatf("to buckets of %0d live entries", k - 1));
          wait_acknowledged();
          if (!u_ref.seq_lt(u_ref.oldest_seq, first)) begin
            fail($sformatf("bench: the backlog ran out in round %0d of group %0d", k, g));
            $finish;
          end
          wait_cycles(20);
          expect_probes(group, k, "after appends");
        end
        $display("live counts: group %0d at eight entries a bucket, %0d backlog entries left", g, int'(first - u_ref.oldest_seq));

        // a ninth write
        ninth = u_ref.next_seq;
        hw_queue.push_back(make_write(line_in_bucket(group[0]), random_mask()));
        wait_drivers_idle();
        wait_cycles(60);
        if (!u_ref.seq_lt(u_ref.oldest_seq, first)) fail($sformatf("bench: the backlog ran out before the ninth write of group %0d", g));
        if (u_ref.mirror_seq != ninth) fail($sformatf("write %08h to bucket %0d of eight live entries got its slot with none retired", ninth, group[0]));

        // down, one entry a bucket a round; the ninth write takes its slot in the first
        for (int k = 7; k >= 0; k--) begin
          retire_to(first + 32'(COUNT_GROUP * (8 - k)));
          expect_probes(group, k, "after retirements", group[0]);
        end
        retire_gate = u_ref.next_seq + 32'h1000_0000;
        quiesce();
      end
      dw_mode = DW_ON;
      hw_pattern = PATTERN_SPREAD;
      avoid_bucket.delete();
    endtask

    // While an accepted write waits for its slot the drain runs as it does before a power
    // fail, so the port never idles with a home write due. The DRAM takes each beat in its
    // second cycle, so the next home write is granted while the port is still occupied.
    task automatic drain_for_waiting_write(bit power_fails);
      int b;
      int idle;
      int window;
      string phase;
      phase = power_fails ? "after power fail" : "before power fail";
      b = random_below(512);
      avoid_bucket.delete();
      avoid_bucket[b] = 1;
      build_backlog(150, 5);
      dw_pct = 3;
      for (int j = 0; j < 12; j++) hw_queue.push_back(make_write(line_in_bucket(b), partial_mask()));
      for (int n = 0; n < 400 && !u_ref.write_waiting(); n++) @(step_done);
      if (!u_ref.write_waiting()) fail("bench: no write waits on the full bucket");
      wait_cycles(10);
      second_cycle = 1;
      dw_mode = DW_DIRECTED;
      if (power_fails) power_fail_assert();
      wait_cycles(u_ref.PFAIL_SETTLE + 4);

      // idle port cycles until the last waiting write has its slot
      idle = 0;
      window = 0;
      while (u_ref.write_waiting() && window < 20000) begin
        @(step_done);
        window++;
        if (dw_valid !== 1'b1 && home_due()) idle++;
      end
      $display("drain for a waiting write %0s: port idle in %0d of %0d cycles with a home write due", phase, idle, window);
      if (u_ref.write_waiting()) fail("the write waiting for a slot never got one");
      if (idle > DRAIN_IDLE_LIMIT)
        fail($sformatf("port idle in %0d cycles with a home write due while a write waited %0s, limit %0d",
                       idle, phase, DRAIN_IDLE_LIMIT));
      second_cycle = 0;
      dw_mode = DW_ON;
      avoid_bucket.delete();
      if (power_fails) begin
        wait_pfail_done(1);
        power_loss();
        wait_state(STATE_IDLE);
        replay();
      end
      quiesce();
    endtask

    task automatic run_pfail_drain();
      cycle_limit = 300000;
      bring_up(random32());
      make_pool(300);
      for (int rep = 0; rep < 3; rep++) begin
        drain_for_waiting_write(0);
        drain_for_waiting_write(1);
      end
    endtask

  endclass

  directed directed_steps;

  bench steps;

  // run selection
  initial begin
    rst_n = 0;
    reg_rst_n = 0;
    hw_valid = 0;
    hw_addr = '0;
    hw_data = '0;
    hw_mask = '0;
    hw_poison = 0;
    lk_valid = 0;
    lk_addr = '0;
    rsp_ready = 0;
    dw_ready = 0;
    dr_ready = 0;
    dr_rvalid = 0;
    dr_rdata = '0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    pwr_fail = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("stall_spacing=%d", stall_spacing));
    if ($value$plusargs("period_ns=%f", period_ns)) period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    prng_state = prng_state ^ {32'(seed), 32'(seed) * 32'h2545_F491};
    repeat (4) void'(random32());
    ring_base = 21'(random32());
    if (ring_base == 0) ring_base = 21'h1;
    reg_phase_ps = random_below(20000);
    void'($value$plusargs("reg_phase_ps=%d", reg_phase_ps));
    seeded = 1;

    if (u_ref.crc_text("123456789") != 32'hCBF4_3926) begin
      $display("BENCH FAIL: crc32(\"123456789\") gives %08h", u_ref.crc_text("123456789"));
      $error("crc check value");
      $finish;
    end
    $display("run %s seed %0d period %0d ps ring base %06h", test_name, seed, period_ps, ring_base);

    steps = new;
    case (test_name)
      "workload":   steps.run_workload();
      "stalls":     steps.run_stalls();
      "hazards":    steps.run_hazards();
      "hot_lines":  steps.run_hot_lines();
      "latency":    steps.run_latency();
      "resets":     steps.run_resets();
      "replay":     steps.run_replay();
      "power_fail": steps.run_power_fail();
      "registers":  steps.run_registers();
      "directed": begin
        directed_steps = new;
        directed_steps.run_all();
      end
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    $display("writes %0d lookups %0d responses %0d DRAM writes %0d", writes_accepted, lookups_accepted, responses_done, dram_writes);
    if (u_ref.errors != 0) $display("BENCH FAIL: %0d errors, the last: %s", u_ref.errors, u_ref.last_error);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
