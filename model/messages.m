const
  FAULT : 0;

  LOG_SIZE : 2;
  BUCKET_LIMIT : 2;
  LINES : 1;
  RING : 6;
  SEQ_MOD : 12;
  WINDOW : 2;
  CHECKPOINT_PERIOD : 1;
  ACK_LIMIT : 3;
  POWER_EVENTS : 2;

  -- values of FAULT
  LINKS_BEFORE_START : 1;
  RETIRE_ON_OFFER : 2;
  NO_INVALIDATE_AFTER_REPLAY : 3;
  CHECKPOINT_BEFORE_LOAD : 4;
  REPLAY_NOT_MIRRORED : 5;
  NO_CLEAR_ON_EMPTY_START : 6;
  DRAIN_STOPPED_ON_POWER_FAIL : 7;
  SHORT_INIT : 8;
  NO_CHECKPOINT_ZERO : 9;

type
  Seq : 0..SEQ_MOD-1;
  Distance : 0..SEQ_MOD-1;
  LogSlot : 0..LOG_SIZE-1;
  Occupancy : 0..LOG_SIZE;
  Line : 0..LINES-1;
  Value : 0..1;
  HomeValue : 0..2;
  DataWord : 0..2;
  RingSlot : 0..RING-1;
  CheckpointSlot : 0..1;
  AckIndex : 0..ACK_LIMIT-1;

  Phase : enum { INIT, IDLE, REPLAY, CLEARING, RUN, PFAIL, PFAIL_DONE, NO_CHECKPOINT };
  Mirror : enum { BOTH_DUE, DATA_DUE, HEADER_DUE, DONE, UNMIRRORED };
  BeatKind : enum { DATA, HEADER, HOME, CHECKPOINT, ZERO_CHECKPOINT, INVALIDATE };
  ReadState : enum { NO_READ, OUR_READ, STALE_READ };
  LookupState : enum { NO_LOOKUP, WAITING, ANSWERED };

  Write : record
    line : Line;
    value : Value;
  end;

  Entry : record
    line : Line;
    value : Value;
    mirror : Mirror;
  end;

  Header : record
    valid : boolean;
    seq : Seq;
    line : Line;
    crc_value : Value;
  end;

  Checkpoint : record
    valid : boolean;
    oldest : Seq;
  end;

  Beat : record
    kind : BeatKind;
    seq : Seq;
    lower : boolean;
    upper : boolean;
    line : Line;
    value : Value;
    slot : CheckpointSlot;
  end;

var
  -- block
  phase : Phase;
  pfail_seen : boolean;
  seq_loaded : boolean;
  log : array [LogSlot] of Entry;
  head : LogSlot;
  count : Occupancy;
  oldest : Seq;
  ack_next : Seq;
  input : Write;
  input_full : boolean;
  retired : 0..CHECKPOINT_PERIOD;
  checkpoint_due : boolean;
  pfail_checkpoint : boolean;
  newer_slot : CheckpointSlot;
  offered : Beat;
  offering : boolean;
  clear_next : Seq;
  clear_left : 0..RING;
  clear_checkpoints : 0..2;
  clear_zero : 0..2;
  replay_expect : Seq;
  replay_hold : Write;
  replay_holding : boolean;
  read : ReadState;

  -- dram
  home : array [Line] of HomeValue;
  ring_header : array [RingSlot] of Header;
  ring_data : array [RingSlot] of DataWord;
  checkpoint : array [CheckpointSlot] of Checkpoint;

  -- host side
  lookup_state : LookupState;
  lookup_line : Line;
  lookup_hit : boolean;
  lookup_value : Value;
  lookup_expect : HomeValue;
  lookup_later : array [Value] of boolean;

  -- reference state
  newest : array [Line] of HomeValue;
  acked : array [Line] of HomeValue;
  unacked : array [AckIndex] of Write;
  survivors : array [Line] of array [HomeValue] of boolean;
  recovering : boolean;
  power_events : 0..POWER_EVENTS;
  hold_up : boolean;
  marked : boolean;

function dist(a : Seq; b : Seq) : Distance;
begin
  return (b + SEQ_MOD - a) % SEQ_MOD;
end;

function strictly_newer(a : Seq; b : Seq) : boolean;
begin
  return dist(b, a) > 0 & dist(b, a) < SEQ_MOD / 2;
end;

function next_seq() : Seq;
begin
  return (oldest + count) % SEQ_MOD;
end;

function slot_of(s : Seq) : LogSlot;
begin
  return (head + dist(oldest, s)) % LOG_SIZE;
end;

function is_live(s : Seq) : boolean;
begin
  return dist(oldest, s) < count;
end;

function pending_acks() : Distance;
begin
  return dist(ack_next, next_seq());
end;

function bucket_count(l : Line) : Occupancy;
var n : Occupancy;
begin
  n := 0;
  for k : LogSlot do
    if k < count then
      if log[(head + k) % LOG_SIZE].line = l then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function has_room(l : Line) : boolean;
begin
  return count < LOG_SIZE & bucket_count(l) < BUCKET_LIMIT;
end;

function visible(l : Line) : HomeValue;
var v : HomeValue;
begin
  v := home[l];
  for k : LogSlot do
    if k < count then
      if log[(head + k) % LOG_SIZE].line = l then
        v := log[(head + k) % LOG_SIZE].value;
      endif;
    endif;
  endfor;
  return v;
end;

function data_due(m : Mirror) : boolean;
begin
  return m = BOTH_DUE | m = DATA_DUE;
end;

function header_due(m : Mirror) : boolean;
begin
  return m = BOTH_DUE | m = HEADER_DUE;
end;

function data_beat_due() : boolean;
begin
  for k : LogSlot do
    if k < count then
      if data_due(log[(head + k) % LOG_SIZE].mirror) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function all_mirrored() : boolean;
begin
  for k : LogSlot do
    if k < count then
      if log[(head + k) % LOG_SIZE].mirror != DONE then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function links_open() : boolean;
begin
  return phase = RUN
         | (FAULT = LINKS_BEFORE_START & phase = IDLE & (checkpoint[0].valid | checkpoint[1].valid));
end;

-- writes taken before a start command have to settle before it
function start_quiet() : boolean;
begin
  return FAULT != LINKS_BEFORE_START | (count = 0 & !input_full & pending_acks() = 0 & !offering);
end;

function drain_runs() : boolean;
begin
  if phase = RUN | phase = REPLAY | phase = CLEARING then
    return true;
  elsif phase = IDLE then
    return FAULT = LINKS_BEFORE_START;
  elsif phase = PFAIL then
    -- a write held in the input buffer needs a slot before the checkpoint
    return FAULT != DRAIN_STOPPED_ON_POWER_FAIL & input_full;
  else
    return false;
  endif;
end;

function mirror_runs() : boolean;
begin
  return phase = RUN | phase = PFAIL | (FAULT = LINKS_BEFORE_START & phase = IDLE);
end;

function record_durable(s : Seq) : boolean;
begin
  if is_live(s) then
    return log[slot_of(s)].mirror = DONE;
  else
    return true;
  endif;
end;

function record_good(s : Seq) : boolean;
var r : RingSlot;
begin
  r := s % RING;
  if !ring_header[r].valid then
    return false;
  endif;
  return ring_header[r].seq = s & ring_data[r] = ring_header[r].crc_value;
end;

procedure clear_block();
begin
  phase := INIT;
  pfail_seen := false;
  seq_loaded := false;
  undefine log;
  head := 0;
  count := 0;
  oldest := 0;
  if FAULT = LINKS_BEFORE_START then
    ack_next := 0;
  else
    undefine ack_next;
  endif;
  undefine input;
  input_full := false;
  retired := 0;
  checkpoint_due := false;
  pfail_checkpoint := false;
  newer_slot := 0;
  undefine offered;
  offering := false;
  undefine clear_next;
  clear_left := 0;
  clear_checkpoints := 0;
  clear_zero := 0;
  undefine replay_expect;
  undefine replay_hold;
  replay_holding := false;
  lookup_state := NO_LOOKUP;
  undefine lookup_line;
  undefine lookup_hit;
  undefine lookup_value;
  undefine lookup_expect;
  undefine lookup_later;
  undefine unacked;
  undefine newest;
  undefine acked;
  hold_up := false;
end;

procedure offer(kind : BeatKind);
begin
  assert !offering "beat offered over an offered beat";
  offering := true;
  undefine offered;
  offered.kind := kind;
end;

procedure retire_head();
begin
  undefine log[head];
  head := (head + 1) % LOG_SIZE;
  count := count - 1;
  oldest := (oldest + 1) % SEQ_MOD;
  retired := retired + 1;
  if retired = CHECKPOINT_PERIOD then
    retired := 0;
    checkpoint_due := true;
  endif;
end;

procedure enter_run();
begin
  phase := RUN;
  seq_loaded := true;
  ack_next := next_seq();
  for l : Line do
    if recovering then
      assert survivors[l][visible(l)] "recovered line holds a value that was never the newest acknowledged one";
    endif;
    newest[l] := visible(l);
    acked[l] := visible(l);
  endfor;
  recovering := false;
  undefine survivors;
end;

procedure end_replay();
begin
  phase := CLEARING;
  assert next_seq() = replay_expect "replay lost its place in the log";
  clear_next := replay_expect;
  if FAULT = NO_INVALIDATE_AFTER_REPLAY then
    clear_left := 0;
  else
    clear_left := WINDOW;
  endif;
  clear_checkpoints := 0;
  clear_zero := 0;
  undefine replay_expect;
end;

function shifted(s : Seq; d : Seq) : Seq;
begin
  return (s + SEQ_MOD - d) % SEQ_MOD;
end;

-- rotating every sequence number by an even amount, and the log to head 0, maps a
-- state onto an equivalent one, so states are kept in that form
procedure normalize();
var d : Seq;
var h : array [RingSlot] of Header;
var w : array [RingSlot] of DataWord;
var e : array [LogSlot] of Entry;
begin
  if head != 0 then
    for k : LogSlot do
      e[k] := log[(head + k) % LOG_SIZE];
    endfor;
    log := e;
    head := 0;
  endif;

  if (seq_loaded | phase = REPLAY | phase = CLEARING) & oldest >= 2 then
    d := oldest - oldest % 2;
    oldest := shifted(oldest, d);
    if !isundefined(ack_next) then
      ack_next := shifted(ack_next, d);
    endif;
    if !isundefined(clear_next) then
      clear_next := shifted(clear_next, d);
    endif;
    if !isundefined(replay_expect) then
      replay_expect := shifted(replay_expect, d);
    endif;
    if offering then
      offered.seq := shifted(offered.seq, d);
    endif;
    for k : CheckpointSlot do
      if checkpoint[k].valid then
        checkpoint[k].oldest := shifted(checkpoint[k].oldest, d);
      endif;
    endfor;
    for r : RingSlot do
      h[(r + RING - d % RING) % RING] := ring_header[r];
      w[(r + RING - d % RING) % RING] := ring_data[r];
    endfor;
    for r : RingSlot do
      if h[r].valid then
        h[r].seq := shifted(h[r].seq, d);
      endif;
    endfor;
    ring_header := h;
    ring_data := w;
  endif;
end;

ruleset earlier : boolean do
  startstate "power on"
  begin
    clear_block();
    for l : Line do
      home[l] := 0;
    endfor;
    for r : RingSlot do
      undefine ring_header[r];
      ring_header[r].valid := false;
      ring_data[r] := 0;

      -- records of an earlier use of the module, one lap ahead of the ring
      if earlier then
        ring_header[r].valid := true;
        ring_header[r].seq := r + RING;
        ring_header[r].line := 0;
        ring_header[r].crc_value := 1;
        ring_data[r] := 1;
      endif;
    endfor;
    for k : CheckpointSlot do
      undefine checkpoint[k];
      checkpoint[k].valid := false;
    endfor;
    read := NO_READ;
    undefine survivors;
    for l : Line do
      for v : HomeValue do
        survivors[l][v] := (v = 0);
      endfor;
    endfor;
    recovering := true;
    power_events := POWER_EVENTS;
    marked := false;
  end;
endruleset;

-- host write link

ruleset l : Line; v : Value do
  rule "host write"
    links_open() & !input_full & lookup_state != WAITING & pending_acks() + 1 < ACK_LIMIT
    & (v = 0 | !marked)
  ==>
  begin
    if v = 1 then
      marked := true;
    endif;
    input.line := l;
    input.value := v;
    input_full := true;
    newest[l] := v;
    if lookup_state != NO_LOOKUP then
      if lookup_line = l then
        lookup_later[v] := true;
      endif;
    endif;
    normalize();
  end;
endruleset;

rule "append"
  input_full & has_room(input.line) & (mirror_runs() | phase = PFAIL)
==>
var s : LogSlot;
begin
  s := (head + count) % LOG_SIZE;
  log[s].line := input.line;
  log[s].value := input.value;
  log[s].mirror := BOTH_DUE;
  unacked[pending_acks()] := input;
  count := count + 1;
  input_full := false;
  undefine input;
  normalize();
end;

-- acknowledgements, in sequence order

rule "acknowledge"
  (seq_loaded | (FAULT = LINKS_BEFORE_START & phase = IDLE))
  & pending_acks() > 0 & record_durable(ack_next)
==>
begin
  acked[unacked[0].line] := unacked[0].value;
  if recovering then
    for v : HomeValue do
      survivors[unacked[0].line][v] := (v = unacked[0].value);
    endfor;
  endif;
  for k : AckIndex do
    if k + 1 < ACK_LIMIT then
      if isundefined(unacked[k + 1].line) then
        undefine unacked[k];
      else
        unacked[k] := unacked[k + 1];
      endif;
    else
      undefine unacked[k];
    endif;
  endfor;
  ack_next := (ack_next + 1) % SEQ_MOD;
  normalize();
end;

-- lookup link

ruleset l : Line do
  rule "lookup"
    phase = RUN & lookup_state = NO_LOOKUP
  ==>
  begin
    lookup_state := WAITING;
    lookup_line := l;
    lookup_expect := newest[l];
    for v : Value do
      lookup_later[v] := false;
    endfor;
    normalize();
  end;
endruleset;

rule "walk"
  lookup_state = WAITING & !(input_full & input.line = lookup_line)
==>
var e : Entry;
begin
  lookup_hit := false;
  for k : LogSlot do
    if k < count then
      e := log[(head + k) % LOG_SIZE];
      if e.line = lookup_line then
        lookup_hit := true;
        lookup_value := e.value;
      endif;
    endif;
  endfor;
  lookup_state := ANSWERED;
  normalize();
end;

rule "lookup response"
  lookup_state = ANSWERED
==>
begin
  if lookup_hit then
    assert lookup_value = lookup_expect "lookup returned a value other than the newest one";
  else
    assert home[lookup_line] = lookup_expect | (home[lookup_line] < 2 & lookup_later[home[lookup_line]]) "lookup miss left the host an old home line";
  endif;
  lookup_state := NO_LOOKUP;
  undefine lookup_line;
  undefine lookup_hit;
  undefine lookup_value;
  undefine lookup_expect;
  undefine lookup_later;
  normalize();
end;

-- dram write port, offers

rule "offer data beat"
  !offering & mirror_runs() & data_beat_due()
==>
var s : Seq;
var found : boolean;
begin
  found := false;
  for k : LogSlot do
    if !found & k < count then
      if data_due(log[(head + k) % LOG_SIZE].mirror) then
        found := true;
        s := (oldest + k) % SEQ_MOD;
      endif;
    endif;
  endfor;
  offer(DATA);
  offered.seq := s;
  normalize();
end;

ruleset k : LogSlot do
  rule "offer header beat"
    !offering & mirror_runs() & k < count & header_due(log[(head + k) % LOG_SIZE].mirror)
  ==>
  var s : Seq;
  var partner : Seq;
  begin
    s := (oldest + k) % SEQ_MOD;
    if s % 2 = 0 then
      partner := (s + 1) % SEQ_MOD;
    else
      partner := (s + SEQ_MOD - 1) % SEQ_MOD;
    endif;
    offer(HEADER);
    offered.seq := s - s % 2;
    offered.lower := (s % 2 = 0);
    offered.upper := (s % 2 = 1);

    -- headers of an even and the next odd number that both wait share a beat
    if is_live(partner) then
      if header_due(log[slot_of(partner)].mirror) then
        offered.lower := true;
        offered.upper := true;
      endif;
    endif;
    normalize();
  end;
endruleset;

rule "offer home write"
  !offering & drain_runs() & count > 0 & !checkpoint_due & log[head].mirror = DONE
==>
begin
  offer(HOME);
  offered.seq := oldest;
  offered.line := log[head].line;
  offered.value := log[head].value;
  if FAULT = RETIRE_ON_OFFER then
    retire_head();
  endif;
  normalize();
end;

rule "offer checkpoint"
  !offering & drain_runs() & checkpoint_due
==>
begin
  offer(CHECKPOINT);
  offered.slot := 1 - newer_slot;
  offered.seq := oldest;
  checkpoint_due := false;
  normalize();
end;

rule "offer power-fail checkpoint"
  !offering & phase = PFAIL & !pfail_checkpoint & !input_full & all_mirrored()
  & (seq_loaded | FAULT = CHECKPOINT_BEFORE_LOAD)
==>
begin
  offer(CHECKPOINT);
  offered.slot := 1 - newer_slot;
  offered.seq := oldest;
  checkpoint_due := false;
  pfail_checkpoint := true;
  normalize();
end;

rule "offer cleared checkpoint"
  !offering & phase = CLEARING & clear_zero > 0
==>
begin
  offer(ZERO_CHECKPOINT);
  offered.slot := 2 - clear_zero;
  offered.seq := oldest;
  clear_zero := clear_zero - 1;
  normalize();
end;

rule "offer invalid header"
  !offering & phase = CLEARING & clear_zero = 0 & clear_left > 0
==>
begin
  offer(INVALIDATE);
  offered.seq := clear_next - clear_next % 2;
  offered.upper := true;
  -- an odd first number shares its beat with the last good record
  offered.lower := (clear_next % 2 = 0);
  if clear_next % 2 = 1 then
    clear_next := (clear_next + 1) % SEQ_MOD;
    clear_left := clear_left - 1;
  else
    clear_next := (clear_next + 2) % SEQ_MOD;
    if clear_left > 2 then
      clear_left := clear_left - 2;
    else
      clear_left := 0;
    endif;
  endif;
  normalize();
end;

rule "offer start checkpoint"
  !offering & phase = CLEARING & clear_zero = 0 & clear_left = 0 & clear_checkpoints > 0
==>
begin
  offer(CHECKPOINT);
  offered.slot := 2 - clear_checkpoints;
  offered.seq := oldest;
  clear_checkpoints := clear_checkpoints - 1;
  normalize();
end;

-- dram accepts the offered beat

procedure write_header(s : Seq);
var k : LogSlot;
begin
  assert is_live(s) "header written for an entry that is not in the log";
  k := slot_of(s);
  ring_header[s % RING].valid := true;
  ring_header[s % RING].seq := s;
  ring_header[s % RING].line := log[k].line;
  ring_header[s % RING].crc_value := log[k].value;
  if log[k].mirror = BOTH_DUE then
    log[k].mirror := DATA_DUE;
  elsif log[k].mirror = HEADER_DUE then
    log[k].mirror := DONE;
  else
    error "header written twice";
  endif;
end;

procedure discard();
begin
  undefine survivors;
  for l : Line do
    for v : HomeValue do
      survivors[l][v] := (v = home[l]);
    endfor;
  endfor;
end;

procedure invalidate_header(s : Seq);
begin
  undefine ring_header[s % RING];
  ring_header[s % RING].valid := false;
end;

rule "dram accepts"
  offering
==>
var k : LogSlot;
begin
  switch offered.kind
  case DATA:
    assert is_live(offered.seq) "data beat for an entry that is not in the log";
    k := slot_of(offered.seq);
    ring_data[offered.seq % RING] := log[k].value;
    if log[k].mirror = BOTH_DUE then
      log[k].mirror := HEADER_DUE;
    elsif log[k].mirror = DATA_DUE then
      log[k].mirror := DONE;
    else
      error "data beat written twice";
    endif;
  case HEADER:
    if offered.lower then
      write_header(offered.seq);
    endif;
    if offered.upper then
      write_header((offered.seq + 1) % SEQ_MOD);
    endif;
  case HOME:
    home[offered.line] := offered.value;
    if FAULT != RETIRE_ON_OFFER then
      assert offered.seq = oldest "home write out of log order";
      retire_head();
    endif;
  case CHECKPOINT:
    checkpoint[offered.slot].valid := true;
    checkpoint[offered.slot].oldest := offered.seq;
    newer_slot := offered.slot;
    if pfail_checkpoint then
      phase := PFAIL_DONE;
    endif;
  case ZERO_CHECKPOINT:
    undefine checkpoint[offered.slot];
    checkpoint[offered.slot].valid := false;
    if !checkpoint[0].valid & !checkpoint[1].valid then
      discard();
    endif;
  case INVALIDATE:
    if offered.lower then
      invalidate_header(offered.seq);
    endif;
    if offered.upper then
      invalidate_header((offered.seq + 1) % SEQ_MOD);
    endif;
  endswitch;
  offering := false;
  undefine offered;
  normalize();
end;

-- start and replay

rule "initialization ends"
  phase = INIT & (read != STALE_READ | FAULT = SHORT_INIT)
==>
begin
  phase := IDLE;
  normalize();
end;

rule "stale read beat"
  read = STALE_READ
==>
begin
  if phase = REPLAY then
    error "replay took a read beat requested before the reset";
  endif;
  read := NO_READ;
  normalize();
end;

ruleset k : CheckpointSlot do
  rule "replay starts"
    phase = IDLE & checkpoint[k].valid
    & (!checkpoint[1 - k].valid | !strictly_newer(checkpoint[1 - k].oldest, checkpoint[k].oldest))
    & start_quiet()
  ==>
  begin
    phase := REPLAY;
    newer_slot := k;
    oldest := checkpoint[k].oldest;
    replay_expect := checkpoint[k].oldest;
    head := 0;
    count := 0;
    retired := 0;
    normalize();
  end;
endruleset;

rule "replay finds no checkpoint"
  phase = IDLE & !checkpoint[0].valid & !checkpoint[1].valid & start_quiet()
==>
begin
  for l : Line do
    assert survivors[l][home[l]] "acknowledged writes lost with both checkpoints";
  endfor;
  phase := NO_CHECKPOINT;
  normalize();
end;

-- first numbers of either parity just short of the wrap, because a rotation by two is a
-- symmetry; software may also discard a valid ring, after the first power event only
ruleset first : Seq do
  rule "empty start"
    ((phase = NO_CHECKPOINT & first + 2 >= SEQ_MOD)
     | (phase = IDLE & first + 1 = SEQ_MOD & power_events + 1 = POWER_EVENTS))
    & start_quiet()
  ==>
  begin
    phase := CLEARING;
    oldest := first;
    head := 0;
    count := 0;
    clear_next := 0;
    if FAULT = NO_CLEAR_ON_EMPTY_START then
      clear_left := 0;
    else
      clear_left := RING;
    endif;
    clear_checkpoints := 2;
    if FAULT != NO_CHECKPOINT_ZERO then
      clear_zero := 2;
    endif;
    newer_slot := 0;

    -- the old session is discarded once neither checkpoint can restore it
    if (!checkpoint[0].valid & !checkpoint[1].valid) | FAULT = NO_CHECKPOINT_ZERO then
      discard();
    endif;
    normalize();
  end;
endruleset;

rule "replay read"
  phase = REPLAY & read = NO_READ & !replay_holding
==>
begin
  read := OUR_READ;
  normalize();
end;

rule "replay read beat"
  read = OUR_READ
==>
var r : RingSlot;
begin
  read := NO_READ;
  if phase = REPLAY then
    if record_good(replay_expect) then
      r := replay_expect % RING;
      replay_hold.line := ring_header[r].line;
      replay_hold.value := ring_header[r].crc_value;
      replay_holding := true;
      replay_expect := (replay_expect + 1) % SEQ_MOD;
    else
      end_replay();
    endif;
  endif;
  normalize();
end;

rule "replay append"
  phase = REPLAY & replay_holding & has_room(replay_hold.line)
==>
var s : LogSlot;
begin
  s := (head + count) % LOG_SIZE;
  log[s].line := replay_hold.line;
  log[s].value := replay_hold.value;
  if FAULT = REPLAY_NOT_MIRRORED then
    log[s].mirror := UNMIRRORED;
  else
    log[s].mirror := DONE;
  endif;
  count := count + 1;
  replay_holding := false;
  undefine replay_hold;
  normalize();
end;

rule "links open"
  phase = CLEARING & clear_zero = 0 & clear_left = 0 & clear_checkpoints = 0 & !offering
==>
begin
  undefine clear_next;
  enter_run();
  normalize();
end;

-- power fail, power loss and reset

ruleset hold : boolean do
  rule "power fail"
    power_events > 0 & !pfail_seen
  ==>
  begin
    pfail_seen := true;
    hold_up := hold;
    phase := PFAIL;
    replay_holding := false;
    undefine replay_hold;
    undefine replay_expect;
    undefine clear_next;
    clear_left := 0;
    clear_checkpoints := 0;
  clear_zero := 0;
    normalize();
  end;
endruleset;

rule "power-fail work done without checkpoint"
  phase = PFAIL & !seq_loaded & FAULT != CHECKPOINT_BEFORE_LOAD & !offering
==>
begin
  phase := PFAIL_DONE;
  normalize();
end;

procedure keep_survivors();
begin
  if !recovering then
    undefine survivors;
    for l : Line do
      for v : HomeValue do
        survivors[l][v] := (v = acked[l]);
      endfor;
    endfor;
    for k : AckIndex do
      if k < pending_acks() then
        survivors[unacked[k].line][unacked[k].value] := true;
      endif;
    endfor;
  endif;
  recovering := true;
end;

ruleset torn : boolean do
  rule "power loss"
    power_events > 0 & pfail_seen & (!hold_up | phase = PFAIL_DONE)
  ==>
  begin
    if offering & torn then
      switch offered.kind
      case DATA:
        ring_data[offered.seq % RING] := 2;
      case HEADER:
        if offered.lower then
          invalidate_header(offered.seq);
        endif;
        if offered.upper then
          invalidate_header((offered.seq + 1) % SEQ_MOD);
        endif;
      case HOME:
        home[offered.line] := 2;
      case CHECKPOINT:
        undefine checkpoint[offered.slot];
        checkpoint[offered.slot].valid := false;
      case ZERO_CHECKPOINT:
        undefine checkpoint[offered.slot];
        checkpoint[offered.slot].valid := false;
        if !checkpoint[0].valid & !checkpoint[1].valid then
          discard();
        endif;
      case INVALIDATE:
      endswitch;
    endif;
    keep_survivors();
    clear_block();
    if read = OUR_READ then
      read := STALE_READ;
    endif;
    power_events := power_events - 1;
    normalize();
  end;
endruleset;

rule "reset"
  power_events > 0 & !pfail_seen
==>
begin
  keep_survivors();
  clear_block();
  if read = OUR_READ then
    read := STALE_READ;
  endif;
  power_events := power_events - 1;
  normalize();
end;

rule "no further power events"
  power_events > 0 & !pfail_seen
==>
begin
  power_events := 0;
  normalize();
end;

-- properties

invariant "a live record has one ring slot"
  count <= RING;

invariant "bucket limit holds"
  forall l : Line do bucket_count(l) <= BUCKET_LIMIT endforall;

invariant "records from the replay checkpoint fit the ring"
  (seq_loaded & (phase = RUN | phase = PFAIL)) ->
  forall k : CheckpointSlot do
    (checkpoint[k].valid
     & (!checkpoint[1 - k].valid | !strictly_newer(checkpoint[1 - k].oldest, checkpoint[k].oldest)))
    -> dist(checkpoint[k].oldest, oldest) + count <= RING
  endforall;

liveness "power-fail work completes"
  !(phase = PFAIL & hold_up);

liveness "the block returns to quiet"
  power_events > 0
  | (phase = RUN & count = 0 & !input_full & lookup_state = NO_LOOKUP
     & pending_acks() = 0 & !offering & !checkpoint_due);

cover "replay fills the log"
  phase = REPLAY & count = LOG_SIZE;

cover "a write waits for a slot after power fail"
  phase = PFAIL & input_full & count = LOG_SIZE;

cover "a lookup waits behind a write to its bucket"
  lookup_state = WAITING & input_full & input.line = lookup_line;

cover "a header pair is offered"
  offering & offered.kind = HEADER & offered.lower & offered.upper;

cover "acknowledgements lag the drain"
  seq_loaded & pending_acks() > count;

cover "one checkpoint is torn"
  phase = INIT & checkpoint[0].valid != checkpoint[1].valid;

cover "a torn data beat lies in the ring"
  exists r : RingSlot do ring_data[r] = 2 endexists;

cover "a line is recovered after the second power event"
  phase = RUN & power_events = 0 & count > 0;
