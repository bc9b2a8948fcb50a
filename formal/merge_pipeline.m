-- ----------------------------------------------------------------------
-- merge_pipeline.m    Merge stage of one direction, cycle by cycle
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

const
  WORDS           : 3;
  MAX_PRB         : 3;
  PASS_SECTIONS   : 4;
  INSERT_SECTIONS : 2;
  SEQ_MAX         : 3;

  -- The merge output may take the oldest record from the pair staging
  -- register when nothing older is buffered. Without that path a section
  -- with an odd record count waits for a record of the next section.
  READ_STAGING : true;

-- ----------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------

type
  source_t : enum { PASS, INSERT };
  kind_t   : enum { HEADER, PRB, MARKER };
  seq_t    : 0..SEQ_MAX;
  count_t  : 1..MAX_PRB;
  index_t  : 0..MAX_PRB;
  slot_t   : 0..1;

  record_t : record
    source : source_t;
    seq    : seq_t;
    kind   : kind_t;
    index  : index_t;
    count  : count_t;
  end;

  word_t : record
    size  : 1..2;
    slots : array [slot_t] of record_t;
  end;

  stage_t : record
    valid : boolean;
    word  : word_t;
  end;

  source_state_t : enum { S_IDLE, S_BODY };
  stream_t : record
    state : source_state_t;
    next  : 0..SEQ_MAX + 1;
    seq   : seq_t;
    count : count_t;
    index : index_t;
  end;

  input_state_t  : enum { MI_IDLE, MI_ADMIT, MI_DISCARD };
  output_state_t : enum { MO_IDLE, MO_PASS, MO_INSERT };
  fate_t         : enum { UNBORN, ADMITTED, DISCARDED, DONE };

  -- environment choice for one cycle
  arrival_t : enum { NO_RECORD, NEXT_RECORD, SHORT_END };

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  write_slot  : boolean;

  pass_stream : stream_t;
  ins_stream  : stream_t;

  input_state : input_state_t;
  input_seq   : seq_t;
  reserved    : 0..2 * WORDS;

  half        : record valid: boolean; rec: record_t; end;
  pair        : stage_t;
  sram_size   : 0..WORDS;
  sram        : array [0..WORDS - 1] of word_t;
  read_data   : stage_t;
  capture     : stage_t;
  select      : stage_t;
  select_next : slot_t;

  out_valid   : boolean;
  out_rec     : record_t;
  out_state   : output_state_t;
  out_seq     : seq_t;
  out_left    : 0..MAX_PRB + 2;

  -- egress observer
  eg_open     : boolean;
  eg_rec      : record_t;
  eg_last     : array [source_t] of -1..SEQ_MAX;

  fate        : array [source_t] of array [seq_t] of fate_t;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

function last_record(r: record_t): boolean;
begin
  return r.kind = MARKER | (r.kind = PRB & r.index = r.count);
end;

function reservation(count: count_t): 0..2 * WORDS;
begin
  return count + 1;
end;

function buffer_empty(): boolean;
begin
  return sram_size = 0 & !half.valid & !pair.valid
       & !read_data.valid & !capture.valid & !select.valid;
end;

function stage_words(): 0..3;
var n: 0..3;
begin
  n := 0;
  if read_data.valid then n := n + 1; endif;
  if capture.valid then n := n + 1; endif;
  if select.valid then n := n + 1; endif;
  return n;
end;

function output_allows(r: record_t): boolean;
begin
  if out_state = MO_IDLE then
    return r.kind = HEADER;
  elsif out_state = MO_PASS then
    return r.source = PASS & r.kind != HEADER & r.seq = out_seq;
  else
    return r.source = INSERT & r.kind != HEADER;
  endif;
end;

procedure make_record(var r: record_t; s: source_t; q: seq_t; k: kind_t; i: index_t; c: count_t);
begin
  r.source := s;
  r.seq    := q;
  r.kind   := k;
  r.index  := i;
  r.count  := c;
end;

-- ----------------------------------------------------------------------
-- Egress observer
-- ----------------------------------------------------------------------

procedure egress_take(r: record_t);
begin
  if !eg_open then
    if r.kind != HEADER then
      error "egress saw a section tail without its header";
    endif;
    assert eg_last[r.source] < r.seq "sections leave out of order";
    assert fate[r.source][r.seq] = ADMITTED "section leaves that was never admitted";
    eg_last[r.source] := r.seq;
    eg_open := true;
    eg_rec  := r;
  else
    if r.kind = HEADER then
      error "egress saw a header inside a section";
    endif;
    assert r.source = eg_rec.source & r.seq = eg_rec.seq "two sections interleaved";
    if r.kind = PRB then
      assert r.index = eg_rec.index + 1 "record lost or duplicated";
    endif;
    eg_rec := r;
  endif;
  if last_record(r) then
    fate[r.source][r.seq] := DONE;
    eg_open := false;
    undefine eg_rec;
  endif;
end;

-- ----------------------------------------------------------------------
-- Merge output register load
-- ----------------------------------------------------------------------

procedure output_load(r: record_t);
begin
  out_valid := true;
  out_rec   := r;
  if r.kind = HEADER then
    out_left := 0;
    if r.source = PASS then
      out_state := MO_PASS;
      out_seq   := r.seq;
    else
      out_state := MO_INSERT;
      undefine out_seq;
    endif;
  endif;

  if r.source = PASS then
    out_left := out_left + 1;
    reserved := reserved - 1;
    if last_record(r) then
      -- the rest of the reservation goes back with the section's end
      reserved := reserved - (reservation(r.count) - out_left);
    endif;
  endif;

  if last_record(r) then
    out_state := MO_IDLE;
    undefine out_seq;
    out_left := 0;
  endif;
end;

-- ----------------------------------------------------------------------
-- Start and reset
-- ----------------------------------------------------------------------

startstate
begin
  write_slot := true;
  undefine pass_stream;
  pass_stream.state := S_IDLE;
  pass_stream.next  := 0;
  undefine ins_stream;
  ins_stream.state := S_IDLE;
  ins_stream.next  := 0;
  input_state := MI_IDLE;
  undefine input_seq;
  reserved := 0;
  half.valid := false;
  undefine half.rec;
  pair.valid := false;
  undefine pair.word;
  sram_size := 0;
  undefine sram;
  read_data.valid := false;
  undefine read_data.word;
  capture.valid := false;
  undefine capture.word;
  select.valid := false;
  undefine select.word;
  select_next := 0;
  out_valid := false;
  undefine out_rec;
  out_state := MO_IDLE;
  undefine out_seq;
  out_left := 0;
  eg_open := false;
  undefine eg_rec;
  for s: source_t do
    eg_last[s] := -1;
    for q: seq_t do
      fate[s][q] := UNBORN;
    endfor;
  endfor;
end;

-- ----------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------

ruleset arrival: arrival_t; pass_count: count_t; insert_valid: boolean; insert_count: count_t;
        ready: boolean do
  rule "clock"
    -- a length is chosen only with a header
    (arrival = NEXT_RECORD & pass_stream.state = S_IDLE -> pass_stream.next < PASS_SECTIONS)
    & (arrival = SHORT_END -> pass_stream.state = S_BODY)
    & (!(arrival = NEXT_RECORD & pass_stream.state = S_IDLE) -> pass_count = 1)
    & (insert_valid & ins_stream.state = S_IDLE -> ins_stream.next < INSERT_SECTIONS)
    & (!(insert_valid & ins_stream.state = S_IDLE) -> insert_count = 1)
  ==>
  var incoming    : boolean;
      in_rec      : record_t;
      ins_rec     : record_t;
      out_free    : boolean;
      empty       : boolean;
      gap         : boolean;
      loaded      : boolean;
      took_select : boolean;
      need        : 0..2 * WORDS;
      w           : word_t;
  begin
    -- pass stream from the filter
    incoming := arrival != NO_RECORD;
    if incoming then
      if pass_stream.state = S_IDLE then
        make_record(in_rec, PASS, pass_stream.next, HEADER, 0, pass_count);
        pass_stream.state := S_BODY;
        pass_stream.seq   := pass_stream.next;
        pass_stream.count := pass_count;
        pass_stream.index := 0;
        pass_stream.next  := pass_stream.next + 1;
      elsif arrival = SHORT_END then
        make_record(in_rec, PASS, pass_stream.seq, MARKER, 0, pass_stream.count);
      else
        pass_stream.index := pass_stream.index + 1;
        make_record(in_rec, PASS, pass_stream.seq, PRB, pass_stream.index, pass_stream.count);
      endif;
      if last_record(in_rec) then
        undefine pass_stream.seq;
        undefine pass_stream.count;
        undefine pass_stream.index;
        pass_stream.state := S_IDLE;
      endif;
    endif;

    -- insert port offer
    if insert_valid then
      if ins_stream.state = S_IDLE then
        make_record(ins_rec, INSERT, ins_stream.next, HEADER, 0, insert_count);
      else
        make_record(ins_rec, INSERT, ins_stream.seq, PRB, ins_stream.index + 1, ins_stream.count);
      endif;
    endif;

    -- egress takes the merge output register
    out_free := !out_valid | ready;
    if out_valid & ready then
      egress_take(out_rec);
      out_valid := false;
      undefine out_rec;
    endif;

    -- admission at the header
    if incoming then
      if input_state = MI_IDLE then
        if in_rec.kind != HEADER then
          error "merge input got a tail without a header";
        endif;
        need := reservation(in_rec.count);
        if reserved + need <= 2 * WORDS then
          reserved := reserved + need;
          input_state := MI_ADMIT;
          fate[PASS][in_rec.seq] := ADMITTED;
        else
          input_state := MI_DISCARD;
          fate[PASS][in_rec.seq] := DISCARDED;
        endif;
        input_seq := in_rec.seq;
      else
        if in_rec.kind = HEADER then
          error "merge input got a header inside a section";
        endif;
        assert in_rec.seq = input_seq "merge input interleaved two sections";
      endif;
    endif;

    -- buffer empty and insert gap, from this cycle's registers
    empty := buffer_empty();
    gap   := empty & input_state = MI_IDLE & reserved = 0 & !incoming;

    -- merge output register: pair select, else bypass, else insert
    loaded := false;
    took_select := false;
    if out_free & select.valid then
      if output_allows(select.word.slots[select_next]) then
        output_load(select.word.slots[select_next]);
        loaded := true;
        took_select := true;
      elsif out_state = MO_IDLE then
        error "buffer head is not a header at a section boundary";
      endif;
    endif;
    if READ_STAGING & !loaded & out_free & half.valid & sram_size = 0 & !pair.valid
       & !read_data.valid & !capture.valid & !select.valid then
      if output_allows(half.rec) then
        output_load(half.rec);
        loaded := true;
        half.valid := false;
        undefine half.rec;
      elsif out_state = MO_IDLE then
        error "buffer head is not a header at a section boundary";
      endif;
    endif;
    if !loaded & out_free & incoming & input_state = MI_ADMIT & empty & output_allows(in_rec) then
      output_load(in_rec);
      loaded := true;
      incoming := false;
    endif;
    if !loaded & out_free & insert_valid
       & (out_state = MO_INSERT | (out_state = MO_IDLE & ins_stream.state = S_IDLE & gap)) then
      output_load(ins_rec);
      loaded := true;
      if ins_stream.state = S_IDLE then
        fate[INSERT][ins_rec.seq] := ADMITTED;
        ins_stream.state := S_BODY;
        ins_stream.seq   := ins_rec.seq;
        ins_stream.count := ins_rec.count;
        ins_stream.index := 0;
        ins_stream.next  := ins_stream.next + 1;
      else
        ins_stream.index := ins_rec.index;
        if last_record(ins_rec) then
          undefine ins_stream.seq;
          undefine ins_stream.count;
          undefine ins_stream.index;
          ins_stream.state := S_IDLE;
        endif;
      endif;
    endif;

    -- pair select
    if took_select then
      if select_next + 1 < select.word.size then
        select_next := select_next + 1;
      else
        select.valid := false;
        undefine select.word;
        select_next := 0;
      endif;
    endif;

    -- capture into pair select, read data into capture
    if capture.valid & !select.valid then
      select := capture;
      select_next := 0;
      capture.valid := false;
      undefine capture.word;
    endif;
    if read_data.valid then
      -- capture has an enable only, so it must be free whenever a read returns
      assert !capture.valid "read data overran the capture register";
      capture := read_data;
      read_data.valid := false;
      undefine read_data.word;
    endif;

    -- single port: one read slot, then one write slot
    if !write_slot then
      if sram_size > 0 & stage_words() <= 1 then
        read_data.valid := true;
        read_data.word  := sram[0];
        for i: 0..WORDS - 2 do
          if i + 1 < sram_size then
            sram[i] := sram[i + 1];
          endif;
        endfor;
        undefine sram[sram_size - 1];
        sram_size := sram_size - 1;
      endif;
    else
      if pair.valid & sram_size < WORDS then
        sram[sram_size] := pair.word;
        sram_size := sram_size + 1;
        pair.valid := false;
        undefine pair.word;
      endif;
    endif;

    -- pair staging
    if incoming & input_state = MI_ADMIT then
      if half.valid then
        assert !pair.valid "admitted record found no room in the buffer";
        w.size := 2;
        w.slots[0] := half.rec;
        w.slots[1] := in_rec;
        pair.valid := true;
        pair.word  := w;
        half.valid := false;
        undefine half.rec;
      else
        half.valid := true;
        half.rec   := in_rec;
      endif;
    endif;

    if arrival != NO_RECORD & last_record(in_rec) then
      input_state := MI_IDLE;
      undefine input_seq;
    endif;

    write_slot := !write_slot;
  end;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

function quiet(): boolean;
begin
  return buffer_empty() & !out_valid & input_state = MI_IDLE & out_state = MO_IDLE
       & pass_stream.state = S_IDLE & ins_stream.state = S_IDLE;
end;

invariant "reservation never exceeds the buffer"
  reserved <= 2 * WORDS;

invariant "quiet means every admitted section has left"
  quiet() -> forall s: source_t do forall q: seq_t do fate[s][q] != ADMITTED end end;

liveness "buffer always drains" quiet();

cover "passing record in bypass"
  out_valid & out_rec.source = PASS & out_rec.kind = PRB & sram_size = 0 & !select.valid & !capture.valid;

cover "buffer holds a full word while an insert goes out"
  out_state = MO_INSERT & sram_size > 0;

cover "every record of the buffer reserved"
  reserved = 2 * WORDS;

cover "section discarded at admission"
  input_state = MI_DISCARD;

cover "read returns while a pair waits for its write slot"
  read_data.valid & pair.valid & half.valid;

cover "word holds the end of one section and the header of the next"
  exists i: 0..WORDS - 1 do
    i < sram_size & sram[i].size = 2 & sram[i].slots[0].seq != sram[i].slots[1].seq
  end;
