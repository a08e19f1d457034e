`timescale 1ns/1ps

module wpq_ref;

  localparam bit [15:0] HEADER_MAGIC     = 16'h5750;
  localparam bit [15:0] CHECKPOINT_MAGIC = 16'h434B;
  localparam int        RING_SLOTS       = 4096;
  localparam int        HEADER_BEATS     = 2048;
  localparam bit [63:0] LOWER_HALF       = 64'h0000_0000_FFFF_FFFF;
  localparam bit [63:0] UPPER_HALF       = 64'hFFFF_FFFF_0000_0000;
  localparam bit [63:0] ALL_BYTES        = '1;

  // no reaction time is specified for a power fail; after 16 cycles the block
  // must have closed the links and stopped what power fail stops
  localparam int PFAIL_SETTLE = 16;

  typedef enum int {
    PHASE_OFF,
    PHASE_EMPTY_CLEAR,
    PHASE_REPLAY,
    PHASE_RUN,
    PHASE_NO_CHECKPOINT
  } phase_t;

  typedef struct {
    bit [33:0]  addr;
    bit [511:0] data;
    bit [63:0]  mask;
    bit         poison;
    bit         replayed;
    bit         data_done;
    longint     data_edge;
    bit [511:0] beat;
    bit         header_done;
    longint     header_edge;
    bit [31:0]  header_crc;
  } entry_t;

  typedef struct {
    bit [33:0]   addr;
    longint      accepted;
    int          probes;
    bit          poisoned;
    bit [31:0]   poison_seq;
    bit [511:0]  data;
    bit [63:0]   held;
    bit [2047:0] newest;
  } lookup_t;

  typedef struct {
    bit [33:0]  addr;
    bit [511:0] data;
    bit [63:0]  mask;
    bit         poison;
  } record_t;

  bit trace;
  bit poison_revision;

  // errors
  int errors;
  string last_error;

  function automatic void fail(string text);
    errors++;
    last_error = text;
    $display("BENCH FAIL: %s", text);
    $error("%s", text);
  endfunction

  // serial arithmetic
  function automatic bit seq_lt(bit [31:0] a, bit [31:0] b);
    bit [31:0] d;
    d = b - a;
    return d != 0 && d < 32'h8000_0000;
  endfunction

  function automatic bit seq_le(bit [31:0] a, bit [31:0] b);
    return a == b || seq_lt(a, b);
  endfunction

  // crc-32, reflected 04C11DB7
  // built on first use, because initial blocks of other modules may call in first
  bit [31:0] crc_table [256];
  bit        crc_ready = 0;

  function automatic bit [31:0] crc_step(bit [31:0] crc, bit [7:0] value);
    if (!crc_ready) begin
      for (int n = 0; n < 256; n++) begin
        bit [31:0] c;
        c = n;
        for (int k = 0; k < 8; k++) c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
        crc_table[n] = c;
      end
      crc_ready = 1;
    end
    return (crc >> 8) ^ crc_table[(crc[7:0] ^ value)];
  endfunction

  function automatic bit [31:0] crc_text(string text);
    bit [31:0] crc;
    crc = '1;
    for (int i = 0; i < text.len(); i++) crc = crc_step(crc, text[i]);
    return ~crc;
  endfunction

  function automatic bit [31:0] record_crc(bit [511:0] data, bit [63:0] mask, bit [31:0] seq, bit poison, bit [33:0] addr);
    bit [31:0] crc;
    bit [39:0] tail;
    crc = '1;
    for (int i = 0; i < 64; i++) crc = crc_step(crc, data[8*i +: 8]);
    for (int i = 0; i < 8; i++) crc = crc_step(crc, mask[8*i +: 8]);
    for (int i = 0; i < 4; i++) crc = crc_step(crc, seq[8*i +: 8]);
    tail = {poison, 5'b0, addr};
    for (int i = 0; i < 5; i++) crc = crc_step(crc, tail[8*i +: 8]);
    return ~crc;
  endfunction

  function automatic bit [31:0] checkpoint_crc(bit [95:0] head);
    bit [31:0] crc;
    crc = '1;
    for (int i = 0; i < 12; i++) crc = crc_step(crc, head[8*i +: 8]);
    return ~crc;
  endfunction

  // formats
  function automatic bit [8:0] bucket_of(bit [33:0] a);
    return a[8:0] ^ a[17:9] ^ a[26:18] ^ {2'b0, a[33:27]};
  endfunction

  function automatic bit [255:0] header_half(bit [31:0] seq, bit [31:0] crc, bit [63:0] mask, bit [33:0] addr, bit poison);
    bit [255:0] h;
    h = '0;
    h[31:0]    = seq;
    h[63:32]   = crc;
    h[127:64]  = mask;
    h[161:128] = addr;
    h[162]     = poison;
    h[191:176] = HEADER_MAGIC;
    return h;
  endfunction

  function automatic bit [511:0] checkpoint_beat(bit [31:0] oldest, bit [31:0] next);
    bit [511:0] b;
    b = '0;
    b[31:0]   = oldest;
    b[63:32]  = next;
    b[79:64]  = CHECKPOINT_MAGIC;
    b[127:96] = checkpoint_crc(b[95:0]);
    return b;
  endfunction

  function automatic bit [511:0] masked(bit [511:0] data, bit [63:0] mask);
    bit [511:0] m;
    for (int i = 0; i < 64; i++) m[8*i +: 8] = mask[i] ? data[8*i +: 8] : 8'h00;
    return m;
  endfunction

  // dram image
  bit [511:0] mem [bit [33:0]];

  function automatic bit [511:0] mem_read(bit [33:0] a);
    if (mem.exists(a)) return mem[a];
    return '0;
  endfunction

  function automatic void mem_write(bit [33:0] a, bit [511:0] d, bit [63:0] be);
    bit [511:0] old;
    old = mem_read(a);
    for (int i = 0; i < 64; i++) if (be[i]) old[8*i +: 8] = d[8*i +: 8];
    mem[a] = old;
  endfunction

  // state
  phase_t     phase;
  bit [33:0]  base;
  bit [31:0]  next_seq;
  bit [31:0]  oldest_seq;
  bit [31:0]  ack_seq;
  bit [31:0]  mirror_seq;
  bit [31:0]  first_seq;
  bit [31:0]  session_oldest;
  int unsigned retired_count;
  int unsigned checkpoints_done;
  bit [31:0]  checkpoint_trigger_next [$];
  int         newer_slot;
  bit         pfail;
  longint     pfail_edge;
  bit [31:0]  pfail_oldest;
  bit         pfail_checkpoint_done;
  longint     pfail_checkpoint_edge;
  int         overfull;
  longint     waiting_cleared;
  longint     retire_edge;
  longint     writes_total;
  longint     lookups_total;
  longint     acks_total;
  longint     responses_total;

  entry_t     log [bit [31:0]];
  bit [31:0]  line_entries [bit [33:0]][$];
  bit [31:0]  bucket_entries [int][$];
  lookup_t    lookups [$];
  longint     mirror_done_edge [bit [31:0]];
  bit [31:0]  retired_seq [$];
  entry_t     retired_entry [$];
  longint     retired_edge [$];
  bit         pfail_done;

  // empty start bookkeeping
  bit         clear_done [int];
  int         clear_count;
  bit         clear_checkpoint [2];
  bit         clear_zeroed [2];

  // replay bookkeeping
  int         invalidate_kind [int];
  int         replay_expected_count;
  int         replay_expected_stop;
  bit [31:0]  replay_expected_end;
  bit         replay_no_checkpoint;
  bit         replay_equal_slots;
  bit [31:0]  replay_checkpoint_oldest;

  // writes that must survive a power loss
  bit         durable_check;
  bit [31:0]  durable_low;
  bit [31:0]  durable_high;

  initial begin
    errors = 0;
    trace = $test$plusargs("trace");
    poison_revision = $test$plusargs("poison");
    phase = PHASE_OFF;
    base = '0;
    newer_slot = -1;
    durable_check = 0;
    durable_low = 0;
    durable_high = 0;
    writes_total = 0;
    lookups_total = 0;
    acks_total = 0;
    responses_total = 0;
    clear_sequence_state(0);
  end

  function automatic void clear_sequence_state(bit [31:0] seq);
    log.delete();
    line_entries.delete();
    bucket_entries.delete();
    lookups.delete();
    mirror_done_edge.delete();
    checkpoint_trigger_next.delete();
    retired_seq.delete();
    retired_entry.delete();
    retired_edge.delete();
    next_seq = seq;
    oldest_seq = seq;
    ack_seq = seq;
    mirror_seq = seq;
    session_oldest = seq;
    retired_count = 0;
    checkpoints_done = 0;
    pfail = 0;
    pfail_edge = 0;
    pfail_checkpoint_done = 0;
    pfail_checkpoint_edge = 0;
    pfail_done = 0;
    overfull = 0;
    waiting_cleared = 0;
    retire_edge = 0;
  endfunction

  // queries
  function automatic int unsigned live();
    return next_seq - oldest_seq;
  endfunction

  function automatic int unsigned unacked();
    return next_seq - ack_seq;
  endfunction

  function automatic int pending_lookups();
    return lookups.size();
  endfunction

  function automatic bit mirror_complete();
    return mirror_done_edge.num() == unacked() && mirror_seq == next_seq;
  endfunction

  function automatic int bucket_live(int b);
    if (!bucket_entries.exists(b)) return 0;
    return bucket_entries[b].size();
  endfunction

  function automatic int line_live(bit [33:0] a);
    if (!line_entries.exists(a)) return 0;
    return line_entries[a].size();
  endfunction

  function automatic bit quiet();
    return live() == 0 && unacked() == 0 && lookups.size() == 0;
  endfunction

  // probes of a walk that starts now
  function automatic int probes_for(bit [33:0] a);
    int b;
    int p;
    bit [63:0] covered;
    b = bucket_of(a);
    if (!bucket_entries.exists(b)) return 1;
    p = 0;
    covered = '0;
    for (int k = bucket_entries[b].size() - 1; k >= 0; k--) begin
      entry_t e;
      e = log[bucket_entries[b][k]];
      p++;
      if (e.addr == a && e.poison && poison_revision) break;
      if (e.addr == a) covered |= e.mask;
      if (covered == ALL_BYTES) break;
    end
    return p == 0 ? 1 : p;
  endfunction

  // an accepted write that cannot have its log slot yet
  function automatic bit write_waiting();
    return live() > 1024 || overfull != 0;
  endfunction

  // the oldest accepted write that has no slot yet
  function automatic bit [31:0] first_waiting();
    bit [31:0] first;
    first = live() > 1024 ? oldest_seq + 32'd1024 : next_seq;
    if (overfull != 0)
      foreach (bucket_entries[b])
        if (bucket_entries[b].size() > 8 && seq_lt(bucket_entries[b][8], first)) first = bucket_entries[b][8];
    return first;
  endfunction

  // log entry insertion
  function automatic void insert_entry(bit [31:0] seq, entry_t e);
    int b;
    log[seq] = e;
    line_entries[e.addr].push_back(seq);
    b = bucket_of(e.addr);
    bucket_entries[b].push_back(seq);
    if (bucket_entries[b].size() == 9) overfull++;
  endfunction

  function automatic void remove_oldest();
    entry_t e;
    int b;
    e = log[oldest_seq];
    void'(line_entries[e.addr].pop_front());
    if (line_entries[e.addr].size() == 0) line_entries.delete(e.addr);
    b = bucket_of(e.addr);
    if (bucket_entries[b].size() == 9) begin
      overfull--;
      if (overfull == 0) waiting_cleared = retire_edge + 1;
    end
    void'(bucket_entries[b].pop_front());
    if (bucket_entries[b].size() == 0) bucket_entries.delete(b);
    log.delete(oldest_seq);
    oldest_seq++;
  endfunction

  // commands
  function automatic void start_empty(bit [31:0] seq, bit [33:0] ring);
    if (phase != PHASE_OFF && phase != PHASE_NO_CHECKPOINT) begin
      fail("bench: empty start modelled outside IDLE");
      return;
    end
    base = ring;
    first_seq = seq;
    clear_sequence_state(seq);
    clear_done.delete();
    clear_count = 0;
    clear_checkpoint[0] = 0;
    clear_checkpoint[1] = 0;
    clear_zeroed[0] = 0;
    clear_zeroed[1] = 0;
    durable_check = 0;
    phase = PHASE_EMPTY_CLEAR;
  endfunction

  function automatic bit checkpoint_valid(bit [511:0] b);
    return b[79:64] == CHECKPOINT_MAGIC && b[127:96] == checkpoint_crc(b[95:0]);
  endfunction

  // returns the stop code; fills the record list
  function automatic int scan_records(bit [31:0] start, ref record_t records [$], output bit [31:0] stop_seq);
    bit [31:0] seq;
    seq = start;
    records.delete();
    for (int n = 0; n < 3 * RING_SLOTS; n++) begin
      bit [511:0] hbeat;
      bit [511:0] dbeat;
      bit [255:0] h;
      record_t r;
      hbeat = mem_read(base + 34'd4096 + 34'((seq % RING_SLOTS) >> 1));
      dbeat = mem_read(base + 34'(seq % RING_SLOTS));
      h = seq[0] ? hbeat[511:256] : hbeat[255:0];
      if (h[191:176] != HEADER_MAGIC) begin stop_seq = seq; return 1; end
      if (h[31:0] != seq) begin stop_seq = seq; return 2; end
      if (h[63:32] != record_crc(dbeat, h[127:64], seq, h[162], h[161:128])) begin stop_seq = seq; return 3; end
      r.addr = h[161:128];
      r.data = dbeat;
      r.mask = h[127:64];
      r.poison = h[162];
      records.push_back(r);
      seq++;
    end
    stop_seq = seq;
    return 0;
  endfunction

  function automatic void start_replay(bit [33:0] ring);
    bit [511:0] slot [2];
    bit         valid [2];
    int         chosen;
    record_t    records [$];
    bit [31:0]  stop_seq;
    int         stop;
    if (phase != PHASE_OFF && phase != PHASE_NO_CHECKPOINT) begin
      fail("bench: replay modelled outside IDLE");
      return;
    end
    base = ring;
    for (int k = 0; k < 2; k++) begin
      slot[k] = mem_read(base + 34'd6144 + 34'(k));
      valid[k] = checkpoint_valid(slot[k]);
    end
    replay_equal_slots = 0;
    if (!valid[0] && !valid[1]) begin
      replay_no_checkpoint = 1;
      replay_expected_count = 0;
      replay_expected_stop = 0;
      replay_expected_end = 0;
      clear_sequence_state(0);
      phase = PHASE_NO_CHECKPOINT;
      return;
    end
    if (valid[0] && valid[1]) begin
      if (slot[0][31:0] == slot[1][31:0]) begin
        chosen = 0;
        replay_equal_slots = 1;
      end else begin
        chosen = seq_lt(slot[0][31:0], slot[1][31:0]) ? 1 : 0;
      end
    end else begin
      chosen = valid[1] ? 1 : 0;
    end
    replay_no_checkpoint = 0;
    replay_checkpoint_oldest = slot[chosen][31:0];
    stop = scan_records(slot[chosen][31:0], records, stop_seq);
    if (stop == 0) fail("bench: replay scan found no end");
    replay_expected_count = records.size();
    replay_expected_stop = stop;
    replay_expected_end = stop_seq;

    if (durable_check && durable_low != durable_high) begin
      if (!seq_le(slot[chosen][31:0], durable_low) || !seq_le(durable_high, stop_seq))
        fail($sformatf("acknowledged writes %08h..%08h lost: checkpoint %08h, records end at %08h (stop %0d)",
                       durable_low, durable_high - 1, slot[chosen][31:0], stop_seq, stop));
    end

    clear_sequence_state(slot[chosen][31:0]);
    for (int n = 0; n < records.size(); n++) begin
      entry_t e;
      e.addr = records[n].addr;
      e.data = records[n].data;
      e.mask = records[n].mask;
      e.poison = records[n].poison;
      e.replayed = 1;
      e.data_done = 1;
      e.data_edge = 0;
      e.beat = records[n].data;
      e.header_done = 1;
      e.header_edge = 0;
      e.header_crc = 0;
      insert_entry(slot[chosen][31:0] + 32'(n), e);
    end
    next_seq = stop_seq;
    ack_seq = stop_seq;
    mirror_seq = stop_seq;
    newer_slot = replay_equal_slots ? -1 : chosen;

    invalidate_kind.delete();
    for (int n = 0; n < 2048; n++) begin
      bit [31:0] s;
      int h;
      s = stop_seq + 32'(n);
      h = int'((s % RING_SLOTS) >> 1);
      if (n == 0 && s[0]) invalidate_kind[h] = 1;
      else if (n == 2047 && !s[0]) invalidate_kind[h] = 2;
      else invalidate_kind[h] = 0;
    end
    phase = PHASE_REPLAY;
  endfunction

  function automatic void links_open(longint e);
    case (phase)
      PHASE_EMPTY_CLEAR: begin
        if (clear_count != HEADER_BEATS || !clear_checkpoint[0] || !clear_checkpoint[1])
          fail($sformatf("links opened at edge %0d before the empty start was written: %0d of %0d headers, checkpoints %0d%0d",
                         e, clear_count, HEADER_BEATS, clear_checkpoint[0], clear_checkpoint[1]));
        newer_slot = 1;
        phase = PHASE_RUN;
      end
      PHASE_REPLAY: begin
        if (invalidate_kind.num() != 0)
          fail($sformatf("links opened at edge %0d with %0d header invalidations outstanding", e, invalidate_kind.num()));
        phase = PHASE_RUN;
      end
      PHASE_RUN: ;
      default: fail($sformatf("links opened at edge %0d without a start command", e));
    endcase
  endfunction

  // durable range at a core reset
  function automatic void core_reset();
    case (phase)
      PHASE_RUN: begin
        durable_check = 1;
        durable_low = oldest_seq;
        durable_high = ack_seq;
      end
      PHASE_REPLAY: begin
        if (durable_check && seq_lt(durable_low, oldest_seq)) durable_low = oldest_seq;
        if (durable_check && seq_lt(durable_high, durable_low)) durable_high = durable_low;
      end
      PHASE_EMPTY_CLEAR: durable_check = 0;
      default: ;
    endcase
    clear_sequence_state(0);
    newer_slot = -1;
    phase = PHASE_OFF;
  endfunction

  function automatic void forget_durable();
    durable_check = 0;
  endfunction

  function automatic void pfail_asserted(longint e);
    if (pfail) return;
    pfail = 1;
    pfail_edge = e;
    pfail_oldest = oldest_seq;
  endfunction

  // checks once the block reports PFAIL_DONE
  function automatic void pfail_finished(longint e);
    pfail_done = 1;
    if (phase == PHASE_RUN) begin
      if (!pfail_checkpoint_done) fail($sformatf("PFAIL_DONE at edge %0d without a power-fail checkpoint", e));
      if (unacked() != 0) fail($sformatf("PFAIL_DONE at edge %0d with %0d writes unacknowledged", e, unacked()));
      if (lookups.size() != 0) fail($sformatf("PFAIL_DONE at edge %0d with %0d lookups unanswered", e, lookups.size()));
    end else if (pfail_checkpoint_done) begin
      fail("power-fail checkpoint written outside RUN");
    end
  endfunction

  // host write accepted
  function automatic void on_write(longint e, bit [33:0] addr, bit [511:0] data, bit [63:0] mask, bit poison);
    entry_t n;
    if (phase != PHASE_RUN) begin
      fail($sformatf("write accepted at edge %0d while the links are closed", e));
      return;
    end
    if (pfail && e > pfail_edge + PFAIL_SETTLE) fail($sformatf("write accepted at edge %0d after power fail at %0d", e, pfail_edge));
    // a waiting write holds every later one; the input buffer takes two and a stamping stage may hold one more
    if (write_waiting()) begin
      bit [31:0] first;
      first = first_waiting();
      if (next_seq - first > 3)
        fail($sformatf("write accepted at edge %0d with %0d writes accepted behind %08h, which waits for a slot", e, next_seq - first, first));
    end
    n.addr = addr;
    n.data = data;
    n.mask = mask;
    n.poison = poison;
    n.replayed = 0;
    n.data_done = 0;
    n.data_edge = 0;
    n.beat = '0;
    n.header_done = 0;
    n.header_edge = 0;
    n.header_crc = 0;
    insert_entry(next_seq, n);
    next_seq++;
    writes_total++;
  endfunction

  // lookup accepted; returns the probe count of a walk that starts now
  function automatic int on_lookup(longint e, bit [33:0] addr);
    lookup_t l;
    bit [63:0] seen;
    if (phase != PHASE_RUN) begin
      fail($sformatf("lookup accepted at edge %0d while the links are closed", e));
      return 0;
    end
    if (pfail && e > pfail_edge + PFAIL_SETTLE) fail($sformatf("lookup accepted at edge %0d after power fail at %0d", e, pfail_edge));
    l.addr = addr;
    l.accepted = e;
    l.data = '0;
    l.held = '0;
    l.newest = '0;
    l.poisoned = 0;
    l.poison_seq = 0;
    seen = '0;
    if (line_entries.exists(addr)) begin
      for (int k = line_entries[addr].size() - 1; k >= 0 && seen != ALL_BYTES && !l.poisoned; k--) begin
        bit [31:0] s;
        entry_t en;
        s = line_entries[addr][k];
        en = log[s];
        if (en.poison && poison_revision) begin
          l.poisoned = 1;
          l.poison_seq = s;
        end
        if (!l.poisoned) for (int i = 0; i < 64; i++) begin
          if (en.mask[i] && !seen[i]) begin
            seen[i] = 1;
            l.data[8*i +: 8] = en.data[8*i +: 8];
            l.newest[32*i +: 32] = s;
          end
        end
      end
    end
    for (int k = retired_seq.size() - 1; k >= 0 && seen != ALL_BYTES && !l.poisoned; k--) begin
      if (retired_edge[k] >= e - 1 && retired_entry[k].addr == addr) begin
        if (retired_entry[k].poison && poison_revision) begin
          l.poisoned = 1;
          l.poison_seq = retired_seq[k];
        end
        if (!l.poisoned) for (int i = 0; i < 64; i++) begin
          if (retired_entry[k].mask[i] && !seen[i]) begin
            seen[i] = 1;
            l.data[8*i +: 8] = retired_entry[k].data[8*i +: 8];
            l.newest[32*i +: 32] = retired_seq[k];
          end
        end
      end
    end
    l.held = seen;
    l.probes = probes_for(addr);
    lookups.push_back(l);
    lookups_total++;
    return l.probes;
  endfunction

  // a response is shown on the link
  function automatic void response_shown(longint e, bit kind);
    if (kind && lookups.size() == 0) fail($sformatf("lookup response shown at edge %0d with no lookup pending", e));
    if (!kind && unacked() == 0) fail($sformatf("acknowledgement shown at edge %0d with no write pending", e));
    if (!kind && unacked() != 0) begin
      if (!mirror_done_edge.exists(ack_seq) || mirror_done_edge[ack_seq] >= e)
        fail($sformatf("acknowledgement of %08h shown at edge %0d before DRAM accepted its mirror", ack_seq, e));
    end
  endfunction

  // response transferred
  function automatic void on_response(longint e, bit kind, bit [511:0] data, bit [63:0] held_bytes, bit poison);
    if (poison && (!poison_revision || !kind)) fail($sformatf("rsp_poison at edge %0d %0s", e, kind ? "in the base revision" : "on an acknowledgement"));
    responses_total++;
    if (!kind) begin
      bit [511:0] want;
      if (unacked() == 0) begin
        fail($sformatf("acknowledgement at edge %0d with no write pending", e));
        return;
      end
      want = '0;
      want[31:0] = ack_seq;
      if (data != want || held_bytes != 0)
        fail($sformatf("acknowledgement at edge %0d: data %08h (upper bits %0s), cover %016h, expected sequence %08h",
                       e, data[31:0], data[511:32] == 0 ? "zero" : "not zero", held_bytes, ack_seq));
      if (!mirror_done_edge.exists(ack_seq) || mirror_done_edge[ack_seq] >= e)
        fail($sformatf("acknowledgement of %08h at edge %0d before DRAM accepted its data beat and header", ack_seq, e));
      mirror_done_edge.delete(ack_seq);
      ack_seq++;
      acks_total++;
    end else begin
      lookup_t l;
      if (lookups.size() == 0) begin
        fail($sformatf("lookup response at edge %0d with no lookup pending", e));
        return;
      end
      l = lookups.pop_front();
      // a poisoned entry retired during the lookup may be met as retired instead
      if (poison && !l.poisoned)
        fail($sformatf("lookup of %09h (edge %0d) answered poisoned with no poisoned entry", l.addr, l.accepted));
      if (!poison && l.poisoned && !seq_lt(l.poison_seq, oldest_seq))
        fail($sformatf("lookup of %09h (edge %0d) not poisoned, but live sequence %08h is", l.addr, l.accepted, l.poison_seq));
      for (int i = 0; i < 64; i++) begin
        bit [7:0] got;
        got = data[8*i +: 8];
        if (!l.held[i]) begin
          if (held_bytes[i] || got != 0) begin
            fail($sformatf("lookup of %09h (edge %0d, response edge %0d): byte %0d cover %0d data %02h, but no entry holds it",
                           l.addr, l.accepted, e, i, held_bytes[i], got));
            return;
          end
        end else if (held_bytes[i]) begin
          if (got != l.data[8*i +: 8]) begin
            fail($sformatf("lookup of %09h (edge %0d, response edge %0d): byte %0d is %02h, expected %02h from sequence %08h",
                           l.addr, l.accepted, e, i, got, l.data[8*i +: 8], l.newest[32*i +: 32]));
            return;
          end
        end else begin
          if (!seq_lt(l.newest[32*i +: 32], oldest_seq) || got != 0) begin
            fail($sformatf("lookup of %09h (edge %0d, response edge %0d): byte %0d not covered, but sequence %08h holds it and was live",
                           l.addr, l.accepted, e, i, l.newest[32*i +: 32]));
            return;
          end
        end
      end
    end
  endfunction

  // checkpoint beat accepted
  function automatic void on_checkpoint(longint e, int k, bit [511:0] d, bit [63:0] be);
    bit [31:0] o;
    bit [31:0] n;
    o = d[31:0];
    n = d[63:32];
    if (be != ALL_BYTES) fail($sformatf("checkpoint at edge %0d with byte enables %016h", e, be));
    if (phase == PHASE_EMPTY_CLEAR && clear_count == 0 && !clear_checkpoint[k]) begin
      if (d != 0) fail($sformatf("empty start must clear checkpoint %0d before the headers, edge %0d", k, e));
      if (clear_zeroed[k]) fail($sformatf("empty start cleared checkpoint %0d twice", k));
      clear_zeroed[k] = 1;
      return;
    end
    if (d[79:64] != CHECKPOINT_MAGIC || d[95:80] != 0 || d[511:128] != 0 || d[127:96] != checkpoint_crc(d[95:0]))
      fail($sformatf("checkpoint at edge %0d slot %0d malformed: magic %04h crc %08h expected %08h",
                     e, k, d[79:64], d[127:96], checkpoint_crc(d[95:0])));
    if (phase == PHASE_EMPTY_CLEAR) begin
      if (clear_count != HEADER_BEATS) fail($sformatf("empty start wrote checkpoint %0d at edge %0d before all headers", k, e));
      if (clear_checkpoint[k]) fail($sformatf("empty start wrote checkpoint %0d twice", k));
      if (o != first_seq || n != first_seq)
        fail($sformatf("empty start checkpoint %0d holds %08h/%08h, expected %08h", k, o, n, first_seq));
      clear_checkpoint[k] = 1;
      return;
    end
    if (phase != PHASE_RUN && phase != PHASE_REPLAY) begin
      fail($sformatf("checkpoint at edge %0d with no session", e));
      return;
    end
    if (newer_slot == k) fail($sformatf("checkpoint at edge %0d overwrote the newer checkpoint in slot %0d", e, k));
    newer_slot = k;
    if (!seq_le(o, oldest_seq)) fail($sformatf("checkpoint at edge %0d names oldest %08h, but %08h is still live", e, o, oldest_seq));
    if (!seq_le(o, n) || !seq_le(n, next_seq))
      fail($sformatf("checkpoint at edge %0d: oldest %08h next %08h, block next %08h", e, o, n, next_seq));
    if (pfail && phase == PHASE_RUN && mirror_complete() && n == next_seq && seq_le(pfail_oldest, o)) begin
      if (pfail_checkpoint_done) fail($sformatf("second power-fail checkpoint at edge %0d", e));
      pfail_checkpoint_done = 1;
      pfail_checkpoint_edge = e;
      checkpoints_done = retired_count / 256;
      checkpoint_trigger_next.delete();
      return;
    end
    if (checkpoints_done < retired_count / 256) begin
      bit [31:0] low;
      bit [31:0] next_low;
      low = session_oldest + 32'(256 * (checkpoints_done + 1));
      next_low = checkpoint_trigger_next.size() != 0 ? checkpoint_trigger_next[0] : next_seq;
      if (checkpoint_trigger_next.size() != 0) void'(checkpoint_trigger_next.pop_front());
      if (!seq_le(low, o)) fail($sformatf("checkpoint %0d at edge %0d names oldest %08h, below %08h", checkpoints_done + 1, e, o, low));
      // writes still in the input buffer are not stamped yet
      if (!seq_le(next_low - 32'd3, n) && !pfail)
        fail($sformatf("checkpoint at edge %0d names next %08h, below %08h", e, n, next_low));
      checkpoints_done++;
      return;
    end
    fail($sformatf("checkpoint at edge %0d not due: %0d retired, %0d checkpoints written", e, retired_count, checkpoints_done));
  endfunction

  // header beat accepted
  function automatic void on_header(longint e, int h, bit [511:0] d, bit [63:0] be);
    int halves [$];
    if (be == LOWER_HALF) halves.push_back(0);
    else if (be == UPPER_HALF) halves.push_back(1);
    else if (be == ALL_BYTES) begin halves.push_back(0); halves.push_back(1); end
    else begin
      fail($sformatf("header beat %0d at edge %0d with byte enables %016h", h, e, be));
      return;
    end

    if (phase == PHASE_EMPTY_CLEAR) begin
      if (!clear_zeroed[0] || !clear_zeroed[1]) fail($sformatf("empty start wrote header beat %0d at edge %0d before clearing both checkpoints", h, e));
      if (be != ALL_BYTES || d != 0) fail($sformatf("empty start header beat %0d at edge %0d not a full zero beat", h, e));
      if (clear_done.exists(h)) fail($sformatf("empty start wrote header beat %0d twice", h));
      clear_done[h] = 1;
      clear_count++;
      return;
    end

    if (phase == PHASE_REPLAY) begin
      if (!invalidate_kind.exists(h)) begin
        fail($sformatf("header beat %0d written at edge %0d, outside the invalidation after replay", h, e));
        return;
      end
      case (invalidate_kind[h])
        0: if (be != ALL_BYTES) fail($sformatf("invalidation of header beat %0d with byte enables %016h", h, be));
        1: if (be != UPPER_HALF) fail($sformatf("first invalidation beat %0d must keep its lower half, byte enables %016h", h, be));
        2: if (be != ALL_BYTES && be != LOWER_HALF) fail($sformatf("last invalidation beat %0d with byte enables %016h", h, be));
        default: ;
      endcase
      for (int i = 0; i < 64; i++)
        if (be[i] && d[8*i +: 8] != 0) begin
          fail($sformatf("invalidation of header beat %0d at edge %0d is not zero", h, e));
          break;
        end
      invalidate_kind.delete(h);
      return;
    end

    if (phase != PHASE_RUN) begin
      fail($sformatf("header beat at edge %0d with no session", e));
      return;
    end

    foreach (halves[j]) begin
      bit [255:0] got;
      bit [31:0]  s;
      bit [31:0]  offset;
      entry_t     en;
      got = halves[j] ? d[511:256] : d[255:0];
      offset = (32'(2 * h + halves[j]) - ack_seq) % RING_SLOTS;
      s = ack_seq + offset;
      if (!seq_lt(s, next_seq) || !log.exists(s) || log[s].header_done) begin
        fail($sformatf("header for ring slot %0d at edge %0d matches no write awaiting its header", 2 * h + halves[j], e));
        continue;
      end
      en = log[s];
      if (got != header_half(s, got[63:32], en.mask, en.addr, en.poison))
        fail($sformatf("header of %08h at edge %0d: seq %08h magic %04h mask %016h addr %09h poison %0d, expected mask %016h addr %09h poison %0d",
                       s, e, got[31:0], got[191:176], got[127:64], got[161:128], got[162], en.mask, en.addr, en.poison));
      en.header_done = 1;
      en.header_edge = e;
      en.header_crc = got[63:32];
      if (en.data_done && en.header_crc != record_crc(en.beat, en.mask, s, en.poison, en.addr))
        fail($sformatf("header of %08h carries crc %08h, the record gives %08h", s, en.header_crc,
                       record_crc(en.beat, en.mask, s, en.poison, en.addr)));
      log[s] = en;
      if (en.data_done) mirror_done_edge[s] = e;
    end
  endfunction

  // data beat accepted
  function automatic void on_data(longint e, int slot, bit [511:0] d, bit [63:0] be);
    entry_t en;
    bit [31:0] s;
    s = mirror_seq;
    if (phase != PHASE_RUN || s == next_seq || !log.exists(s)) begin
      fail($sformatf("mirror data beat for slot %0d at edge %0d with no write awaiting one", slot, e));
      return;
    end
    if (slot != int'(s % RING_SLOTS)) fail($sformatf("mirror data beat at edge %0d went to slot %0d, expected %0d for %08h", e, slot, s % RING_SLOTS, s));
    if (be != ALL_BYTES) fail($sformatf("mirror data beat of %08h with byte enables %016h", s, be));
    en = log[s];
    if (masked(d, en.mask) != masked(en.data, en.mask)) fail($sformatf("mirror data beat of %08h at edge %0d differs from the write", s, e));
    en.data_done = 1;
    en.data_edge = e;
    en.beat = d;
    if (en.header_done && en.header_crc != record_crc(en.beat, en.mask, s, en.poison, en.addr))
      fail($sformatf("header of %08h carries crc %08h, the record gives %08h", s, en.header_crc,
                     record_crc(en.beat, en.mask, s, en.poison, en.addr)));
    log[s] = en;
    if (en.header_done) mirror_done_edge[s] = e;
    mirror_seq++;
  endfunction

  // home write accepted
  function automatic void on_home(longint e, bit [33:0] a, bit [511:0] d, bit [63:0] be, longint offered);
    entry_t en;
    if ((phase != PHASE_RUN && phase != PHASE_REPLAY) || oldest_seq == next_seq) begin
      fail($sformatf("home write to %09h at edge %0d with no live entry", a, e));
      return;
    end
    en = log[oldest_seq];
    if (!en.replayed && (!en.data_done || !en.header_done || en.data_edge >= e || en.header_edge >= e))
      fail($sformatf("home write of %08h at edge %0d before its mirror was accepted", oldest_seq, e));
    if (a != en.addr || be != en.mask || masked(d, be) != masked(en.data, en.mask))
      fail($sformatf("home write at edge %0d: address %09h byte enables %016h, expected %08h to %09h with %016h%0s",
                     e, a, be, oldest_seq, en.addr, en.mask, masked(d, be) != masked(en.data, en.mask) ? ", data differs" : ""));
    if (trace && pfail) $display("%0d home %08h bucket %0d holds %0d, overfull %0d, live %0d", e, oldest_seq, bucket_of(en.addr), bucket_live(bucket_of(en.addr)), overfull, live());
    // a home write decided in the cycle the waiting write gets its slot may still start
    if (pfail && offered > pfail_edge + PFAIL_SETTLE && !(phase == PHASE_RUN && (write_waiting() || offered <= waiting_cleared + 2)))
      fail($sformatf("home write offered at edge %0d after power fail at %0d with no write waiting for a slot", offered, pfail_edge));
    retire_edge = e;
    retired_seq.push_back(oldest_seq);
    retired_entry.push_back(en);
    retired_edge.push_back(e);
    while (retired_edge.size() > 0 && retired_edge[0] < e - 4) begin
      void'(retired_seq.pop_front());
      void'(retired_entry.pop_front());
      void'(retired_edge.pop_front());
    end
    remove_oldest();
    retired_count++;
    if (retired_count % 256 == 0) begin
      checkpoint_trigger_next.push_back(phase == PHASE_REPLAY ? oldest_seq : next_seq);
      if (checkpoints_done + 1 < retired_count / 256)
        fail($sformatf("%0d entries retired, but only %0d checkpoints written", retired_count, checkpoints_done));
    end
  endfunction

  // any beat accepted on the dram write port
  function automatic void on_dram_write(longint e, bit [33:0] a, bit [511:0] d, bit [63:0] be, longint offered);
    bit [33:0] offset;
    offset = a - base;
    if (pfail_done) fail($sformatf("DRAM write to %09h at edge %0d after PFAIL_DONE", a, e));
    if (pfail && phase == PHASE_REPLAY && offered > pfail_edge + PFAIL_SETTLE)
      fail($sformatf("DRAM write to %09h offered at edge %0d, after power fail at %0d stopped the replay", a, offered, pfail_edge));
    if (phase == PHASE_OFF || phase == PHASE_NO_CHECKPOINT) begin
      fail($sformatf("DRAM write to %09h at edge %0d with no session", a, e));
    end else if (offset < 34'd4096) begin
      on_data(e, int'(offset), d, be);
    end else if (offset < 34'd6144) begin
      on_header(e, int'(offset) - 4096, d, be);
    end else if (offset < 34'd6146) begin
      on_checkpoint(e, int'(offset) - 6144, d, be);
    end else begin
      on_home(e, a, d, be, offered);
    end
    mem_write(a, d, be);
  endfunction

  // checks when the bench has drained everything
  function automatic void check_idle(longint e);
    if (phase == PHASE_RUN && !pfail && checkpoints_done != retired_count / 256)
      fail($sformatf("idle at edge %0d with %0d retired and %0d checkpoints written", e, retired_count, checkpoints_done));
  endfunction

  // records for replay tests
  function automatic void put_record(bit [31:0] seq, bit [33:0] addr, bit [511:0] data, bit [63:0] mask, bit poison, int fault);
    bit [255:0] h;
    bit [511:0] beat;
    bit [31:0]  crc;
    crc = record_crc(data, mask, seq, poison, addr);
    h = header_half(seq, crc, mask, addr, poison);
    beat = data;
    case (fault)
      1: h[191:176] = 16'h5751;
      2: h[31:0] = seq - 32'(RING_SLOTS);
      3: beat[8 * (seq % 64) +: 8] = ~beat[8 * (seq % 64) +: 8];
      4: h[63:32] = ~h[63:32];
      default: ;
    endcase
    if (fault == 2) h[63:32] = record_crc(data, mask, seq - 32'(RING_SLOTS), poison, addr);
    mem_write(base + 34'(seq % RING_SLOTS), beat, ALL_BYTES);
    mem_write(base + 34'd4096 + 34'((seq % RING_SLOTS) >> 1), seq[0] ? {h, 256'b0} : {256'b0, h}, seq[0] ? UPPER_HALF : LOWER_HALF);
  endfunction

  function automatic void put_checkpoint(int k, bit [31:0] oldest, bit [31:0] next, int fault);
    bit [511:0] b;
    b = checkpoint_beat(oldest, next);
    case (fault)
      1: b[79:64] = 16'h434C;
      2: b[127:96] = ~b[127:96];
      default: ;
    endcase
    mem_write(base + 34'd6144 + 34'(k), b, ALL_BYTES);
  endfunction

  function automatic void set_base(bit [33:0] ring);
    base = ring;
  endfunction

endmodule
