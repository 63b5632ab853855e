class ldq_ref;

  localparam int ENTRIES = ldq_pkg::LQ_ENTRIES;
  localparam int NCOUNT = 6;
  localparam int C_FLUSH = 0;
  localparam int C_SNOOP = 1;
  localparam int C_TRAIN = 2;
  localparam int C_DROP = 3;
  localparam int C_STALE = 4;
  localparam int C_CLEAR = 5;

  typedef struct packed {
    bit        valid;
    bit        executed;
    bit [42:0] addr;
    bit [7:0]  mask;
    bit        fwd_valid;
    bit [9:0]  fwd_rob;
    bit [9:0]  rob;
    bit [8:0]  lqptr;
    bit [63:0] seq;
    bit        ssid_valid;
    bit [7:0]  ssid;
    bit [18:0] pchash;
  } entry_t;

  typedef struct packed {
    bit        valid;
    bit [63:0] seq;
    bit [9:0]  rob;
    bit [8:0]  lqptr;
    bit [1:0]  source;
    bit        ssid_valid;
    bit [7:0]  ssid;
    bit [18:0] load_hash;
    bit [18:0] store_hash;
  } sel_t;

  typedef struct packed {
    bit   valid;
    bit   optional;
    sel_t sel;
  } flush_t;

  typedef struct packed {
    bit [7:0]       valid;
    bit [7:0]       load;
    bit [7:0]       store;
    bit [7:0][9:0]  rob;
    bit [7:0][8:0]  lqid;
    bit [7:0]       found;
    bit [7:0][7:0]  ssid;
    bit [7:0][18:0] hash;
    bit [7:0]       drop;
    bit [7:0]       drop_late;
    bit [7:0]       lfst_drop;
    bit [7:0]       lfst_either;
    bit [7:0]       tag2_valid;
    bit [7:0][9:0]  tag2_rob;
    bit [7:0]       cancel;
    bit [7:0]       tag_valid;
    bit [7:0][9:0]  tag_rob;
    bit             pred_may0;
    bit             pred_may1;
  } group_t;

  typedef struct packed {
    bit [18:0] load_hash;
    bit [18:0] store_hash;
    bit        ssid_valid;
    bit [7:0]  ssid;
    bit [63:0] handoff;
    bit        started;
    bit [63:0] leave;
    bit        need_load;
    bit        need_store;
    bit        read_done;
    bit [63:0] last_read;
    bit        decided;
    bit [1:0]  nwrite;
    bit        merged_first;
    bit [2:0]  bank0;
    bit [7:0]  row0;
    bit [31:0] data0;
    bit [2:0]  bank1;
    bit [7:0]  row1;
    bit [31:0] data1;
    bit        stale;
    bit [63:0] finish;
  } train_t;

  typedef struct packed {
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [63:0] lo;
    bit [63:0] hi;
  } setting_t;

  // run state
  longint cyc;
  longint known_from;
  longint rst_a;
  longint rst_r0;
  bit     rst_prev;
  bit     verbose;
  string  error;
  int     read_window;

  // load queue
  entry_t lq[4][ENTRIES];
  longint seq_next;

  // histories by cycle
  ldq_port_in_t inh[longint];
  bit           acc[longint];
  group_t       grp[longint];
  sel_t         vsel[longint];
  flush_t       pfl[longint];
  bit           fl_raised[longint];
  bit [7:0]     free_d1[longint];
  bit           ssit_write[longint];
  bit           walk_flag[longint];
  bit           reset_flag[longint];
  real          time_of[longint];
  bit [NCOUNT-1:0][31:0] hist_lo[longint];
  bit [NCOUNT-1:0][31:0] hist_hi[longint];

  // flush hold-off
  bit        hold_valid;
  bit [8:0]  hold_lqptr;
  longint    hold_f;
  bit        hold_ended;

  // predictor
  bit [31:0] ssit[8][256];
  bit        lfst_valid[256];
  bit [9:0]  lfst_rob[256];
  bit        lfst_alt_valid[256];
  bit [9:0]  lfst_alt_rob[256];
  bit [7:0]  alloc_ssid;
  train_t    tq[$];
  longint    wr_edge[$];
  bit [2:0]  wr_bank[$];
  bit [7:0]  wr_row[$];
  bit [31:0] wr_data[$];
  longint    last_train_end;
  bit        low_pred[longint];

  // clear walk
  bit     walk_on;
  longint walk_w;
  longint walk_end;
  bit     walk_seen;

  // settings as seen by clk
  localparam int S_CTRL = 0;
  localparam int S_INTERVAL = 1;
  setting_t settings[2];
  bit [31:0] apb_ctrl;
  bit [31:0] apb_interval;

  // counters
  int unsigned cnt_lo[NCOUNT];
  int unsigned cnt_hi[NCOUNT];
  longint ev_cycle[$];
  int     ev_index[$];
  bit     ev_hi[$];

  // figures
  longint n_ldx;
  longint n_sta;
  longint n_snp;
  longint n_walk_cycles;

  function new();
    cyc = -1;
    known_from = -1;
    rst_a = -1;
    rst_r0 = -1;
    rst_prev = 1;
    seq_next = 1;
    read_window = 16;
    apb_ctrl = 32'h3;
    apb_interval = 32'h0001_0000;
    settings[S_CTRL] = '{32'h3, 32'h3, 0, 0};
    settings[S_INTERVAL] = '{32'h0001_0000, 32'h0001_0000, 0, 0};
    clear_clk_state();
  endfunction

  // age order by wrap bit
  static function bit older_rob(bit [9:0] a, bit [9:0] b);
    if (a[9] == b[9])
      return a[8:0] < b[8:0];
    return a[8:0] > b[8:0];
  endfunction

  static function bit older_lq(bit [8:0] a, bit [8:0] b);
    if (a[8] == b[8])
      return a[7:0] < b[7:0];
    return a[7:0] > b[7:0];
  endfunction

  static function bit [18:0] pc_hash(bit [45:0] pc);
    bit [47:2] p;
    bit [8:0] fold;
    bit [6:0] tag;
    p = pc;
    fold = p[13:5] ^ p[22:14] ^ p[31:23] ^ p[40:32] ^ {2'b00, p[47:41]};
    tag = p[11:5] ^ p[18:12] ^ p[25:19] ^ p[32:26] ^ p[39:33] ^ p[46:40] ^ {6'b000000, p[47]};
    return {tag, fold, p[4:2]};
  endfunction

  static function bit [8:0] lq_next(bit [8:0] ptr);
    bit w;
    bit [5:0] e;
    bit [1:0] b;
    {w, e, b} = ptr;
    if (b == 2'd3) begin
      b = 0;
      if (e == ENTRIES - 1) begin
        e = 0;
        w = ~w;
      end else begin
        e = e + 1;
      end
    end else begin
      b = b + 1;
    end
    return {w, e, b};
  endfunction

  function void clear_clk_state();
    foreach (lq[b, e])
      lq[b][e] = '0;
    foreach (lfst_valid[s]) begin
      lfst_valid[s] = 0;
      lfst_alt_valid[s] = 0;
    end
    hold_valid = 0;
    hold_ended = 0;
    tq.delete();
    alloc_ssid = 0;
    walk_on = 0;
    walk_seen = 0;
    last_train_end = -1;
    low_pred.delete();
    wr_edge.delete();
    wr_bank.delete();
    wr_row.delete();
    wr_data.delete();
    for (int i = 0; i < NCOUNT; i++) begin
      cnt_lo[i] = 0;
      cnt_hi[i] = 0;
    end
    ev_cycle.delete();
    ev_index.delete();
    ev_hi.delete();
  endfunction

  // cycle classes
  function bit in_reset_cycle(longint t);
    return rst_a >= 0 && t >= rst_a + 3 && (rst_r0 < rst_a || t <= rst_r0 + 2);
  endfunction

  function bit active(longint t);
    return known_from >= 0 && t >= known_from && !in_reset_cycle(t);
  endfunction

  function bit out_known(longint c);
    if (known_from < 0 || c < known_from)
      return 0;
    if (rst_a >= 0 && c >= rst_a + 4 && (rst_r0 < rst_a || c <= rst_r0 + 2))
      return 0;
    return 1;
  endfunction

  // dsp_ready is low from cycle a+3, the first cycle whose transfers the reset ignores
  function bit reset_low_expected(longint c);
    return rst_a >= 0 && c >= rst_a + 3 && (rst_r0 < rst_a || c <= rst_r0 + 2);
  endfunction

  // settings
  longint wild_until[2];
  longint pick_note;

  function bit setting_may(int index, longint c, bit [31:0] mask, bit [31:0] value);
    setting_t s;
    s = settings[index];
    if (c < wild_until[index])
      return 1;
    if (c < s.lo)
      return (s.old_value & mask) == value;
    if (c >= s.hi)
      return (s.new_value & mask) == value;
    return (s.old_value & mask) == value || (s.new_value & mask) == value;
  endfunction

  function void setting_change(int index, bit [31:0] value, longint lo, longint hi);
    setting_t s;
    s = settings[index];
    if (cyc >= longint'(s.hi) || s.old_value == s.new_value) begin
      s.old_value = s.new_value;
      s.lo = lo;
    end else if (value != s.new_value && value != s.old_value) begin
      wild_until[index] = hi;
    end
    s.new_value = value;
    s.hi = hi;
    settings[index] = s;
  endfunction

  function bit settled(setting_t s, longint c);
    if (c < wild_until[0] || c < wild_until[1])
      return 0;
    return c >= s.hi || s.old_value == s.new_value;
  endfunction

  function void fail(string msg);
    if (error == "")
      error = msg;
  endfunction

  // counter events
  function void count_at(int index, longint lo_cycle, longint hi_cycle);
    ev_cycle.push_back(hi_cycle);
    ev_index.push_back(index);
    ev_hi.push_back(1);
    ev_cycle.push_back(lo_cycle);
    ev_index.push_back(index);
    ev_hi.push_back(0);
  endfunction

  function void apply_counts(longint t);
    for (int i = ev_cycle.size() - 1; i >= 0; i--) begin
      if (ev_cycle[i] <= t) begin
        if (ev_hi[i])
          cnt_hi[ev_index[i]]++;
        else
          cnt_lo[ev_index[i]]++;
        ev_cycle.delete(i);
        ev_index.delete(i);
        ev_hi.delete(i);
      end
    end
  endfunction

  // effective walk interval of a setting value, 0 when off
  static function longint interval_of(bit [31:0] value);
    if (value == 0)
      return 0;
    if (value < 4096)
      return 4096;
    return value;
  endfunction

  // earliest and latest cycle at which the counter can reach the interval in force
  function void walk_reach(output longint reach_lo, output longint reach_hi, output bit any);
    longint n_old;
    longint n_new;
    longint r;
    any = 0;
    reach_lo = 0;
    reach_hi = 0;
    n_old = interval_of(settings[S_INTERVAL].old_value);
    n_new = interval_of(settings[S_INTERVAL].new_value);
    if (n_old != 0 && walk_end + n_old < longint'(settings[S_INTERVAL].hi)) begin
      r = walk_end + n_old;
      reach_lo = r;
      reach_hi = r;
      any = 1;
    end
    if (n_new != 0) begin
      longint lo;
      longint hi;
      lo = walk_end + n_new;
      if (lo < longint'(settings[S_INTERVAL].lo))
        lo = settings[S_INTERVAL].lo;
      hi = walk_end + n_new;
      if (hi < longint'(settings[S_INTERVAL].hi))
        hi = settings[S_INTERVAL].hi;
      if (!any) begin
        reach_lo = lo;
        reach_hi = hi;
      end else begin
        if (lo < reach_lo)
          reach_lo = lo;
        if (hi > reach_hi)
          reach_hi = hi;
      end
      any = 1;
    end
  endfunction

  function bit walk_may_start(longint w);
    longint lo;
    longint hi;
    bit any;
    if (walk_on || !walk_seen)
      return 0;
    walk_reach(lo, hi, any);
    return any && w >= lo - 1 && w <= hi + 5;
  endfunction

  // cycles until the earliest periodic walk can start, for the bench's traffic
  function longint walk_distance();
    longint lo;
    longint hi;
    bit any;
    if (walk_on)
      return 0;
    if (!walk_seen)
      return 1 << 40;
    walk_reach(lo, hi, any);
    if (!any)
      return 1 << 40;
    return lo - 1 - cyc;
  endfunction

  function bit training_busy();
    return tq.size() != 0;
  endfunction

  // prediction of the dispatch read of slot k
  function void ssit_lookup(bit [18:0] hash, output bit found, output bit [7:0] ssid);
    bit [31:0] row;
    bit [15:0] half;
    row = ssit[hash[2:0]][hash[11:4]];
    half = hash[3] ? row[31:16] : row[15:0];
    found = half[15] && half[6:0] == hash[18:12];
    ssid = half[14:7];
  endfunction

  // training decision from the rows as they are now
  function void train_decide();
    train_t tr;
    bit [31:0] lrow;
    bit [31:0] srow;
    bit [15:0] le;
    bit [15:0] se;
    bit lhas;
    bit shas;
    bit give_l;
    bit give_s;
    bit [7:0] l_new;
    bit [7:0] s_new;
    bit same_entry;
    bit same_row;
    bit [2:0] lb;
    bit [2:0] sb;
    bit [7:0] lr;
    bit [7:0] sr;
    tr = tq[0];
    lb = tr.load_hash[2:0];
    sb = tr.store_hash[2:0];
    lr = tr.load_hash[11:4];
    sr = tr.store_hash[11:4];
    lrow = ssit[lb][lr];
    srow = ssit[sb][sr];
    le = tr.load_hash[3] ? lrow[31:16] : lrow[15:0];
    se = tr.store_hash[3] ? srow[31:16] : srow[15:0];
    lhas = le[15] && le[6:0] == tr.load_hash[18:12];
    shas = se[15] && se[6:0] == tr.store_hash[18:12];
    same_row = lb == sb && lr == sr;
    same_entry = same_row && tr.load_hash[3] == tr.store_hash[3];
    give_l = 0;
    give_s = 0;
    l_new = 0;
    s_new = 0;
    if (!lhas && !shas) begin
      give_l = 1;
      give_s = 1;
      l_new = alloc_ssid;
      s_new = alloc_ssid;
      alloc_ssid++;
    end else if (lhas && !shas) begin
      give_s = 1;
      s_new = le[14:7];
    end else if (!lhas && shas) begin
      give_l = 1;
      l_new = se[14:7];
    end else if (le[14:7] > se[14:7]) begin
      give_l = 1;
      l_new = se[14:7];
    end else if (se[14:7] > le[14:7]) begin
      give_s = 1;
      s_new = le[14:7];
    end
    if (same_entry)
      give_s = 0;
    tr.stale = tr.ssid_valid != lhas || (lhas && tr.ssid != le[14:7]);
    tr.nwrite = 0;
    tr.merged_first = 0;
    if (give_l) begin
      if (tr.load_hash[3])
        lrow[31:16] = {1'b1, l_new, tr.load_hash[18:12]};
      else
        lrow[15:0] = {1'b1, l_new, tr.load_hash[18:12]};
    end
    if (give_s) begin
      if (same_row) begin
        if (tr.store_hash[3])
          lrow[31:16] = {1'b1, s_new, tr.store_hash[18:12]};
        else
          lrow[15:0] = {1'b1, s_new, tr.store_hash[18:12]};
      end else begin
        if (tr.store_hash[3])
          srow[31:16] = {1'b1, s_new, tr.store_hash[18:12]};
        else
          srow[15:0] = {1'b1, s_new, tr.store_hash[18:12]};
      end
    end
    if (give_l || (give_s && same_row)) begin
      tr.bank0 = lb;
      tr.row0 = lr;
      tr.data0 = lrow;
      tr.nwrite = 1;
      if (give_s && !same_row) begin
        tr.bank1 = sb;
        tr.row1 = sr;
        tr.data1 = srow;
        if (sb != lb)
          tr.merged_first = 1;
        else
          tr.nwrite = 2;
      end
    end else if (give_s) begin
      tr.bank0 = sb;
      tr.row0 = sr;
      tr.data0 = srow;
      tr.nwrite = 1;
    end
    tr.decided = 1;
    tq[0] = tr;
    if (verbose)
      $display("REF %0d: training decided load %05h store %05h lhas %0d shas %0d writes %0d stale %0d",
               cyc, tr.load_hash, tr.store_hash, lhas, shas, tr.nwrite, tr.stale);
  endfunction

  // training read of cycle c, which the group in D1 leaves free or not
  function void train_read(longint c);
    bit [7:0] f;
    bit [2:0] lb;
    bit [2:0] sb;
    train_t tr;
    tr = tq[0];
    f = free_d1.exists(c) ? free_d1[c] : 8'hff;
    lb = tr.load_hash[2:0];
    sb = tr.store_hash[2:0];
    if (lb == sb && tr.load_hash[11:4] == tr.store_hash[11:4]) begin
      if (f[lb]) begin
        tr.need_load = 0;
        tr.need_store = 0;
      end
    end else if (lb == sb) begin
      if (f[lb] && tr.need_load)
        tr.need_load = 0;
      else if (f[lb] && tr.need_store)
        tr.need_store = 0;
    end else begin
      if (f[lb])
        tr.need_load = 0;
      if (f[sb])
        tr.need_store = 0;
    end
    if (verbose)
      $display("REF %0d: training read window, free banks %02h, load bank %0d store bank %0d", c, f, lb, sb);
    if (!tr.need_load && !tr.need_store) begin
      tr.read_done = 1;
      tr.last_read = c;
    end
    tq[0] = tr;
  endfunction

  function void train_end(longint e, bit dropped);
    train_t tr;
    tr = tq.pop_front();
    if (dropped) begin
      count_at(C_DROP, e, e);
    end else begin
      count_at(C_TRAIN, e, e);
      if (tr.stale)
        count_at(C_STALE, e, e);
    end
    last_train_end = e;
    if (verbose)
      $display("REF %0d: training handed off at %0d ends%s", e, tr.handoff, dropped ? ", dropped" : "");
  endfunction

  // walk due or running as seen by a training that could leave the queue in cycle t
  function int walk_blocks(longint t);
    longint lo;
    longint hi;
    bit any;
    if (walk_on)
      return 1;
    if (!walk_seen)
      return 0;
    if (t <= walk_end)
      return 1;
    walk_reach(lo, hi, any);
    if (!any || t < lo - 1)
      return 0;
    if (t > hi + 1)
      return 1;
    return 2;
  endfunction

  // per-cycle training progress, in step(t) after the D1 free banks of cycle t are known
  function void train_upkeep(longint t);
    if (tq.size() == 0)
      return;
    if (!tq[0].started) begin
      int wb;
      if (t < longint'(tq[0].handoff) + 2 || t <= last_train_end)
        return;
      wb = walk_blocks(t);
      if (wb == 2) begin
        fail($sformatf("bench: training handed off at %0d could leave the queue while a walk may be due", tq[0].handoff));
        return;
      end
      if (wb == 1)
        return;
      tq[0].started = 1;
      tq[0].leave = t;
      tq[0].need_load = 1;
      tq[0].need_store = 1;
      return;
    end
    if (!tq[0].read_done) begin
      if (t >= longint'(tq[0].leave) + 1 && t <= longint'(tq[0].leave) + read_window)
        train_read(t);
      if (!tq[0].read_done && t == longint'(tq[0].leave) + read_window)
        train_end(t, 1);
      return;
    end
    if (!tq[0].decided && t == longint'(tq[0].last_read) + 3) begin
      longint c;
      c = tq[0].last_read;
      train_decide();
      if (tq[0].nwrite == 0) begin
        train_end(t, 0);
        return;
      end
      ssit_put(c + 6, tq[0].bank0, tq[0].row0, tq[0].data0);
      low_pred[c + 5] = 1;
      if (tq[0].merged_first)
        ssit_put(c + 6, tq[0].bank1, tq[0].row1, tq[0].data1);
      if (tq[0].nwrite == 2) begin
        ssit_put(c + 7, tq[0].bank1, tq[0].row1, tq[0].data1);
        low_pred[c + 6] = 1;
      end
      tq[0].finish = c + 5 + tq[0].nwrite;
      return;
    end
    if (tq[0].decided && t == longint'(tq[0].finish))
      train_end(t, 0);
  endfunction

  function void ssit_put(longint at_edge, bit [2:0] bank, bit [7:0] row, bit [31:0] data);
    wr_edge.push_back(at_edge);
    wr_bank.push_back(bank);
    wr_row.push_back(row);
    wr_data.push_back(data);
    if (verbose)
      $display("REF %0d: ssit bank %0d row %0d <= %08h at edge %0d", cyc, bank, row, data, at_edge);
  endfunction

  // hand-off of the flush visible in cycle f, entering the queue at the edge that ends f+1
  function void handoff(longint f, sel_t s);
    int waiting;
    train_t tr;
    waiting = 0;
    foreach (tq[i])
      if (!tq[i].started)
        waiting++;
    if (waiting < 4) begin
      tr = '0;
      tr.load_hash = s.load_hash;
      tr.store_hash = s.store_hash;
      tr.ssid_valid = s.ssid_valid;
      tr.ssid = s.ssid;
      tr.handoff = f;
      tq.push_back(tr);
    end else begin
      count_at(C_DROP, f + 1, f + 1);
      if (verbose)
        $display("REF %0d: hand-off of the flush at %0d dropped, queue full", cyc, f);
    end
  endfunction

  // outputs of cycle c against the prediction; also learns SSIT write cycles from dsp_ready
  function string compare(longint c, ldq_port_out_t o);
    string msg;
    msg = "";
    error = "";

    // flush
    if (out_known(c)) begin
      flush_t p;
      p = pfl.exists(c) ? pfl[c] : '0;
      fl_raised[c] = 0;
      if (p.valid) begin
        bit match;
        match = o.fl_valid && o.fl_rob == p.sel.rob && o.fl_lqid == p.sel.lqptr && o.fl_cause == p.sel.source;
        if (p.optional && !o.fl_valid) begin
          fl_raised[c] = 0;
        end else if (!match) begin
          msg = $sformatf("fl: cycle %0d expected flush rob %03h lqid %03h cause %0d%s, got valid %0d rob %03h lqid %03h cause %0d",
                          c, p.sel.rob, p.sel.lqptr, p.sel.source, p.optional ? " (or none)" : "",
                          o.fl_valid, o.fl_rob, o.fl_lqid, o.fl_cause);
        end else begin
          fl_raised[c] = 1;
        end
      end else if (o.fl_valid) begin
        msg = $sformatf("fl: cycle %0d unexpected flush rob %03h lqid %03h cause %0d", c, o.fl_rob, o.fl_lqid, o.fl_cause);
      end
      if (fl_raised[c])
        raise_flush(c, p.sel);
    end

    // dispatch ready and the SSIT write cycles
    if (msg == "" && (reset_low_expected(c) || (known_from >= 0 && c >= known_from))) begin
      bit low_walk;
      low_walk = walk_on && c + 1 >= walk_w && c + 1 <= walk_w + 255;
      if (reset_low_expected(c) || (c >= rst_r0 && c <= rst_r0 + 258 && rst_r0 > rst_a)) begin
        if (o.dsp_ready && c == rst_a + 3)
          msg = $sformatf("dsp_ready: cycle %0d high, cycle a+3 of the core reset first sampled low at the end of cycle %0d", c, rst_a);
        else if (o.dsp_ready)
          msg = $sformatf("dsp_ready: cycle %0d high during reset or the walk after it", c);
        else if (reset_low_expected(c) && c >= rst_a + 9 && (o.wait_valid != 0 || o.wait_rob != 0))
          msg = $sformatf("dsp_wait: cycle %0d valid %02h rob %020h, but no group was accepted in cycle %0d of the core reset",
                          c, o.wait_valid, o.wait_rob, c - 6);
      end else if (low_walk) begin
        if (o.dsp_ready)
          msg = $sformatf("dsp_ready: cycle %0d high during the clear walk that started at %0d", c, walk_w);
        ssit_write[c] = 1;
      end else if (low_pred.exists(c) && low_pred[c]) begin
        ssit_write[c] = 1;
        if (o.dsp_ready)
          msg = $sformatf("dsp_ready: cycle %0d high, but a training writes the SSIT at the edge that ends cycle %0d", c, c + 1);
      end else if (!o.dsp_ready) begin
        ssit_write[c] = 1;
        if (walk_may_start(c + 1) && !(tq.size() != 0 && tq[0].started)) begin
          walk_on = 1;
          walk_w = c + 1;
          if (verbose)
            $display("REF %0d: periodic walk starts at %0d", c, walk_w);
        end else begin
          msg = $sformatf("dsp_ready: cycle %0d low with no SSIT write due", c);
        end
      end else begin
        ssit_write[c] = 0;
        if (walk_seen && !walk_on) begin
          longint lo;
          longint hi;
          bit any;
          walk_reach(lo, hi, any);
          if (any && c + 1 > hi + 5 && !(tq.size() != 0 && tq[0].started))
            msg = $sformatf("walk: no periodic walk by cycle %0d (counter reaches the interval at %0d..%0d)", c, lo, hi);
        end
      end
    end

    // wait tags
    if (msg == "" && out_known(c)) begin
      longint g;
      g = c - 6;
      for (int k = 0; k < 8; k++) begin
        bit [10:0] got;
        bit [10:0] main_tag;
        bit [10:0] alt_tag;
        bit zero_ok;
        bit main_ok;
        bit alt_ok;
        got = {o.wait_valid[k], o.wait_rob[k]};
        main_tag = 0;
        alt_tag = 0;
        zero_ok = 1;
        main_ok = 0;
        alt_ok = 0;
        if (acc.exists(g) && acc[g]) begin
          group_t gr;
          gr = grp[g];
          if (gr.valid[k] && (gr.load[k] || gr.store[k]) && !gr.drop[k] && (gr.tag_valid[k] || gr.tag2_valid[k])) begin
            main_tag = gr.tag_valid[k] ? {1'b1, gr.tag_rob[k]} : 11'h0;
            alt_tag = gr.tag2_valid[k] ? {1'b1, gr.tag2_rob[k]} : 11'h0;
            main_ok = gr.pred_may1;
            alt_ok = gr.pred_may1;
            zero_ok = gr.pred_may0 || gr.drop_late[k] || (main_ok && (main_tag == 0 || alt_tag == 0));
          end
        end
        if (!(zero_ok && got == 0) && !(main_ok && got == main_tag) && !(alt_ok && got == alt_tag)) begin
          msg = $sformatf("dsp_wait: cycle %0d slot %0d expected valid %0d rob %03h%s, got valid %0d rob %03h (group of cycle %0d)",
                          c, k, main_ok ? main_tag[10] : 1'b0, main_ok ? main_tag[9:0] : 10'h0,
                          (alt_ok && alt_tag != main_tag) ? $sformatf(" or %03x", alt_tag) : (zero_ok && main_ok && main_tag != 0 ? " or none" : ""),
                          o.wait_valid[k], o.wait_rob[k], g);
          break;
        end
      end
    end

    if (msg == "" && error != "")
      msg = error;
    return msg;
  endfunction

  function void raise_flush(longint f, sel_t s);
    hold_valid = 1;
    hold_lqptr = s.lqptr;
    hold_f = f;
    hold_ended = inh.exists(f - 1) && inh[f - 1].squash_valid && active(f - 1);
    count_at(C_FLUSH, f + 2, f);
    if (s.source == 2)
      count_at(C_SNOOP, f + 2, f);
    if (verbose)
      $display("REF %0d: flush rob %03h lqid %03h cause %0d", f, s.rob, s.lqptr, s.source);
  endfunction

  function bit discards_lq(bit [8:0] sq, bit [8:0] ptr);
    return !older_lq(ptr, sq);
  endfunction

  function bit discards_rob(bit [9:0] sq, bit [9:0] rob);
    return !older_rob(rob, sq);
  endfunction

  function bit squash_at(longint q);
    return inh.exists(q) && inh[q].squash_valid && active(q);
  endfunction

  // one clk cycle: the inputs of cycle t, leaving the state after the edge that ends t
  function string step(longint t, ldq_port_in_t in, bit ready, real now);
    error = "";
    cyc = t;
    time_of[t] = now;
    inh[t] = in;

    // core reset
    if (!in.rst_n && rst_prev)
      rst_a = t;
    if (in.rst_n && !rst_prev && rst_a >= 0)
      rst_r0 = t;
    rst_prev = in.rst_n;
    reset_flag[t] = in_reset_cycle(t);
    if (in_reset_cycle(t)) begin
      clear_clk_state();
      foreach (pfl[c])
        if (c > t)
          pfl.delete(c);
      acc[t] = 0;
      if (rst_r0 > rst_a && t == rst_r0 + 2) begin
        known_from = rst_r0 + 3;
        walk_on = 1;
        walk_w = rst_r0 + 4;
        settings[S_CTRL] = '{32'h3, apb_ctrl, rst_r0 + 3, rst_r0 + 3 + longint'(80.0 / period()) + 10};
        settings[S_INTERVAL] = '{32'h0001_0000, apb_interval, rst_r0 + 3, rst_r0 + 3 + longint'(80.0 / period()) + 10};
      end else begin
        settings[S_CTRL] = '{32'h3, 32'h3, 0, 0};
        settings[S_INTERVAL] = '{32'h0001_0000, 32'h0001_0000, 0, 0};
      end
      record(t);
      return error;
    end
    if (known_from < 0) begin
      acc[t] = 0;
      record(t);
      return error;
    end

    evaluate(t);
    edge_update(t);
    take_inputs(t, in, ready);
    train_upkeep(t);
    apply_counts(t);
    record(t);
    cleanup(t);
    return error;
  endfunction

  real clk_period;
  function real period();
    return clk_period > 0 ? clk_period : 0.9009;
  endfunction

  function void record(longint t);
    bit [NCOUNT-1:0][31:0] lo;
    bit [NCOUNT-1:0][31:0] hi;
    for (int i = 0; i < NCOUNT; i++) begin
      lo[i] = cnt_lo[i];
      hi[i] = cnt_hi[i];
    end
    hist_lo[t] = lo;
    hist_hi[t] = hi;
    walk_flag[t] = walk_on && t >= walk_w;
  endfunction

  function void cleanup(longint t);
    longint old;
    old = t - 40;
    if (inh.exists(old)) inh.delete(old);
    if (acc.exists(old)) acc.delete(old);
    if (grp.exists(old)) grp.delete(old);
    if (vsel.exists(old)) vsel.delete(old);
    if (pfl.exists(old)) pfl.delete(old);
    if (fl_raised.exists(old)) fl_raised.delete(old);
    if (free_d1.exists(old - 40)) free_d1.delete(old - 40);
  endfunction

  // combinational work of cycle t on the state after the edge that ends t-1
  function void evaluate(longint t);
    // search for the checks of cycle t-3
    if (active(t - 3) && inh.exists(t - 3)) begin
      ldq_port_in_t s;
      sel_t best;
      s = inh[t - 3];
      best = '0;
      for (int b = 0; b < 4; b++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          entry_t en;
          bit h0;
          bit h1;
          bit hs;
          en = lq[b][e];
          if (!en.valid || !en.executed)
            continue;
          h0 = 0;
          h1 = 0;
          hs = 0;
          for (int p = 0; p < 2; p++) begin
            bit hit;
            hit = s.sta_valid[p] && en.addr == s.sta_addr[p] && (en.mask & s.sta_mask[p]) != 0 &&
                  older_rob(s.sta_rob[p], en.rob) && !(en.fwd_valid && older_rob(s.sta_rob[p], en.fwd_rob));
            if (p == 0) h0 = hit; else h1 = hit;
          end
          hs = s.snp_valid && en.addr[42:3] == s.snp_line;
          if ((h0 || h1 || hs) && (!best.valid || en.seq < best.seq)) begin
            best.valid = 1;
            best.seq = en.seq;
            best.rob = en.rob;
            best.lqptr = en.lqptr;
            best.ssid_valid = en.ssid_valid;
            best.ssid = en.ssid;
            best.load_hash = en.pchash;
            if (h0 && h1) begin
              best.source = older_rob(s.sta_rob[0], s.sta_rob[1]) ? 2'd1 : 2'd0;
            end else if (h0) begin
              best.source = 0;
            end else if (h1) begin
              best.source = 1;
            end else begin
              best.source = 2;
            end
            best.store_hash = best.source == 1 ? s.sta_pchash[1] : s.sta_pchash[0];
          end
        end
      end
      vsel[t] = best;
    end

    // picker for the search of cycle t-1, flush visible in t+1
    begin
      flush_t f;
      f = pick(t);
      if (f.valid && inh.exists(t) && inh[t].squash_valid && discards_lq(inh[t].squash_lqid, f.sel.lqptr))
        f.optional = 1;
      if (f.valid)
        pfl[t + 1] = f;
    end

    // D1 read of the group accepted in t-1, and the free banks for training
    if (acc.exists(t - 1) && acc[t - 1]) begin
      group_t g;
      g = grp[t - 1];
      for (int k = 0; k < 8; k++) begin
        if (g.valid[k] && (g.load[k] || g.store[k])) begin
          bit f;
          bit [7:0] sid;
          ssit_lookup(g.hash[k], f, sid);
          g.found[k] = f;
          g.ssid[k] = sid;
        end
      end
      grp[t - 1] = g;
      free_d1[t] = ~(g.valid & (g.load | g.store));
    end else begin
      free_d1[t] = 8'hff;
    end

    // D4 read of the last-store table for the group accepted in t-4
    if (acc.exists(t - 4) && acc[t - 4]) begin
      group_t g;
      g = grp[t - 4];
      g.tag_valid = 0;
      g.tag_rob = 0;
      g.tag2_valid = 0;
      g.tag2_rob = 0;
      for (int k = 0; k < 8; k++) begin
        bit [7:0] sid;
        if (!(g.valid[k] && (g.load[k] || g.store[k]) && g.found[k]))
          continue;
        sid = g.ssid[k];
        for (int j = k - 1; j >= 0; j--) begin
          if (g.valid[j] && g.store[j] && g.found[j] && g.ssid[j] == sid && !g.drop[j]) begin
            g.tag_valid[k] = 1;
            g.tag_rob[k] = g.rob[j];
            break;
          end
        end
        g.tag2_valid[k] = g.tag_valid[k];
        g.tag2_rob[k] = g.tag_rob[k];
        if (!g.tag_valid[k] && lfst_valid[sid] && older_rob(lfst_rob[sid], g.rob[k])) begin
          g.tag_valid[k] = 1;
          g.tag_rob[k] = lfst_rob[sid];
        end
        if (!g.tag2_valid[k]) begin
          if (lfst_alt_valid[sid] && older_rob(lfst_alt_rob[sid], g.rob[k])) begin
            g.tag2_valid[k] = 1;
            g.tag2_rob[k] = lfst_alt_rob[sid];
          end else begin
            g.tag2_valid[k] = g.tag_valid[k];
            g.tag2_rob[k] = g.tag_rob[k];
          end
        end
      end
      g.pred_may1 = setting_may(S_CTRL, t, 32'h1, 32'h1);
      g.pred_may0 = setting_may(S_CTRL, t, 32'h1, 32'h0);
      grp[t - 4] = g;
    end
  endfunction

  // register updates at the edge that ends cycle t
  function void edge_update(longint t);
    // load-execute writes of cycle t-2
    if (active(t - 2) && inh.exists(t - 2)) begin
      ldq_port_in_t s;
      s = inh[t - 2];
      for (int p = 0; p < 3; p++) begin
        if (s.ldx_valid[p]) begin
          int b;
          int e;
          b = s.ldx_lqid[p][1:0];
          e = s.ldx_lqid[p][7:2];
          if (e < ENTRIES && lq[b][e].valid) begin
            lq[b][e].executed = 1;
            lq[b][e].addr = s.ldx_addr[p];
            lq[b][e].mask = s.ldx_mask[p];
            lq[b][e].fwd_valid = s.ldx_fwd_valid[p];
            lq[b][e].fwd_rob = s.ldx_fwd_rob[p];
          end
        end
      end
    end

    // retirement and squash of cycle t-3
    if (active(t - 3) && inh.exists(t - 3)) begin
      ldq_port_in_t s;
      s = inh[t - 3];
      for (int b = 0; b < 4; b++)
        for (int e = 0; e < ENTRIES; e++)
          if (lq[b][e].valid) begin
            if (older_lq(lq[b][e].lqptr, s.lq_head))
              lq[b][e].valid = 0;
            if (s.squash_valid && discards_lq(s.squash_lqid, lq[b][e].lqptr))
              lq[b][e].valid = 0;
          end
    end

    // allocation of the group accepted in t-6
    if (acc.exists(t - 6) && acc[t - 6]) begin
      group_t g;
      g = grp[t - 6];
      for (int k = 0; k < 8; k++) begin
        if (g.valid[k] && g.load[k] && !g.cancel[k]) begin
          entry_t en;
          en = '0;
          en.valid = 1;
          en.rob = g.rob[k];
          en.lqptr = g.lqid[k];
          en.seq = seq_next++;
          en.ssid_valid = g.found[k];
          en.ssid = g.ssid[k];
          en.pchash = g.hash[k];
          lq[g.lqid[k][1:0]][g.lqid[k][7:2]] = en;
        end
      end
    end

    // last-store table: retirement of cycle t-1 and squash of cycle t-2, then the D4 writes of the group of t-4
    if (active(t - 1) && inh.exists(t - 1)) begin
      ldq_port_in_t s;
      s = inh[t - 1];
      for (int i = 0; i < 256; i++) begin
        if (lfst_valid[i] && older_rob(lfst_rob[i], s.rob_head))
          lfst_valid[i] = 0;
        if (lfst_alt_valid[i] && older_rob(lfst_alt_rob[i], s.rob_head))
          lfst_alt_valid[i] = 0;
      end
    end
    if (active(t - 2) && inh.exists(t - 2) && inh[t - 2].squash_valid) begin
      ldq_port_in_t s;
      s = inh[t - 2];
      for (int i = 0; i < 256; i++) begin
        if (lfst_valid[i] && discards_rob(s.squash_rob, lfst_rob[i]))
          lfst_valid[i] = 0;
        if (lfst_alt_valid[i] && discards_rob(s.squash_rob, lfst_alt_rob[i]))
          lfst_alt_valid[i] = 0;
      end
    end
    if (acc.exists(t - 4) && acc[t - 4]) begin
      group_t g;
      g = grp[t - 4];
      for (int k = 0; k < 8; k++)
        if (g.valid[k] && g.store[k] && g.found[k] && !g.lfst_drop[k]) begin
          lfst_alt_valid[g.ssid[k]] = g.lfst_either[k] && lfst_valid[g.ssid[k]];
          lfst_alt_rob[g.ssid[k]] = lfst_rob[g.ssid[k]];
          lfst_valid[g.ssid[k]] = 1;
          lfst_rob[g.ssid[k]] = g.rob[k];
        end
    end

    // training writes
    while (wr_edge.size() != 0 && wr_edge[0] <= t) begin
      ssit[wr_bank[0]][wr_row[0]] = wr_data[0];
      void'(wr_edge.pop_front());
      void'(wr_bank.pop_front());
      void'(wr_row.pop_front());
      void'(wr_data.pop_front());
    end

    // clear walk
    if (walk_on && t == walk_w) begin
      foreach (lfst_valid[i]) begin
        lfst_valid[i] = 0;
        lfst_alt_valid[i] = 0;
      end
      foreach (ssit[b, r])
        ssit[b][r] = 0;
    end
    if (walk_on && t == walk_w + 255) begin
      walk_on = 0;
      walk_seen = 1;
      walk_end = t;
      count_at(C_CLEAR, t + 2, t);
    end
    if (walk_on && t >= walk_w)
      n_walk_cycles++;
  endfunction

  // inputs of cycle t that act at later edges
  function void take_inputs(longint t, ldq_port_in_t in, bit ready);
    acc[t] = 0;
    if (!active(t))
      return;

    if (in.ldx_valid[0]) n_ldx++;
    if (in.ldx_valid[1]) n_ldx++;
    if (in.ldx_valid[2]) n_ldx++;
    if (in.sta_valid[0]) n_sta++;
    if (in.sta_valid[1]) n_sta++;
    if (in.snp_valid) n_snp++;

    // squash: slots in D1 to D4, allocations, the hold-off
    if (in.squash_valid) begin
      for (longint g = t - 5; g <= t; g++) begin
        if (acc.exists(g) && acc[g]) begin
          group_t gr;
          gr = grp[g];
          for (int k = 0; k < 8; k++) begin
            if (gr.valid[k] && discards_rob(in.squash_rob, gr.rob[k])) begin
              if (g <= t - 4)
                gr.drop_late[k] = 1;
              else
                gr.drop[k] = 1;
              if (g >= t - 2)
                gr.lfst_drop[k] = 1;
              else if (g == t - 3)
                gr.lfst_either[k] = 1;
            end
            if (g >= t - 3 && gr.valid[k] && gr.load[k] && discards_lq(in.squash_lqid, gr.lqid[k]))
              gr.cancel[k] = 1;
          end
          grp[g] = gr;
        end
      end
      if (hold_valid && t >= hold_f - 1)
        hold_ended = 1;
    end

    // accepted group
    if (ready && in.dsp_valid != 0 && !in.squash_valid) begin
      group_t g;
      g = '0;
      g.valid = in.dsp_valid;
      g.load = in.dsp_load & in.dsp_valid;
      g.store = in.dsp_store & in.dsp_valid;
      for (int k = 0; k < 8; k++) begin
        g.rob[k] = in.dsp_rob[k];
        g.lqid[k] = in.dsp_lqid[k];
        g.hash[k] = pc_hash(in.dsp_pc[k]);
      end
      acc[t] = 1;
      grp[t] = g;
      if (verbose)
        $display("REF %0d: group rob %03h..%03h valid %02h load %02h store %02h", t, g.rob[0], g.rob[7], g.valid, g.load, g.store);
    end else if (ready && in.dsp_valid != 0) begin
      fail("bench: group presented in a squash cycle");
    end

    // training hand-off one cycle after a store flush
    if (fl_raised.exists(t - 1) && fl_raised[t - 1] && pfl[t - 1].sel.source != 2) begin
      bit may1;
      bit may0;
      may1 = setting_may(S_CTRL, t, 32'h2, 32'h2);
      may0 = setting_may(S_CTRL, t, 32'h2, 32'h0);
      if (may1 && may0)
        fail($sformatf("bench: flush at %0d while TRAIN_EN is in transfer", t - 1));
      else if (may1)
        handoff(t - 1, pfl[t - 1].sel);
    end
  endfunction

  // picker of cycle t: the oldest selection of the search in t-1, unless removed or held off
  function flush_t pick(longint t);
    flush_t f;
    sel_t s;
    bit removed;
    bit held;
    f = '0;
    if (!vsel.exists(t - 1) || !vsel[t - 1].valid)
      return f;
    s = vsel[t - 1];
    removed = 0;
    for (longint q = t - 4; q <= t - 1; q++)
      if (squash_at(q) && discards_lq(inh[q].squash_lqid, s.lqptr))
        removed = 1;
    held = hold_valid && !hold_ended && !older_lq(s.lqptr, hold_lqptr);
    if (verbose && (removed || held) && pick_note != t) begin
      pick_note = t;
      $display("REF %0d: selection rob %03h lqid %03h cause %0d %s (hold %0d lqid %03h from %0d)", t, s.rob, s.lqptr, s.source,
               removed ? "removed" : "held off", hold_valid && !hold_ended, hold_lqptr, hold_f);
    end
    if (!removed && !held) begin
      f.valid = 1;
      f.sel = s;
    end
    return f;
  endfunction

  // the flush that cycle c+1 will show, before the inputs of cycle c are known
  function flush_t flush_next(longint c);
    if (known_from < 0)
      return '0;
    return pick(c);
  endfunction

  // counter range for a read whose snapshot was taken in clk cycles lo..hi
  function void counter_range(int index, longint lo, longint hi, output int unsigned vmin, output int unsigned vmax, output bit zero_ok);
    bit first;
    first = 1;
    vmin = 0;
    vmax = 0;
    zero_ok = 0;
    for (longint c = lo; c <= hi; c++) begin
      if (!hist_lo.exists(c))
        continue;
      if (reset_flag.exists(c) && reset_flag[c])
        zero_ok = 1;
      if (first || hist_lo[c][index] < vmin)
        vmin = hist_lo[c][index];
      if (first || hist_hi[c][index] > vmax)
        vmax = hist_hi[c][index];
      first = 0;
    end
  endfunction

  function void walk_range(longint lo, longint hi, output bit may0, output bit may1);
    may0 = 0;
    may1 = 0;
    for (longint c = lo; c <= hi; c++) begin
      if (!walk_flag.exists(c))
        continue;
      if (walk_flag[c] && !(reset_flag.exists(c) && reset_flag[c]))
        may1 = 1;
      else
        may0 = 1;
    end
  endfunction

  function longint cycle_at(real t);
    longint lo;
    longint hi;
    lo = 0;
    hi = cyc;
    if (!time_of.exists(hi))
      return hi;
    if (t >= time_of[hi])
      return hi;
    while (lo < hi) begin
      longint mid;
      mid = (lo + hi + 1) / 2;
      if (time_of.exists(mid) && time_of[mid] <= t)
        lo = mid;
      else
        hi = mid - 1;
    end
    return lo;
  endfunction

endclass
