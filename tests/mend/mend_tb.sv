`timescale 1ns/1ps

module mend_tb;

  localparam bit [7:0] REG_CONTROL      = 8'h04;
  localparam bit [7:0] REG_STATUS       = 8'h08;
  localparam bit [7:0] REG_RING_BASE    = 8'h0C;
  localparam bit [7:0] REG_FIRST_SEQ    = 8'h10;
  localparam bit [7:0] REG_LIVE_COUNT   = 8'h1C;
  localparam bit [7:0] REG_REPLAY_COUNT = 8'h20;
  localparam bit [7:0] REG_REPLAY_STOP  = 8'h24;

  localparam int STATE_IDLE       = 1;
  localparam int STATE_REPLAY     = 2;
  localparam int STATE_CLEAR      = 3;
  localparam int STATE_RUN        = 4;
  localparam int STATE_PFAIL_DONE = 6;

  localparam bit [20:0] RING_BASE        = 21'h0_1234;
  localparam bit [33:0] RING_LINE        = {RING_BASE, 13'd0};
  localparam bit [15:0] HEADER_MAGIC     = 16'h5750;
  localparam bit [15:0] CHECKPOINT_MAGIC = 16'h434B;

  localparam int RESET_CYCLES = 10;
  localparam int EDGE_LIMIT   = 150000;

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

  string test_name = "";

  // clocks
  initial begin
    clk = 0;
    forever begin
      #0.556 clk = 1;
      #0.555 clk = 0;
    end
  end

  initial begin
    reg_clk = 0;
    #5.003;
    forever begin
      reg_clk = 1;
      #10.0;
      reg_clk = 0;
      #10.0;
    end
  end

  // formats
  function automatic bit [31:0] crc_bytes(bit [647:0] bytes, int count);
    bit [31:0] crc;
    crc = '1;
    for (int i = 0; i < count; i++) begin
      crc ^= {24'd0, bytes[8*i +: 8]};
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic bit [31:0] record_crc(bit [511:0] data, bit [63:0] mask, bit [31:0] seq, bit poison, bit [33:0] addr);
    return crc_bytes({poison, 5'd0, addr, seq, mask, data}, 81);
  endfunction

  function automatic bit [31:0] checkpoint_crc(bit [95:0] fields);
    return crc_bytes({552'd0, fields}, 12);
  endfunction

  // traffic
  bit [63:0] prng = 64'h2545_F491_4F6C_DD1D;

  function automatic bit [31:0] random32();
    prng ^= prng << 13;
    prng ^= prng >> 7;
    prng ^= prng << 17;
    return prng[63:32] ^ prng[31:0];
  endfunction

  // bit 33 keeps every host line clear of the mirror region
  function automatic bit [33:0] host_line();
    return {2'b10, random32()};
  endfunction

  function automatic bit [511:0] random_line();
    bit [511:0] line;
    for (int i = 0; i < 16; i++) line[32*i +: 32] = random32();
    return line;
  endfunction

  typedef struct {
    longint     offer_edge;
    bit [33:0]  addr;
    bit [511:0] data;
    bit [63:0]  mask;
    bit         poison;
  } offer_t;

  typedef struct {
    longint     taken;
    bit [31:0]  seq;
    bit [33:0]  addr;
    bit [511:0] data;
    bit [63:0]  mask;
    bit         poison;
    longint     data_edge;
    longint     header_edge;
    longint     home_edge;
    longint     ack_edge;
  } write_t;

  typedef struct {
    longint     offered;
    longint     accepted;
    bit [511:0] line;
    bit [63:0]  be;
  } checkpoint_t;

  typedef struct {
    longint     taken;
    bit [33:0]  addr;
    longint     answered;
    bit [63:0]  covered;
    bit [511:0] data;
  } lookup_t;

  offer_t      hw_queue [$];
  offer_t      lk_queue [$];
  bit          hw_stream = 0;
  bit          lk_stream = 0;
  bit          hw_taken = 0;
  bit          lk_taken = 0;
  bit          dr_hold = 0;

  write_t      writes [$];
  checkpoint_t checkpoints [$];
  bit [31:0]   seq_next = 0;
  bit          awaiting_open = 0;
  bit          tracking = 0;
  longint      open_edge = 0;
  string       errors [$];

  function automatic void note(string text);
    errors.push_back(text);
    $display("  error: %s", text);
  endfunction

  // edges and port observation
  longint edge_count = 0;
  bit     dw_held = 0;
  longint dw_offer_edge = 0;
  longint quiet_edges = 0;
  event   sampled;

  // reset window samples, one per edge after the fall
  bit     window_on = 0;
  longint fall_base = 0;
  bit     sample_hw [$];
  bit     sample_lk [$];
  bit     sample_dr [$];
  bit     sample_low [$];
  bit     sample_hw_taken [$];
  bit     sample_lk_taken [$];

  // DRAM behind both ports
  typedef struct {
    bit [511:0] data;
    int         left;
  } read_t;

  bit         dram_on = 0;
  bit [511:0] dram [bit [33:0]];
  read_t      beats [$];
  int         read_latency = 8;
  int         header_beats = 0;
  int         checkpoint_beats = 0;
  int         header_target = 0;
  int         checkpoint_target = 0;
  longint     start_done_edge = 0;

  // The release passes the same synchronizer and unit reset registers as the fall, so the logic
  // runs from the fourth edge after the rise and a registered ready is 1 from the fifth.
  localparam int RELEASE_EDGE = 5;
  localparam int INIT_CYCLES  = 256;

  bit        release_watch = 0;
  longint    rise_base = 0;
  bit [31:0] post_seq = 0;
  write_t    post_writes [$];
  lookup_t   post_lookups [$];
  int        acks_seen = 0;
  int        answers_seen = 0;
  longint    hw_open_edge = 0;
  longint    lk_open_edge = 0;
  longint    dr_up_edge = 0;
  longint    dr_down_edge = 0;
  bit        dr_checked = 0;
  bit        dr_at_release_edge = 0;
  longint    busy_edge = 0;
  string     busy_port = "";
  longint    first_beat_edge = 0;
  int        first_beat_stale = 0;
  int        stale_left = 0;
  longint    request_edges [$];
  bit [33:0] request_addrs [$];
  int        stale_at_request = 0;

  // A lookup ahead of its write is followed by the write at the next edge and, while DRAM holds
  // back the home write, by a second lookup, which must find the entry still live. A queued lookup
  // waits behind five others whose responses are held until the write's data beat is accepted
  // (three hold the response credits and two wait for a walk), so it walks with the write appended.
  localparam int FIRST_AT_ONCE = 1;
  localparam int FIRST_QUEUED  = 2;
  localparam int QUEUED_AHEAD  = 5;

  localparam int AHEAD_LOOKUP = 1;
  localparam int AHEAD_APPEND = 2;
  localparam int AHEAD_WRITE  = 3;
  localparam int AHEAD_HELD   = 4;
  localparam int AHEAD_HOME   = 5;
  localparam int AHEAD_DONE   = 6;

  int         ahead_stage = 0;
  bit [33:0]  ahead_line = 0;
  bit [511:0] ahead_data = 0;
  int         ahead_index = -1;
  int         behind_index = -1;
  bit         response_hold = 0;
  longint     append_edge = 0;
  bit         home_hold = 0;
  longint     home_offer_edge = 0;

  // power-fail window
  bit     pf_watch = 0;
  longint pf_edge = 0;
  bit     pf_ready [$];
  bit     late_seen = 0;
  longint late_edge = 0;
  bit [33:0] late_addr = 0;

  function automatic string beat_kind(bit [33:0] addr);
    bit [33:0] offset;
    offset = addr - RING_LINE;
    if (offset < 34'd4096) return "mirror data";
    if (offset < 34'd6144) return "header";
    if (offset < 34'd6146) return "checkpoint";
    return "home write";
  endfunction

  function automatic string at(longint e);
    if (e >= pf_edge) return $sformatf("p+%0d", e - pf_edge);
    return $sformatf("p-%0d", pf_edge - e);
  endfunction

  always @(posedge clk) begin
    edge_count++;
    observe(edge_count);
    -> sampled;
  end

  task automatic observe(longint e);
    bit hw_now;
    bit lk_now;

    if (e > EDGE_LIMIT) begin
      $display("MENDTEST %s FAIL time-out at edge %0d", test_name, e);
      $error("time-out");
      $finish;
    end

    hw_now = hw_valid === 1'b1 && hw_ready === 1'b1;
    lk_now = lk_valid === 1'b1 && lk_ready === 1'b1;

    if (awaiting_open && hw_ready === 1'b1) begin
      awaiting_open = 0;
      tracking = 1;
      open_edge = e;
    end

    // host write and lookup links
    if (hw_now) begin
      write_t w;
      w = '{taken: e, seq: seq_next, addr: hw_addr, data: hw_data, mask: hw_mask, poison: hw_poison,
            data_edge: 0, header_edge: 0, home_edge: 0, ack_edge: 0};
      seq_next++;
      hw_taken = 1;
      if (tracking) writes.push_back(w);
    end
    if (lk_now) lk_taken = 1;

    // response and DRAM write ports
    if (tracking && rsp_valid === 1'b1 && rsp_ready === 1'b1 && rsp_kind === 1'b0) on_ack(e);

    if (pf_watch && !late_seen && dw_valid !== 1'b0 && checkpoints.size() != 0 && e > checkpoints[0].accepted) begin
      late_seen = 1;
      late_edge = e;
      late_addr = dw_addr;
    end
    if (dw_valid === 1'b1) begin
      if (!dw_held) dw_offer_edge = e;
      if (tracking && dw_ready === 1'b1) on_dram_write(e);
      dw_held = dw_ready !== 1'b1;
    end else begin
      dw_held = 0;
    end
    quiet_edges = (dw_valid === 1'b1 || rsp_valid === 1'b1) ? 0 : quiet_edges + 1;

    if (window_on) begin
      sample_hw.push_back(hw_ready !== 1'b0);
      sample_lk.push_back(lk_ready !== 1'b0);
      sample_dr.push_back(dr_rready !== 1'b0);
      sample_low.push_back(rst_n === 1'b0);
      sample_hw_taken.push_back(hw_now);
      sample_lk_taken.push_back(lk_now);
    end
    if (pf_watch && e >= pf_edge - 1 && e <= pf_edge + 40) pf_ready.push_back(hw_ready === 1'b1);
    if (dram_on) dram_edge(e);
    if (release_watch && e > rise_base) after_release(e, hw_now, lk_now);
  endtask

  function automatic bit [511:0] dram_line(bit [33:0] addr);
    return dram.exists(addr) ? dram[addr] : '0;
  endfunction

  function automatic void dram_edge(longint e);
    bit [511:0] line;
    bit [33:0]  offset;

    // read data, each beat offered once its latency has passed with dr_rready at 1
    if (dr_rvalid === 1'b1 && dr_rready === 1'b1 && beats.size() != 0 && beats[0].left == 0) begin
      beats.pop_front();
      if (release_watch && e > rise_base && first_beat_edge == 0) begin
        first_beat_edge = e;
        first_beat_stale = stale_left > 0;
      end
      if (stale_left > 0) stale_left--;
    end
    if (dr_rready === 1'b1) foreach (beats[i]) if (beats[i].left > 0) beats[i].left--;
    if (dr_valid === 1'b1 && dr_ready === 1'b1) begin
      beats.push_back('{data: dram_line(dr_addr), left: read_latency});
      if (release_watch && e > rise_base) begin
        if (request_edges.size() == 0) stale_at_request = stale_left;
        request_edges.push_back(e);
        request_addrs.push_back(dr_addr);
      end
    end

    if (dw_valid === 1'b1 && dw_ready === 1'b1) begin
      line = dram_line(dw_addr);
      for (int i = 0; i < 64; i++) if (dw_be[i]) line[8*i +: 8] = dw_data[8*i +: 8];
      dram[dw_addr] = line;
      offset = dw_addr - RING_LINE;
      if (offset >= 34'd4096 && offset < 34'd6144) header_beats++;
      if (offset == 34'd6144 || offset == 34'd6145) checkpoint_beats++;
      if (start_done_edge == 0 && header_beats >= header_target && checkpoint_beats >= checkpoint_target)
        start_done_edge = e;
    end
  endfunction

  function automatic int oldest_without(string field);
    foreach (writes[i]) begin
      if (field == "data" && writes[i].data_edge == 0) return i;
      if (field == "home" && writes[i].home_edge == 0) return i;
      if (field == "ack" && writes[i].ack_edge == 0) return i;
    end
    return -1;
  endfunction

  function automatic void on_ack(longint e);
    int i;
    i = oldest_without("ack");
    if (i < 0) begin
      note($sformatf("acknowledgement of %08h at edge %0d with no write waiting", rsp_data[31:0], e));
      return;
    end
    if (rsp_data[31:0] !== writes[i].seq || rsp_data[511:32] !== '0)
      note($sformatf("acknowledgement at edge %0d carries %08h, expected %08h", e, rsp_data[31:0], writes[i].seq));
    if (writes[i].data_edge == 0 || writes[i].header_edge == 0)
      note($sformatf("write %08h acknowledged at edge %0d before its mirror was accepted", writes[i].seq, e));
    writes[i].ack_edge = e;
  endfunction

  function automatic void on_header_half(longint e, int half, bit [255:0] fields, bit [10:0] beat);
    bit [31:0] seq;
    int i;
    seq = fields[31:0];
    i = -1;
    foreach (writes[n]) if (writes[n].seq == seq && writes[n].header_edge == 0) i = n;
    if (fields[191:176] != HEADER_MAGIC || i < 0) begin
      note($sformatf("header half %0d of beat %0d at edge %0d names no waiting write (seq %08h magic %04h)",
                     half, beat, e, seq, fields[191:176]));
      return;
    end
    if (seq[0] != half[0] || seq[11:1] != beat)
      note($sformatf("header of %08h at edge %0d in beat %0d half %0d", seq, e, beat, half));
    if (fields[127:64] != writes[i].mask || fields[161:128] != writes[i].addr || fields[162] != writes[i].poison
        || fields[175:163] != 0 || fields[255:192] != 0)
      note($sformatf("header of %08h at edge %0d holds the wrong fields", seq, e));
    if (fields[63:32] != record_crc(writes[i].data, writes[i].mask, seq, writes[i].poison, writes[i].addr))
      note($sformatf("header of %08h at edge %0d has CRC %08h, expected %08h", seq, e, fields[63:32],
                     record_crc(writes[i].data, writes[i].mask, seq, writes[i].poison, writes[i].addr)));
    writes[i].header_edge = e;
  endfunction

  function automatic void on_dram_write(longint e);
    bit [33:0] offset;
    int i;
    offset = dw_addr - RING_LINE;
    if (offset < 34'd4096) begin
      i = oldest_without("data");
      if (i < 0 || writes[i].seq[11:0] != offset[11:0]) begin
        note($sformatf("mirror data beat %0d at edge %0d with no write waiting for it", offset, e));
        return;
      end
      if (dw_be !== '1 || dw_data !== writes[i].data)
        note($sformatf("mirror data beat of %08h at edge %0d holds the wrong data", writes[i].seq, e));
      writes[i].data_edge = e;
    end else if (offset < 34'd6144) begin
      if (dw_be[31:0] != 0 && dw_be[31:0] != '1 || dw_be[63:32] != 0 && dw_be[63:32] != '1 || dw_be == 0)
        note($sformatf("header beat at edge %0d with byte enables %016h", e, dw_be));
      if (dw_be[0]) on_header_half(e, 0, dw_data[255:0], offset[10:0]);
      if (dw_be[32]) on_header_half(e, 1, dw_data[511:256], offset[10:0]);
    end else if (offset < 34'd6146) begin
      checkpoints.push_back('{offered: dw_offer_edge, accepted: e, line: dw_data, be: dw_be});
    end else begin
      i = oldest_without("home");
      if (i < 0 || dw_addr !== writes[i].addr || dw_be !== writes[i].mask) begin
        note($sformatf("home write to %09h at edge %0d out of order", dw_addr, e));
        return;
      end
      if (writes[i].data_edge == 0 || writes[i].header_edge == 0)
        note($sformatf("home write of %08h at edge %0d before its mirror was accepted", writes[i].seq, e));
      writes[i].home_edge = e;
    end
  endfunction

  // from the edge after the release, rise_base + 1 being the first
  function automatic void after_release(longint e, bit hw_now, bit lk_now);
    longint k;
    k = e - rise_base;

    if (hw_now)
      post_writes.push_back('{taken: e, seq: post_seq + post_writes.size(), addr: hw_addr, data: hw_data, mask: hw_mask,
                              poison: hw_poison, data_edge: 0, header_edge: 0, home_edge: 0, ack_edge: 0});
    if (lk_now) post_lookups.push_back('{taken: e, addr: lk_addr, answered: 0, covered: '0, data: '0});
    if (rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
      if (rsp_kind === 1'b1) on_answer(e);
      else on_post_ack(e);
    end

    case (ahead_stage)
      AHEAD_LOOKUP: if (lk_now && lk_addr == ahead_line) begin
        ahead_index = post_lookups.size() - 1;
        hw_queue.push_back('{offer_edge: e + 1, addr: ahead_line, data: ahead_data, mask: '1, poison: 1'b0});
        home_hold = 1;
        ahead_stage = AHEAD_APPEND;
      end
      AHEAD_APPEND: if (dw_valid === 1'b1 && dw_ready === 1'b1 && dw_addr - RING_LINE < 34'd4096
                        && dw_data === ahead_data) begin
        append_edge = e;
        response_hold = 0;
        ahead_stage = AHEAD_WRITE;
      end
      AHEAD_WRITE: if (dw_valid === 1'b1 && dw_addr === ahead_line) begin
        home_offer_edge = e;
        lk_queue.push_back('{offer_edge: e + 1, addr: ahead_line, data: '0, mask: '0, poison: 1'b0});
        ahead_stage = AHEAD_HELD;
      end
      AHEAD_HELD: begin
        if (lk_now && lk_addr == ahead_line) behind_index = post_lookups.size() - 1;
        if (behind_index >= 0 && post_lookups[behind_index].answered != 0) begin
          home_hold = 0;
          ahead_stage = AHEAD_HOME;
        end
      end
      AHEAD_HOME: if (dram_line(ahead_line) === ahead_data) ahead_stage = AHEAD_DONE;
      default: ;
    endcase

    if (hw_ready === 1'b1 && hw_open_edge == 0) hw_open_edge = e;
    if (lk_ready === 1'b1 && lk_open_edge == 0) lk_open_edge = e;
    if (dr_rready === 1'b1 && dr_up_edge == 0) dr_up_edge = e;
    if (k == RELEASE_EDGE) dr_at_release_edge = dr_rready === 1'b1;
    if (dr_checked && k >= RELEASE_EDGE && dr_rready !== 1'b1 && dr_down_edge == 0) dr_down_edge = e;

    if (k <= INIT_CYCLES && busy_edge == 0 && (rsp_valid !== 1'b0 || dw_valid !== 1'b0 || dr_valid !== 1'b0)) begin
      busy_edge = e;
      busy_port = rsp_valid !== 1'b0 ? "rsp_valid" : dw_valid !== 1'b0 ? "dw_valid" : "dr_valid";
    end
  endfunction

  function automatic string mirror_fault(write_t w);
    bit [511:0] beat;
    bit [255:0] half;
    if (dram_line(RING_LINE + w.seq[11:0]) !== w.data) return "data beat";
    beat = dram_line(RING_LINE + 34'd4096 + w.seq[11:1]);
    half = w.seq[0] ? beat[511:256] : beat[255:0];
    if (half[31:0] != w.seq || half[191:176] != HEADER_MAGIC || half[127:64] != w.mask || half[161:128] != w.addr
        || half[162] != w.poison || half[63:32] != record_crc(w.data, w.mask, w.seq, w.poison, w.addr))
      return "header";
    return "";
  endfunction

  function automatic void on_post_ack(longint e);
    write_t w;
    string  fault;
    if (acks_seen >= post_writes.size()) begin
      note($sformatf("acknowledgement of %08h at +%0d with no write waiting", rsp_data[31:0], e - rise_base));
      return;
    end
    w = post_writes[acks_seen];
    if (rsp_data[31:0] !== w.seq || rsp_data[511:32] !== '0)
      note($sformatf("acknowledgement at +%0d carries %08h, expected %08h", e - rise_base, rsp_data[31:0], w.seq));
    fault = mirror_fault(w);
    if (fault != "") note($sformatf("write %08h acknowledged at +%0d before DRAM held its %s", w.seq, e - rise_base, fault));
    post_writes[acks_seen].ack_edge = e;
    acks_seen++;
  endfunction

  // A write accepted after the lookup may already be home when the response leaves, so DRAM is
  // compared only for a write that the lookup must observe.
  function automatic void on_answer(longint e);
    lookup_t    l;
    int         w;
    bit [511:0] home;
    bit [7:0]   want;
    if (answers_seen >= post_lookups.size()) begin
      note($sformatf("lookup response at +%0d with no lookup waiting", e - rise_base));
      return;
    end
    post_lookups[answers_seen].answered = e;
    post_lookups[answers_seen].covered = rsp_cover;
    post_lookups[answers_seen].data = rsp_data;
    l = post_lookups[answers_seen];
    answers_seen++;
    w = -1;
    foreach (post_writes[i]) if (post_writes[i].addr == l.addr && post_writes[i].taken <= l.taken) w = i;
    if (rsp_poison !== 1'b0) note($sformatf("lookup of %09h answered at +%0d with rsp_poison 1", l.addr, e - rise_base));
    home = dram_line(l.addr);
    for (int b = 0; b < 64; b++) begin
      want = w < 0 ? 8'd0 : post_writes[w].data[8*b +: 8];
      if (rsp_cover[b] === 1'b1 ? w < 0 || rsp_data[8*b +: 8] !== want
                                : rsp_data[8*b +: 8] !== 8'd0 || w >= 0 && home[8*b +: 8] !== want) begin
        note($sformatf("lookup of %09h at +%0d answered at +%0d with byte %0d wrong (cover %0d, %s)", l.addr,
                       l.taken - rise_base, e - rise_base, b, rsp_cover[b],
                       w < 0 ? "no write before it" : $sformatf("write %08h before it", post_writes[w].seq)));
        break;
      end
    end
  endfunction

  // host drivers, each change half a cycle ahead of the edge
  always @(negedge clk) begin
    if (hw_valid && hw_taken) hw_valid = 0;
    hw_taken = 0;
    if (!hw_valid) begin
      if (hw_queue.size() != 0 && edge_count + 1 >= hw_queue[0].offer_edge) begin
        offer_t w;
        w = hw_queue.pop_front();
        hw_addr = w.addr;
        hw_data = w.data;
        hw_mask = w.mask;
        hw_poison = w.poison;
        hw_valid = 1;
      end else if (hw_stream) begin
        hw_addr = host_line();
        hw_data = random_line();
        hw_mask = '1;
        hw_poison = 0;
        hw_valid = 1;
      end
    end

    if (lk_valid && lk_taken) lk_valid = 0;
    lk_taken = 0;
    if (!lk_valid) begin
      if (lk_queue.size() != 0 && edge_count + 1 >= lk_queue[0].offer_edge) begin
        offer_t l;
        l = lk_queue.pop_front();
        lk_addr = l.addr;
        lk_valid = 1;
      end else if (lk_stream) begin
        lk_addr = host_line();
        lk_valid = 1;
      end
    end

    if (dram_on && beats.size() != 0 && beats[0].left == 0) begin
      dr_rvalid = 1;
      dr_rdata = beats[0].data;
    end else begin
      dr_rvalid = dr_hold;
    end

    rsp_ready = !response_hold;
    dw_ready = !(home_hold && dw_valid === 1'b1 && dw_addr === ahead_line);
  end

  function automatic void queue_write(longint offer_edge);
    hw_queue.push_back('{offer_edge: offer_edge, addr: host_line(), data: random_line(), mask: '1, poison: 1'b0});
  endfunction

  // register port
  task automatic reg_access(input bit we, input bit [7:0] addr, input bit [31:0] wdata, output bit [31:0] rdata);
    @(negedge reg_clk);
    reg_req = 1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    for (int n = 0; n < 400; n++) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        @(negedge reg_clk);
        reg_req = 0;
        return;
      end
    end
    $display("MENDTEST %s FAIL register access to %02h not acknowledged", test_name, addr);
    $error("register port");
    $finish;
  endtask

  task automatic reg_write(bit [7:0] addr, bit [31:0] value);
    bit [31:0] unused;
    reg_access(1, addr, value, unused);
  endtask

  task automatic reg_read(input bit [7:0] addr, output bit [31:0] value);
    reg_access(0, addr, 0, value);
  endtask

  // waits
  task automatic wait_edges(int n);
    repeat (n) @(sampled);
  endtask

  // returns just after an edge, at the earliest the next one
  task automatic wait_edge(longint e);
    do @(sampled); while (edge_count < e);
  endtask

  task automatic wait_state(int state);
    bit [31:0] status;
    for (int n = 0; n < 40; n++) begin
      reg_read(REG_STATUS, status);
      if (status[2:0] == state) return;
    end
    $display("MENDTEST %s FAIL state %0d not reached, STATUS %08h", test_name, state, status);
    $error("start-up");
    $finish;
  endtask

  // resets and starts
  task automatic power_on(bit in_test_mode = 0);
    rst_n = 0;
    reg_rst_n = 0;
    hw_valid = 0;
    lk_valid = 0;
    rsp_ready = 1;
    dw_ready = 1;
    dr_ready = 1;
    dr_rvalid = 0;
    dr_rdata = {16{32'hD0D0_0001}};
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    pwr_fail = 0;
    scan_en = 0;
    test_mode = in_test_mode;
    scan_in = 0;
    hw_addr = 0;
    hw_data = 0;
    hw_mask = 0;
    hw_poison = 0;
    lk_addr = 0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #0.3 rst_n = 1;
      end
      begin
        repeat (4) @(posedge reg_clk);
        #3.0 reg_rst_n = 1;
      end
    join
  endtask

  task automatic core_reset();
    @(sampled);
    #0.4 rst_n = 0;
    tracking = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.4 rst_n = 1;
  endtask

  task automatic empty_start(bit [31:0] first, bit check_state = 1);
    bit [31:0] status;
    wait_state(STATE_IDLE);
    reg_write(REG_RING_BASE, {11'd0, RING_BASE});
    reg_write(REG_FIRST_SEQ, first);
    writes.delete();
    checkpoints.delete();
    seq_next = first;
    awaiting_open = 1;
    reg_write(REG_CONTROL, 32'h1);
    for (int n = 0; n < 8000 && awaiting_open; n++) @(sampled);
    if (awaiting_open) begin
      $display("MENDTEST %s FAIL links not open 8000 edges after the empty start", test_name);
      $error("empty start");
      $finish;
    end
    if (check_state) begin
      reg_read(REG_STATUS, status);
      if (status[2:0] != STATE_RUN) note($sformatf("STATUS %08h after the empty start", status));
    end
  endtask

  // power fail and the last write
  localparam int PF_CALIBRATE = 0;
  localparam int PF_SINGLE    = 1;
  localparam int PF_BURST     = 2;
  localparam int PF_EARLIER   = 3;
  localparam real PF_PHASE_NS = 0.7;

  int     pf_last = -1;
  string  pf_first_failure = "";
  int     pf_cases = 0;
  int     pf_failed = 0;

  task automatic pfail_case(int kind, int offset, bit [31:0] first);
    bit [31:0] status;
    bit [31:0] live;
    longint    done_edge;
    string     label;
    int        transferred;
    int        reads;
    checkpoint_t cp;
    bit [31:0] oldest_low;
    bit [31:0] oldest_high;

    errors.delete();
    hw_queue.delete();
    pf_watch = 0;
    late_seen = 0;
    pf_ready.delete();
    if (pf_cases > 0) core_reset();
    empty_start(first);

    // earlier writes, mirrored and retired
    for (int n = 0; n < PF_EARLIER; n++) queue_write(0);
    for (int n = 0; n < 3000; n++) begin
      if (writes.size() == PF_EARLIER && oldest_without("ack") < 0 && oldest_without("home") < 0) break;
      @(sampled);
    end
    if (writes.size() != PF_EARLIER || oldest_without("ack") >= 0 || oldest_without("home") >= 0)
      note("earlier writes not acknowledged and written home");
    reg_read(REG_LIVE_COUNT, live);
    if (live[10:0] != 0) note($sformatf("LIVE_COUNT %0d before the power fail", live[10:0]));
    quiet_edges = 0;
    while (quiet_edges < 16) @(sampled);

    // pwr_fail rises between edges p-1 and p
    pf_edge = edge_count + 12;
    pf_watch = 1;
    case (kind)
      PF_SINGLE: queue_write(pf_edge + offset);
      PF_BURST: for (int n = 0; n < 24; n++) queue_write(pf_edge - 2);
      default: ;
    endcase
    wait_edge(pf_edge - 1);
    #(PF_PHASE_NS) pwr_fail = 1;

    done_edge = 0;
    status = 0;
    for (reads = 0; reads < 60; reads++) begin
      reg_read(REG_STATUS, status);
      if (status[2:0] == STATE_PFAIL_DONE) break;
    end
    done_edge = edge_count;
    wait_edge(pf_edge + 400 > done_edge + 200 ? pf_edge + 400 : done_edge + 200);
    pf_watch = 0;

    case (kind)
      PF_CALIBRATE: label = "calibration, no write";
      PF_SINGLE: label = $sformatf("write at %s%s", at(pf_edge + offset), offset == pf_last ? " (last hw_ready edge)" : "");
      default: label = "write offered at every edge from p-2";
    endcase

    // last edge of hw_ready from the port
    if (kind == PF_CALIBRATE) begin
      for (int i = 1; i < pf_ready.size(); i++) if (pf_ready[i]) pf_last = i - 1;
      if (pf_last < 0) note("hw_ready 0 at every edge from p on");
      if (pf_ready.size() > 0 && pf_ready[pf_ready.size() - 1]) note("hw_ready still 1 at p+40");
    end

    // transfers of this case
    transferred = writes.size() - PF_EARLIER;
    if (kind == PF_SINGLE && (transferred != 1 || writes[PF_EARLIER].taken != pf_edge + offset))
      note($sformatf("write offered for %s: %0d transferred%s", at(pf_edge + offset), transferred,
                     transferred > 0 ? $sformatf(", first at %s", at(writes[PF_EARLIER].taken)) : ""));
    if (kind == PF_BURST && transferred < 2) note($sformatf("%0d writes transferred in the burst", transferred));

    // mirror before the checkpoint, and its contents
    if (checkpoints.size() != 1) note($sformatf("%0d checkpoints accepted after the power fail", checkpoints.size()));
    if (checkpoints.size() > 0) begin
      cp = checkpoints[0];
      for (int i = PF_EARLIER; i < writes.size(); i++) begin
        if (writes[i].data_edge == 0) note($sformatf("data beat of %08h never accepted", writes[i].seq));
        else if (writes[i].data_edge >= cp.offered)
          note($sformatf("checkpoint offered at %s before the data beat of %08h (%s)", at(cp.offered),
                         writes[i].seq, at(writes[i].data_edge)));
        if (writes[i].header_edge == 0) note($sformatf("header of %08h never accepted", writes[i].seq));
        else if (writes[i].header_edge >= cp.offered)
          note($sformatf("checkpoint offered at %s before the header of %08h (%s)", at(cp.offered),
                         writes[i].seq, at(writes[i].header_edge)));
      end
      // entries whose home writes are accepted at the offer edge or the one before may count as live
      oldest_low = seq_next;
      oldest_high = seq_next;
      for (int i = writes.size() - 1; i >= 0; i--) begin
        if (writes[i].home_edge == 0 || writes[i].home_edge >= cp.offered - 1) oldest_low = writes[i].seq;
        if (writes[i].home_edge == 0 || writes[i].home_edge > cp.offered) oldest_high = writes[i].seq;
      end
      if (cp.line[63:32] != seq_next)
        note($sformatf("checkpoint next %08h, expected %08h one past the last write", cp.line[63:32], seq_next));
      if (cp.line[31:0] - oldest_low > oldest_high - oldest_low)
        note($sformatf("checkpoint oldest %08h, expected %08h to %08h", cp.line[31:0], oldest_low, oldest_high));
      if (cp.line[79:64] != CHECKPOINT_MAGIC || cp.line[95:80] != 0 || cp.line[511:128] != 0 || cp.be !== '1
          || cp.line[127:96] != checkpoint_crc(cp.line[95:0]))
        note($sformatf("checkpoint malformed: magic %04h crc %08h expected %08h", cp.line[79:64], cp.line[127:96],
                       checkpoint_crc(cp.line[95:0])));
      if (late_seen)
        note($sformatf("%s offered at %s after the checkpoint accepted at %s", beat_kind(late_addr), at(late_edge),
                       at(cp.accepted)));
    end

    // acknowledgements and state
    for (int i = PF_EARLIER; i < writes.size(); i++)
      if (writes[i].ack_edge == 0) note($sformatf("write %08h not acknowledged", writes[i].seq));
    if (status[2:0] != STATE_PFAIL_DONE || !status[8] || !status[9])
      note($sformatf("STATUS %08h after %0d reads", status, reads));

    pf_cases++;
    $display("MENDCASE pfail_last_write %0d %s: %0d writes, next seq %08h%s, PFAIL_DONE read at %s: %s", pf_cases, label,
             writes.size() - PF_EARLIER, seq_next,
             checkpoints.size() > 0 ? $sformatf(", checkpoint offered %s accepted %s next %08h", at(cp.offered),
                                                at(cp.accepted), cp.line[63:32]) : "",
             at(done_edge), errors.size() == 0 ? "pass" : $sformatf("%0d errors", errors.size()));
    for (int i = PF_EARLIER; i < writes.size(); i++)
      $display("  write %08h at %s: data %s header %s ack %s", writes[i].seq, at(writes[i].taken),
               writes[i].data_edge ? at(writes[i].data_edge) : "none", writes[i].header_edge ? at(writes[i].header_edge) : "none",
               writes[i].ack_edge ? at(writes[i].ack_edge) : "none");
    if (errors.size() != 0) begin
      pf_failed++;
      if (pf_first_failure == "") begin
        pf_first_failure = {label, ": ", errors[0]};
        for (int i = 1; i < errors.size(); i++) pf_first_failure = {pf_first_failure, "; ", errors[i]};
      end
    end

    pwr_fail = 0;
    hw_queue.delete();
    @(negedge clk);
    hw_valid = 0;
  endtask

  task automatic test_pfail_last_write();
    power_on();
    pfail_case(PF_CALIBRATE, 0, 32'h0000_2FFD);
    $display("last edge with hw_ready 1 after the power fail: %s", pf_last >= 0 ? $sformatf("p+%0d", pf_last) : "none");
    if (pf_last >= 0) begin
      for (int d = -1; d <= pf_last; d++) pfail_case(PF_SINGLE, d, 32'h0000_2FFD + d + 1);
      pfail_case(PF_BURST, 0, 32'hFFFF_FFFE);
    end
    if (pf_failed == 0 && pf_last >= 0)
      $display("MENDTEST pfail_last_write PASS cases %0d checked %0d last hw_ready edge p+%0d", pf_cases, pf_cases, pf_last);
    else begin
      $display("MENDTEST pfail_last_write FAIL cases %0d checked %0d failed %0d: %s", pf_cases, pf_cases, pf_failed,
               pf_first_failure);
      $error("pfail_last_write failed");
    end
  endtask

  // ready in reset
  typedef struct {
    int  fall_ps;
    int  traffic;
    int  low;
    int  rise_ps;
    bit  hold;
    bit  at_open;
  } reset_case_t;

  localparam int READY_SIGNALS = 3;
  localparam int CLOSED_EDGE = 4;

  // the two synchronizer edges are bypassed in test mode
  localparam int TEST_MODE_CLOSED_EDGE = 2;

  int    closed_edge = CLOSED_EDGE;

  string ready_names [READY_SIGNALS] = '{"hw_ready", "lk_ready", "dr_rready"};
  int    closed_edge_open [READY_SIGNALS];
  int    worst_held [READY_SIGNALS];

  int     reset_failed = 0;
  string  reset_first_failure = "";
  longint reset_edges = 0;

  function automatic bit ready_at(int signal, int k);
    case (signal)
      0: return sample_hw[k - 1];
      1: return sample_lk[k - 1];
      default: return sample_dr[k - 1];
    endcase
  endfunction

  task automatic reset_case(int number, reset_case_t c);
    bit [31:0] status;
    int        last_low;
    int        first_zero [READY_SIGNALS];
    int        held [READY_SIGNALS];
    int        span;
    int        transfers;
    string     line;

    errors.delete();
    dr_hold = c.hold;
    empty_start(32'h0001_0000 * number + 32'h7F, !c.at_open);
    hw_stream = 1;
    lk_stream = 1;
    if (c.at_open) wait_edge(open_edge + c.traffic);
    else wait_edges(c.traffic);

    // fall and release
    sample_hw.delete();
    sample_lk.delete();
    sample_dr.delete();
    sample_low.delete();
    sample_hw_taken.delete();
    sample_lk_taken.delete();
    fall_base = edge_count;
    window_on = 1;
    #(c.fall_ps / 1000.0) rst_n = 0;
    tracking = 0;

    // The core holds a register access until its initialization has ended, so the acknowledge of a
    // read started during the reset closes the window.
    fork
      begin
        wait_edge(fall_base + c.low + (c.rise_ps < c.fall_ps));
        #(c.rise_ps / 1000.0) rst_n = 1;
      end
      begin
        wait_edge(fall_base + 6);
        reg_read(REG_STATUS, status);
      end
    join
    window_on = 0;
    if (status[2:0] != STATE_IDLE) note($sformatf("STATUS %08h read across the reset", status));

    // edges after the fall, the first one counting as edge 1
    span = sample_hw.size();
    last_low = 0;
    for (int k = 1; k <= span; k++) if (sample_low[k - 1]) last_low = k;
    for (int s = 0; s < READY_SIGNALS; s++) begin
      int limit;
      limit = s == 2 ? last_low : span;
      first_zero[s] = 0;
      held[s] = 1;
      for (int k = 1; k <= limit; k++) begin
        if (!ready_at(s, k) && first_zero[s] == 0) first_zero[s] = k;
        if (ready_at(s, k)) held[s] = k + 1;
      end
      if (held[s] > worst_held[s]) worst_held[s] = held[s];
      if (closed_edge <= limit && ready_at(s, closed_edge)) closed_edge_open[s]++;
      for (int k = closed_edge; k <= limit; k++)
        if (ready_at(s, k)) begin
          note($sformatf("edge %0d: %s 1", k, ready_names[s]));
          break;
        end
    end
    transfers = 0;
    for (int k = closed_edge; k <= span; k++) transfers += sample_hw_taken[k - 1] + sample_lk_taken[k - 1];
    if (transfers != 0) note($sformatf("%0d transfers on the host links from edge %0d to edge %0d", transfers, closed_edge, span));

    line = $sformatf("MENDCASE %s %0d fall +%0d ps after edge, %0d edges of traffic%s, low to edge %0d, dr_rvalid %0d:",
                     test_name, number, c.fall_ps, c.traffic, c.at_open ? " from the open" : "", last_low, c.hold);
    for (int s = 0; s < READY_SIGNALS; s++)
      line = {line, $sformatf(" %s first 0 at edge %0d held from %0d;", ready_names[s], first_zero[s], held[s])};
    $display("%s window to edge %0d: %s", line, span, errors.size() == 0 ? "pass" : "fail");
    if (errors.size() != 0) begin
      reset_failed++;
      if (reset_first_failure == "") reset_first_failure = $sformatf("case %0d %s", number, errors[0]);
    end
    reset_edges += span;
  endtask

  task automatic reset_summary(int count);
    string line;
    line = "";
    for (int s = 0; s < READY_SIGNALS; s++)
      line = {line, $sformatf("%s%s 0 from edge %0d", s == 0 ? "" : ", ", ready_names[s], worst_held[s])};
    if (reset_failed == 0 && count > 0)
      $display("MENDTEST %s PASS cases %0d checked %0d edges %0d: %s", test_name, count, count, reset_edges, line);
    else begin
      string counts;
      counts = "";
      for (int s = 0; s < READY_SIGNALS; s++)
        counts = {counts, $sformatf("%s%s 1 in %0d", s == 0 ? "" : ", ", ready_names[s], closed_edge_open[s])};
      $display("MENDTEST %s FAIL cases %0d checked %0d failed %0d: edge %0d: %s; %s; first %s", test_name, count,
               count, reset_failed, closed_edge, counts, line, reset_first_failure);
      $error("%s failed", test_name);
    end
  endtask

  task automatic test_reset_ready();
    reset_case_t cases [$];
    cases = '{
      '{fall_ps: 10,   traffic: 1,  low: 8,  rise_ps: 500,  hold: 0, at_open: 0},
      '{fall_ps: 280,  traffic: 2,  low: 9,  rise_ps: 20,   hold: 1, at_open: 0},
      '{fall_ps: 555,  traffic: 3,  low: 10, rise_ps: 1000, hold: 0, at_open: 0},
      '{fall_ps: 560,  traffic: 4,  low: 8,  rise_ps: 300,  hold: 1, at_open: 0},
      '{fall_ps: 830,  traffic: 5,  low: 12, rise_ps: 700,  hold: 1, at_open: 0},
      '{fall_ps: 1101, traffic: 6,  low: 8,  rise_ps: 100,  hold: 0, at_open: 0},
      '{fall_ps: 150,  traffic: 7,  low: 9,  rise_ps: 900,  hold: 1, at_open: 0},
      '{fall_ps: 1000, traffic: 8,  low: 8,  rise_ps: 555,  hold: 0, at_open: 0},
      '{fall_ps: 420,  traffic: 40, low: 11, rise_ps: 1090, hold: 1, at_open: 0},
      '{fall_ps: 700,  traffic: 41, low: 8,  rise_ps: 250,  hold: 0, at_open: 0},
      '{fall_ps: 10,   traffic: 1,  low: 8,  rise_ps: 600,  hold: 1, at_open: 1},
      '{fall_ps: 555,  traffic: 2,  low: 9,  rise_ps: 400,  hold: 0, at_open: 1},
      '{fall_ps: 1101, traffic: 3,  low: 8,  rise_ps: 20,   hold: 1, at_open: 1}
    };
    power_on();
    foreach (cases[i]) reset_case(i + 1, cases[i]);
    reset_summary(cases.size());
  endtask

  // The pins act as synchronous resets in test mode, so the whole run, power-on included, is in
  // test mode with the functional clocks.
  task automatic test_test_mode_reset();
    reset_case_t cases [$];
    // both edges of the pin within the 445 ps budget of the test ports
    cases = '{
      '{fall_ps: 10,  traffic: 1,  low: 8,  rise_ps: 445, hold: 0, at_open: 0},
      '{fall_ps: 280, traffic: 2,  low: 9,  rise_ps: 20,  hold: 1, at_open: 0},
      '{fall_ps: 445, traffic: 3,  low: 10, rise_ps: 300, hold: 0, at_open: 0},
      '{fall_ps: 150, traffic: 4,  low: 8,  rise_ps: 150, hold: 1, at_open: 0},
      '{fall_ps: 420, traffic: 5,  low: 12, rise_ps: 420, hold: 1, at_open: 0},
      '{fall_ps: 1,   traffic: 6,  low: 8,  rise_ps: 100, hold: 0, at_open: 0},
      '{fall_ps: 330, traffic: 40, low: 11, rise_ps: 10,  hold: 1, at_open: 0},
      '{fall_ps: 60,  traffic: 41, low: 8,  rise_ps: 250, hold: 0, at_open: 0},
      '{fall_ps: 10,  traffic: 1,  low: 8,  rise_ps: 380, hold: 1, at_open: 1},
      '{fall_ps: 445, traffic: 2,  low: 9,  rise_ps: 60,  hold: 0, at_open: 1},
      '{fall_ps: 200, traffic: 3,  low: 8,  rise_ps: 200, hold: 1, at_open: 1}
    };
    closed_edge = TEST_MODE_CLOSED_EDGE;
    power_on(1);
    foreach (cases[i]) reset_case(i + 1, cases[i]);
    reset_summary(cases.size());
  endtask

  // release of the core reset
  typedef struct {
    int        traffic;
    int        fall_ps;
    int        low;
    int        rise_ps;
    bit        replay;
    bit [31:0] first;
    int        latency;
    int        cut;
    int        damage;
    int        good;
    int        lookup_first;
  } release_case_t;

  // damage to the ring ahead of a replay, after the given number of good records
  localparam int DAMAGE_NONE = 0;
  localparam int DAMAGE_LAP  = 1;
  localparam int DAMAGE_SEQ  = 2;
  localparam int DAMAGE_DATA = 3;
  localparam int DAMAGE_MASK = 4;

  string damage_names [5] = '{"", "a header of the previous lap", "a header naming the next sequence number",
                              "a torn data beat", "a header with a mask bit flipped"};
  int    damage_stops [5] = '{0, 2, 2, 3, 3};

  typedef struct {
    bit        found;
    bit [31:0] next;
    int        count;
    int        stop;
  } replay_t;

  bit     replay_cut = 0;
  int     release_failed = 0;
  string  release_first_failure = "";
  int     release_dr_low = 0;
  longint worst_dr_up = 0;
  longint open_least [2] = '{-1, -1};
  longint open_most [2] = '{-1, -1};
  int     replays = 0;
  int     records_least = -1;
  int     records_most = -1;
  longint release_edges = 0;
  bit     stops_seen [4] = '{0, 0, 0, 0};
  int     lookups_ahead = 0;

  // replay as the mirror ring in DRAM gives it
  function automatic replay_t replay_reference();
    replay_t    r;
    bit [511:0] slot [2];
    bit         valid [2];
    bit [511:0] beat;
    bit [511:0] data;
    bit [255:0] half;
    int         pick;

    for (int k = 0; k < 2; k++) begin
      slot[k] = dram_line(RING_LINE + 34'd6144 + k);
      valid[k] = slot[k][79:64] == CHECKPOINT_MAGIC && slot[k][127:96] == checkpoint_crc(slot[k][95:0]);
    end
    r = '{found: valid[0] || valid[1], next: 0, count: 0, stop: 0};
    if (!r.found) return r;
    pick = valid[1] && (!valid[0] || slot[1][31:0] - slot[0][31:0] < 32'h8000_0000) ? 1 : 0;
    r.next = slot[pick][31:0];

    for (int n = 0; n <= 4096; n++) begin
      beat = dram_line(RING_LINE + 34'd4096 + r.next[11:1]);
      half = r.next[0] ? beat[511:256] : beat[255:0];
      data = dram_line(RING_LINE + r.next[11:0]);
      if (half[191:176] != HEADER_MAGIC) r.stop = 1;
      else if (half[31:0] != r.next) r.stop = 2;
      else if (half[63:32] != record_crc(data, half[127:64], r.next, half[162], half[161:128])) r.stop = 3;
      if (r.stop != 0) break;
      r.count++;
      r.next++;
    end
    return r;
  endfunction

  // A header of the previous lap carries a good CRC of its own, so only the sequence check fails.
  // The next-number header keeps its old CRC and fails both, where the sequence number is reported.
  function automatic void damage_record(bit [31:0] seq, int damage);
    bit [33:0]  header_addr;
    bit [33:0]  data_addr;
    bit [511:0] beat;
    bit [255:0] half;
    header_addr = RING_LINE + 34'd4096 + seq[11:1];
    data_addr = RING_LINE + seq[11:0];
    beat = dram_line(header_addr);
    half = seq[0] ? beat[511:256] : beat[255:0];
    case (damage)
      DAMAGE_LAP: begin
        half[31:0] = seq - 32'd4096;
        half[63:32] = record_crc(dram_line(data_addr), half[127:64], half[31:0], half[162], half[161:128]);
      end
      DAMAGE_SEQ: half[31:0] = seq + 32'd1;
      DAMAGE_DATA: dram[data_addr] = dram_line(data_addr) ^ {1'b1, 300'd0};
      DAMAGE_MASK: half[64] = ~half[64];
      default: ;
    endcase
    if (seq[0]) beat[511:256] = half;
    else beat[255:0] = half;
    dram[header_addr] = beat;
  endfunction

  function automatic string since_rise(longint e);
    return e == 0 ? "none" : $sformatf("+%0d", e - rise_base);
  endfunction

  task automatic release_case(int number, release_case_t c);
    bit [31:0] status;
    bit [31:0] count;
    bit [31:0] stop;
    bit [33:0] line;
    bit [31:0] damaged;
    replay_t   reference;
    string     situation;
    string     start;
    string     result;
    int        stale;
    int        polls;
    longint    open_edges [2];
    int        written;

    errors.delete();

    // host traffic, an idle host, or a replay still reading
    if (replay_cut) begin
      situation = "during a replay";
    end else if (c.traffic > 0) begin
      situation = $sformatf("%0d edges of traffic", c.traffic);
      hw_stream = 1;
      lk_stream = 1;
      wait_edges(c.traffic);
    end else begin
      situation = "idle";
      wait_edges(40);
    end

    // Fall. The streams run on until the links have closed, so their last offers wait through the
    // release, and a write and a lookup of one line follow them.
    fall_base = edge_count;
    #(c.fall_ps / 1000.0) rst_n = 0;
    tracking = 0;
    if (c.cut == 0) begin
      line = host_line();
      if (c.lookup_first == 0)
        hw_queue.push_back('{offer_edge: fall_base + c.low, addr: line, data: random_line(), mask: '1, poison: 1'b0});
      if (c.lookup_first == FIRST_QUEUED)
        repeat (QUEUED_AHEAD)
          lk_queue.push_back('{offer_edge: fall_base + c.low, addr: host_line(), data: '0, mask: '0, poison: 1'b0});
      lk_queue.push_back('{offer_edge: fall_base + c.low, addr: line, data: '0, mask: '0, poison: 1'b0});
    end

    post_writes.delete();
    post_lookups.delete();
    request_edges.delete();
    request_addrs.delete();
    acks_seen = 0;
    answers_seen = 0;
    hw_open_edge = 0;
    lk_open_edge = 0;
    dr_up_edge = 0;
    dr_down_edge = 0;
    dr_at_release_edge = 0;
    busy_edge = 0;
    first_beat_edge = 0;
    stale_at_request = 0;
    ahead_stage = c.lookup_first != 0 && c.cut == 0 ? AHEAD_LOOKUP : 0;
    ahead_line = line;
    ahead_data = c.lookup_first != 0 ? random_line() : '0;
    ahead_index = -1;
    behind_index = -1;
    response_hold = c.lookup_first == FIRST_QUEUED && c.cut == 0;
    append_edge = 0;
    home_hold = 0;
    home_offer_edge = 0;

    wait_edge(fall_base + c.low + (c.rise_ps < c.fall_ps));
    hw_stream = 0;
    lk_stream = 0;
    #(c.rise_ps / 1000.0) rst_n = 1;
    rise_base = edge_count;
    stale = beats.size();
    stale_left = stale;
    dr_checked = 1;
    release_watch = 1;

    // start command once the initialization has ended
    reg_write(REG_RING_BASE, {11'd0, RING_BASE});
    wait_state(STATE_IDLE);
    read_latency = c.latency;
    if (c.replay) begin
      reference = replay_reference();
      if (!reference.found) note("no valid checkpoint in DRAM before the replay");
      start = "replay";
      if (c.damage != DAMAGE_NONE) begin
        damaged = reference.next - reference.count + c.good;
        if (reference.count <= c.good)
          note($sformatf("%0d records in the ring, %0d needed to damage one after %0d good", reference.count, c.good + 1,
                         c.good));
        damage_record(damaged, c.damage);
        reference = replay_reference();
        if (reference.next != damaged || reference.stop != damage_stops[c.damage])
          note($sformatf("damaged ring ends the replay at %08h with code %0d, expected %08h and code %0d", reference.next,
                         reference.stop, damaged, damage_stops[c.damage]));
        start = $sformatf("replay with %s at %08h", damage_names[c.damage], damaged);
      end
      header_target = 1024 + reference.next[0];
      checkpoint_target = 0;
    end else begin
      reg_write(REG_FIRST_SEQ, c.first);
      reference = '{found: 1, next: c.first, count: 0, stop: 0};
      start = $sformatf("empty start at %08h", c.first);
      header_target = 2048;
      checkpoint_target = 4;
    end
    post_seq = reference.next;
    header_beats = 0;
    checkpoint_beats = 0;
    start_done_edge = 0;
    dr_checked = !c.replay;
    reg_write(REG_CONTROL, c.replay ? 32'h2 : 32'h1);

    // the next case falls while this replay still waits for beats
    if (c.cut > 0) begin
      wait_edges(c.cut);
      if (beats.size() == 0) note("no read beat due at the end of the start");
      replay_cut = 1;
      result = $sformatf("reset %0d edges after the start's acknowledge with %0d reads requested and %0d beats due",
                         c.cut, request_edges.size(), beats.size());
    end else begin
      replay_cut = 0;

      // RUN means open links, so both ready signals must have risen by the read's acknowledge
      for (polls = 0; polls < 400; polls++) begin
        reg_read(REG_STATUS, status);
        if (status[2:0] != STATE_REPLAY && status[2:0] != STATE_CLEAR) break;
      end
      if (status[2:0] != STATE_RUN) note($sformatf("STATUS %08h after %0d reads", status, polls + 1));
      else if (hw_open_edge == 0 || lk_open_edge == 0)
        note($sformatf("STATUS reads RUN at +%0d with hw_ready first 1 at %s and lk_ready at %s", edge_count - rise_base,
                       since_rise(hw_open_edge), since_rise(lk_open_edge)));
      dr_checked = 1;

      if (c.replay) begin
        reg_read(REG_REPLAY_COUNT, count);
        reg_read(REG_REPLAY_STOP, stop);
        if (count != reference.count || stop[1:0] != reference.stop)
          note($sformatf("REPLAY_COUNT %0d REPLAY_STOP %0d, expected %0d and %0d from DRAM", count, stop[1:0],
                         reference.count, reference.stop));
        replays++;
        stops_seen[reference.stop] = 1;
        if (records_least < 0 || reference.count < records_least) records_least = reference.count;
        if (reference.count > records_most) records_most = reference.count;
      end

      // ready against the start's own DRAM writes
      open_edges = '{hw_open_edge, lk_open_edge};
      if (start_done_edge == 0) note($sformatf("%0d header and %0d checkpoint beats of the start accepted, expected %0d and %0d",
                                              header_beats, checkpoint_beats, header_target, checkpoint_target));
      for (int s = 0; s < 2; s++) begin
        if (open_edges[s] == 0 || start_done_edge == 0) continue;
        if (open_edges[s] <= start_done_edge)
          note($sformatf("%s 1 at +%0d, before the start's last DRAM write at +%0d", ready_names[s],
                         open_edges[s] - rise_base, start_done_edge - rise_base));
        if (open_least[s] < 0 || open_edges[s] - start_done_edge < open_least[s]) open_least[s] = open_edges[s] - start_done_edge;
        if (open_edges[s] - start_done_edge > open_most[s]) open_most[s] = open_edges[s] - start_done_edge;
      end

      // the offers held through the release
      for (int n = 0; n < 3000; n++) begin
        if (hw_queue.size() == 0 && lk_queue.size() == 0 && !hw_valid && !lk_valid && acks_seen == post_writes.size()
            && answers_seen == post_lookups.size() && (c.lookup_first == 0 || ahead_stage == AHEAD_DONE))
          break;
        @(sampled);
      end
      response_hold = 0;
      home_hold = 0;
      if (post_writes.size() == 0 || post_lookups.size() == 0 || acks_seen != post_writes.size()
          || answers_seen != post_lookups.size())
        note($sformatf("%0d writes and %0d lookups after the release, %0d acknowledged and %0d answered", post_writes.size(),
                       post_lookups.size(), acks_seen, answers_seen));
      result = $sformatf("hw_ready %s, lk_ready %s, start's DRAM writes done %s, %0d writes from %08h acknowledged, %0d lookups answered",
                         since_rise(hw_open_edge), since_rise(lk_open_edge), since_rise(start_done_edge),
                         acks_seen, reference.next, answers_seen);

      // lookups of the line ahead of its write and behind it
      if (c.lookup_first != 0) begin
        written = -1;
        foreach (post_writes[i]) if (post_writes[i].addr == line) written = i;
        if (ahead_index < 0 || written < 0) begin
          note($sformatf("lookup and write of %09h %staken, %staken", line, ahead_index < 0 ? "not " : "",
                         written < 0 ? "not " : ""));
        end else begin
          if (post_lookups[ahead_index].taken >= post_writes[written].taken)
            note($sformatf("lookup of %09h taken at +%0d, not ahead of its write at +%0d", line,
                           post_lookups[ahead_index].taken - rise_base, post_writes[written].taken - rise_base));
          else if (post_lookups[ahead_index].answered != 0
                   && (post_lookups[ahead_index].covered !== '0 || post_lookups[ahead_index].data !== '0))
            note($sformatf("lookup of %09h at +%0d ahead of its write at +%0d answered with cover %016h", line,
                           post_lookups[ahead_index].taken - rise_base, post_writes[written].taken - rise_base,
                           post_lookups[ahead_index].covered));
          result = {result, $sformatf("; lookup of %09h at %s%s ahead of its write at %s (data beat %s) answered %s with cover %016h",
                                      line, since_rise(post_lookups[ahead_index].taken),
                                      c.lookup_first == FIRST_QUEUED ? $sformatf(" behind %0d held", QUEUED_AHEAD) : "",
                                      since_rise(post_writes[written].taken), since_rise(append_edge),
                                      since_rise(post_lookups[ahead_index].answered), post_lookups[ahead_index].covered)};
        end
        if (append_edge == 0) begin
          note($sformatf("data beat of the write of %09h never accepted", line));
        end else if (home_offer_edge == 0) begin
          note($sformatf("home write of %09h never offered", line));
        end else if (behind_index < 0) begin
          note($sformatf("no lookup of %09h taken while its home write was held from +%0d", line, home_offer_edge - rise_base));
        end else begin
          if (post_lookups[behind_index].answered != 0 && written >= 0
              && (post_lookups[behind_index].covered !== '1 || post_lookups[behind_index].data !== post_writes[written].data))
            note($sformatf("lookup of %09h at +%0d, with its home write held from +%0d, answered at +%0d with cover %016h, not from the queue",
                           line, post_lookups[behind_index].taken - rise_base, home_offer_edge - rise_base,
                           post_lookups[behind_index].answered - rise_base, post_lookups[behind_index].covered));
          result = {result, $sformatf(", lookup at %s with the home write held from %s answered %s with cover %016h",
                                      since_rise(post_lookups[behind_index].taken), since_rise(home_offer_edge),
                                      since_rise(post_lookups[behind_index].answered), post_lookups[behind_index].covered)};
        end
        if (ahead_stage == AHEAD_HOME)
          note($sformatf("DRAM does not hold the write of %09h after its home write was let go", line));
        lookups_ahead++;
      end
    end
    release_watch = 0;
    dr_checked = 0;
    release_edges += edge_count - rise_base;

    // read port
    if (!dr_at_release_edge) note($sformatf("edge %0d: dr_rready 0", RELEASE_EDGE));
    else if (dr_down_edge != 0) note($sformatf("dr_rready 0 at +%0d with no replay running", dr_down_edge - rise_base));
    if (dr_up_edge != 0 && dr_up_edge - rise_base > worst_dr_up) worst_dr_up = dr_up_edge - rise_base;
    if (busy_edge != 0) note($sformatf("%s 1 at +%0d, within the initialization", busy_port, busy_edge - rise_base));
    if (stale_at_request != 0)
      note($sformatf("%0d of %0d beats from before the reset still due at the first read request", stale_at_request, stale));
    if (c.replay && request_edges.size() >= 2
        && (request_addrs[0] - RING_LINE < 34'd6144 || request_addrs[0] - RING_LINE > 34'd6145
            || request_addrs[1] - RING_LINE < 34'd6144 || request_addrs[1] - RING_LINE > 34'd6145
            || request_addrs[0] == request_addrs[1]))
      note($sformatf("replay first read %09h and %09h, not both checkpoint slots", request_addrs[0], request_addrs[1]));
    if (!c.replay && stale_left != 0) note($sformatf("%0d beats from before the reset never taken", stale_left));

    $display("MENDCASE reset_release %0d rise +%0d ps after edge, low %0d edges, %s, %s, latency %0d: dr_rready 1 from edge %0d; %0d beats due from before the reset, first beat taken %s%s; %s%s: %s",
             number, c.rise_ps, c.low, situation, start, c.latency, dr_up_edge == 0 ? 0 : dr_up_edge - rise_base, stale,
             since_rise(first_beat_edge), first_beat_edge == 0 ? "" : first_beat_stale ? " (from before the reset)" : " (replay)",
             c.replay && c.cut == 0 ? $sformatf("replay of %0d records to %08h stop %0d; ", reference.count, reference.next, reference.stop) : "",
             result, errors.size() == 0 ? "pass" : "fail");
    if (errors.size() != 0) begin
      release_failed++;
      if (!dr_at_release_edge) release_dr_low++;
      if (release_first_failure == "") begin
        release_first_failure = $sformatf("case %0d %s", number, errors[0]);
        for (int i = 1; i < errors.size(); i++) release_first_failure = {release_first_failure, "; ", errors[i]};
      end
    end
  endtask

  task automatic test_reset_release();
    release_case_t cases [$];
    string         line;
    string         codes;
    cases = '{
      '{traffic: 30, fall_ps: 10,   low: 8,  rise_ps: 10,   replay: 1, first: 0,             latency: 8,   cut: 0,
        damage: DAMAGE_NONE, good: 0, lookup_first: 0},
      '{traffic: 0,  fall_ps: 280,  low: 9,  rise_ps: 280,  replay: 1, first: 0,             latency: 60,  cut: 5,
        damage: DAMAGE_NONE, good: 0, lookup_first: 0},
      '{traffic: 0,  fall_ps: 555,  low: 10, rise_ps: 555,  replay: 1, first: 0,             latency: 200, cut: 0,
        damage: DAMAGE_NONE, good: 0, lookup_first: 0},
      '{traffic: 6,  fall_ps: 1101, low: 8,  rise_ps: 560,  replay: 0, first: 32'h0000_7FFF, latency: 8,   cut: 0,
        damage: DAMAGE_NONE, good: 0, lookup_first: 0},
      '{traffic: 40, fall_ps: 830,  low: 12, rise_ps: 830,  replay: 1, first: 0,             latency: 3,   cut: 0,
        damage: DAMAGE_NONE, good: 0, lookup_first: 0},
      '{traffic: 0,  fall_ps: 150,  low: 8,  rise_ps: 1101, replay: 1, first: 0,             latency: 120, cut: 30,
        damage: DAMAGE_NONE, good: 0, lookup_first: 0},
      '{traffic: 0,  fall_ps: 700,  low: 9,  rise_ps: 20,   replay: 1, first: 0,             latency: 16,  cut: 0,
        damage: DAMAGE_NONE, good: 0, lookup_first: 0},
      '{traffic: 12, fall_ps: 1000, low: 8,  rise_ps: 1000, replay: 1, first: 0,             latency: 1,   cut: 0,
        damage: DAMAGE_NONE, good: 0, lookup_first: 0},
      '{traffic: 0,  fall_ps: 420,  low: 11, rise_ps: 150,  replay: 0, first: 32'hFFFF_FFFB, latency: 8,   cut: 0,
        damage: DAMAGE_NONE, good: 0, lookup_first: 0},
      '{traffic: 9,  fall_ps: 555,  low: 8,  rise_ps: 700,  replay: 1, first: 0,             latency: 40,  cut: 0,
        damage: DAMAGE_NONE, good: 0, lookup_first: 0},
      '{traffic: 30, fall_ps: 300,  low: 8,  rise_ps: 450,  replay: 1, first: 0,             latency: 8,   cut: 0,
        damage: DAMAGE_LAP,  good: 3, lookup_first: 0},
      '{traffic: 24, fall_ps: 900,  low: 9,  rise_ps: 100,  replay: 1, first: 0,             latency: 30,  cut: 0,
        damage: DAMAGE_SEQ,  good: 5, lookup_first: 0},
      '{traffic: 27, fall_ps: 50,   low: 10, rise_ps: 800,  replay: 1, first: 0,             latency: 2,   cut: 0,
        damage: DAMAGE_DATA, good: 4, lookup_first: 0},
      '{traffic: 0,  fall_ps: 640,  low: 8,  rise_ps: 640,  replay: 1, first: 0,             latency: 90,  cut: 0,
        damage: DAMAGE_MASK, good: 0, lookup_first: 0},
      '{traffic: 15, fall_ps: 1050, low: 9,  rise_ps: 300,  replay: 0, first: 32'h8000_0FFE, latency: 8,   cut: 0,
        damage: DAMAGE_NONE, good: 0, lookup_first: FIRST_AT_ONCE},
      '{traffic: 0,  fall_ps: 200,  low: 8,  rise_ps: 950,  replay: 1, first: 0,             latency: 24,  cut: 0,
        damage: DAMAGE_NONE, good: 0, lookup_first: FIRST_QUEUED}
    };
    power_on();
    dram_on = 1;
    empty_start(32'hFFFF_FFF0);
    foreach (cases[i]) release_case(i + 1, cases[i]);

    codes = "";
    for (int k = 0; k < 4; k++) if (stops_seen[k]) codes = {codes, $sformatf(" %0d", k)};
    line = $sformatf("dr_rready 1 from edge %0d, hw_ready %0d to %0d and lk_ready %0d to %0d edges after the start's last DRAM write, %0d replays of %0d to %0d records, stop codes%s, %0d lookups ahead of their write",
                     worst_dr_up, open_least[0], open_most[0], open_least[1], open_most[1], replays, records_least, records_most,
                     codes == "" ? " none" : codes, lookups_ahead);
    if (release_failed == 0 && cases.size() > 0)
      $display("MENDTEST reset_release PASS cases %0d checked %0d edges %0d: %s", cases.size(), cases.size(), release_edges, line);
    else begin
      $display("MENDTEST reset_release FAIL cases %0d checked %0d failed %0d: edge %0d: dr_rready 0 in %0d; %s; first %s",
               cases.size(), cases.size(), release_failed, RELEASE_EDGE, release_dr_low, line, release_first_failure);
      $error("reset_release failed");
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    case (test_name)
      "pfail_last_write": test_pfail_last_write();
      "reset_ready": test_reset_ready();
      "test_mode_reset": test_test_mode_reset();
      "reset_release": test_reset_release();
      default: begin
        $display("MENDTEST %s FAIL no such test", test_name);
        $error("no such test");
      end
    endcase
    $finish;
  end

endmodule
