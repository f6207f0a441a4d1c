-- message model of the transmit queues, payload slots and copies

const
  NCH : 2;
  DEPTH : 3;
  NSLOT : 3;
  HQD : 1;
  NKEY : 2;

  -- set false to count every wanted copy instead of every accepted one
  COUNT_ACCEPTED : true;
  -- set false to leave the head register unchanged when compaction moves its entry
  HEAD_FOLLOWS_MOVE : true;
  -- set false to judge a queue full by its span instead of its live entries
  FULL_BY_COUNT : true;

type
  chan_t : 0..NCH-1;
  source_t : 0..NCH;
  dest_t : 0..NCH;
  pos_t : 0..DEPTH-1;
  fill_t : 0..DEPTH;
  slot_t : scalarset(NSLOT);
  key_t : 0..NKEY-1;
  count_t : 0..NCH+1;
  hq_fill_t : 0..HQD;
  hq_pos_t : 0..HQD-1;
  mask_t : 0..7;
  code_t : enum { SENT, KEEP, DROP, FLUSH };

  desc_t : record
    slot : slot_t;
    key : key_t;
  end;

  entry_t : record
    valid : boolean;
    desc : desc_t;
  end;

  queue_t : record
    entry : array [pos_t] of entry_t;
    first : pos_t;
    fill : fill_t;
    head_live : boolean;
    head_entry : pos_t;
    flushing : boolean;
    order_len : fill_t;
    order : array [pos_t] of slot_t;
  end;

  source_phase_t : enum { S_IDLE, S_RX };
  source_state_t : record
    phase : source_phase_t;
    slot : slot_t;
  end;

  copy_phase_t : enum { C_IDLE, C_WRITE };
  copy_state_t : record
    phase : copy_phase_t;
    slot : slot_t;
    key : key_t;
    todo : array [dest_t] of boolean;
  end;

  write_t : record
    valid : boolean;
    chan : chan_t;
    desc : desc_t;
  end;

  slot_phase_t : enum { FREE, ALLOC, COUNTED };
  slot_state_t : record
    phase : slot_phase_t;
    count : count_t;
  end;

  engine_phase_t : enum { E_IDLE, E_HAVE };
  engine_state_t : record
    phase : engine_phase_t;
    desc : desc_t;
  end;


var
  src : array [source_t] of source_state_t;
  copy : copy_state_t;
  dw : write_t;
  slots : array [slot_t] of slot_state_t;
  queue : array [chan_t] of queue_t;
  engine : array [chan_t] of engine_state_t;
  hq : array [hq_pos_t] of desc_t;
  hq_fill : hq_fill_t;

-- procedures

-- channel 0 carries both keys and channel 1 equal keys only
function key_of(i : source_t) : key_t;
begin
  if i = 1 then
    return 1;
  end;
  return 0;
end;

function wrap(p : 0..2*DEPTH) : pos_t;
begin
  if p >= DEPTH then
    return p - DEPTH;
  end;
  return p;
end;

function live(c : chan_t) : fill_t;
var n : fill_t;
begin
  n := 0;
  for p : pos_t do
    if queue[c].entry[p].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function refs(s : slot_t) : 0..NCH*DEPTH+NCH+HQD+3;
var n : 0..NCH*DEPTH+NCH+HQD+3;
begin
  n := 0;
  for c : chan_t do
    for p : pos_t do
      if queue[c].entry[p].valid then
        if queue[c].entry[p].desc.slot = s then
          n := n + 1;
        end;
      end;
    end;
  end;
  if copy.phase = C_WRITE then
    if copy.slot = s then
      for d : dest_t do
        if copy.todo[d] then
          n := n + 1;
        end;
      end;
    end;
  end;
  if dw.valid then
    if dw.desc.slot = s then
      n := n + 1;
    end;
  end;
  for i : hq_pos_t do
    if i < hq_fill then
      if hq[i].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function held_by_source(s : slot_t) : boolean;
begin
  for i : source_t do
    if src[i].phase != S_IDLE then
      if src[i].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function in_order(c : chan_t) : boolean;
var n : fill_t;
var p : pos_t;
begin
  n := 0;
  for i : pos_t do
    if i < queue[c].fill then
      p := wrap(queue[c].first + i);
      if queue[c].entry[p].valid then
        if n >= queue[c].order_len then
          return false;
        end;
        if queue[c].order[n] != queue[c].entry[p].desc.slot then
          return false;
        end;
        n := n + 1;
      end;
    end;
  end;
  return n = queue[c].order_len;
end;

function head_ok(c : chan_t) : boolean;
begin
  if queue[c].head_live then
    return queue[c].entry[queue[c].head_entry].valid;
  end;
  return true;
end;

procedure release(s : slot_t);
begin
  assert slots[s].phase = COUNTED "release of a slot without a count";
  assert slots[s].count > 0 "release of a slot at count zero";
  slots[s].count := slots[s].count - 1;
  if slots[s].count = 0 then
    slots[s].phase := FREE;
    undefine slots[s].count;
  end;
end;

procedure free_now(s : slot_t);
begin
  assert slots[s].phase = ALLOC "immediate free of a counted slot";
  slots[s].phase := FREE;
end;

procedure order_remove(c : chan_t; s : slot_t);
var found : boolean;
begin
  found := false;
  for i : pos_t do
    if i < queue[c].order_len then
      if found then
        queue[c].order[i - 1] := queue[c].order[i];
      elsif queue[c].order[i] = s then
        found := true;
      end;
    end;
  end;
  assert found "freed entry missing from the queue order";
  queue[c].order_len := queue[c].order_len - 1;
  undefine queue[c].order[queue[c].order_len];
end;

procedure free_entry(c : chan_t; p : pos_t);
begin
  assert queue[c].entry[p].valid "free of an empty entry";
  order_remove(c, queue[c].entry[p].desc.slot);
  release(queue[c].entry[p].desc.slot);
  queue[c].entry[p].valid := false;
  undefine queue[c].entry[p].desc;
end;

-- start

startstate
begin
  for i : source_t do
    src[i].phase := S_IDLE;
    undefine src[i].slot;
  end;
  copy.phase := C_IDLE;
  undefine copy.slot;
  undefine copy.key;
  undefine copy.todo;
  dw.valid := false;
  undefine dw.chan;
  undefine dw.desc;
  for s : slot_t do
    slots[s].phase := FREE;
    undefine slots[s].count;
  end;
  for c : chan_t do
    for p : pos_t do
      queue[c].entry[p].valid := false;
      undefine queue[c].entry[p].desc;
      undefine queue[c].order[p];
    end;
    queue[c].first := 0;
    queue[c].fill := 0;
    queue[c].head_live := false;
    undefine queue[c].head_entry;
    queue[c].flushing := false;
    queue[c].order_len := 0;
    engine[c].phase := E_IDLE;
    undefine engine[c].desc;
  end;
  undefine hq;
  hq_fill := 0;
end;

-- sources: a CAN channel or the host input takes a slot, and the copy
-- unit takes the frame's done record

ruleset i : source_t; s : slot_t do
  rule "source takes a free slot"
    src[i].phase = S_IDLE & slots[s].phase = FREE
  ==>
  begin
    slots[s].phase := ALLOC;
    src[i].slot := s;
    src[i].phase := S_RX;
  end;
end;

ruleset i : source_t; ok : boolean; m : mask_t do
  rule "copy takes a done record"
    copy.phase = C_IDLE & src[i].phase = S_RX & (ok | m = 0)
  ==>
  var n : count_t;
  var wanted : count_t;
  var accept : boolean;
  begin
    n := 0;
    wanted := 0;
    for d : dest_t do
      copy.todo[d] := false;
      if ok & ((m / (1 << d)) % 2) = 1 & d != i then
        wanted := wanted + 1;
        if d = NCH then
          accept := hq_fill < HQD;
        elsif FULL_BY_COUNT then
          accept := live(d) < DEPTH;
        else
          accept := queue[d].fill < DEPTH;
        end;
        if d != NCH & !accept then
          assert live(d) = DEPTH "copy dropped from a queue with room";
        end;
        if accept then
          copy.todo[d] := true;
          n := n + 1;
        end;
      end;
    end;
    if n = 0 then
      free_now(src[i].slot);
      undefine copy.todo;
    else
      slots[src[i].slot].phase := COUNTED;
      if COUNT_ACCEPTED then
        slots[src[i].slot].count := n;
      else
        slots[src[i].slot].count := wanted;
      end;
      copy.slot := src[i].slot;
      copy.key := key_of(i);
      copy.phase := C_WRITE;
    end;
    src[i].phase := S_IDLE;
    undefine src[i].slot;
  end;
end;

rule "copy writes the next destination"
  copy.phase = C_WRITE
==>
var done : boolean;
begin
  done := false;
  for d : dest_t do
    if !done & copy.todo[d] then
      if d = NCH then
        assert hq_fill < HQD "host queue overflow";
        hq[hq_fill].slot := copy.slot;
        hq[hq_fill].key := copy.key;
        hq_fill := hq_fill + 1;
        copy.todo[d] := false;
      elsif !dw.valid then
        dw.valid := true;
        dw.chan := d;
        dw.desc.slot := copy.slot;
        dw.desc.key := copy.key;
        copy.todo[d] := false;
      end;
      done := true;
    end;
  end;
  if !done & !dw.valid then
    copy.phase := C_IDLE;
    undefine copy.slot;
    undefine copy.key;
    undefine copy.todo;
  end;
end;

-- sort unit: descriptor write at the newest end

ruleset c : chan_t do
  rule "sort takes a descriptor write"
    dw.valid & dw.chan = c & !queue[c].flushing & queue[c].fill < DEPTH
  ==>
  var p : pos_t;
  begin
    p := wrap(queue[c].first + queue[c].fill);
    assert !queue[c].entry[p].valid "write over a live entry";
    queue[c].entry[p].valid := true;
    queue[c].entry[p].desc := dw.desc;
    queue[c].fill := queue[c].fill + 1;
    queue[c].order[queue[c].order_len] := dw.desc.slot;
    queue[c].order_len := queue[c].order_len + 1;
    dw.valid := false;
    undefine dw.chan;
    undefine dw.desc;
  end;
end;

-- engines: a re-sort and an attempt result are served at once

ruleset c : chan_t do
  rule "engine re-sorts"
    (engine[c].phase = E_IDLE | engine[c].phase = E_HAVE) & !queue[c].flushing
  ==>
  var best : pos_t;
  var found : boolean;
  var p : pos_t;
  var expect : slot_t;
  var expect_key : key_t;
  begin
    found := false;
    for i : pos_t do
      if i < queue[c].fill then
        p := wrap(queue[c].first + i);
        if queue[c].entry[p].valid then
          if !found then
            best := p;
            found := true;
          elsif queue[c].entry[p].desc.key < queue[c].entry[best].desc.key then
            best := p;
          end;
        end;
      end;
    end;

    -- reference: first lowest key in write order
    for i : pos_t do
      if i < queue[c].order_len then
        for q : pos_t do
          if queue[c].entry[q].valid then
            if queue[c].entry[q].desc.slot = queue[c].order[i] then
              if i = 0 then
                expect := queue[c].order[i];
                expect_key := queue[c].entry[q].desc.key;
              elsif queue[c].entry[q].desc.key < expect_key then
                expect := queue[c].order[i];
                expect_key := queue[c].entry[q].desc.key;
              end;
            end;
          end;
        end;
      end;
    end;

    if found then
      assert queue[c].order_len > 0 "head from an empty queue";
      assert queue[c].entry[best].desc.slot = expect "head is not the first lowest key";
      queue[c].head_live := true;
      queue[c].head_entry := best;
      engine[c].desc := queue[c].entry[best].desc;
      engine[c].phase := E_HAVE;
    else
      assert queue[c].order_len = 0 "empty head from a live queue";
      queue[c].head_live := false;
      undefine queue[c].head_entry;
      engine[c].phase := E_IDLE;
      undefine engine[c].desc;
    end;
  end;
end;

ruleset c : chan_t; code : code_t do
  rule "engine ends an attempt"
    engine[c].phase = E_HAVE
  ==>
  var p : pos_t;
  begin
    assert queue[c].head_live "attempt result without a head";
    p := queue[c].head_entry;
    assert queue[c].entry[p].valid "head register names an empty entry";
    assert queue[c].entry[p].desc = engine[c].desc "head register names another entry";
    switch code
      case SENT, DROP:
        free_entry(c, p);
      case KEEP:
      case FLUSH:
        queue[c].flushing := true;
    endswitch;
    queue[c].head_live := false;
    undefine queue[c].head_entry;
    engine[c].phase := E_IDLE;
    undefine engine[c].desc;
  end;
end;

-- a flush may also come while the engine holds no head
ruleset c : chan_t do
  rule "engine flushes without a head"
    engine[c].phase = E_IDLE
  ==>
  begin
    queue[c].flushing := true;
  end;
end;

-- flush after bus-off, one entry per step

ruleset c : chan_t do
  rule "flush frees the oldest entry"
    queue[c].flushing
  ==>
  var done : boolean;
  var p : pos_t;
  begin
    done := false;
    for i : pos_t do
      if !done & i < queue[c].fill then
        p := wrap(queue[c].first + i);
        if queue[c].entry[p].valid then
          free_entry(c, p);
          done := true;
        end;
      end;
    end;
    if !done then
      queue[c].first := 0;
      queue[c].fill := 0;
      queue[c].flushing := false;
    end;
  end;
end;

-- compaction, one step at a time

ruleset c : chan_t do
  rule "compaction step"
    !queue[c].flushing & live(c) != queue[c].fill
  ==>
  var hole : 0..DEPTH;
  var p : pos_t;
  var h : pos_t;
  var moved : boolean;
  begin
    if !queue[c].entry[queue[c].first].valid then
      queue[c].first := wrap(queue[c].first + 1);
      queue[c].fill := queue[c].fill - 1;
    else
      hole := DEPTH;
      moved := false;
      for i : pos_t do
        if !moved & i < queue[c].fill then
          p := wrap(queue[c].first + i);
          if !queue[c].entry[p].valid then
            if hole = DEPTH then
              hole := i;
            end;
          elsif hole != DEPTH then
            h := wrap(queue[c].first + hole);
            queue[c].entry[h] := queue[c].entry[p];
            queue[c].entry[p].valid := false;
            undefine queue[c].entry[p].desc;
            if HEAD_FOLLOWS_MOVE & queue[c].head_live then
              if queue[c].head_entry = p then
                queue[c].head_entry := h;
              end;
            end;
            moved := true;
          end;
        end;
      end;
      if !moved then
        queue[c].fill := hole;
      end;
    end;
  end;
end;

-- host output stream

rule "host output streams a frame"
  hq_fill > 0
==>
begin
  release(hq[0].slot);
  for i : hq_pos_t do
    if i + 1 < hq_fill then
      hq[i] := hq[i + 1];
    end;
  end;
  hq_fill := hq_fill - 1;
  undefine hq[hq_fill];
end;

-- properties

invariant "slot count equals its references"
  forall s : slot_t do
    (slots[s].phase = COUNTED -> slots[s].count = refs(s))
  & (slots[s].phase != COUNTED -> refs(s) = 0)
  endforall;

invariant "a free slot is held by nobody"
  forall s : slot_t do
    slots[s].phase = FREE -> !held_by_source(s)
  endforall;

invariant "a taken slot is held by its source"
  forall s : slot_t do
    slots[s].phase = ALLOC -> held_by_source(s)
  endforall;

invariant "no live entry outside the span"
  forall c : chan_t do
    forall i : pos_t do
      i >= queue[c].fill -> !queue[c].entry[wrap(queue[c].first + i)].valid
    endforall
  endforall;

invariant "entries keep write order"
  forall c : chan_t do
    in_order(c)
  endforall;

invariant "head register names a live entry"
  forall c : chan_t do
    head_ok(c)
  endforall;

invariant "no write is waiting for a full queue"
  forall c : chan_t do
    (dw.valid & dw.chan = c) -> live(c) < DEPTH
  endforall;

liveness "every slot can return to the free pool"
  forall s : slot_t do
    slots[s].phase = FREE
  endforall;
