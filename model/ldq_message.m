const
  ROB_SLOTS: 8;
  ROB_IDS: 16;
  LQ_PTRS: 8;
  LQ_LIVE: 4;
  ADDRS: 2;
  BUDGET: 3;
  SNOOPS: 1;
  BRANCHES: 1;
  DEPTH: 4;
  WINDOW: 4;
  RELEASE_ON_ANY_SQUASH: true;
  SQUASH_WINDOW: true;

type
  rob_t: 0..ROB_IDS-1;
  lq_t: 0..LQ_PTRS-1;
  addr_t: 0..ADDRS-1;
  serial_t: 0..BUDGET-1;
  count_t: 0..BUDGET+SNOOPS+BRANCHES+2;
  kind_t: enum { LOAD, STORE };
  life_t: enum { UNUSED, LIVE, RETIRED, DISCARDED };
  op_t: enum { ALLOC, EXEC, STA, SNOOP, RETIRE, SQUASH, VIOLATION, DONE, MARK, FLUSH };
  source_t: enum { BY_STORE, BY_SNOOP };

  msg_t: record
    op: op_t;
    serial: serial_t;
    rob: rob_t;
    lq: lq_t;
    addr: addr_t;
    fwd_valid: boolean;
    fwd_rob: rob_t;
    source: source_t;
    count: count_t;
  end;

  channel_t: record
    size: 0..DEPTH;
    slot: array [0..DEPTH-1] of msg_t;
  end;

  inst_t: record
    kind: kind_t;
    addr: addr_t;
    rob: rob_t;
    lq: lq_t;
    executed: boolean;
    fwd_valid: boolean;
    fwd_rob: rob_t;
    sta_sent: boolean;
    checked: boolean;
    stale: boolean;
    snooped: boolean;
  end;

  entry_t: record
    valid: boolean;
    executed: boolean;
    serial: serial_t;
    lq: lq_t;
    rob: rob_t;
    addr: addr_t;
    fwd_valid: boolean;
    fwd_rob: rob_t;
  end;

  point_t: record
    valid: boolean;
    rob: rob_t;
    lq: lq_t;
  end;

var
  -- core
  inst: array [serial_t] of inst_t;
  life: array [serial_t] of life_t;
  discarded_by: array [serial_t] of count_t;
  rob_head: rob_t;
  rob_tail: rob_t;
  lq_head: lq_t;
  lq_tail: lq_t;
  live: 0..ROB_SLOTS;
  live_loads: 0..LQ_LIVE;
  issued: 0..BUDGET;
  snoops: 0..SNOOPS;
  branches: 0..BRANCHES;
  squashes: count_t;
  flushes_seen: count_t;
  pend: point_t;

  -- load queue
  ent: array [0..LQ_LIVE-1] of entry_t;

  -- picker
  window: array [0..WINDOW-1] of point_t;
  squashes_seen: count_t;
  hold: point_t;
  raised: count_t;

  core_to_lq: channel_t;
  core_to_picker: channel_t;
  lq_to_picker: channel_t;
  picker_to_core: channel_t;

-- age by wrap bit

function rob_older(a: rob_t; b: rob_t): boolean;
begin
  if (a / ROB_SLOTS) = (b / ROB_SLOTS) then
    return (a % ROB_SLOTS) < (b % ROB_SLOTS);
  else
    return (a % ROB_SLOTS) > (b % ROB_SLOTS);
  endif;
end;

function lq_older(a: lq_t; b: lq_t): boolean;
begin
  if (a / LQ_LIVE) = (b / LQ_LIVE) then
    return (a % LQ_LIVE) < (b % LQ_LIVE);
  else
    return (a % LQ_LIVE) > (b % LQ_LIVE);
  endif;
end;

function entry_index(p: lq_t): lq_t;
begin
  return p % LQ_LIVE;
end;

-- channels

procedure send(var c: channel_t; m: msg_t);
begin
  assert c.size < DEPTH "channel overflow";
  c.slot[c.size] := m;
  c.size := c.size + 1;
end;

procedure pop(var c: channel_t);
begin
  for i := 0 to DEPTH-2 do
    c.slot[i] := c.slot[i+1];
  endfor;
  undefine c.slot[DEPTH-1];
  c.size := c.size - 1;
end;

function has_room(c: channel_t; n: 0..DEPTH): boolean;
begin
  return c.size + n <= DEPTH;
end;

function blank(o: op_t): msg_t;
var m: msg_t;
begin
  undefine m;
  m.op := o;
  return m;
end;

function oldest(): serial_t;
begin
  for s: serial_t do
    if life[s] = LIVE then return s; endif;
  endfor;
  error "no instruction in flight";
end;

function covers(p: point_t; q: lq_t): boolean;
begin
  return p.valid & !lq_older(q, p.lq);
end;

startstate "reset"
begin
  undefine inst;
  undefine discarded_by;
  for s: serial_t do
    life[s] := UNUSED;
  endfor;
  rob_head := 6;
  rob_tail := 6;
  lq_head := 3;
  lq_tail := 3;
  live := 0;
  live_loads := 0;
  issued := 0;
  snoops := 0;
  branches := 0;
  squashes := 0;
  flushes_seen := 0;
  undefine pend;
  pend.valid := false;
  for i := 0 to LQ_LIVE-1 do
    undefine ent[i];
    ent[i].valid := false;
  endfor;
  for i := 0 to WINDOW-1 do
    undefine window[i];
    window[i].valid := false;
  endfor;
  squashes_seen := 0;
  undefine hold;
  hold.valid := false;
  raised := 0;
  undefine core_to_lq;
  core_to_lq.size := 0;
  undefine core_to_picker;
  core_to_picker.size := 0;
  undefine lq_to_picker;
  lq_to_picker.size := 0;
  undefine picker_to_core;
  picker_to_core.size := 0;
end;

-- core: dispatch

ruleset a: addr_t; kd: kind_t do
  rule "dispatch"
    issued < BUDGET & live < ROB_SLOTS & (kd = LOAD -> live_loads < LQ_LIVE)
    & (kd = LOAD -> has_room(core_to_lq, 1))
  ==>
  var x: serial_t; m: msg_t;
  begin
    x := issued;
    undefine inst[x];
    inst[x].kind := kd;
    inst[x].addr := a;
    inst[x].rob := rob_tail;
    inst[x].executed := false;
    inst[x].fwd_valid := false;
    inst[x].sta_sent := false;
    inst[x].checked := false;
    inst[x].stale := false;
    inst[x].snooped := false;
    if kd = LOAD then
      inst[x].lq := lq_tail;
      m := blank(ALLOC);
      m.serial := x;
      m.rob := rob_tail;
      m.lq := lq_tail;
      send(core_to_lq, m);
      lq_tail := (lq_tail + 1) % LQ_PTRS;
      live_loads := live_loads + 1;
    endif;
    life[x] := LIVE;
    issued := issued + 1;
    live := live + 1;
    rob_tail := (rob_tail + 1) % ROB_IDS;
  end;
endruleset;

-- core: load execute

ruleset x: serial_t do
  rule "execute"
    life[x] = LIVE & inst[x].kind = LOAD & !inst[x].executed & has_room(core_to_lq, 1)
  ==>
  var m: msg_t;
  begin
    inst[x].executed := true;
    for s: serial_t do
      if s < x & life[s] = LIVE then
        if inst[s].kind = STORE & inst[s].sta_sent & inst[s].addr = inst[x].addr then
          inst[x].fwd_valid := true;
          inst[x].fwd_rob := inst[s].rob;
        endif;
      endif;
    endfor;
    m := blank(EXEC);
    m.serial := x;
    m.lq := inst[x].lq;
    m.addr := inst[x].addr;
    m.fwd_valid := inst[x].fwd_valid;
    if inst[x].fwd_valid then
      m.fwd_rob := inst[x].fwd_rob;
    endif;
    send(core_to_lq, m);
  end;
endruleset;

-- core: store address

ruleset x: serial_t do
  rule "store address"
    life[x] = LIVE & inst[x].kind = STORE & !inst[x].sta_sent & has_room(core_to_lq, 1)
  ==>
  var m: msg_t;
  begin
    inst[x].sta_sent := true;
    for s: serial_t do
      if s > x & life[s] = LIVE then
        if inst[s].kind = LOAD & inst[s].executed & inst[s].addr = inst[x].addr then
          if !(inst[s].fwd_valid & rob_older(inst[x].rob, inst[s].fwd_rob)) then
            inst[s].stale := true;
          endif;
        endif;
      endif;
    endfor;
    m := blank(STA);
    m.serial := x;
    m.rob := inst[x].rob;
    m.addr := inst[x].addr;
    send(core_to_lq, m);
  end;
endruleset;

-- snoop from another agent

ruleset a: addr_t do
  rule "snoop"
    snoops < SNOOPS & has_room(core_to_lq, 1)
  ==>
  var m: msg_t;
  begin
    snoops := snoops + 1;
    for s: serial_t do
      if life[s] = LIVE then
        if inst[s].kind = LOAD & inst[s].executed & inst[s].addr = a then
          inst[s].snooped := true;
        endif;
      endif;
    endfor;
    m := blank(SNOOP);
    m.addr := a;
    send(core_to_lq, m);
  end;
endruleset;

-- core: retire the oldest instruction

function can_retire(): boolean;
var h: serial_t;
begin
  if live = 0 | !has_room(core_to_lq, 1) then return false; endif;
  if pend.valid & !rob_older(rob_head, pend.rob) then return false; endif;
  h := oldest();
  if inst[h].kind = LOAD then
    return inst[h].executed;
  else
    return inst[h].checked;
  endif;
end;

rule "retire"
  can_retire()
==>
var h: serial_t; m: msg_t;
begin
  h := oldest();
  if inst[h].kind = LOAD then
    assert !inst[h].stale "load retired with stale data";
    lq_head := (lq_head + 1) % LQ_PTRS;
    live_loads := live_loads - 1;
    m := blank(RETIRE);
    m.lq := lq_head;
    send(core_to_lq, m);
  endif;
  life[h] := RETIRED;
  undefine inst[h];
  live := live - 1;
  rob_head := (rob_head + 1) % ROB_IDS;
end;

-- core: squash

procedure squash(r: rob_t; p: lq_t);
var m: msg_t;
begin
  squashes := squashes + 1;
  for s: serial_t do
    if life[s] = LIVE then
      if !rob_older(inst[s].rob, r) then
        life[s] := DISCARDED;
        discarded_by[s] := squashes;
        if inst[s].kind = LOAD then
          live_loads := live_loads - 1;
        endif;
        undefine inst[s];
        live := live - 1;
      endif;
    endif;
  endfor;
  rob_tail := r;
  lq_tail := p;
  if pend.valid & !rob_older(pend.rob, r) then
    undefine pend;
    pend.valid := false;
  endif;
  m := blank(SQUASH);
  m.rob := r;
  m.lq := p;
  m.count := flushes_seen;
  send(core_to_lq, m);
  send(core_to_picker, m);
end;

rule "squash for flush"
  pend.valid & has_room(core_to_lq, 1) & has_room(core_to_picker, 1)
==>
var r: rob_t; p: lq_t;
begin
  r := pend.rob;
  p := pend.lq;
  squash(r, p);
end;

ruleset x: serial_t do
  rule "branch squash"
    branches < BRANCHES & life[x] = LIVE & has_room(core_to_lq, 1) & has_room(core_to_picker, 1)
  ==>
  var p: lq_t; found: boolean;
  begin
    branches := branches + 1;
    p := lq_tail;
    found := false;
    for s: serial_t do
      if s >= x & life[s] = LIVE & !found then
        if inst[s].kind = LOAD then
          p := inst[s].lq;
          found := true;
        endif;
      endif;
    endfor;
    squash(inst[x].rob, p);
  end;
endruleset;

-- core: flushes and check completions

rule "core receive"
  picker_to_core.size > 0
==>
var m: msg_t;
begin
  m := picker_to_core.slot[0];
  pop(picker_to_core);
  switch m.op
  case FLUSH:
    flushes_seen := flushes_seen + 1;
    switch life[m.serial]
    case LIVE:
      assert inst[m.serial].rob = m.rob & inst[m.serial].lq = m.lq
        "flush names a ROB ID or LQ pointer that its load does not own";
      if !pend.valid | rob_older(m.rob, pend.rob) then
        pend.valid := true;
        pend.rob := m.rob;
        pend.lq := m.lq;
      endif;
    case RETIRED:
      if !pend.valid | rob_older(rob_head, pend.rob) then
        pend.valid := true;
        pend.rob := rob_head;
        pend.lq := lq_head;
      endif;
    case DISCARDED:
      assert m.count < discarded_by[m.serial]
        "flush names a load discarded by a squash that the picker had already seen";
    else
      error "flush names a load never dispatched";
    endswitch;
  case DONE:
    if isundefined(m.serial) then
      -- snoop ordering point: hit loads still in flight need a flush
      for s: serial_t do
        if life[s] = LIVE then
          if inst[s].kind = LOAD & inst[s].snooped then
            inst[s].stale := true;
          endif;
        endif;
      endfor;
    else
      assert life[m.serial] != UNUSED "check completion for a store never dispatched";
      if life[m.serial] = LIVE then
        inst[m.serial].checked := true;
      endif;
    endif;
  else
    error "core received a message it does not expect";
  endswitch;
end;

-- load queue

rule "load queue receive"
  core_to_lq.size > 0 & has_room(lq_to_picker, 2)
==>
var m: msg_t; v: msg_t; i: 0..LQ_LIVE-1; best: msg_t; hit: boolean; store_hit: boolean;
begin
  m := core_to_lq.slot[0];
  pop(core_to_lq);
  switch m.op
  case ALLOC:
    i := m.lq % LQ_LIVE;
    assert !ent[i].valid "allocation into an entry that is still valid";
    undefine ent[i];
    ent[i].valid := true;
    ent[i].executed := false;
    ent[i].serial := m.serial;
    ent[i].lq := m.lq;
    ent[i].rob := m.rob;
  case EXEC:
    i := m.lq % LQ_LIVE;
    assert ent[i].valid & ent[i].serial = m.serial "load execute for an entry its load does not own";
    ent[i].executed := true;
    ent[i].addr := m.addr;
    ent[i].fwd_valid := m.fwd_valid;
    if m.fwd_valid then
      ent[i].fwd_rob := m.fwd_rob;
    endif;
  case STA, SNOOP:
    best := blank(DONE);
    for j := 0 to LQ_LIVE-1 do
      if ent[j].valid & ent[j].executed then
        store_hit := false;
        if m.op = STA & ent[j].addr = m.addr & rob_older(m.rob, ent[j].rob) then
          store_hit := !(ent[j].fwd_valid & rob_older(m.rob, ent[j].fwd_rob));
        endif;
        hit := store_hit | (m.op = SNOOP & ent[j].addr = m.addr);
        if hit then
          if best.op = DONE then
            best := blank(VIOLATION);
          elsif lq_older(ent[j].lq, best.lq) then
            assert ent[j].serial < best.serial "age order differs from program order";
          else
            assert best.serial < ent[j].serial "age order differs from program order";
            hit := false;
          endif;
        endif;
        if hit then
          best.serial := ent[j].serial;
          best.lq := ent[j].lq;
          best.rob := ent[j].rob;
          if store_hit then
            best.source := BY_STORE;
          else
            best.source := BY_SNOOP;
          endif;
        endif;
      endif;
    endfor;
    if best.op = VIOLATION then
      send(lq_to_picker, best);
    endif;
    v := blank(DONE);
    if m.op = STA then
      v.serial := m.serial;
    endif;
    send(lq_to_picker, v);
  case RETIRE:
    for j := 0 to LQ_LIVE-1 do
      if ent[j].valid then
        if lq_older(ent[j].lq, m.lq) then
          undefine ent[j];
          ent[j].valid := false;
        endif;
      endif;
    endfor;
  case SQUASH:
    for j := 0 to LQ_LIVE-1 do
      if ent[j].valid then
        if !lq_older(ent[j].lq, m.lq) then
          undefine ent[j];
          ent[j].valid := false;
        endif;
      endif;
    endfor;
    send(lq_to_picker, blank(MARK));
  else
    error "load queue received a message it does not expect";
  endswitch;
end;

-- picker

rule "picker takes squash"
  core_to_picker.size > 0
==>
var m: msg_t; placed: boolean;
begin
  m := core_to_picker.slot[0];
  pop(core_to_picker);
  squashes_seen := squashes_seen + 1;
  if hold.valid then
    if RELEASE_ON_ANY_SQUASH | m.count >= raised then
      undefine hold;
      hold.valid := false;
    endif;
  endif;
  placed := false;
  for i := 0 to WINDOW-1 do
    if !window[i].valid & !placed then
      window[i].valid := true;
      window[i].rob := m.rob;
      window[i].lq := m.lq;
      placed := true;
    endif;
  endfor;
  assert placed "squash window overflow";
end;

-- the squash reaches the picker before the banks finish it, so a mark waits for its squash
rule "picker receive"
  lq_to_picker.size > 0 & has_room(picker_to_core, 1)
  & !(lq_to_picker.slot[0].op = MARK & core_to_picker.size > 0)
==>
var m: msg_t; f: msg_t; removed: boolean;
begin
  m := lq_to_picker.slot[0];
  pop(lq_to_picker);
  switch m.op
  case VIOLATION:
    removed := false;
    if SQUASH_WINDOW then
      for i := 0 to WINDOW-1 do
        if covers(window[i], m.lq) then
          removed := true;
        endif;
      endfor;
    endif;
    if !removed & !(hold.valid & !rob_older(m.rob, hold.rob)) then
      f := blank(FLUSH);
      f.serial := m.serial;
      f.rob := m.rob;
      f.lq := m.lq;
      f.source := m.source;
      f.count := squashes_seen;
      send(picker_to_core, f);
      raised := raised + 1;
      hold.valid := true;
      hold.rob := m.rob;
      hold.lq := m.lq;
    endif;
  case DONE:
    send(picker_to_core, m);
  case MARK:
    assert window[0].valid "load queue finished a squash that the picker has not seen";
    for i := 0 to WINDOW-2 do
      window[i] := window[i+1];
    endfor;
    undefine window[WINDOW-1];
    window[WINDOW-1].valid := false;
  else
    error "picker received a message it does not expect";
  endswitch;
end;

-- properties

function quiet(): boolean;
begin
  return live = 0 & !pend.valid & !hold.valid
    & core_to_lq.size = 0 & core_to_picker.size = 0
    & lq_to_picker.size = 0 & picker_to_core.size = 0;
end;

liveness "every run can drain, flushes and hold-off included" quiet();

-- a drained run may stop, any other state without a move is a deadlock
rule "drained" quiet() ==> begin end;
