-- cycle model of the re-sort pipeline, the compaction walker and the
-- descriptor banks, two channels of four entries

const
  NCH : 2;
  DEPTH : 4;
  HALF : 2;
  NKEY : 2;

  -- channel 1 loads the banks and the release port: equal keys, one live
  -- entry, and a flush while its scan runs or a head is held;
  -- channel 0 is never flushed, and only channel 0 re-sorts while it holds
  -- a head
  BACKGROUND_LIVE : 1;
  -- channel 0 spans all four entries but holds at most three live ones
  FOREGROUND_LIVE : 3;

  -- set false to leave the head register unchanged when a move commits
  HEAD_FOLLOWS_MOVE : true;
  -- set false to ignore descriptors written during the compare stages
  MERGE_LATE_WRITES : true;
  -- set false to let a move commit after an attempt result on its channel
  ABORT_ON_RESULT : true;

  -- cycles with work pending and nothing moving
  STALL_LIMIT : 4;

type
  chan_t : 0..NCH-1;
  pos_t : 0..DEPTH-1;
  fill_t : 0..DEPTH;
  bank_t : 0..1;
  addr_t : 0..NCH*HALF-1;
  key_t : 0..NKEY-1;
  id_t : scalarset(DEPTH);
  pair_t : 0..HALF;
  act_t : enum { A_NONE, A_SORT, A_SENT, A_FLUSH };

  desc_t : record
    key : key_t;
    id : id_t;
  end;

  cand_t : record
    valid : boolean;
    entry : pos_t;
    desc : desc_t;
  end;

  meta_t : record
    active : boolean;
    last : boolean;
    v0 : boolean;
    v1 : boolean;
    e0 : pos_t;
    e1 : pos_t;
  end;

  stage3_t : record
    active : boolean;
    last : boolean;
    cand : cand_t;
  end;

  walk_phase_t : enum { W_IDLE, W_STEP, W_READ, W_DATA };
  walk_t : record
    phase : walk_phase_t;
    flush : boolean;
    chan : chan_t;
    r : fill_t;
    w : fill_t;
  end;

  eng_phase_t : enum { E_IDLE, E_SORT, E_WAIT, E_HOLD, E_TXD };
  engine_t : record
    phase : eng_phase_t;
    act : act_t;
    desc : desc_t;
    flush : boolean;
  end;

  write_t : record
    valid : boolean;
    chan : chan_t;
    desc : desc_t;
  end;

  head_out_t : record
    valid : boolean;
    chan : chan_t;
    empty : boolean;
    desc : desc_t;
  end;

  ghost_t : record
    len : fill_t;
    list : array [pos_t] of desc_t;
  end;

var
  valid : array [chan_t] of array [pos_t] of boolean;
  first : array [chan_t] of pos_t;
  fill : array [chan_t] of fill_t;
  count : array [chan_t] of fill_t;
  head_live : array [chan_t] of boolean;
  head_entry : array [chan_t] of pos_t;
  flushing : array [chan_t] of boolean;
  mem : array [bank_t] of array [addr_t] of desc_t;
  rdata : array [bank_t] of desc_t;
  cap : array [bank_t] of desc_t;

  sc_busy : boolean;
  sc_chan : chan_t;
  sc_first : pos_t;
  sc_fill : fill_t;
  sc_next : pair_t;
  s1 : meta_t;
  s2 : meta_t;
  s3 : stage3_t;
  best : cand_t;
  s4_last : boolean;
  late : cand_t;
  ho : head_out_t;

  walk : walk_t;
  engine : array [chan_t] of engine_t;
  dw : write_t;
  ghost : array [chan_t] of ghost_t;
  stall : 0..STALL_LIMIT;

-- procedures

function wrap(p : 0..2*DEPTH) : pos_t;
begin
  if p >= DEPTH then
    return p - DEPTH;
  end;
  return p;
end;

function bank_of(p : pos_t) : bank_t;
begin
  return p % 2;
end;

function addr_of(c : chan_t; p : pos_t) : addr_t;
begin
  return c * HALF + p / 2;
end;

function pairs_of(n : fill_t) : pair_t;
begin
  return (n + 1) / 2;
end;

function id_used(c : chan_t; i : id_t) : boolean;
begin
  for k : pos_t do
    if k < ghost[c].len then
      if ghost[c].list[k].id = i then
        return true;
      end;
    end;
  end;
  return false;
end;

-- the first lowest key in write order
function expected_head(c : chan_t) : desc_t;
var d : desc_t;
begin
  for k : pos_t do
    if k < ghost[c].len then
      if k = 0 then
        d := ghost[c].list[k];
      elsif ghost[c].list[k].key < d.key then
        d := ghost[c].list[k];
      end;
    end;
  end;
  return d;
end;

procedure ghost_remove(c : chan_t; i : id_t);
var found : boolean;
begin
  found := false;
  for k : pos_t do
    if k < ghost[c].len then
      if found then
        ghost[c].list[k - 1] := ghost[c].list[k];
      elsif ghost[c].list[k].id = i then
        found := true;
      end;
    end;
  end;
  assert found "freed entry is not in the queue";
  ghost[c].len := ghost[c].len - 1;
  undefine ghost[c].list[ghost[c].len];
end;

function queue_matches(c : chan_t) : boolean;
var n : fill_t;
var p : pos_t;
begin
  n := 0;
  for k : pos_t do
    p := wrap(first[c] + k);
    if k < fill[c] then
      if valid[c][p] then
        if n >= ghost[c].len then
          return false;
        end;
        if mem[bank_of(p)][addr_of(c, p)] != ghost[c].list[n] then
          return false;
        end;
        n := n + 1;
      end;
    elsif valid[c][p] then
      return false;
    end;
  end;
  return n = ghost[c].len & n = count[c];
end;

function head_holds(c : chan_t) : boolean;
var p : pos_t;
begin
  if head_live[c] & (engine[c].phase = E_HOLD | engine[c].phase = E_TXD) then
    p := head_entry[c];
    if !valid[c][p] then
      return false;
    end;
    return mem[bank_of(p)][addr_of(c, p)] = engine[c].desc;
  end;
  return true;
end;

function busy(c : chan_t) : boolean;
begin
  return flushing[c] | (walk.phase != W_IDLE & walk.chan = c);
end;

startstate
begin
  for c : chan_t do
    for p : pos_t do
      valid[c][p] := false;
    end;
    first[c] := 0;
    fill[c] := 0;
    count[c] := 0;
    head_live[c] := false;
    undefine head_entry[c];
    flushing[c] := false;
    engine[c].phase := E_IDLE;
    undefine engine[c].act;
    undefine engine[c].desc;
    engine[c].flush := false;
    ghost[c].len := 0;
    undefine ghost[c].list;
  end;
  undefine mem;
  undefine rdata;
  undefine cap;
  sc_busy := false;
  undefine sc_chan;
  undefine sc_first;
  undefine sc_fill;
  undefine sc_next;
  s1.active := false;
  undefine s1.last;
  undefine s1.v0;
  undefine s1.v1;
  undefine s1.e0;
  undefine s1.e1;
  s2 := s1;
  s3.active := false;
  undefine s3.last;
  undefine s3.cand;
  undefine best;
  s4_last := false;
  undefine late;
  ho.valid := false;
  undefine ho.chan;
  undefine ho.empty;
  undefine ho.desc;
  walk.phase := W_IDLE;
  undefine walk.flush;
  undefine walk.chan;
  undefine walk.r;
  undefine walk.w;
  dw.valid := false;
  undefine dw.chan;
  undefine dw.desc;
  stall := 0;
end;

-- an engine asks for a re-sort only with a live queue; a flush is modelled
-- while a scan runs for the channel or a head is held
function can_act(c : chan_t; a : act_t) : boolean;
begin
  switch a
  case A_NONE:
    return true;
  case A_SORT:
    return !engine[c].flush & count[c] > 0
           & (engine[c].phase = E_IDLE | (c = 0 & engine[c].phase = E_HOLD));
  case A_FLUSH:
    return c = 1 & !engine[c].flush & (engine[c].phase = E_WAIT | engine[c].phase = E_HOLD);
  else
    return !engine[c].flush & engine[c].phase = E_HOLD;
  endswitch;
end;

-- one clock cycle; the arguments are the inputs that arrive in it

procedure cycle(a0 : act_t; a1 : act_t; nw : write_t);
var
  act : array [chan_t] of act_t;
  scan_read : boolean;
  accept : boolean;
  acc_chan : chan_t;
  result : boolean;
  res_chan : chan_t;
  res_act : act_t;
  res_release : boolean;
  walk_abort : boolean;
  abort_result : boolean;
  walk_write : boolean;
  walk_commit : boolean;
  walk_write_bank : bank_t;
  walk_read : boolean;
  walk_read_bank : bank_t;
  write_fire : boolean;
  write_pos : pos_t;
  head_load : boolean;
  chosen : cand_t;
  pick : boolean;
  pick_flush : boolean;
  pick_chan : chan_t;
  p : pos_t;
  q : pos_t;
  k : pair_t;
  next_rdata : array [bank_t] of desc_t;
  next_rvalid : array [bank_t] of boolean;
  n1 : meta_t;
  n3 : stage3_t;
  d0 : desc_t;
  d1 : desc_t;
  held : array [bank_t] of desc_t;
  pending : boolean;
  walked : boolean;
begin
  held := cap;
  walked := false;
  act[0] := a0;
  act[1] := a1;

  -- engines raise their requests
  for c : chan_t do
    if act[c] = A_SORT then
      engine[c].phase := E_SORT;
      undefine engine[c].desc;
    elsif act[c] = A_FLUSH then
      engine[c].flush := true;
    elsif act[c] != A_NONE then
      engine[c].phase := E_TXD;
      engine[c].act := act[c];
    end;
  end;
  if nw.valid then
    dw := nw;
  end;

  pending := dw.valid | walk.phase != W_IDLE;
  for c : chan_t do
    if engine[c].phase = E_SORT | engine[c].phase = E_TXD | engine[c].flush | flushing[c] | count[c] != fill[c] then
      pending := true;
    end;
  end;

  -- decisions, all from the state at the start of the cycle
  scan_read := sc_busy & sc_next < pairs_of(sc_fill);
  head_load := sc_busy & s4_last;

  accept := false;
  if !sc_busy then
    for c : chan_t do
      if !accept & engine[c].phase = E_SORT & !flushing[c] then
        accept := true;
        acc_chan := c;
      end;
    end;
  end;

  result := false;
  res_release := false;
  for c : chan_t do
    if !result & (engine[c].phase = E_TXD | engine[c].flush) then
      result := true;
      res_chan := c;
      if engine[c].flush then
        res_act := A_FLUSH;
      else
        res_act := engine[c].act;
      end;
      res_release := res_act = A_SENT;
    end;
  end;

  -- a scan request for the walker's channel ends its work after this cycle,
  -- while an attempt result ends it at once
  abort_result := false;
  walk_abort := false;
  if walk.phase != W_IDLE then
    if ABORT_ON_RESULT & result & res_chan = walk.chan then
      abort_result := true;
    end;
    walk_abort := abort_result | (accept & acc_chan = walk.chan);
  end;

  -- the move's bank write goes out even when a result stops its commit
  walk_write := false;
  if walk.phase = W_DATA & !walk.flush & !scan_read then
    walk_write := true;
    walk_write_bank := bank_of(wrap(first[walk.chan] + walk.w));
  end;
  walk_commit := walk_write & !abort_result;

  -- a write into the channel under scan waits in the head-load cycle
  write_fire := false;
  if dw.valid & !scan_read & !busy(dw.chan) & fill[dw.chan] < DEPTH
     & !(head_load & sc_chan = dw.chan) then
    write_pos := wrap(first[dw.chan] + fill[dw.chan]);
    if !(walk_write & walk_write_bank = bank_of(write_pos)) then
      write_fire := true;
    end;
  end;

  walk_read := false;
  if walk.phase = W_STEP & !scan_read then
    p := wrap(first[walk.chan] + walk.r);
    if walk.w != count[walk.chan] & valid[walk.chan][p] & (walk.flush | walk.r != walk.w) then
      walk_read_bank := bank_of(p);
      if !(write_fire & bank_of(write_pos) = walk_read_bank) then
        walk_read := true;
      end;
    end;
  end;

  pick := false;
  if walk.phase = W_IDLE then
    for c : chan_t do
      if !pick & flushing[c] & !(sc_busy & sc_chan = c) then
        pick := true;
        pick_flush := true;
        pick_chan := c;
      end;
    end;
    for c : chan_t do
      if !pick & count[c] != fill[c] & !(sc_busy & sc_chan = c) & !(accept & acc_chan = c) then
        pick := true;
        pick_flush := false;
        pick_chan := c;
      end;
    end;
  end;

  -- read ports: the macro output and the capture register
  for b : bank_t do
    next_rvalid[b] := false;
  end;
  if scan_read then
    k := sc_next;
    n1.active := true;
    n1.last := k + 1 = pairs_of(sc_fill);
    n1.e0 := wrap(sc_first + 2 * k);
    n1.e1 := wrap(sc_first + 2 * k + 1);
    n1.v0 := valid[sc_chan][n1.e0];
    n1.v1 := valid[sc_chan][n1.e1] & 2 * k + 1 < sc_fill;
    next_rdata[bank_of(n1.e0)] := mem[bank_of(n1.e0)][addr_of(sc_chan, n1.e0)];
    next_rdata[bank_of(n1.e1)] := mem[bank_of(n1.e1)][addr_of(sc_chan, n1.e1)];
    next_rvalid[0] := true;
    next_rvalid[1] := true;
    sc_next := sc_next + 1;
  else
    n1.active := false;
    undefine n1.last;
    undefine n1.v0;
    undefine n1.v1;
    undefine n1.e0;
    undefine n1.e1;
  end;
  if walk_read then
    p := wrap(first[walk.chan] + walk.r);
    next_rdata[walk_read_bank] := mem[walk_read_bank][addr_of(walk.chan, p)];
    next_rvalid[walk_read_bank] := true;
  end;

  -- compare stage 1: the older entry of a pair wins a tie
  n3.active := s2.active;
  if s2.active then
    n3.last := s2.last;
    d0 := cap[bank_of(s2.e0)];
    d1 := cap[bank_of(s2.e1)];
    if s2.v0 & s2.v1 then
      n3.cand.valid := true;
      if d1.key < d0.key then
        n3.cand.entry := s2.e1;
        n3.cand.desc := d1;
      else
        n3.cand.entry := s2.e0;
        n3.cand.desc := d0;
      end;
    elsif s2.v0 then
      n3.cand.valid := true;
      n3.cand.entry := s2.e0;
      n3.cand.desc := d0;
    elsif s2.v1 then
      n3.cand.valid := true;
      n3.cand.entry := s2.e1;
      n3.cand.desc := d1;
    else
      n3.cand.valid := false;
      undefine n3.cand.entry;
      undefine n3.cand.desc;
    end;
  else
    undefine n3.last;
    undefine n3.cand;
  end;

  -- head stage: merge the writes that arrived after the span was taken;
  -- a channel flushed during its scan gets an empty head
  if head_load then
    chosen := best;
    if late.valid then
      if !best.valid then
        chosen := late;
      elsif late.desc.key < best.desc.key then
        chosen := late;
      end;
    end;
    if flushing[sc_chan] | (result & res_act = A_FLUSH & res_chan = sc_chan) then
      chosen.valid := false;
      undefine chosen.entry;
      undefine chosen.desc;
    elsif chosen.valid then
      assert ghost[sc_chan].len > 0 "head from an empty queue";
      assert valid[sc_chan][chosen.entry] "head names an empty entry";
      assert mem[bank_of(chosen.entry)][addr_of(sc_chan, chosen.entry)] = chosen.desc "head data differs from its entry";
      assert chosen.desc = expected_head(sc_chan) "head is not the first lowest key";
    else
      assert ghost[sc_chan].len = 0 "empty head from a live queue";
    end;
  end;

  -- engines take a head delivered last cycle
  for c : chan_t do
    if ho.valid & ho.chan = c then
      assert engine[c].phase = E_WAIT "head for an engine that is not waiting";
      if ho.empty then
        engine[c].phase := E_IDLE;
      else
        engine[c].phase := E_HOLD;
        engine[c].desc := ho.desc;
      end;
    end;
  end;

  -- state updates

  -- compare stage 2 and the head register
  if s3.active then
    if s3.cand.valid then
      if !best.valid then
        best := s3.cand;
      elsif s3.cand.desc.key < best.desc.key then
        best := s3.cand;
      end;
    end;
  end;
  s4_last := s3.active & s3.last;
  s3 := n3;
  s2 := s1;
  s1 := n1;
  for b : bank_t do
    cap[b] := rdata[b];
    if next_rvalid[b] then
      rdata[b] := next_rdata[b];
    else
      undefine rdata[b];
    end;
  end;

  ho.valid := head_load;
  if head_load then
    ho.chan := sc_chan;
    ho.empty := !chosen.valid;
    if chosen.valid then
      ho.desc := chosen.desc;
      head_live[sc_chan] := true;
      head_entry[sc_chan] := chosen.entry;
    else
      undefine ho.desc;
    end;
    sc_busy := false;
    undefine sc_chan;
    undefine sc_first;
    undefine sc_fill;
    undefine sc_next;
    undefine best;
    undefine late;
    s4_last := false;
  else
    undefine ho.chan;
    undefine ho.empty;
    undefine ho.desc;
  end;

  -- descriptor write, merged into a scan of its channel in the compare stages
  if write_fire then
    assert count[dw.chan] < DEPTH "write into a full queue";
    assert !valid[dw.chan][write_pos] "write over a live entry";
    mem[bank_of(write_pos)][addr_of(dw.chan, write_pos)] := dw.desc;
    valid[dw.chan][write_pos] := true;
    fill[dw.chan] := fill[dw.chan] + 1;
    count[dw.chan] := count[dw.chan] + 1;
    ghost[dw.chan].list[ghost[dw.chan].len] := dw.desc;
    ghost[dw.chan].len := ghost[dw.chan].len + 1;
    if MERGE_LATE_WRITES & sc_busy & !head_load then
      if sc_chan = dw.chan then
        if !late.valid then
          late.valid := true;
          late.entry := write_pos;
          late.desc := dw.desc;
        elsif dw.desc.key < late.desc.key then
          late.entry := write_pos;
          late.desc := dw.desc;
        end;
      end;
    end;
    dw.valid := false;
    undefine dw.chan;
    undefine dw.desc;
  end;

  -- attempt result; a flush may come in any engine state
  if result then
    if res_act = A_SENT then
      assert head_live[res_chan] "attempt result without a head";
      p := head_entry[res_chan];
      assert valid[res_chan][p] "head register names an empty entry";
      assert mem[bank_of(p)][addr_of(res_chan, p)] = engine[res_chan].desc "head register names another entry";
      valid[res_chan][p] := false;
      undefine mem[bank_of(p)][addr_of(res_chan, p)];
      count[res_chan] := count[res_chan] - 1;
      ghost_remove(res_chan, engine[res_chan].desc.id);
      engine[res_chan].phase := E_IDLE;
      undefine engine[res_chan].act;
      undefine engine[res_chan].desc;
    else
      flushing[res_chan] := true;
      engine[res_chan].flush := false;
      if engine[res_chan].phase = E_HOLD then
        engine[res_chan].phase := E_IDLE;
        undefine engine[res_chan].desc;
      end;
    end;
    head_live[res_chan] := false;
    undefine head_entry[res_chan];
  end;

  -- scan request: the span includes a write of this cycle
  if accept then
    sc_busy := true;
    sc_chan := acc_chan;
    sc_first := first[acc_chan];
    sc_fill := fill[acc_chan];
    sc_next := 0;
    best.valid := false;
    undefine best.entry;
    undefine best.desc;
    late.valid := false;
    undefine late.entry;
    undefine late.desc;
    s4_last := fill[acc_chan] = 0;
    head_live[acc_chan] := false;
    undefine head_entry[acc_chan];
    engine[acc_chan].phase := E_WAIT;
  end;

  -- walker
  -- a move commits even when a scan of its channel starts in this cycle
  if walk_commit then
    walked := true;
    p := wrap(first[walk.chan] + walk.r);
    q := wrap(first[walk.chan] + walk.w);
    assert valid[walk.chan][p] "move of an empty entry";
    assert !valid[walk.chan][q] "move over a live entry";
    mem[bank_of(q)][addr_of(walk.chan, q)] := held[bank_of(p)];
    valid[walk.chan][q] := true;
    valid[walk.chan][p] := false;
    undefine mem[bank_of(p)][addr_of(walk.chan, p)];
    if HEAD_FOLLOWS_MOVE & head_live[walk.chan] then
      if head_entry[walk.chan] = p then
        head_entry[walk.chan] := q;
      end;
    end;
    walk.r := walk.r + 1;
    walk.w := walk.w + 1;
    walk.phase := W_STEP;
  end;

  if walk_abort then
    walk.phase := W_IDLE;
  elsif !walk_commit then
    switch walk.phase
    case W_IDLE:
      if pick then
        walked := true;
        walk.phase := W_STEP;
        walk.flush := pick_flush;
        walk.chan := pick_chan;
        walk.r := 0;
        walk.w := 0;
      end;
    case W_STEP:
      p := wrap(first[walk.chan] + walk.r);
      if walk.flush then
        walked := walk.r = fill[walk.chan] | !valid[walk.chan][p] | walk_read;
        if walk.r = fill[walk.chan] then
          assert count[walk.chan] = 0 "flush left a live entry";
          fill[walk.chan] := 0;
          flushing[walk.chan] := false;
          walk.phase := W_IDLE;
        elsif !valid[walk.chan][p] then
          walk.r := walk.r + 1;
        elsif walk_read then
          walk.phase := W_READ;
        end;
      elsif walk.w = count[walk.chan] then
        walked := true;
        fill[walk.chan] := count[walk.chan];
        walk.phase := W_IDLE;
      else
        assert walk.r < fill[walk.chan] "walker ran past the span";
        walked := !valid[walk.chan][p] | walk.r = walk.w | walk_read;
        if !valid[walk.chan][p] & walk.w = 0 then
          first[walk.chan] := wrap(first[walk.chan] + 1);
          fill[walk.chan] := fill[walk.chan] - 1;
        elsif !valid[walk.chan][p] then
          walk.r := walk.r + 1;
        elsif walk.r = walk.w then
          walk.r := walk.r + 1;
          walk.w := walk.w + 1;
        elsif walk_read then
          walk.phase := W_READ;
        end;
      end;
    case W_READ:
      walked := true;
      walk.phase := W_DATA;
    case W_DATA:
      p := wrap(first[walk.chan] + walk.r);
      if walk.flush then
        -- the single release port goes to the attempt result first
        if !res_release then
          walked := true;
          assert valid[walk.chan][p] "flush of an empty entry";
          assert held[bank_of(p)] = mem[bank_of(p)][addr_of(walk.chan, p)] "flush read the wrong entry";
          ghost_remove(walk.chan, held[bank_of(p)].id);
          valid[walk.chan][p] := false;
          undefine mem[bank_of(p)][addr_of(walk.chan, p)];
          count[walk.chan] := count[walk.chan] - 1;
          walk.r := walk.r + 1;
        end;
        walk.phase := W_STEP;
      else
        walk.phase := W_STEP;
      end;
    endswitch;
  end;
  if walk.phase = W_IDLE then
    undefine walk.flush;
    undefine walk.chan;
    undefine walk.r;
    undefine walk.w;
  end;

  -- deadlock: work pending while no request, scan or walker step moves
  if pending & !accept & !result & !write_fire & !sc_busy & !head_load & !walked then
    assert stall + 1 < STALL_LIMIT "work pending and nothing moves";
    stall := stall + 1;
  else
    stall := 0;
  end;
end;

ruleset a0 : act_t; a1 : act_t do
  rule "cycle"
    can_act(0, a0) & can_act(1, a1)
  ==>
  var nw : write_t;
  begin
    nw.valid := false;
    undefine nw.chan;
    undefine nw.desc;
    cycle(a0, a1, nw);
  end;
end;

-- the copy unit writes only into a queue that it found not full
ruleset a0 : act_t; a1 : act_t; wc : chan_t; wk : key_t; wi : id_t do
  rule "cycle with a new descriptor"
    !dw.valid
    & ((wc = 0 & count[wc] < FOREGROUND_LIVE) | (wc = 1 & wk = 0 & count[wc] < BACKGROUND_LIVE))
    & can_act(0, a0) & can_act(1, a1) & !id_used(wc, wi)
  ==>
  var nw : write_t;
  begin
    nw.valid := true;
    nw.chan := wc;
    nw.desc.key := wk;
    nw.desc.id := wi;
    cycle(a0, a1, nw);
  end;
end;

-- properties

invariant "queue contents match write order"
  forall c : chan_t do
    queue_matches(c)
  endforall;

invariant "head register names the engine's entry"
  forall c : chan_t do
    head_holds(c)
  endforall;
