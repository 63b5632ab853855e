const
  ROB_SLOTS: 8;
  ROB_IDS: 16;
  LQ_PTRS: 8;
  LQ_LIVE: 4;
  BANKS: 2;
  ENTRIES: 2;
  ADDRS: 2;
  BUDGET: 3;
  SNOOPS: 1;
  BRANCHES: 1;
  REPLAYS: 1;
  DSP_STAGES: 6;
  RELEASE_ON_ANY_SQUASH: true;
  SQUASH_WINDOW: true;

type
  rob_t: 0..ROB_IDS-1;
  slot_t: 0..ROB_SLOTS-1;
  lq_t: 0..LQ_PTRS-1;
  bank_t: 0..BANKS-1;
  entry_t: 0..ENTRIES-1;
  addr_t: 0..ADDRS-1;
  serial_t: 0..BUDGET-1;
  stage_t: 1..DSP_STAGES;
  kind_t: enum { LOAD, STORE };
  life_t: enum { UNUSED, LIVE, RETIRED, DISCARDED };
  source_t: enum { STORE0, SNOOP };

  inst_t: record
    kind: kind_t;
    addr: addr_t;
    rob: rob_t;
    lq: lq_t;
    executed: boolean;
    fwd_valid: boolean;
    fwd_rob: rob_t;
    sta_sent: boolean;
    sta_age: 0..6;
    stale: boolean;
    snooped: boolean;
  end;

  alloc_t: record
    valid: boolean;
    lq: lq_t;
    rob: rob_t;
    serial: serial_t;
  end;

  ldx_t: record
    valid: boolean;
    lq: lq_t;
    addr: addr_t;
    fwd_valid: boolean;
    fwd_rob: rob_t;
    serial: serial_t;
  end;

  sta_t: record
    valid: boolean;
    rob: rob_t;
    addr: addr_t;
  end;

  snp_t: record
    valid: boolean;
    addr: addr_t;
  end;

  squash_t: record
    valid: boolean;
    rob: rob_t;
    lq: lq_t;
  end;

  lq_entry_t: record
    valid: boolean;
    executed: boolean;
    wrap: 0..1;
    rob: rob_t;
    addr: addr_t;
    fwd_valid: boolean;
    fwd_rob: rob_t;
    serial: serial_t;
  end;

  selection_t: record
    valid: boolean;
    lq: lq_t;
    rob: rob_t;
    source: source_t;
    serial: serial_t;
  end;

  hold_t: record
    valid: boolean;
    rob: rob_t;
    fresh: boolean;
  end;

var
  -- core
  inst: array [serial_t] of inst_t;
  rob_head: rob_t;
  rob_tail: rob_t;
  lq_head: lq_t;
  lq_tail: lq_t;
  live: 0..ROB_SLOTS;
  live_loads: 0..LQ_LIVE;
  issued: 0..BUDGET;
  snoops: 0..SNOOPS;
  branches: 0..BRANCHES;
  replays: 0..REPLAYS;
  snoop_age: 0..6;
  pend: squash_t;
  life: array [serial_t] of life_t;
  disc_now: array [serial_t] of boolean;
  disc_prev: array [serial_t] of boolean;
  late: boolean;

  -- ports in this cycle
  port_dsp: alloc_t;
  port_ldx: ldx_t;
  port_sta: sta_t;
  port_snp: snp_t;
  port_sq: squash_t;

  -- load queue pipeline
  dsp: array [stage_t] of alloc_t;
  ld_s1: ldx_t;
  ld_s2: ldx_t;
  sta_s1: sta_t;
  sta_s2: sta_t;
  sta_s3: sta_t;
  snp_s1: snp_t;
  snp_s2: snp_t;
  snp_s3: snp_t;
  lqh_s1: lq_t;
  lqh_s2: lq_t;
  lqh_s3: lq_t;
  sq_s1: squash_t;
  sq_s2: squash_t;
  sq_s3: squash_t;
  sq_s4: squash_t;
  ent: array [bank_t] of array [entry_t] of lq_entry_t;
  older_entry: array [bank_t] of entry_t;
  vio: array [bank_t] of selection_t;
  hold: hold_t;
  fl: selection_t;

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

function lq_bank(p: lq_t): bank_t;
begin
  return p % BANKS;
end;

function lq_entry(p: lq_t): entry_t;
begin
  return (p / BANKS) % ENTRIES;
end;

function entry_ptr(b: bank_t; e: entry_t): lq_t;
begin
  return ent[b][e].wrap * LQ_LIVE + e * BANKS + b;
end;

function covered(sq: squash_t; p: lq_t): boolean;
begin
  return sq.valid & !lq_older(p, sq.lq);
end;

-- program window, indexed by dispatch order

function in_dispatch(s: serial_t): boolean;
begin
  for k: stage_t do
    if k < DSP_STAGES & dsp[k].valid & dsp[k].serial = s then
      return true;
    endif;
  endfor;
  return false;
end;

function oldest(): serial_t;
begin
  for s: serial_t do
    if life[s] = LIVE then return s; endif;
  endfor;
  error "no instruction in flight";
end;

procedure clear_alloc(var a: alloc_t);
begin
  undefine a;
  a.valid := false;
end;

procedure clear_sel(var v: selection_t);
begin
  undefine v;
  v.valid := false;
end;

procedure clear_squash(var q: squash_t);
begin
  undefine q;
  q.valid := false;
end;

procedure clear_entry(var x: lq_entry_t);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_ports();
begin
  clear_alloc(port_dsp);
  undefine port_ldx;
  port_ldx.valid := false;
  undefine port_sta;
  port_sta.valid := false;
  undefine port_snp;
  port_snp.valid := false;
  clear_squash(port_sq);
end;

-- core squash

procedure discard_from(r: rob_t; p: lq_t);
begin
  for s: serial_t do
    if life[s] = LIVE then
      if !rob_older(inst[s].rob, r) then
        life[s] := DISCARDED;
        disc_now[s] := true;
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
    clear_squash(pend);
  endif;
  port_sq.valid := true;
  port_sq.rob := r;
  port_sq.lq := p;
end;

function first_load_ptr(f: serial_t): lq_t;
begin
  for s: serial_t do
    if s >= f & life[s] = LIVE & inst[s].kind = LOAD then
      return inst[s].lq;
    endif;
  endfor;
  return lq_tail;
end;

startstate "reset"
begin
  undefine inst;
  rob_head := 6;
  rob_tail := 6;
  lq_head := 3;
  lq_tail := 3;
  live := 0;
  live_loads := 0;
  issued := 0;
  snoops := 0;
  branches := 0;
  replays := 0;
  undefine snoop_age;
  clear_squash(pend);
  late := false;
  for s: serial_t do
    life[s] := UNUSED;
    disc_now[s] := false;
    disc_prev[s] := false;
  endfor;
  clear_ports();
  for k: stage_t do
    clear_alloc(dsp[k]);
  endfor;
  undefine ld_s1;
  ld_s1.valid := false;
  undefine ld_s2;
  ld_s2.valid := false;
  undefine sta_s1;
  sta_s1.valid := false;
  undefine sta_s2;
  sta_s2.valid := false;
  undefine sta_s3;
  sta_s3.valid := false;
  undefine snp_s1;
  snp_s1.valid := false;
  undefine snp_s2;
  snp_s2.valid := false;
  undefine snp_s3;
  snp_s3.valid := false;
  lqh_s1 := 3;
  lqh_s2 := 3;
  lqh_s3 := 3;
  clear_squash(sq_s1);
  clear_squash(sq_s2);
  clear_squash(sq_s3);
  clear_squash(sq_s4);
  for b: bank_t do
    for e: entry_t do
      clear_entry(ent[b][e]);
    endfor;
    older_entry[b] := 0;
    clear_sel(vio[b]);
  endfor;
  undefine hold;
  hold.valid := false;
  clear_sel(fl);
end;

-- core actions

function can_ldx(x: 0..BUDGET): boolean;
begin
  if x = 0 then return true; endif;
  return life[x-1] = LIVE & inst[x-1].kind = LOAD
    & (!inst[x-1].executed | replays < REPLAYS) & !in_dispatch(x-1);
end;

function can_sta(x: 0..BUDGET): boolean;
begin
  if x = 0 then return true; endif;
  return life[x-1] = LIVE & inst[x-1].kind = STORE & !inst[x-1].sta_sent;
end;

function can_retire(): boolean;
var h: serial_t;
begin
  if live = 0 then return false; endif;
  if pend.valid & !rob_older(rob_head, pend.rob) then return false; endif;
  h := oldest();
  if inst[h].kind = LOAD then
    return inst[h].executed;
  else
    return inst[h].sta_sent & inst[h].sta_age >= 6;
  endif;
end;

-- q: 0 none, 1..BUDGET branch squash from that instruction, BUDGET+1 squash for the pending flush
function can_squash(q: 0..BUDGET+1; r: boolean): boolean;
begin
  if q = 0 then return true; endif;
  if q = BUDGET+1 then return pend.valid; endif;
  if branches >= BRANCHES | life[q-1] != LIVE then return false; endif;
  return !(r & inst[q-1].rob = rob_head);
end;

function can_dispatch(d: 0..2*ADDRS; q: 0..BUDGET+1): boolean;
begin
  if d = 0 then return true; endif;
  if q != 0 | issued >= BUDGET | live >= ROB_SLOTS then return false; endif;
  return d > ADDRS | live_loads < LQ_LIVE;
end;

procedure do_ldx(x: serial_t);
begin
  if inst[x].executed then
    replays := replays + 1;
  endif;
  inst[x].executed := true;
  inst[x].stale := false;
  inst[x].snooped := false;
  inst[x].fwd_valid := false;
  undefine inst[x].fwd_rob;

  -- the core's store queue forwards from the youngest older store with a known address
  for s: serial_t do
    if s < x & life[s] = LIVE then
      if inst[s].kind = STORE & inst[s].sta_sent & inst[s].addr = inst[x].addr then
        inst[x].fwd_valid := true;
        inst[x].fwd_rob := inst[s].rob;
      endif;
    endif;
  endfor;

  port_ldx.valid := true;
  port_ldx.lq := inst[x].lq;
  port_ldx.addr := inst[x].addr;
  port_ldx.fwd_valid := inst[x].fwd_valid;
  if inst[x].fwd_valid then
    port_ldx.fwd_rob := inst[x].fwd_rob;
  endif;
  port_ldx.serial := x;
end;

procedure do_sta(x: serial_t);
begin
  inst[x].sta_sent := true;
  inst[x].sta_age := 0;

  -- younger loads that already read this granule hold stale data
  for s: serial_t do
    if s > x & life[s] = LIVE then
      if inst[s].kind = LOAD & inst[s].executed & inst[s].addr = inst[x].addr then
        if !(inst[s].fwd_valid & rob_older(inst[x].rob, inst[s].fwd_rob)) then
          inst[s].stale := true;
        endif;
      endif;
    endif;
  endfor;

  port_sta.valid := true;
  port_sta.rob := inst[x].rob;
  port_sta.addr := inst[x].addr;
end;

procedure do_snoop(a: addr_t);
begin
  snoops := snoops + 1;
  snoop_age := 0;
  for s: serial_t do
    if life[s] = LIVE then
      if inst[s].kind = LOAD & inst[s].executed & inst[s].addr = a then
        inst[s].snooped := true;
      endif;
    endif;
  endfor;
  port_snp.valid := true;
  port_snp.addr := a;
end;

procedure do_retire();
var h: serial_t;
begin
  h := oldest();
  if inst[h].kind = LOAD then
    assert !inst[h].stale "load retired with data made stale by an older store";
    assert !(inst[h].snooped & snoop_age >= 6) "load retired after the ordering point of a snoop that hit it";
    lq_head := (lq_head + 1) % LQ_PTRS;
    live_loads := live_loads - 1;
  endif;
  life[h] := RETIRED;
  undefine inst[h];
  live := live - 1;
  rob_head := (rob_head + 1) % ROB_IDS;
end;

procedure do_dispatch(kd: kind_t; a: addr_t);
var x: serial_t;
begin
  x := issued;
  undefine inst[x];
  inst[x].kind := kd;
  inst[x].addr := a;
  inst[x].rob := rob_tail;
  inst[x].stale := false;
  inst[x].snooped := false;
  inst[x].executed := false;
  inst[x].fwd_valid := false;
  inst[x].sta_sent := false;
  if kd = LOAD then
    inst[x].lq := lq_tail;
    port_dsp.valid := true;
    port_dsp.lq := lq_tail;
    port_dsp.rob := rob_tail;
    port_dsp.serial := x;
    lq_tail := (lq_tail + 1) % LQ_PTRS;
    live_loads := live_loads + 1;
  endif;
  life[x] := LIVE;
  issued := issued + 1;
  live := live + 1;
  rob_tail := (rob_tail + 1) % ROB_IDS;
end;

procedure edge();
var
  vnext: array [bank_t] of selection_t;
  fnext: selection_t;
  sel: selection_t;
  hit: array [entry_t] of boolean;
  store_hit: array [entry_t] of boolean;
  removed: boolean;
  release: boolean;
  held: boolean;
  b: bank_t;
  e: entry_t;
  p: lq_t;
begin
  -- the core registers this cycle's flush
  if fl.valid then
    switch life[fl.serial]
    case LIVE:
      assert inst[fl.serial].rob = fl.rob & inst[fl.serial].lq = fl.lq
        "flush names a ROB ID or LQ pointer that its load does not own";
      if !pend.valid | rob_older(fl.rob, pend.rob) then
        pend.valid := true;
        pend.rob := fl.rob;
        pend.lq := fl.lq;
      endif;
    case RETIRED:
      if !pend.valid | rob_older(rob_head, pend.rob) then
        pend.valid := true;
        pend.rob := rob_head;
        pend.lq := lq_head;
      endif;
    case DISCARDED:
      assert disc_now[fl.serial] | disc_prev[fl.serial]
        "flush names a load discarded two or more cycles earlier";
    else
      error "flush names a load never dispatched";
    endswitch;
  endif;

  -- search (S3)
  for bb: bank_t do
    clear_sel(vnext[bb]);
    for ee: entry_t do
      store_hit[ee] := false;
      hit[ee] := false;
      if ent[bb][ee].valid & ent[bb][ee].executed then
        if sta_s3.valid & ent[bb][ee].addr = sta_s3.addr & rob_older(sta_s3.rob, ent[bb][ee].rob) then
          if !(ent[bb][ee].fwd_valid & rob_older(sta_s3.rob, ent[bb][ee].fwd_rob)) then
            store_hit[ee] := true;
          endif;
        endif;
        hit[ee] := store_hit[ee] | (snp_s3.valid & ent[bb][ee].addr = snp_s3.addr);
      endif;
    endfor;
    if hit[0] | hit[1] then
      if hit[0] & hit[1] then
        e := older_entry[bb];
        assert ent[bb][e].serial < ent[bb][1-e].serial "bank age order differs from program order";
      elsif hit[0] then
        e := 0;
      else
        e := 1;
      endif;
      vnext[bb].valid := true;
      vnext[bb].lq := entry_ptr(bb, e);
      vnext[bb].rob := ent[bb][e].rob;
      vnext[bb].serial := ent[bb][e].serial;
      if store_hit[e] then
        vnext[bb].source := STORE0;
      else
        vnext[bb].source := SNOOP;
      endif;
    endif;
  endfor;

  -- picker (S4)
  clear_sel(sel);
  for bb: bank_t do
    if vio[bb].valid then
      if !sel.valid then
        sel := vio[bb];
      elsif rob_older(vio[bb].rob, sel.rob) then
        assert vio[bb].serial < sel.serial "picker age differs from program order";
        sel := vio[bb];
      else
        assert sel.serial < vio[bb].serial "picker age differs from program order";
      endif;
    endif;
  endfor;
  removed := false;
  if sel.valid & SQUASH_WINDOW then
    removed := covered(sq_s1, sel.lq) | covered(sq_s2, sel.lq) | covered(sq_s3, sel.lq)
      | covered(sq_s4, sel.lq);
  endif;
  release := false;
  if hold.valid & sq_s1.valid then
    release := RELEASE_ON_ANY_SQUASH | !hold.fresh;
  endif;
  held := hold.valid & !release;
  clear_sel(fnext);
  if sel.valid & !removed & !(held & !rob_older(sel.rob, hold.rob)) then
    fnext := sel;
    hold.valid := true;
    hold.rob := sel.rob;
    hold.fresh := true;
  elsif held then
    hold.fresh := false;
  else
    undefine hold;
    hold.valid := false;
  endif;

  -- entry writes at the edge
  if ld_s2.valid then
    b := lq_bank(ld_s2.lq);
    e := lq_entry(ld_s2.lq);
    assert ent[b][e].valid & ent[b][e].serial = ld_s2.serial "load execute for an entry its load does not own";
    ent[b][e].executed := true;
    ent[b][e].addr := ld_s2.addr;
    ent[b][e].fwd_valid := ld_s2.fwd_valid;
    if ld_s2.fwd_valid then
      ent[b][e].fwd_rob := ld_s2.fwd_rob;
    else
      undefine ent[b][e].fwd_rob;
    endif;
  endif;
  for bb: bank_t do
    for ee: entry_t do
      if ent[bb][ee].valid then
        p := entry_ptr(bb, ee);
        if lq_older(p, lqh_s3) | covered(sq_s3, p) then
          clear_entry(ent[bb][ee]);
        endif;
      endif;
    endfor;
  endfor;
  -- the squash at the bank input drops every group accepted up to its own cycle
  for k: stage_t do
    if k >= 3 & dsp[k].valid then
      if covered(sq_s3, dsp[k].lq) then
        clear_alloc(dsp[k]);
      endif;
    endif;
  endfor;
  if dsp[DSP_STAGES].valid then
    b := lq_bank(dsp[DSP_STAGES].lq);
    e := lq_entry(dsp[DSP_STAGES].lq);
    assert !ent[b][e].valid "allocation into an entry that is still valid";
    undefine ent[b][e];
    ent[b][e].valid := true;
    ent[b][e].executed := false;
    ent[b][e].wrap := dsp[DSP_STAGES].lq / LQ_LIVE;
    ent[b][e].rob := dsp[DSP_STAGES].rob;
    ent[b][e].serial := dsp[DSP_STAGES].serial;
    older_entry[b] := 1 - e;
  endif;

  -- dispatch pipeline
  for k := DSP_STAGES to 2 by -1 do
    dsp[k] := dsp[k-1];
  endfor;
  dsp[1] := port_dsp;

  -- edge registers
  ld_s2 := ld_s1;
  ld_s1 := port_ldx;
  sta_s3 := sta_s2;
  sta_s2 := sta_s1;
  sta_s1 := port_sta;
  snp_s3 := snp_s2;
  snp_s2 := snp_s1;
  snp_s1 := port_snp;
  lqh_s3 := lqh_s2;
  lqh_s2 := lqh_s1;
  lqh_s1 := lq_head;
  sq_s4 := sq_s3;
  sq_s3 := sq_s2;
  sq_s2 := sq_s1;
  sq_s1 := port_sq;
  vio := vnext;
  fl := fnext;

  -- core bookkeeping
  for s: serial_t do
    if life[s] = LIVE then
      if inst[s].kind = STORE & inst[s].sta_sent then
        if inst[s].sta_age < 6 then
          inst[s].sta_age := inst[s].sta_age + 1;
        endif;
      endif;
    endif;
  endfor;
  if !isundefined(snoop_age) & snoop_age < 6 then
    snoop_age := snoop_age + 1;
  endif;
  disc_prev := disc_now;
  for s: serial_t do
    disc_now[s] := false;
  endfor;
  clear_ports();
end;

rule "issue" !late ==> begin late := true; end;

ruleset x: 0..BUDGET; s: 0..BUDGET; n: 0..ADDRS do
  rule "issue"
    !late & (x != 0 | s != 0 | n != 0) & can_ldx(x) & can_sta(s) & (n = 0 | snoops < SNOOPS)
  ==>
  begin
    if x != 0 then do_ldx(x-1); endif;
    if s != 0 then do_sta(s-1); endif;
    if n != 0 then do_snoop(n-1); endif;
    late := true;
  end;
endruleset;

ruleset q: 0..BUDGET+1; r: boolean; d: 0..2*ADDRS do
  rule "recover, retire, dispatch"
    late & can_squash(q, r) & (!r | can_retire()) & can_dispatch(d, q)
  ==>
  var pr: rob_t;
  begin
    if q = BUDGET+1 then
      pr := pend.rob;
      discard_from(pr, pend.lq);
    elsif q != 0 then
      branches := branches + 1;
      pr := inst[q-1].rob;
      discard_from(pr, first_load_ptr(q-1));
    endif;
    if r then do_retire(); endif;
    if d > ADDRS then
      do_dispatch(STORE, d-ADDRS-1);
    elsif d != 0 then
      do_dispatch(LOAD, d-1);
    endif;
    edge();
    late := false;
  end;
endruleset;

-- properties

invariant "the hold-off always has a squash coming"
  hold.valid -> (pend.valid | fl.valid | sq_s1.valid);

invariant "at most four loads in flight"
  live_loads <= LQ_LIVE;
