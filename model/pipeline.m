const
  FAULT : 0;

  LOG_SIZE : 4;
  BANKS : 2;
  LINES : 2;
  BYTES : 2;
  BUCKET_LIMIT : 2;
  SEQ_MOD : 16;
  REUSE_DELAY : 4;
  HOLD_WAIT : 4;
  WAIT_BOUND : 10;

  -- values of FAULT
  NO_SLOT_FORWARD : 1;
  NO_LOOKUP_HOLD : 2;
  NO_REUSE_DELAY : 3;
  NO_HOLD_BACK : 4;
  RETIRE_ON_OFFER : 5;
  NO_SEQUENCE_FILTER : 6;
  NO_INDEX_FORWARD : 7;

type
  Slot : 0..LOG_SIZE-1;
  Pointer : 0..LOG_SIZE;
  Occupancy : 0..LOG_SIZE;
  Bank : 0..BANKS;
  Line : 0..LINES-1;
  Byte : 0..BYTES-1;
  Mask : 1..3;
  Coverage : 0..3;
  Seq : 0..SEQ_MOD-1;
  Tag : 0..SEQ_MOD;
  Count : 0..BUCKET_LIMIT;
  Age : 0..REUSE_DELAY;
  Wait : 0..WAIT_BOUND;
  FrontEnd : enum { FE_IDLE, FE_INDEX, FE_READY };

  Meta : record
    line : Line;
    mask : Mask;
    seq : Seq;
    prev : Pointer;
    prev_seq : Seq;
  end;

  Lookup : record
    line : Line;
    stamp : Seq;
    expect : array [Byte] of Tag;
    gone : array [Byte] of boolean;
  end;

  Walk : record
    query : Lookup;
    ptr : Pointer;
    target : Seq;
    left : Count;
    covered : Coverage;
    source : array [Byte] of Tag;
  end;

var
  -- host write buffer
  wb_full : boolean;
  wb_line : Line;
  wb_mask : Mask;

  -- log macros and pointers
  meta : array [Slot] of Meta;
  data : array [Slot] of Seq;
  head : Slot;
  live : Occupancy;
  head_seq : Seq;
  age : array [Slot] of Age;

  -- index macros and live counts
  newest : array [Line] of Pointer;
  newest_seq : array [Line] of Seq;
  count : array [Line] of Count;
  index_pending : boolean;
  index_line : Line;
  index_slot : Slot;
  index_seq : Seq;

  -- append write register
  ar_valid : boolean;
  ar_slot : Slot;
  ar_meta : Meta;
  ar_meta_done : boolean;
  ar_data_done : boolean;
  append_wait : Wait;

  -- drain
  dr_offer : boolean;
  dr_retired : boolean;
  dr_line : Line;
  dr_mask : Mask;
  dr_seq : Seq;

  -- lookup link register, front end, probe loop and data read
  lk_full : boolean;
  lk : Lookup;
  lookup_wait : Wait;
  fe_state : FrontEnd;
  fe : Walk;
  wk_active : boolean;
  wk : Walk;
  dp_valid : boolean;
  dp_slot : Slot;
  dp_check : boolean;
  dp_seq : Seq;

function bank_of(s : Slot) : Bank;
begin
  return s % BANKS;
end;

function dist(a : Seq; b : Seq) : Seq;
begin
  return (b + SEQ_MOD - a) % SEQ_MOD;
end;

function before(a : Seq; b : Seq) : boolean;
begin
  return dist(a, b) > 0 & dist(a, b) <= SEQ_MOD / 2;
end;

function slot_dist(a : Slot; b : Slot) : Slot;
begin
  return (b + LOG_SIZE - a) % LOG_SIZE;
end;

function has_byte(m : Coverage; b : Byte) : boolean;
begin
  if b = 0 then
    return m % 2 = 1;
  else
    return m >= 2;
  endif;
end;

function merge(c : Coverage; m : Mask) : Coverage;
var r : Coverage;
begin
  r := 0;
  if has_byte(c, 0) | has_byte(m, 0) then
    r := r + 1;
  endif;
  if has_byte(c, 1) | has_byte(m, 1) then
    r := r + 2;
  endif;
  return r;
end;

-- newest write of line 0 covering a byte that DRAM has not yet taken home, looking at
-- the waiting write, then the log newest first, then a home write offered early
function newest_entry(b : Byte) : Tag;
var m : Meta;
var s : Slot;
begin
  if wb_full & wb_line = 0 & has_byte(wb_mask, b) then
    return (head_seq + live) % SEQ_MOD;
  endif;
  for k : Slot do
    if LOG_SIZE - 1 - k < live then
      s := (head + LOG_SIZE - 1 - k) % LOG_SIZE;
      if ar_valid & ar_slot = s then
        m := ar_meta;
      else
        m := meta[s];
      endif;
      if m.line = 0 & has_byte(m.mask, b) then
        return m.seq;
      endif;
    endif;
  endfor;
  if dr_retired & dr_line = 0 & has_byte(dr_mask, b) then
    return dr_seq;
  endif;
  return SEQ_MOD;
end;

procedure mark_gone(var q : Lookup; s : Seq);
begin
  for b : Byte do
    if q.expect[b] = s then
      q.gone[b] := true;
    endif;
  endfor;
end;

procedure check_response(w : Walk);
var e : Tag;
begin
  for b : Byte do
    e := w.query.expect[b];
    if has_byte(w.covered, b) then
      assert w.source[b] = e "lookup returned a byte of an entry other than the newest one";
    else
      assert e = SEQ_MOD | w.query.gone[b] "lookup left uncovered a byte of an entry that DRAM has not taken home";
    endif;
  endfor;
end;

function rot_seq(x : Seq; d : Seq) : Seq;
begin
  return (x + SEQ_MOD - d) % SEQ_MOD;
end;

function rot_tag(x : Tag; d : Seq) : Tag;
begin
  if x = SEQ_MOD then
    return x;
  endif;
  return (x + SEQ_MOD - d) % SEQ_MOD;
end;

function rot_pointer(p : Pointer; k : Slot) : Pointer;
begin
  if p = LOG_SIZE then
    return p;
  endif;
  return (p + LOG_SIZE - k) % LOG_SIZE;
end;

procedure rot_lookup(var q : Lookup; d : Seq);
begin
  q.stamp := rot_seq(q.stamp, d);
  for b : Byte do
    q.expect[b] := rot_tag(q.expect[b], d);
  endfor;
end;

procedure rot_walk(var w : Walk; d : Seq; k : Slot);
begin
  rot_lookup(w.query, d);
  if !isundefined(w.ptr) then
    w.ptr := rot_pointer(w.ptr, k);
  endif;
  if !isundefined(w.target) then
    w.target := rot_seq(w.target, d);
  endif;
  for b : Byte do
    if !isundefined(w.source[b]) then
      w.source[b] := rot_tag(w.source[b], d);
    endif;
  endfor;
end;

procedure rot_meta(var m : Meta; d : Seq; k : Slot);
begin
  m.seq := rot_seq(m.seq, d);
  m.prev := rot_pointer(m.prev, k);
  if !isundefined(m.prev_seq) then
    m.prev_seq := rot_seq(m.prev_seq, d);
  endif;
end;

-- sequence numbers shifted by any amount, and slots by an even amount, give an
-- equivalent state, so each state is kept with head_seq 0 and head below two
procedure normalize();
var d : Seq;
var k : Slot;
var m : array [Slot] of Meta;
var w : array [Slot] of Seq;
var a : array [Slot] of Age;
begin
  d := head_seq;
  k := head - head % BANKS;
  for s : Slot do
    m[(s + LOG_SIZE - k) % LOG_SIZE] := meta[s];
    w[(s + LOG_SIZE - k) % LOG_SIZE] := data[s];
    if isundefined(age[s]) then
      undefine a[(s + LOG_SIZE - k) % LOG_SIZE];
    else
      a[(s + LOG_SIZE - k) % LOG_SIZE] := age[s];
    endif;
  endfor;
  meta := m;
  data := w;
  age := a;
  for s : Slot do
    rot_meta(meta[s], d, k);
    data[s] := rot_seq(data[s], d);
  endfor;
  head := head - k;
  head_seq := 0;
  for l : Line do
    newest[l] := rot_pointer(newest[l], k);
    if !isundefined(newest_seq[l]) then
      newest_seq[l] := rot_seq(newest_seq[l], d);
    endif;
  endfor;
  if index_pending then
    index_slot := rot_pointer(index_slot, k);
    index_seq := rot_seq(index_seq, d);
  endif;
  if ar_valid then
    ar_slot := rot_pointer(ar_slot, k);
    rot_meta(ar_meta, d, k);
  endif;
  if dr_offer then
    dr_seq := rot_seq(dr_seq, d);
  endif;
  if lk_full then
    rot_lookup(lk, d);
  endif;
  if fe_state != FE_IDLE then
    rot_walk(fe, d, k);
  endif;
  if wk_active then
    rot_walk(wk, d, k);
  endif;
  if dp_valid then
    dp_slot := rot_pointer(dp_slot, k);
    if dp_check then
      dp_seq := rot_seq(dp_seq, d);
    endif;
  endif;
end;

startstate "reset"
begin
  wb_full := false;
  undefine wb_line;
  undefine wb_mask;
  for s : Slot do
    undefine meta[s];
    meta[s].line := 0;
    meta[s].mask := 3;
    meta[s].seq := 0;
    meta[s].prev := LOG_SIZE;
    data[s] := 0;
    age[s] := REUSE_DELAY;
  endfor;
  head := 0;
  live := 0;
  head_seq := 0;
  for l : Line do
    newest[l] := LOG_SIZE;
    undefine newest_seq[l];
    count[l] := 0;
  endfor;
  index_pending := false;
  undefine index_line;
  undefine index_slot;
  undefine index_seq;
  ar_valid := false;
  undefine ar_slot;
  undefine ar_meta;
  ar_meta_done := false;
  ar_data_done := false;
  append_wait := 0;
  dr_offer := false;
  dr_retired := false;
  undefine dr_line;
  undefine dr_mask;
  undefine dr_seq;
  lk_full := false;
  undefine lk;
  lookup_wait := 0;
  fe_state := FE_IDLE;
  undefine fe;
  wk_active := false;
  undefine wk;
  dp_valid := false;
  undefine dp_slot;
  dp_check := false;
  undefine dp_seq;
end;

ruleset offer_write : 0..3; offer_lookup : 0..1; dram_ready : boolean do
rule "clock"
  (offer_write = 0 | !wb_full) & (offer_lookup = 0 | !lk_full) & (!dram_ready | dr_offer)
  & (offer_write != 3 | count[1] = 0 | FAULT = NO_REUSE_DELAY)
==>
var old_head : Slot;
var old_live : Occupancy;
var old_head_seq : Seq;
var old_count : array [Line] of Count;
var old_newest : array [Line] of Pointer;
var old_newest_seq : array [Line] of Seq;
var old_pending : boolean;
var old_pending_line : Line;
var old_pending_slot : Slot;
var old_pending_seq : Seq;
var old_wb_full : boolean;
var old_lk_full : boolean;
var old_append_wait : Wait;
var old_age : array [Slot] of Age;
var meta_bank : Bank;
var data_bank : Bank;
var probe : Meta;
var next : Pointer;
var stop : boolean;
var matched : boolean;
var word : Seq;
var tail : Slot;
var loop_free : boolean;
var hold : boolean;
var l : Line;
var blocked : boolean;
begin
  old_head := head;
  old_live := live;
  old_head_seq := head_seq;
  old_count := count;
  old_newest := newest;
  old_newest_seq := newest_seq;
  old_pending := index_pending;
  if index_pending then
    old_pending_line := index_line;
    old_pending_slot := index_slot;
    old_pending_seq := index_seq;
  endif;
  old_wb_full := wb_full;
  old_lk_full := lk_full;
  old_append_wait := append_wait;
  old_age := age;

  -- host write link
  if offer_write > 0 & !old_wb_full then
    wb_full := true;
    -- line 0 is looked up and takes either mask; line 1 only loads the banks,
    -- one live entry at a time except in the reuse variant, which needs a full log
    wb_line := (offer_write = 3) ? 1 : 0;
    wb_mask := (offer_write = 1) ? 1 : 3;
  endif;

  -- lookup link, ordered after a write of the same edge
  if offer_lookup = 1 & !old_lk_full then
    lk_full := true;
    lk.line := 0;
    lk.stamp := (old_head_seq + old_live) % SEQ_MOD;
    if wb_full then
      lk.stamp := (lk.stamp + 1) % SEQ_MOD;
    endif;
    for b : Byte do
      lk.expect[b] := newest_entry(b);
      lk.gone[b] := false;
    endfor;
  endif;

  -- banks used by the walk in this cycle
  meta_bank := BANKS;
  data_bank := BANKS;
  if wk_active & wk.ptr != LOG_SIZE then
    meta_bank := bank_of(wk.ptr);
  endif;
  if dp_valid then
    data_bank := bank_of(dp_slot);
  endif;

  -- data read of the previous probe
  if dp_valid then
    if ar_valid & ar_slot = dp_slot & FAULT != NO_SLOT_FORWARD then
      word := ar_meta.seq;
    else
      word := data[dp_slot];
    endif;
    if dp_check then
      assert word = dp_seq "data read of a slot rewritten after its probe";
    endif;
    dp_valid := false;
    undefine dp_slot;
    dp_check := false;
    undefine dp_seq;
  endif;

  -- probe
  stop := false;
  if wk_active then
    if wk.ptr = LOG_SIZE then
      stop := true;
    else
      if ar_valid & ar_slot = wk.ptr & FAULT != NO_SLOT_FORWARD then
        probe := ar_meta;
      else
        probe := meta[wk.ptr];
      endif;
      assert probe.seq = wk.target "walk read a slot rewritten since its pointer was taken";

      matched := probe.line = wk.query.line
                 & (FAULT = NO_SEQUENCE_FILTER | before(probe.seq, wk.query.stamp));
      dp_valid := true;
      dp_slot := wk.ptr;
      dp_check := false;
      if matched then
        for b : Byte do
          if has_byte(probe.mask, b) & !has_byte(wk.covered, b) then
            wk.source[b] := probe.seq;
            dp_check := true;
          endif;
        endfor;
        wk.covered := merge(wk.covered, probe.mask);
      endif;
      if dp_check then
        dp_seq := probe.seq;
      endif;

      -- a pointer outside the span from the drain head to this entry was retired or reused
      next := probe.prev;
      if next = LOG_SIZE | wk.left <= 1 | wk.covered = 3 then
        stop := true;
      elsif slot_dist(old_head, next) >= slot_dist(old_head, wk.ptr) then
        stop := true;
      else
        wk.ptr := next;
        wk.target := probe.prev_seq;
        wk.left := wk.left - 1;
      endif;
    endif;
    -- checked when the walk stops, so an entry retired during the last data read counts as live
    if stop then
      check_response(wk);
      wk_active := false;
      undefine wk;
    endif;
  endif;

  -- append write, metadata and data in any order, on banks the walk leaves free
  blocked := false;
  if ar_valid then
    if !ar_meta_done then
      if meta_bank != bank_of(ar_slot) then
        meta[ar_slot] := ar_meta;
        ar_meta_done := true;
        meta_bank := bank_of(ar_slot);
      else
        blocked := true;
      endif;
    endif;
    if !ar_data_done then
      if data_bank != bank_of(ar_slot) then
        data[ar_slot] := ar_meta.seq;
        ar_data_done := true;
        data_bank := bank_of(ar_slot);
      else
        blocked := true;
      endif;
    endif;
    if ar_meta_done & ar_data_done then
      ar_valid := false;
      undefine ar_slot;
      undefine ar_meta;
      ar_meta_done := false;
      ar_data_done := false;
    endif;
  endif;
  if blocked & append_wait < WAIT_BOUND then
    append_wait := append_wait + 1;
  elsif !blocked then
    append_wait := 0;
  endif;

  -- reuse delay
  for s : Slot do
    if slot_dist(old_head, s) >= old_live & age[s] < REUSE_DELAY then
      age[s] := age[s] + 1;
    endif;
  endfor;

  -- home write accepted, then the read of the next head entry
  if dr_offer & dram_ready then
    if lk_full then mark_gone(lk, dr_seq); endif;
    if fe_state != FE_IDLE then mark_gone(fe.query, dr_seq); endif;
    if wk_active then mark_gone(wk.query, dr_seq); endif;
    if !dr_retired then
      assert dr_seq = head_seq "home write out of log order";
      undefine age[head];
      age[head] := 0;
      count[dr_line] := count[dr_line] - 1;
      head := (head + 1) % LOG_SIZE;
      head_seq := (head_seq + 1) % SEQ_MOD;
      live := live - 1;
    endif;
    dr_offer := false;
    dr_retired := false;
    undefine dr_line;
    undefine dr_mask;
    undefine dr_seq;
  endif;

  -- the drain reads the head entry in the macro cycles that the walk and the append leave
  -- free; its bank wait is not modelled
  if !dr_offer & old_live > 0 & !(ar_valid & ar_slot = old_head) & head = old_head
     & meta_bank != bank_of(old_head) & data_bank != bank_of(old_head) then
    dr_offer := true;
    dr_line := meta[old_head].line;
    dr_mask := meta[old_head].mask;
    dr_seq := meta[old_head].seq;
    if FAULT = RETIRE_ON_OFFER then
      dr_retired := true;
      undefine age[head];
      age[head] := 0;
      count[dr_line] := count[dr_line] - 1;
      head := (head + 1) % LOG_SIZE;
      head_seq := (head_seq + 1) % SEQ_MOD;
      live := live - 1;
    endif;
  endif;

  -- index write of the previous allocation
  if old_pending then
    newest[old_pending_line] := old_pending_slot;
    newest_seq[old_pending_line] := old_pending_seq;
    index_pending := false;
    undefine index_line;
    undefine index_slot;
    undefine index_seq;
  endif;

  -- slot, index word and count, in acceptance order
  tail := (old_head + old_live) % LOG_SIZE;
  if wb_full & !ar_valid & old_live < LOG_SIZE & old_count[wb_line] < BUCKET_LIMIT
     & (old_age[tail] = REUSE_DELAY | FAULT = NO_REUSE_DELAY) then
    l := wb_line;
    ar_valid := true;
    ar_slot := tail;
    ar_meta.line := l;
    ar_meta.mask := wb_mask;
    ar_meta.seq := (old_head_seq + old_live) % SEQ_MOD;
    if old_pending & old_pending_line = l then
      ar_meta.prev := old_pending_slot;
    else
      ar_meta.prev := old_newest[l];
    endif;
    undefine ar_meta.prev_seq;
    if old_pending & old_pending_line = l then
      ar_meta.prev_seq := old_pending_seq;
    elsif ar_meta.prev != LOG_SIZE then
      ar_meta.prev_seq := old_newest_seq[l];
    endif;
    count[l] := count[l] + 1;
    live := live + 1;
    undefine age[tail];
    index_pending := true;
    index_line := l;
    index_slot := tail;
    index_seq := ar_meta.seq;
    wb_full := false;
    undefine wb_line;
    undefine wb_mask;
  endif;

  -- front end, index read one cycle after the hash
  loop_free := !wk_active;
  hold := FAULT != NO_HOLD_BACK & old_append_wait >= HOLD_WAIT;
  if fe_state = FE_READY & loop_free & !hold then
    wk := fe;
    wk_active := true;
    fe_state := FE_IDLE;
    undefine fe;
    loop_free := false;
  endif;

  if fe_state = FE_INDEX then
    l := fe.query.line;
    fe.left := old_count[l];
    if old_pending & old_pending_line = l & FAULT != NO_INDEX_FORWARD then
      fe.ptr := old_pending_slot;
      fe.target := old_pending_seq;
    else
      fe.ptr := old_newest[l];
      if old_newest[l] != LOG_SIZE then
        fe.target := old_newest_seq[l];
      endif;
    endif;
    if fe.left = 0 then
      fe.ptr := LOG_SIZE;
      undefine fe.target;
    endif;
    fe.covered := 0;
    for b : Byte do
      fe.source[b] := SEQ_MOD;
    endfor;
    if loop_free & !hold then
      wk := fe;
      wk_active := true;
      fe_state := FE_IDLE;
      undefine fe;
    else
      fe_state := FE_READY;
    endif;
  endif;

  -- a lookup waits while an earlier write to its bucket has no slot
  blocked := false;
  if lk_full then
    blocked := wb_full & wb_line = lk.line & lk.stamp != (head_seq + live) % SEQ_MOD
               & FAULT != NO_LOOKUP_HOLD;
    if fe_state = FE_IDLE & !blocked then
      undefine fe;
      fe.query := lk;
      fe_state := FE_INDEX;
      lk_full := false;
      undefine lk;
    endif;
  endif;
  if lk_full & !blocked & lookup_wait < WAIT_BOUND then
    lookup_wait := lookup_wait + 1;
  else
    lookup_wait := 0;
  endif;

  normalize();
end;
endruleset;

invariant "an append waits a bounded time for its bank"
  append_wait < WAIT_BOUND;

invariant "bucket limit holds"
  forall l : Line do count[l] <= BUCKET_LIMIT endforall;

invariant "a lookup waits a bounded time unless an earlier write has no slot"
  lookup_wait < WAIT_BOUND;

cover "a walk waits in the front end"
  fe_state = FE_READY;

cover "a probe takes the append write register"
  wk_active & ar_valid & wk.ptr = ar_slot;

cover "a walk start is held back"
  fe_state = FE_READY & !wk_active & append_wait >= HOLD_WAIT;

cover "a lookup waits behind a write with no slot"
  lk_full & wb_full & wb_line = lk.line & fe_state = FE_IDLE;

cover "a walk probes a retired slot"
  wk_active & wk.ptr != LOG_SIZE & slot_dist(head, wk.ptr) >= live;
