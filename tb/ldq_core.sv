class ldq_core;

  localparam int ENTRIES = ldq_pkg::LQ_ENTRIES;
  localparam int BLOCKS = 96;

  ldq_ref model;

  // program state
  bit [9:0]   next_rob;
  bit [8:0]   next_lq;
  ldq_instr   rob_q[$];
  ldq_instr   retired_loads[$];
  ldq_instr   last_discarded[$];
  longint     last_squash;
  bit [9:0]   head_rob;
  bit [8:0]   head_lq;

  // fetch blocks: slot kinds and the base of PC[47:5]
  int         block_kind[BLOCKS][8];
  bit [42:0]  block_base[BLOCKS];
  bit [7:0]   block_free[BLOCKS];

  // knobs
  bit     auto_dispatch;
  bit     auto_ldx;
  bit     auto_sta;
  bit     auto_snoop;
  bit     auto_retire;
  bit     replay;
  int     pool;
  int     squash_per_mille;
  int     seed_per_mille;
  int     snoop_seed_per_mille;
  int     fwd_percent;
  int     ldx_delay;
  int     sta_delay;
  int     retire_delay;
  int     stale_per_mille;
  bit     fixed_group;
  int     fixed_kind[8];
  bit [42:0] fixed_base;
  bit     react;
  bit     hold_retire;
  int     rob_limit;
  int     lq_limit;

  // directed requests
  int         want_kind[8];
  bit [42:0]  want_base;
  bit         want_group;
  ldq_instr   want_ldx[$];
  ldq_instr   want_sta[$];
  int         want_sta_port[$];
  bit         want_snoop;
  bit [39:0]  want_line;
  ldq_instr   want_squash;
  bit         want_squash_valid;
  bit         want_squash_now;

  // reaction to flushes
  ldq_instr   pending;
  bit         pending_valid;
  bit         pending_tail;
  ldq_instr   barrier;
  bit         barrier_valid;

  // last group accepted
  ldq_instr   last_group[$];

  // counts
  longint offered;
  longint accepted;
  longint flushes_seen;
  longint seeds;
  longint snoop_seeds;
  longint squashes;

  function new(ldq_ref m);
    model = m;
    ldx_delay = 6;
    sta_delay = 6;
    retire_delay = 8;
    rob_limit = 480;
    lq_limit = 4 * ENTRIES - 4;
    react = 1;
    fwd_percent = 20;
    reset_state();
    make_blocks();
  endfunction

  function void reset_state();
    next_rob = 0;
    next_lq = 0;
    rob_q.delete();
    retired_loads.delete();
    last_discarded.delete();
    last_squash = -100;
    head_rob = 0;
    head_lq = 0;
    pending_valid = 0;
    pending_tail = 0;
    barrier_valid = 0;
    want_group = 0;
    want_ldx.delete();
    want_sta.delete();
    want_sta_port.delete();
    want_snoop = 0;
    want_squash_valid = 0;
    want_squash_now = 0;
    last_group.delete();
  endfunction

  function void make_blocks();
    for (int b = 0; b < BLOCKS; b++) begin
      bit [7:0] free;
      int nload;
      int nstore;
      int order[$];
      block_base[b] = {$urandom(), $urandom()};
      if (b < 56) begin
        int i;
        int j;
        i = (b / 2) % 8;
        j = (i + 1 + (b / 16)) % 8;
        if (j == i)
          j = (i + 1) % 8;
        free = (8'h1 << i) | (8'h1 << j);
        nload = 3;
        nstore = 3;
      end else begin
        free = 0;
        while ($countones(free) < 4)
          free[$urandom_range(7, 0)] = 1;
        nload = 3;
        nstore = 1;
      end
      block_free[b] = free;
      for (int k = 0; k < 8; k++)
        if (!free[k])
          order.push_back(k);
      order.shuffle();
      for (int k = 0; k < 8; k++)
        block_kind[b][k] = 0;
      foreach (order[n])
        block_kind[b][order[n]] = n < nload ? 1 : (n < nload + nstore ? 2 : 0);
    end
  endfunction

  function int in_flight_loads();
    int n;
    n = 0;
    foreach (rob_q[i])
      if (rob_q[i].is_load())
        n++;
    return n;
  endfunction

  function bit [8:0] first_lq_from(int index);
    for (int i = index; i < rob_q.size(); i++)
      if (rob_q[i].is_load())
        return rob_q[i].lqptr;
    return next_lq;
  endfunction

  function int index_of(ldq_instr x);
    foreach (rob_q[i])
      if (rob_q[i] == x)
        return i;
    return -1;
  endfunction

  function ldq_instr find_load(bit [8:0] lqptr, bit [9:0] rob);
    foreach (rob_q[i])
      if (rob_q[i].is_load() && rob_q[i].lqptr == lqptr && rob_q[i].rob == rob)
        return rob_q[i];
    return null;
  endfunction

  function bit in_list(ldq_instr list[$], bit [8:0] lqptr, bit [9:0] rob);
    foreach (list[i])
      if (list[i].lqptr == lqptr && list[i].rob == rob)
        return 1;
    return 0;
  endfunction

  // squash from x: x and everything younger are discarded
  function void squash_from(int index, ref ldq_port_in_t in, input longint c);
    in.squash_valid = 1;
    in.squash_rob = index < rob_q.size() ? rob_q[index].rob : next_rob;
    in.squash_lqid = first_lq_from(index);
    last_discarded.delete();
    while (rob_q.size() > index)
      last_discarded.push_back(rob_q.pop_back());
    next_rob = in.squash_rob;
    next_lq = in.squash_lqid;
    last_squash = c;
    squashes++;
    if (model.verbose)
      $display("CORE %0d: squash rob %03h lqid %03h", c, in.squash_rob, in.squash_lqid);
    if (pending_valid && index_of(pending) < 0)
      pending_valid = 0;
    if (barrier_valid && index_of(barrier) < 0)
      barrier_valid = 0;
    for (int i = want_ldx.size() - 1; i >= 0; i--)
      if (index_of(want_ldx[i]) < 0)
        want_ldx.delete(i);
    for (int i = want_sta.size() - 1; i >= 0; i--)
      if (index_of(want_sta[i]) < 0) begin
        want_sta.delete(i);
        want_sta_port.delete(i);
      end
  endfunction

  // flush visible in cycle c
  function void see_flush(longint c, ldq_port_out_t o);
    ldq_instr x;
    if (!o.fl_valid)
      return;
    flushes_seen++;
    if (!react)
      return;
    x = find_load(o.fl_lqid, o.fl_rob);
    if (x == null) begin
      if (last_squash == c - 1 && in_list(last_discarded, o.fl_lqid, o.fl_rob))
        return;
      if (in_list(retired_loads, o.fl_lqid, o.fl_rob)) begin
        if (rob_q.size() != 0) begin
          x = rob_q[0];
        end else begin
          pending_tail = 1;
          return;
        end
      end else begin
        $error("core: flush in cycle %0d names rob %03h lqid %03h, which is neither in flight, retired nor just discarded",
               c, o.fl_rob, o.fl_lqid);
        return;
      end
    end
    if (!pending_valid || index_of(x) < index_of(pending)) begin
      pending = x;
      pending_valid = 1;
    end
    if (!barrier_valid || index_of(x) < index_of(barrier)) begin
      barrier = x;
      barrier_valid = 1;
    end
  endfunction

  function bit squash_allowed(longint c, ldq_port_out_t o);
    ldq_ref::flush_t f;
    if (o.fl_valid)
      return 0;
    f = model.flush_next(c);
    return !f.valid;
  endfunction

  // retirement in cycle c
  function void retire(longint c, ref ldq_port_in_t in);
    int n;
    n = 0;
    while (auto_retire && !hold_retire && n < 8 && rob_q.size() > pool) begin
      ldq_instr x;
      x = rob_q[0];
      if (barrier_valid && x == barrier)
        break;
      if (c < x.disp + retire_delay)
        break;
      if (x.is_load() && (x.exec_cycle < 0 || x.exec_cycle > c - 1))
        break;
      if (x.is_store() && (x.sta_cycle < 0 || c < x.sta_cycle + 6))
        break;
      assert (!x.is_store() || c >= x.sta_cycle + 6)
        else $error("core: ret_rob_head passes store rob %03h in cycle %0d, its sta_ was in %0d", x.rob, c, x.sta_cycle);
      void'(rob_q.pop_front());
      if (x.is_load()) begin
        retired_loads.push_back(x);
        if (retired_loads.size() > 64)
          void'(retired_loads.pop_front());
      end
      n++;
    end
    head_rob = rob_q.size() != 0 ? rob_q[0].rob : next_rob;
    head_lq = first_lq_from(0);
    in.rob_head = head_rob;
    in.lq_head = head_lq;
  endfunction

  function void choose_block(output int b);
    bit [7:0] need;
    need = 0;
    foreach (model.tq[i]) begin
      need[model.tq[i].load_hash[2:0]] = 1;
      need[model.tq[i].store_hash[2:0]] = 1;
    end
    for (int tries = 0; tries < 400; tries++) begin
      b = $urandom_range(BLOCKS - 1, 0);
      if ((block_free[b] & need) == need)
        return;
    end
  endfunction

  // group of cycle c; returns whether one is presented
  function void dispatch(longint c, ref ldq_port_in_t in, input bit ready);
    int kinds[8];
    bit [42:0] base;
    int nl;
    bit [8:0] lq;
    bit [9:0] rob;
    if (in.squash_valid)
      return;
    if (want_group) begin
      kinds = want_kind;
      base = want_base;
    end else if (fixed_group) begin
      kinds = fixed_kind;
      base = fixed_base;
    end else if (auto_dispatch) begin
      int b;
      choose_block(b);
      for (int k = 0; k < 8; k++)
        kinds[k] = block_kind[b][k];
      base = block_base[b];
    end else begin
      return;
    end
    nl = 0;
    for (int k = 0; k < 8; k++)
      if (kinds[k] == 1)
        nl++;
    if (rob_q.size() + 8 > rob_limit || (nl != 0 && in_flight_loads() + nl > lq_limit))
      return;

    lq = next_lq;
    rob = next_rob;
    for (int k = 0; k < 8; k++) begin
      if (kinds[k] < 0)
        continue;
      in.dsp_valid[k] = 1;
      in.dsp_load[k] = kinds[k] == 1;
      in.dsp_store[k] = kinds[k] == 2;
      in.dsp_pc[k] = {base, k[2:0]};
      in.dsp_rob[k] = rob;
      rob++;
      if (kinds[k] == 1) begin
        in.dsp_lqid[k] = lq;
        lq = ldq_ref::lq_next(lq);
      end else begin
        in.dsp_lqid[k] = $urandom();
      end
    end
    offered++;
    if (!ready)
      return;

    accepted++;
    want_group = 0;
    last_group.delete();
    for (int k = 0; k < 8; k++) begin
      ldq_instr x;
      if (!in.dsp_valid[k])
        continue;
      x = new(kinds[k]);
      x.rob = in.dsp_rob[k];
      x.lqptr = in.dsp_lqid[k];
      x.pc = in.dsp_pc[k];
      x.slot = k;
      x.disp = c;
      rob_q.push_back(x);
      last_group.push_back(x);
    end
    next_rob = rob;
    next_lq = lq;
  endfunction

  function void random_access(output bit [42:0] addr, output bit [7:0] mask);
    addr = {$urandom(), $urandom()};
    mask = $urandom();
    if (mask == 0)
      mask = 8'h01;
  endfunction

  function ldq_instr older_store(int index);
    ldq_instr list[$];
    for (int i = 0; i < index; i++)
      if (rob_q[i].is_store())
        list.push_back(rob_q[i]);
    if (list.size() == 0)
      return null;
    return list[$urandom_range(list.size() - 1, 0)];
  endfunction

  function void put_ldx(int p, ldq_instr x, ref ldq_port_in_t in, input longint c);
    assert (c >= x.disp + 6) else $error("core: ldx_ for rob %03h in cycle %0d, dispatched in %0d", x.rob, c, x.disp);
    in.ldx_valid[p] = 1;
    in.ldx_lqid[p] = x.lqptr[7:0];
    in.ldx_addr[p] = x.addr;
    in.ldx_mask[p] = x.mask;
    in.ldx_fwd_valid[p] = x.fwd_valid;
    in.ldx_fwd_rob[p] = x.fwd_rob;
    x.exec_cycle = c;
  endfunction

  function void put_sta(int p, ldq_instr x, ref ldq_port_in_t in, input longint c);
    in.sta_valid[p] = 1;
    in.sta_addr[p] = x.addr;
    in.sta_mask[p] = x.mask;
    in.sta_rob[p] = x.rob;
    in.sta_pchash[p] = ldq_ref::pc_hash(x.pc);
    x.sta_cycle = c;
  endfunction

  function void execute(longint c, ref ldq_port_in_t in);
    int used;

    // directed loads first, then the oldest waiting loads, then replays
    used = 0;
    while (want_ldx.size() != 0 && used < 3 && c >= want_ldx[0].disp + 6) begin
      put_ldx(used, want_ldx.pop_front(), in, c);
      used++;
    end
    if (auto_ldx) begin
      foreach (rob_q[i]) begin
        if (used == 3)
          break;
        if (rob_q[i].is_load() && rob_q[i].exec_cycle < 0 && c >= rob_q[i].disp + ldx_delay) begin
          ldq_instr s;
          random_access(rob_q[i].addr, rob_q[i].mask);
          s = older_store(i);
          rob_q[i].fwd_valid = s != null && $urandom_range(99, 0) < fwd_percent;
          rob_q[i].fwd_rob = s != null ? s.rob : 0;
          put_ldx(used, rob_q[i], in, c);
          used++;
        end
      end
      if (replay) begin
        ldq_instr list[$];
        foreach (rob_q[i])
          if (rob_q[i].is_load() && rob_q[i].exec_cycle >= 0 && rob_q[i].exec_cycle < c)
            list.push_back(rob_q[i]);
        list.shuffle();
        foreach (list[i]) begin
          if (used == 3)
            break;
          put_ldx(used, list[i], in, c);
          used++;
        end
      end
    end

    // stores: directed, then the oldest without an address, then repeats
    while (want_sta.size() != 0) begin
      int p;
      p = want_sta_port[0];
      if (p < 0 || p > 1)
        p = in.sta_valid[0] ? 1 : 0;
      if (in.sta_valid[p])
        break;
      void'(want_sta_port.pop_front());
      put_sta(p, want_sta.pop_front(), in, c);
    end
    if (auto_sta) begin
      ldq_instr list[$];
      foreach (rob_q[i]) begin
        if (in.sta_valid == 2'b11)
          break;
        if (rob_q[i].is_store() && !rob_q[i].has_addr && c >= rob_q[i].disp + sta_delay) begin
          rob_q[i].has_addr = 1;
          random_access(rob_q[i].addr, rob_q[i].mask);
          if ($urandom_range(999, 0) < seed_per_mille && model.walk_distance() > 120 && !model.training_busy() &&
              model.settled(model.settings[model.S_CTRL], c + 20))
            seed_violation(i);
          else if ($urandom_range(999, 0) < stale_per_mille && retired_loads.size() != 0)
            rob_q[i].addr = retired_loads[$urandom_range(retired_loads.size() - 1, 0)].addr;
          put_sta(in.sta_valid[0] ? 1 : 0, rob_q[i], in, c);
        end
      end
      if (replay) begin
        foreach (rob_q[i])
          if (rob_q[i].is_store() && rob_q[i].has_addr && rob_q[i].sta_cycle < c)
            list.push_back(rob_q[i]);
        list.shuffle();
        foreach (list[i]) begin
          if (in.sta_valid == 2'b11)
            break;
          put_sta(in.sta_valid[0] ? 1 : 0, list[i], in, c);
        end
      end
    end

    // snoop
    if (want_snoop) begin
      in.snp_valid = 1;
      in.snp_line = want_line;
      want_snoop = 0;
    end else if (auto_snoop) begin
      in.snp_valid = 1;
      in.snp_line = {$urandom(), $urandom()};
      if ($urandom_range(999, 0) < snoop_seed_per_mille && model.walk_distance() > 120) begin
        ldq_instr list[$];
        for (int i = rob_q.size() * 3 / 4; i < rob_q.size(); i++)
          if (rob_q[i].is_load() && rob_q[i].exec_cycle >= 0 && rob_q[i].exec_cycle < c)
            list.push_back(rob_q[i]);
        if (list.size() != 0) begin
          in.snp_line = list[$urandom_range(list.size() - 1, 0)].addr[42:3];
          snoop_seeds++;
        end
      end
    end
  endfunction

  // give store i the granule of a younger executed load in the newer half of the window
  function void seed_violation(int i);
    ldq_instr list[$];
    for (int j = i + 1; j < rob_q.size(); j++)
      if (rob_q[j].is_load() && rob_q[j].exec_cycle >= 0 && j >= rob_q.size() / 2 &&
          !(rob_q[j].fwd_valid && ldq_ref::older_rob(rob_q[i].rob, rob_q[j].fwd_rob)))
        list.push_back(rob_q[j]);
    if (list.size() == 0)
      return;
    begin
      ldq_instr l;
      l = list[$urandom_range(list.size() - 1, 0)];
      rob_q[i].addr = l.addr;
      rob_q[i].mask = l.mask;
      seeds++;
    end
  endfunction

  // the core's side of cycle c
  function ldq_port_in_t drive(longint c, ldq_port_out_t o, bit rst_n);
    ldq_port_in_t in;
    in = '0;
    in.rst_n = rst_n;
    in.rob_head = head_rob;
    in.lq_head = head_lq;
    if (!rst_n)
      return in;

    see_flush(c, o);

    // squash: directed, the reaction to a flush, or a branch
    if (want_squash_valid && index_of(want_squash) >= 0 && (want_squash_now || squash_allowed(c, o))) begin
      squash_from(index_of(want_squash), in, c);
      want_squash_valid = 0;
      want_squash_now = 0;
    end else if (pending_valid && squash_allowed(c, o)) begin
      squash_from(index_of(pending), in, c);
      pending_valid = 0;
      pending_tail = 0;
      barrier_valid = 0;
    end else if (pending_tail && squash_allowed(c, o)) begin
      squash_from(rob_q.size(), in, c);
      pending_tail = 0;
    end else if (squash_per_mille != 0 && $urandom_range(999, 0) < squash_per_mille && rob_q.size() > 40 &&
               !pending_valid && squash_allowed(c, o)) begin
      squash_from(rob_q.size() - $urandom_range(30, 1), in, c);
    end
    if (want_squash_valid && index_of(want_squash) < 0)
      want_squash_valid = 0;

    retire(c, in);
    execute(c, in);
    dispatch(c, in, o.dsp_ready);
    return in;
  endfunction

endclass
