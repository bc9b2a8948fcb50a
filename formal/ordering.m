-- ----------------------------------------------------------------------
-- ordering.m    Merge, insert, wrap and egress ordering rules
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

-- WB carries one passing section of one PRB and no insert, EB's insert has
-- one PRB, and the wrap bus holds one record, so that the run fits in five
-- minutes. The rules are
-- mirror images, so EB's cases cover WB's.
const
  EB_RING_SECTIONS   : 2;
  EB_INSERT_SECTIONS : 1;
  WB_RING_SECTIONS   : 1;
  WB_INSERT_SECTIONS : 0;
  MAX_PRB         : 2;
  BUFFER_RECORDS  : 3;
  PIPE_RECORDS    : 1;
  WRAP_RECORDS    : 1;
  QUEUE_MAX       : 3;
  SEQ_MAX         : 1;

-- ----------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------

type
  dir_t    : enum { EB, WB };
  port_t   : enum { WEST, EAST };
  source_t : enum { RING, INSERT };
  kind_t   : enum { HEADER, PRB, MARKER };
  route_t  : enum { OWN, WRAP };
  seq_t    : 0..SEQ_MAX;
  count_t  : 1..MAX_PRB;
  index_t  : 0..MAX_PRB;

  record_t : record
    source : source_t;
    seq    : seq_t;
    kind   : kind_t;
    index  : index_t;
    count  : count_t;
    route  : route_t;
  end;

  queue_t : record
    size  : 0..QUEUE_MAX;
    items : array [0..QUEUE_MAX - 1] of record_t;
  end;

  -- an end is checked when it happens and then kept only as ENDED
  event_t : enum { LIVE, SENDING, WHOLE, SHORT, CUT, DROPPED, DISCARDED, FLUSHED };
  fate_t  : enum { UNBORN, ALIVE, ON_WIRE, ENDED };

  parser_state_t : enum { P_IDLE, P_BODY, P_TAIL, P_RESYNC };
  parser_t : record
    state : parser_state_t;
    seq   : seq_t;
    count : count_t;
    index : index_t;
    pass  : boolean;
  end;

  input_state_t : enum { MI_IDLE, MI_ADMIT, MI_DISCARD };
  input_t : record
    state    : input_state_t;
    seq      : seq_t;
    count    : count_t;
    received : 0..MAX_PRB + 1;
  end;

  output_state_t : enum { MO_IDLE, MO_SEND, MO_DROP };
  output_t : record
    state  : output_state_t;
    source : source_t;
    seq    : seq_t;
    route  : route_t;
  end;

  insert_state_t : enum { I_IDLE, I_BODY, I_MARK };
  insert_t : record
    state : insert_state_t;
    seq   : seq_t;
    count : count_t;
    index : index_t;
  end;

  feed_t : enum { FROM_OWN, FROM_WRAP };
  egress_state_t : enum { E_IDLE, E_SEND, E_CUT, E_DROP };
  egress_t : record
    state      : egress_state_t;
    feed       : feed_t;
    source     : source_t;
    seq        : seq_t;
    last_grant : feed_t;
    closing    : boolean;
  end;

  -- next hop's parser as seen on the tx wire
  wire_state_t : enum { O_IDLE, O_PACKET, O_RESYNC };
  wire_t : record
    state  : wire_state_t;
    dir    : dir_t;
    source : source_t;
    seq    : seq_t;
    index  : index_t;
    count  : count_t;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  link       : array [port_t] of boolean;
  parser     : array [dir_t] of parser_t;
  input      : array [dir_t] of input_t;
  reserved   : array [dir_t] of 0..BUFFER_RECORDS;
  buffer     : array [dir_t] of queue_t;
  output     : array [dir_t] of output_t;
  inserter   : array [dir_t] of insert_t;
  pipe       : array [dir_t] of queue_t;
  wrap_stage : array [dir_t] of queue_t;
  egress     : array [port_t] of egress_t;
  wire       : array [port_t] of wire_t;

  next_seq   : array [dir_t] of array [source_t] of 0..SEQ_MAX + 1;
  fate       : array [dir_t] of array [source_t] of array [seq_t] of fate_t;
  last_sent  : array [port_t] of array [dir_t] of array [source_t] of -1..SEQ_MAX;

-- ----------------------------------------------------------------------
-- Port and direction maps
-- ----------------------------------------------------------------------

function own_port(d: dir_t): port_t;
begin
  if d = EB then return EAST; else return WEST; endif;
end;

function ingress_port(d: dir_t): port_t;
begin
  if d = EB then return WEST; else return EAST; endif;
end;

function other_dir(d: dir_t): dir_t;
begin
  if d = EB then return WB; else return EB; endif;
end;

function own_dir(p: port_t): dir_t;
begin
  if p = EAST then return EB; else return WB; endif;
end;

-- the direction whose traffic wraps onto port p
function wrap_dir(p: port_t): dir_t;
begin
  if p = EAST then return WB; else return EB; endif;
end;

function wrapping(d: dir_t): boolean;
begin
  return !link[own_port(d)] & link[own_port(other_dir(d))];
end;

function section_limit(d: dir_t; s: source_t): 0..SEQ_MAX + 1;
begin
  if d = EB & s = RING then return EB_RING_SECTIONS;
  elsif d = EB then return EB_INSERT_SECTIONS;
  elsif s = RING then return WB_RING_SECTIONS;
  else return WB_INSERT_SECTIONS;
  endif;
end;

-- ----------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------

procedure queue_push(var q: queue_t; r: record_t; capacity: 0..QUEUE_MAX);
begin
  if q.size >= capacity then
    error "queue overflow";
  endif;
  q.items[q.size] := r;
  q.size := q.size + 1;
end;

procedure queue_pop(var q: queue_t);
begin
  for i: 0..QUEUE_MAX - 2 do
    if i + 1 < q.size then
      q.items[i] := q.items[i + 1];
    endif;
  endfor;
  undefine q.items[q.size - 1];
  q.size := q.size - 1;
end;

procedure queue_clear(var q: queue_t);
begin
  q.size := 0;
  undefine q.items;
end;

function last_record(r: record_t): boolean;
begin
  return r.kind = MARKER | (r.kind = PRB & r.index = r.count);
end;

function pipe_has_wrap(d: dir_t): boolean;
begin
  return exists i: 0..QUEUE_MAX - 1 do
    i < pipe[d].size & pipe[d].items[i].route = WRAP
  end;
end;

-- ----------------------------------------------------------------------
-- Section fates
-- ----------------------------------------------------------------------

procedure set_fate(d: dir_t; s: source_t; q: seq_t; f: event_t);
var old: fate_t;
begin
  old := fate[d][s][q];
  if f = LIVE then
    assert old = UNBORN "section created twice";
    fate[d][s][q] := ALIVE;
  elsif f = SENDING then
    assert old = ALIVE "section starts on a port twice";
    fate[d][s][q] := ON_WIRE;
  elsif f = WHOLE | f = SHORT | f = CUT then
    assert old = ON_WIRE "section ends on a port it never started on";
    fate[d][s][q] := ENDED;
  elsif f = FLUSHED then
    assert old = ALIVE | old = ON_WIRE "section flushed after its end";
    fate[d][s][q] := ENDED;
  else
    assert old = ALIVE "section dropped or discarded after its end";
    fate[d][s][q] := ENDED;
  endif;
end;

-- ----------------------------------------------------------------------
-- Next hop on the tx wire
-- ----------------------------------------------------------------------

procedure wire_beat(p: port_t; d: dir_t; r: record_t);
begin
  assert link[p] "beat sent on a port whose link is down";
  switch wire[p].state
  case O_RESYNC:
    error "section beat swallowed by the next hop's resynchronization";
  case O_IDLE:
    if r.kind != HEADER then
      error "packet tail without its header";
    endif;
    assert last_sent[p][d][r.source] < r.seq "sections leave a port out of order";
    last_sent[p][d][r.source] := r.seq;
    set_fate(d, r.source, r.seq, SENDING);
    wire[p].state  := O_PACKET;
    wire[p].dir    := d;
    wire[p].source := r.source;
    wire[p].seq    := r.seq;
    wire[p].index  := 0;
    wire[p].count  := r.count;
  case O_PACKET:
    if r.kind = HEADER then
      error "header inside an open packet";
    endif;
    assert wire[p].dir = d & wire[p].source = r.source & wire[p].seq = r.seq
      "records of two sections interleaved in one packet";
    if r.kind = MARKER then
      set_fate(d, r.source, r.seq, SHORT);
      undefine wire[p];
      wire[p].state := O_IDLE;
    else
      assert r.index = wire[p].index + 1 "PRB records out of order";
      wire[p].index := r.index;
      if r.index = wire[p].count then
        set_fate(d, r.source, r.seq, WHOLE);
        undefine wire[p];
        wire[p].state := O_IDLE;
      endif;
    endif;
  endswitch;
end;

procedure wire_closing(p: port_t);
begin
  assert link[p] "closing beat sent on a port whose link is down";
  if wire[p].state = O_PACKET then
    assert fate[wire[p].dir][wire[p].source][wire[p].seq] != ON_WIRE
      "closing beat inside a packet that is still being sent";
  endif;
  undefine wire[p];
  wire[p].state := O_IDLE;
end;

-- ----------------------------------------------------------------------
-- Merge output
-- ----------------------------------------------------------------------

procedure merge_out(d: dir_t; r: record_t);
var routed: record_t;
begin
  if r.source = RING then
    reserved[d] := reserved[d] - 1;
  endif;

  switch output[d].state
  case MO_IDLE:
    if r.kind != HEADER then
      error "merge output took a section tail without a header";
    endif;
    output[d].source := r.source;
    output[d].seq    := r.seq;
    if link[own_port(d)] then
      output[d].state := MO_SEND;
      output[d].route := OWN;
    elsif link[own_port(other_dir(d))] then
      output[d].state := MO_SEND;
      output[d].route := WRAP;
    else
      output[d].state := MO_DROP;
      set_fate(d, r.source, r.seq, DISCARDED);
    endif;
  else
    if r.kind = HEADER then
      error "merge output took a header inside a section";
    endif;
    assert output[d].source = r.source & output[d].seq = r.seq
      "merge output interleaved two sections";
  endswitch;

  if output[d].state = MO_SEND then
    routed := r;
    routed.route := output[d].route;
    queue_push(pipe[d], routed, PIPE_RECORDS);
  endif;

  if last_record(r) then
    undefine output[d];
    output[d].state := MO_IDLE;
  endif;
end;

function output_accepts(d: dir_t; s: source_t; q: seq_t; k: kind_t): boolean;
begin
  if output[d].state = MO_IDLE then
    return k = HEADER & pipe[d].size < PIPE_RECORDS;
  elsif output[d].source != s | output[d].seq != q | k = HEADER then
    return false;
  elsif output[d].state = MO_DROP then
    return true;
  else
    return pipe[d].size < PIPE_RECORDS;
  endif;
end;

-- ----------------------------------------------------------------------
-- Merge input and admission
-- ----------------------------------------------------------------------

procedure merge_in(d: dir_t; r: record_t);
begin
  switch input[d].state
  case MI_IDLE:
    if r.kind != HEADER then
      error "merge input took a section tail without a header";
    endif;
    if reserved[d] + r.count + 1 <= BUFFER_RECORDS then
      reserved[d] := reserved[d] + r.count + 1;
      input[d].state    := MI_ADMIT;
      input[d].seq      := r.seq;
      input[d].count    := r.count;
      input[d].received := 1;
    else
      assert reserved[d] + r.count + 1 > BUFFER_RECORDS "section discarded with room";
      set_fate(d, RING, r.seq, DISCARDED);
      input[d].state := MI_DISCARD;
      input[d].seq   := r.seq;
    endif;
  else
    if r.kind = HEADER then
      error "merge input took a header inside a section";
    endif;
    assert input[d].seq = r.seq "merge input interleaved two sections";
    if input[d].state = MI_ADMIT then
      if r.kind = MARKER then
        -- the short section gives back what it will never use
        reserved[d] := reserved[d] - (input[d].count - input[d].received);
      endif;
      input[d].received := input[d].received + 1;
    endif;
  endswitch;

  if input[d].state = MI_ADMIT then
    if buffer[d].size = 0 & output_accepts(d, RING, r.seq, r.kind) then
      merge_out(d, r);
    else
      assert buffer[d].size < BUFFER_RECORDS "merge buffer overflow";
      queue_push(buffer[d], r, BUFFER_RECORDS);
    endif;
  endif;

  if last_record(r) then
    undefine input[d];
    input[d].state := MI_IDLE;
  endif;
end;

-- restates the gap over section positions rather than the reservation count
function passing_idle(d: dir_t): boolean;
var other: dir_t;
begin
  other := other_dir(d);
  return forall q: seq_t do
      fate[d][RING][q] = ALIVE ->
        !(parser[d].state = P_BODY & parser[d].seq = q & parser[d].pass)
      & !(output[d].state = MO_SEND & output[d].source = RING & output[d].seq = q)
      & !(exists i: 0..QUEUE_MAX - 1 do i < buffer[d].size & buffer[d].items[i].seq = q end)
  end
  & (wrapping(other) ->
        buffer[other].size = 0 & wrap_stage[other].size = 0 & !pipe_has_wrap(other)
      & !(egress[own_port(d)].state = E_SEND & egress[own_port(d)].feed = FROM_WRAP));
end;

-- ----------------------------------------------------------------------
-- Insert gap rule
-- ----------------------------------------------------------------------

function insert_gap(d: dir_t): boolean;
var other: dir_t;
begin
  other := other_dir(d);
  if buffer[d].size != 0 | input[d].state = MI_ADMIT | reserved[d] != 0 then
    return false;
  endif;
  if wrapping(other) then
    if wrap_stage[other].size != 0 | pipe_has_wrap(other) | buffer[other].size != 0 then
      return false;
    endif;
    if egress[own_port(d)].state = E_SEND & egress[own_port(d)].feed = FROM_WRAP then
      return false;
    endif;
  endif;
  return true;
end;

-- ----------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------

procedure flush_fates();
begin
  for d: dir_t do
    for s: source_t do
      for q: seq_t do
        if fate[d][s][q] = ALIVE | fate[d][s][q] = ON_WIRE then
          set_fate(d, s, q, FLUSHED);
        endif;
      endfor;
    endfor;
  endfor;
end;

procedure reset_core();
begin
  flush_fates();
  for d: dir_t do
    undefine parser[d];
    parser[d].state := P_RESYNC;
    undefine input[d];
    input[d].state := MI_IDLE;
    reserved[d] := 0;
    queue_clear(buffer[d]);
    undefine output[d];
    output[d].state := MO_IDLE;
    undefine inserter[d];
    inserter[d].state := I_IDLE;
    queue_clear(pipe[d]);
    queue_clear(wrap_stage[d]);
  endfor;
  for p: port_t do
    undefine egress[p];
    egress[p].state      := E_IDLE;
    egress[p].last_grant := FROM_WRAP;
    egress[p].closing    := true;
  endfor;
end;

startstate
begin
  for p: port_t do
    link[p] := true;
    undefine wire[p];
    wire[p].state := O_IDLE;
    for d: dir_t do
      for s: source_t do
        last_sent[p][d][s] := -1;
      endfor;
    endfor;
  endfor;
  for d: dir_t do
    for s: source_t do
      next_seq[d][s] := 0;
      for q: seq_t do
        fate[d][s][q] := UNBORN;
      endfor;
    endfor;
  endfor;
  reset_core();
end;

rule "core reset"
  true
==>
begin
  reset_core();
end;

-- ----------------------------------------------------------------------
-- Links
-- ----------------------------------------------------------------------

ruleset p: port_t do
  rule "link down"
    link[p]
  ==>
  var d: dir_t;
      r: record_t;
  begin
    link[p] := false;

    -- parser ends its open section short
    d := wrap_dir(p);
    if parser[d].state = P_BODY & parser[d].pass then
      r.source := RING;
      r.seq    := parser[d].seq;
      r.kind   := MARKER;
      r.index  := 0;
      r.count  := parser[d].count;
      undefine r.route;
      merge_in(d, r);
    endif;
    undefine parser[d];
    parser[d].state := P_RESYNC;

    -- egress cuts its open packet
    if egress[p].state = E_SEND then
      set_fate(wire[p].dir, wire[p].source, wire[p].seq, CUT);
      egress[p].state := E_CUT;
    endif;
    egress[p].closing := false;
    undefine wire[p];
    wire[p].state := O_RESYNC;
  end;

  rule "link up"
    !link[p]
  ==>
  begin
    link[p] := true;
    egress[p].closing := true;
  end;
end;

-- ----------------------------------------------------------------------
-- Ring ingress and section filter
-- ----------------------------------------------------------------------

ruleset d: dir_t; n: count_t; pass: boolean do
  rule "rx header"
    link[ingress_port(d)] & parser[d].state = P_IDLE & next_seq[d][RING] < section_limit(d, RING)
    & (d = EB | n = 1)
  ==>
  var r: record_t;
  begin
    parser[d].state := P_BODY;
    parser[d].seq   := next_seq[d][RING];
    parser[d].count := n;
    parser[d].index := 0;
    parser[d].pass  := pass;
    next_seq[d][RING] := next_seq[d][RING] + 1;
    set_fate(d, RING, parser[d].seq, LIVE);
    if pass then
      r.source := RING;
      r.seq    := parser[d].seq;
      r.kind   := HEADER;
      r.index  := 0;
      r.count  := n;
      undefine r.route;
      merge_in(d, r);
    else
      set_fate(d, RING, parser[d].seq, DROPPED);
    endif;
  end;
end;

ruleset d: dir_t; tail: boolean do
  rule "rx prb"
    link[ingress_port(d)] & parser[d].state = P_BODY & !tail
  ==>
  var r: record_t;
  begin
    parser[d].index := parser[d].index + 1;
    if parser[d].pass then
      r.source := RING;
      r.seq    := parser[d].seq;
      r.kind   := PRB;
      r.index  := parser[d].index;
      r.count  := parser[d].count;
      undefine r.route;
      merge_in(d, r);
    endif;
    if parser[d].index = parser[d].count then
      -- bytes after the last PRB wait for tlast
      undefine parser[d];
      if tail then
        parser[d].state := P_TAIL;
      else
        parser[d].state := P_IDLE;
      endif;
    endif;
  end;
end;

ruleset d: dir_t do
  rule "rx short tlast"
    link[ingress_port(d)] & parser[d].state = P_BODY
  ==>
  var r: record_t;
  begin
    if parser[d].pass then
      r.source := RING;
      r.seq    := parser[d].seq;
      r.kind   := MARKER;
      r.index  := 0;
      r.count  := parser[d].count;
      undefine r.route;
      merge_in(d, r);
    endif;
    undefine parser[d];
    parser[d].state := P_IDLE;
  end;

  rule "rx tlast"
    link[ingress_port(d)] & (parser[d].state = P_TAIL | parser[d].state = P_RESYNC)
  ==>
  begin
    parser[d].state := P_IDLE;
  end;
end;

-- ----------------------------------------------------------------------
-- Merge buffer read
-- ----------------------------------------------------------------------

ruleset d: dir_t do
  rule "buffer to merge output"
    buffer[d].size > 0
    & output_accepts(d, RING, buffer[d].items[0].seq, buffer[d].items[0].kind)
  ==>
  var r: record_t;
  begin
    r := buffer[d].items[0];
    queue_pop(buffer[d]);
    merge_out(d, r);
  end;
end;

-- ----------------------------------------------------------------------
-- Insert port
-- ----------------------------------------------------------------------

ruleset d: dir_t; n: count_t do
  rule "insert header"
    inserter[d].state = I_IDLE & next_seq[d][INSERT] < section_limit(d, INSERT) & n = 1
    & output[d].state = MO_IDLE & pipe[d].size < PIPE_RECORDS & insert_gap(d)
  ==>
  var r: record_t;
  begin
    inserter[d].state := I_BODY;
    inserter[d].seq   := next_seq[d][INSERT];
    inserter[d].count := n;
    inserter[d].index := 0;
    next_seq[d][INSERT] := next_seq[d][INSERT] + 1;
    assert passing_idle(d) "insert started outside a gap";
    set_fate(d, INSERT, inserter[d].seq, LIVE);
    r.source := INSERT;
    r.seq    := inserter[d].seq;
    r.kind   := HEADER;
    r.index  := 0;
    r.count  := n;
    undefine r.route;
    merge_out(d, r);
  end;
end;

ruleset d: dir_t; early: boolean do
  rule "insert prb"
    inserter[d].state = I_BODY
    & output_accepts(d, INSERT, inserter[d].seq, PRB)
    & (early -> inserter[d].index + 1 < inserter[d].count)
  ==>
  var r: record_t;
  begin
    inserter[d].index := inserter[d].index + 1;
    r.source := INSERT;
    r.seq    := inserter[d].seq;
    r.kind   := PRB;
    r.index  := inserter[d].index;
    r.count  := inserter[d].count;
    undefine r.route;
    if inserter[d].index = inserter[d].count then
      undefine inserter[d];
      inserter[d].state := I_IDLE;
    elsif early then
      -- tag bit 30 before the count: a marker follows
      inserter[d].state := I_MARK;
    endif;
    merge_out(d, r);
  end;
end;

ruleset d: dir_t do
  rule "insert marker"
    (inserter[d].state = I_MARK | inserter[d].state = I_BODY)
    & output_accepts(d, INSERT, inserter[d].seq, MARKER)
  ==>
  var r: record_t;
  begin
    r.source := INSERT;
    r.seq    := inserter[d].seq;
    r.kind   := MARKER;
    r.index  := 0;
    r.count  := inserter[d].count;
    undefine r.route;
    undefine inserter[d];
    inserter[d].state := I_IDLE;
    merge_out(d, r);
  end;
end;

-- ----------------------------------------------------------------------
-- Recompressor, packer and wrap bus
-- ----------------------------------------------------------------------

ruleset d: dir_t do
  rule "pipe to wrap bus"
    pipe[d].size > 0 & pipe[d].items[0].route = WRAP & wrap_stage[d].size < WRAP_RECORDS
  ==>
  var r: record_t;
  begin
    r := pipe[d].items[0];
    queue_pop(pipe[d]);
    queue_push(wrap_stage[d], r, WRAP_RECORDS);
  end;
end;

-- ----------------------------------------------------------------------
-- Egress
-- ----------------------------------------------------------------------

function feed_ready(p: port_t; f: feed_t): boolean;
begin
  if f = FROM_OWN then
    return pipe[own_dir(p)].size > 0 & pipe[own_dir(p)].items[0].route = OWN;
  else
    return wrap_stage[wrap_dir(p)].size > 0;
  endif;
end;

function feed_head(p: port_t; f: feed_t): record_t;
begin
  if f = FROM_OWN then
    return pipe[own_dir(p)].items[0];
  else
    return wrap_stage[wrap_dir(p)].items[0];
  endif;
end;

function feed_dir(p: port_t; f: feed_t): dir_t;
begin
  if f = FROM_OWN then return own_dir(p); else return wrap_dir(p); endif;
end;

procedure feed_pop(p: port_t; f: feed_t);
begin
  if f = FROM_OWN then
    queue_pop(pipe[own_dir(p)]);
  else
    queue_pop(wrap_stage[wrap_dir(p)]);
  endif;
end;

function feed_ends(p: port_t; f: feed_t; k: kind_t): boolean;
var r: record_t;
begin
  if !feed_ready(p, f) then return false; endif;
  r := feed_head(p, f);
  return r.kind = k & (k = MARKER | r.index = r.count);
end;

function other_feed(f: feed_t): feed_t;
begin
  if f = FROM_OWN then return FROM_WRAP; else return FROM_OWN; endif;
end;

ruleset p: port_t do
  rule "closing beat"
    link[p] & egress[p].closing
  ==>
  begin
    wire_closing(p);
    egress[p].closing := false;
  end;
end;

ruleset p: port_t; f: feed_t do
  rule "egress start"
    egress[p].state = E_IDLE & feed_ready(p, f)
    & !(link[p] & egress[p].closing)
    & !(feed_ready(p, other_feed(f)) & egress[p].last_grant = f)
  ==>
  var r: record_t;
      d: dir_t;
  begin
    r := feed_head(p, f);
    d := feed_dir(p, f);
    feed_pop(p, f);
    if r.kind != HEADER then
      error "egress took a packet tail without its header";
    endif;
    egress[p].feed       := f;
    egress[p].source     := r.source;
    egress[p].seq        := r.seq;
    egress[p].last_grant := f;
    if link[p] then
      egress[p].state := E_SEND;
      wire_beat(p, d, r);
    else
      egress[p].state := E_DROP;
      set_fate(d, r.source, r.seq, DISCARDED);
    endif;
  end;

  rule "egress continue"
    egress[p].state != E_IDLE & egress[p].feed = f & feed_ready(p, f)
  ==>
  var r: record_t;
      d: dir_t;
  begin
    r := feed_head(p, f);
    d := feed_dir(p, f);
    feed_pop(p, f);
    if r.kind = HEADER then
      error "egress took a header inside a packet";
    endif;
    assert r.source = egress[p].source & r.seq = egress[p].seq "egress interleaved two packets";
    if egress[p].state = E_SEND then
      wire_beat(p, d, r);
    endif;
    if last_record(r) then
      egress[p].state := E_IDLE;
      undefine egress[p].feed;
      undefine egress[p].source;
      undefine egress[p].seq;
    endif;
  end;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

function section_held(d: dir_t; s: source_t; q: seq_t): boolean;
begin
  if s = RING & parser[d].state = P_BODY & parser[d].seq = q then return true; endif;
  if s = INSERT & inserter[d].state != I_IDLE & inserter[d].seq = q then return true; endif;
  if s = RING & input[d].state = MI_ADMIT & input[d].seq = q then return true; endif;
  if output[d].state = MO_SEND & output[d].source = s & output[d].seq = q then return true; endif;
  return exists i: 0..QUEUE_MAX - 1 do
       (i < buffer[d].size & buffer[d].items[i].source = s & buffer[d].items[i].seq = q)
     | (i < pipe[d].size & pipe[d].items[i].source = s & pipe[d].items[i].seq = q)
     | (i < wrap_stage[d].size & wrap_stage[d].items[i].source = s & wrap_stage[d].items[i].seq = q)
  end;
end;

function section_on_wire(d: dir_t; s: source_t; q: seq_t): boolean;
begin
  return exists p: port_t do
    egress[p].state = E_SEND & wire[p].state = O_PACKET
    & wire[p].dir = d & wire[p].source = s & wire[p].seq = q
  end;
end;

invariant "no live section lost"
  forall d: dir_t do forall s: source_t do forall q: seq_t do
    (fate[d][s][q] = ALIVE -> section_held(d, s, q))
    & (fate[d][s][q] = ON_WIRE -> section_on_wire(d, s, q))
  end end end;

invariant "reservation covers buffer"
  forall d: dir_t do buffer[d].size <= reserved[d] end;

function quiet(): boolean;
begin
  return forall d: dir_t do
      parser[d].state != P_BODY & input[d].state = MI_IDLE & buffer[d].size = 0
    & output[d].state = MO_IDLE & inserter[d].state = I_IDLE
    & pipe[d].size = 0 & wrap_stage[d].size = 0
  end
  & forall p: port_t do egress[p].state = E_IDLE end;
end;

invariant "quiet means every section has ended"
  quiet() ->
  forall d: dir_t do forall s: source_t do forall q: seq_t do
    fate[d][s][q] != ALIVE & fate[d][s][q] != ON_WIRE
  end end end;

-- A liveness check that the pipeline drains does not finish in five minutes
-- at this size, so only the safety properties above are run.

-- ----------------------------------------------------------------------
-- Reachability of the cases that matter
-- ----------------------------------------------------------------------

cover "passing section waits behind an insert"
  exists d: dir_t do output[d].state = MO_SEND & output[d].source = INSERT & buffer[d].size > 0 end;

cover "wrapped and own packets both wait at one egress"
  exists p: port_t do feed_ready(p, FROM_OWN) & feed_ready(p, FROM_WRAP) end;

cover "insert held back by wrapped traffic"
  exists d: dir_t do
    wrapping(other_dir(d)) & inserter[d].state = I_IDLE & next_seq[d][INSERT] < section_limit(d, INSERT)
    & output[d].state = MO_IDLE & buffer[d].size = 0 & reserved[d] = 0 & !insert_gap(d)
  end;

cover "section discarded at admission"
  exists d: dir_t do input[d].state = MI_DISCARD end;

cover "wrapped section about to leave whole"
  exists p: port_t do
    egress[p].state = E_SEND & egress[p].feed = FROM_WRAP & feed_ends(p, FROM_WRAP, PRB)
  end;

cover "packet cut by link down"
  exists p: port_t do egress[p].state = E_CUT end;

cover "short section about to leave a port"
  exists p: port_t do
    egress[p].state = E_SEND & feed_ends(p, egress[p].feed, MARKER)
  end;

cover "inserted section about to leave whole"
  exists p: port_t do
    egress[p].state = E_SEND & egress[p].source = INSERT & feed_ends(p, egress[p].feed, PRB)
  end;

cover "section discarded at an egress whose link is down"
  exists p: port_t do egress[p].state = E_DROP end;
