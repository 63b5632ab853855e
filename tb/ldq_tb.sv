`timescale 1ns/1ps

module ldq_tb;

  localparam int LRB_W = 140;

  // clocks
  real period_ns;
  real pclk_offset;
  logic clk;
  logic pclk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9009;
    clk = 0;
    forever begin
      #(period_ns / 2.0) clk = 1;
      #(period_ns - period_ns / 2.0) clk = 0;
    end
  end

  initial begin
    pclk = 0;
    wait (pclk_offset > 0.0);
    #(pclk_offset);
    forever begin
      #5.0 pclk = 1;
      #5.0 pclk = 0;
    end
  end

  // design ports
  logic rst_n;
  logic presetn;
  logic scan_en;
  logic [12:0] scan_in;
  logic [12:0] scan_out;
  ldq_port_in_t pin;
  logic [LRB_W-1:0] lrb_in [3];
  logic [LRB_W-1:0] lrb_out [3];
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [7:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic fl_valid;
  logic [9:0] fl_rob;
  logic [8:0] fl_lqid;
  logic [1:0] fl_cause;
  logic dsp_ready;
  logic [7:0] dsp_wait_valid;
  logic [79:0] dsp_wait_rob;
  logic [367:0] dsp_pc_flat;
  logic [79:0] dsp_rob_flat;
  logic [71:0] dsp_lqid_flat;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      dsp_pc_flat[46*k +: 46] = pin.dsp_pc[k];
      dsp_rob_flat[10*k +: 10] = pin.dsp_rob[k];
      dsp_lqid_flat[9*k +: 9] = pin.dsp_lqid[k];
    end
  end

  ldq_top dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .ldx0_valid(pin.ldx_valid[0]), .ldx0_lqid(pin.ldx_lqid[0]), .ldx0_addr(pin.ldx_addr[0]),
    .ldx0_mask(pin.ldx_mask[0]), .ldx0_fwd_valid(pin.ldx_fwd_valid[0]), .ldx0_fwd_rob(pin.ldx_fwd_rob[0]),
    .ldx1_valid(pin.ldx_valid[1]), .ldx1_lqid(pin.ldx_lqid[1]), .ldx1_addr(pin.ldx_addr[1]),
    .ldx1_mask(pin.ldx_mask[1]), .ldx1_fwd_valid(pin.ldx_fwd_valid[1]), .ldx1_fwd_rob(pin.ldx_fwd_rob[1]),
    .ldx2_valid(pin.ldx_valid[2]), .ldx2_lqid(pin.ldx_lqid[2]), .ldx2_addr(pin.ldx_addr[2]),
    .ldx2_mask(pin.ldx_mask[2]), .ldx2_fwd_valid(pin.ldx_fwd_valid[2]), .ldx2_fwd_rob(pin.ldx_fwd_rob[2]),
    .sta0_valid(pin.sta_valid[0]), .sta0_addr(pin.sta_addr[0]), .sta0_mask(pin.sta_mask[0]),
    .sta0_rob(pin.sta_rob[0]), .sta0_pchash(pin.sta_pchash[0]),
    .sta1_valid(pin.sta_valid[1]), .sta1_addr(pin.sta_addr[1]), .sta1_mask(pin.sta_mask[1]),
    .sta1_rob(pin.sta_rob[1]), .sta1_pchash(pin.sta_pchash[1]),
    .snp_valid(pin.snp_valid), .snp_line(pin.snp_line),
    .dsp_valid(pin.dsp_valid), .dsp_load(pin.dsp_load), .dsp_store(pin.dsp_store),
    .dsp_pc(dsp_pc_flat), .dsp_rob(dsp_rob_flat), .dsp_lqid(dsp_lqid_flat),
    .dsp_ready(dsp_ready), .dsp_wait_valid(dsp_wait_valid), .dsp_wait_rob(dsp_wait_rob),
    .ret_rob_head(pin.rob_head), .ret_lq_head(pin.lq_head),
    .ret_squash_valid(pin.squash_valid), .ret_squash_rob(pin.squash_rob), .ret_squash_lqid(pin.squash_lqid),
    .fl_valid(fl_valid), .fl_rob(fl_rob), .fl_lqid(fl_lqid), .fl_cause(fl_cause),
    .lrb_in_lane0(lrb_in[0]), .lrb_in_lane1(lrb_in[1]), .lrb_in_lane2(lrb_in[2]),
    .lrb_out_lane0(lrb_out[0]), .lrb_out_lane1(lrb_out[1]), .lrb_out_lane2(lrb_out[2]),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_pstrb(apb_pstrb), .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr)
  );

  // bench state
  ldq_ref model;
  ldq_ref_apb apb_model;
  ldq_core core;
  string test;
  int seed;
  int read_window;
  longint cyc;
  longint max_cycles;
  event cyc_ev;
  event pcyc_ev;
  bit failed;
  bit rst_drive;
  int rst_low_count;
  logic [LRB_W-1:0] lrb_hist [3][2];
  int lrb_seen;

  bit acc_hist[longint];
  bit [7:0][9:0] acc_rob[longint];
  longint ready_low;
  bit [31:0] reg_read[9];

  // figures
  bit measuring;
  longint win_cycles;
  longint win_offered;
  longint win_accepted;
  longint win_written;
  longint win_ops;

  task automatic fail(string msg);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL test=%s seed=%0d cycle %0d: %s", test, seed, cyc, msg);
      $finish;
    end
  endtask

  function automatic ldq_port_out_t sample();
    ldq_port_out_t o;
    o.fl_valid = fl_valid === 1'b1;
    o.fl_rob = fl_rob;
    o.fl_lqid = fl_lqid;
    o.fl_cause = fl_cause;
    o.dsp_ready = dsp_ready === 1'b1;
    o.wait_valid = dsp_wait_valid;
    for (int k = 0; k < 8; k++)
      o.wait_rob[k] = dsp_wait_rob[10*k +: 10];
    return o;
  endfunction

  function automatic bit unknown_outputs();
    return $isunknown({fl_valid, dsp_ready, dsp_wait_valid});
  endfunction

  // clk cycle: check, drive, step
  always @(negedge clk) begin
    ldq_port_out_t o;
    ldq_port_in_t next;
    string msg;
    o = sample();
    if (model.out_known(cyc) && unknown_outputs())
      fail($sformatf("control output unknown: fl_valid %b dsp_ready %b dsp_wait_valid %b", fl_valid, dsp_ready, dsp_wait_valid));
    msg = model.compare(cyc, o);
    if (msg != "")
      fail(msg);
    if (model.out_known(cyc) && !o.dsp_ready)
      ready_low++;

    // a wait tag names a store older than its own slot
    for (int k = 0; k < 8; k++)
      if (o.wait_valid[k] && model.out_known(cyc)) begin
        assert (acc_hist.exists(cyc - 6) && acc_hist[cyc - 6] && ldq_ref::older_rob(o.wait_rob[k], acc_rob[cyc - 6][k]))
          else $error("wait tag of slot %0d in cycle %0d names rob %03h, not older than its instruction", k, cyc, o.wait_rob[k]);
      end

    // load-result bus, two cycles
    if (lrb_seen >= 2)
      for (int n = 0; n < 3; n++)
        if (lrb_out[n] !== lrb_hist[n][1])
          fail($sformatf("lrb_out_lane%0d %h, expected %h", n, lrb_out[n], lrb_hist[n][1]));
    for (int n = 0; n < 3; n++) begin
      lrb_hist[n][1] = lrb_hist[n][0];
      lrb_in[n] = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      lrb_hist[n][0] = lrb_in[n];
    end
    lrb_seen++;

    // the core, which keeps driving for three cycles into a reset
    if (!rst_drive)
      rst_low_count++;
    else
      rst_low_count = 0;
    if (rst_low_count == 4)
      core.reset_state();
    next = core.drive(cyc, o, rst_drive || rst_low_count <= 3);
    next.rst_n = rst_drive;
    pin = next;
    rst_n = rst_drive;

    msg = model.step(cyc, next, o.dsp_ready, $realtime);
    if (msg != "")
      fail(msg);
    acc_hist[cyc] = o.dsp_ready && next.dsp_valid != 0 && model.active(cyc);
    acc_rob[cyc] = next.dsp_rob;
    if (acc_hist.exists(cyc - 20)) begin
      acc_hist.delete(cyc - 20);
      acc_rob.delete(cyc - 20);
    end

    if (measuring) begin
      win_cycles++;
      if (next.dsp_valid != 0) begin
        win_offered++;
        if (o.dsp_ready)
          win_accepted++;
        else if (model.ssit_write.exists(cyc) && model.ssit_write[cyc])
          win_written++;
      end
      win_ops += $countones(next.ldx_valid) + $countones(next.sta_valid) + next.snp_valid;
    end

    cyc++;
    if (cyc > max_cycles)
      fail("watchdog: the run did not end");
    ->cyc_ev;
  end

  // pclk cycle check
  always @(negedge pclk) begin
    string msg;
    msg = apb_model.step($realtime, presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata,
                         apb_pstrb, apb_pprot, apb_prdata, apb_pready === 1'b1, apb_pslverr === 1'b1);
    if (msg != "")
      fail(msg);
    if (apb_model.known && !apb_model.in_reset(apb_model.pcyc) && $isunknown({apb_pready, apb_pslverr}))
      fail("apb: pready or pslverr unknown");
    ->pcyc_ev;
  end

  task automatic wait_cycles(int n);
    repeat (n) @(cyc_ev);
  endtask

  task automatic wait_pclk(int n);
    repeat (n) @(posedge pclk);
  endtask

  // APB master, one transfer
  task automatic apb_transfer(bit write, bit [7:0] addr, bit [31:0] data, bit [3:0] strb, bit [2:0] prot,
                              output bit [31:0] rdata, output bit err);
    @(posedge pclk);
    #1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    apb_pstrb = write ? strb : 4'h0;
    apb_pprot = prot;
    @(posedge pclk);
    #1;
    apb_penable = 1;
    do
      @(posedge pclk);
    while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    err = apb_pslverr;
    #1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = $urandom();
    apb_pwdata = $urandom();
  endtask

  task automatic apb_write(bit [7:0] addr, bit [31:0] data, bit [3:0] strb = 4'hf, bit [2:0] prot = 3'b001);
    bit [31:0] r;
    bit e;
    apb_transfer(1, addr, data, strb, prot, r, e);
  endtask

  task automatic apb_read(bit [7:0] addr, output bit [31:0] data);
    bit e;
    apb_transfer(0, addr, 0, 0, 3'b001, data, e);
  endtask

  task automatic read_all();
    for (int a = 0; a <= 8'h20; a += 4)
      apb_read(a, reg_read[a / 4]);
  endtask

  // resets at their minimum lengths
  task automatic core_reset(int low_cycles = 16);
    @(cyc_ev);
    rst_drive = 0;
    wait_cycles(low_cycles);
    rst_drive = 1;
  endtask

  task automatic apb_reset(int low_cycles = 8);
    @(posedge pclk);
    #2;
    presetn = 0;
    wait_pclk(low_cycles);
    #2;
    presetn = 1;
  endtask

  task automatic wait_walk_end();
    wait_cycles(300);
  endtask

  task automatic release_stores();
    foreach (core.rob_q[i])
      if (core.rob_q[i].is_store() && core.rob_q[i].sta_cycle < 0)
        core.rob_q[i].has_addr = 0;
  endtask

  task automatic traffic_on();
    release_stores();
    core.sta_delay = 6;
    core.auto_dispatch = 1;
    core.auto_ldx = 1;
    core.auto_sta = 1;
    core.auto_snoop = 1;
    core.auto_retire = 1;
  endtask

  task automatic traffic_off();
    core.auto_dispatch = 0;
    core.auto_ldx = 0;
    core.auto_sta = 0;
    core.auto_snoop = 0;
    core.replay = 0;
    core.seed_per_mille = 0;
    core.snoop_seed_per_mille = 0;
    core.squash_per_mille = 0;
    core.pool = 0;
  endtask

  // let everything in flight retire and the trainings end
  task automatic drain();
    release_stores();
    traffic_off();
    core.auto_ldx = 1;
    core.auto_sta = 1;
    wait_cycles(200);
  endtask

  // directed traffic
  typedef int kinds_t[8];

  ldq_instr grp_instr[$];

  task automatic group(kinds_t kinds, bit [42:0] base);
    core.want_kind = kinds;
    core.want_base = base;
    core.want_group = 1;
    while (core.want_group)
      @(cyc_ev);
    grp_instr = core.last_group;
  endtask

  function automatic ldq_instr slot_of(int k);
    foreach (grp_instr[i])
      if (grp_instr[i].slot == k)
        return grp_instr[i];
    return null;
  endfunction

  task automatic ldx(ldq_instr x, bit [42:0] addr, bit [7:0] mask = 8'hff, bit fwd = 0, bit [9:0] fwd_rob = 0);
    x.addr = addr;
    x.mask = mask;
    x.fwd_valid = fwd;
    x.fwd_rob = fwd_rob;
    core.want_ldx.push_back(x);
  endtask

  task automatic sta(ldq_instr x, bit [42:0] addr, bit [7:0] mask = 8'hff, int port = -1);
    x.addr = addr;
    x.mask = mask;
    x.has_addr = 1;
    core.want_sta.push_back(x);
    core.want_sta_port.push_back(port);
  endtask

  task automatic snoop(bit [39:0] line);
    core.want_snoop = 1;
    core.want_line = line;
  endtask

  task automatic squash(ldq_instr x, bit now = 1);
    core.want_squash = x;
    core.want_squash_valid = 1;
    core.want_squash_now = now;
  endtask

  task automatic expect_flushes(longint start_count, int n, string what);
    if (core.flushes_seen - start_count != n)
      fail($sformatf("%s: %0d flushes seen, the case needs %0d", what, core.flushes_seen - start_count, n));
  endtask

  task automatic directed_on();
    traffic_off();
    core.auto_retire = 1;
    core.auto_ldx = 1;
    core.auto_sta = 1;
    core.sta_delay = 60;
    core.retire_delay = 8;
  endtask

  function automatic bit [42:0] granule();
    return {$urandom(), $urandom()};
  endfunction

  // one load group of four loads and two older stores, loads executed
  ldq_instr st_a;
  ldq_instr st_b;
  ldq_instr ld[4];

  task automatic stores_then_loads(bit [42:0] base);
    group('{2, 2, 0, 1, 1, 1, 1, 0}, base);
    st_a = slot_of(0);
    st_b = slot_of(1);
    for (int i = 0; i < 4; i++)
      ld[i] = slot_of(3 + i);
    st_a.has_addr = 1;
    st_b.has_addr = 1;
    for (int i = 0; i < 4; i++)
      ldx(ld[i], granule(), 8'h0f);
    wait_cycles(10);
  endtask

  // R1, R6, case 1 and the requests that meet on the load queue
  task automatic test_flush();
    longint f0;
    bit [42:0] a;
    wait_walk_end();
    directed_on();
    core.hold_retire = 1;

    // the store sees a younger overlapping load; an older or disjoint one is not flagged
    f0 = core.flushes_seen;
    stores_then_loads(43'h100);
    sta(st_a, ld[1].addr, 8'h01);
    sta(st_b, ld[2].addr, 8'hf0);
    wait_cycles(12);
    expect_flushes(f0, 1, "store check");
    wait_cycles(10);

    // R6: a load forwarded whole from a younger store is not flagged, a partial forward is
    f0 = core.flushes_seen;
    group('{2, 2, 0, 1, 1, 0, 0, 0}, 43'h200);
    st_a = slot_of(0);
    st_b = slot_of(1);
    a = granule();
    ldx(slot_of(3), a, 8'hff, 1, st_b.rob);
    ldx(slot_of(4), a, 8'hff, 0, 0);
    wait_cycles(8);
    sta(st_a, a, 8'hff);
    wait_cycles(12);
    expect_flushes(f0, 1, "forwarding store");
    wait_cycles(10);

    // two stores on one granule in one cycle: the younger store is the cause
    f0 = core.flushes_seen;
    stores_then_loads(43'h300);
    sta(st_a, ld[0].addr, 8'hff, 1);
    sta(st_b, ld[0].addr, 8'hff, 0);
    wait_cycles(12);
    expect_flushes(f0, 1, "two stores");
    wait_cycles(10);

    // a store and a snoop on one load: one flush, store cause
    f0 = core.flushes_seen;
    stores_then_loads(43'h400);
    sta(st_a, ld[1].addr, 8'h0f);
    snoop(ld[1].addr[42:3]);
    wait_cycles(12);
    expect_flushes(f0, 1, "store and snoop");
    wait_cycles(10);

    // violations in two banks in one cycle: one flush for the oldest
    f0 = core.flushes_seen;
    stores_then_loads(43'h500);
    a = ld[3].addr;
    sta(st_a, ld[3].addr, 8'h0f);
    sta(st_b, ld[1].addr, 8'h0f);
    wait_cycles(12);
    expect_flushes(f0, 1, "two banks");
    wait_cycles(10);

    // a store one cycle ahead of a load on its granule does not see it; in one cycle it does
    f0 = core.flushes_seen;
    group('{2, 2, 0, 1, 1, 0, 0, 0}, 43'h600);
    st_a = slot_of(0);
    st_b = slot_of(1);
    wait_cycles(6);
    a = granule();
    sta(st_a, a, 8'hff);
    @(cyc_ev);
    ldx(slot_of(3), a, 8'hff);
    wait_cycles(12);
    sta(st_b, {a[42:1], ~a[0]}, 8'hff);
    ldx(slot_of(4), {a[42:1], ~a[0]}, 8'hff);
    wait_cycles(12);
    expect_flushes(f0, 1, "store ahead of load");
    wait_cycles(10);

    // R1 and case 1: pending flush, younger violation held off, an older one raised,
    // the hold-off ended by an older squash and by the flush's own squash
    core.react = 0;
    f0 = core.flushes_seen;
    group('{2, 2, 2, 2, 0, 0, 0, 0}, 43'h700);
    st_a = slot_of(0);
    st_b = slot_of(1);
    begin
      ldq_instr s2;
      ldq_instr s3;
      ldq_instr br;
      s2 = slot_of(2);
      s3 = slot_of(3);
      group('{0, 1, 1, 1, 1, 0, 0, 0}, 43'h701);
      br = slot_of(0);
      for (int i = 0; i < 4; i++)
        ld[i] = slot_of(1 + i);
      for (int i = 0; i < 4; i++)
        ldx(ld[i], granule(), 8'hff);
      wait_cycles(10);
      sta(st_a, ld[2].addr);
      wait_cycles(6);
      sta(st_b, ld[3].addr);
      wait_cycles(6);
      sta(s2, ld[0].addr);
      wait_cycles(8);
      expect_flushes(f0, 2, "hold-off");
      core.react = 1;
      squash(br, 0);
      wait_cycles(10);
      group('{0, 1, 1, 0, 0, 0, 0, 0}, 43'h702);
      ld[0] = slot_of(1);
      ld[1] = slot_of(2);
      ldx(ld[0], granule());
      ldx(ld[1], granule());
      wait_cycles(10);
      f0 = core.flushes_seen;
      sta(s3, ld[1].addr);
      wait_cycles(10);
      expect_flushes(f0, 1, "hold-off ended by an older squash");
    end
    wait_cycles(20);

    // a squash younger than the pending flush ends the hold-off for the selection two cycles later
    core.react = 0;
    f0 = core.flushes_seen;
    group('{2, 2, -1, -1, -1, -1, -1, -1}, 43'h780);
    st_a = slot_of(0);
    st_b = slot_of(1);
    group('{-1, 1, 1, 0, -1, -1, -1, -1}, 43'h781);
    begin
      ldq_instr l0;
      ldq_instr l1;
      ldq_instr br;
      l0 = slot_of(1);
      l1 = slot_of(2);
      br = slot_of(3);
      ldx(l0, granule());
      ldx(l1, granule());
      wait_cycles(10);
      sta(st_a, l0.addr);
      wait_cycles(10);
      sta(st_b, l1.addr);
      @(cyc_ev);
      wait_cycles(2);
      squash(br);
      wait_cycles(8);
      expect_flushes(f0, 2, "hold-off ended by a younger squash");
      core.react = 1;
      squash(l0, 0);
    end
    wait_cycles(20);

    // retirement in the cycle of a check
    core.hold_retire = 0;
    core.retire_delay = 0;
    f0 = core.flushes_seen;
    group('{1, 1, 1, 1, 0, 0, 0, 0}, 43'h800);
    for (int i = 0; i < 4; i++)
      ldx(slot_of(i), granule());
    ld[0] = slot_of(0);
    @(cyc_ev);
    @(cyc_ev);
    wait_cycles(5);
    snoop(ld[0].addr[42:3]);
    wait_cycles(5);
    snoop(ld[0].addr[42:3]);
    wait_cycles(20);
    core.retire_delay = 8;

    // mixed traffic afterwards
    traffic_on();
    core.seed_per_mille = 20;
    core.snoop_seed_per_mille = 10;
    core.squash_per_mille = 5;
    wait_cycles(1500);
    drain();
    read_all();
  endtask

  // store at slot s of block bs in one group, then the load at slot l of block bl in the next
  task automatic train_pair_two(bit [42:0] bs, int s, bit [42:0] bl, int l);
    kinds_t k;
    ldq_instr st;
    ldq_instr lo;
    foreach (k[i])
      k[i] = -1;
    k[s] = 2;
    group(k, bs);
    st = slot_of(s);
    foreach (k[i])
      k[i] = -1;
    k[l] = 1;
    group(k, bl);
    lo = slot_of(l);
    ldx(lo, granule(), 8'h3c);
    wait_cycles(8);
    sta(st, lo.addr, 8'h04);
    wait_cycles(30);
  endtask

  task automatic empty_kinds(output kinds_t k);
    foreach (k[i])
      k[i] = -1;
  endtask

  // R2, R3, case 3 and case 4
  task automatic test_squash();
    kinds_t k;
    ldq_instr a;
    ldq_instr x;
    ldq_instr b;
    longint f0;
    bit [9:0] rob_x;
    wait_walk_end();
    directed_on();

    // a trained load and store pair in set order, store in slot 0, load in slot 1
    train_pair_two(43'h1000, 0, 43'h2000, 1);

    // R2: a squash in each cycle from D1 to the output around a group with the store
    core.hold_retire = 1;
    empty_kinds(k);
    k[0] = 2;
    group(k, 43'h1000);
    a = slot_of(0);
    wait_cycles(8);
    for (int d = 1; d <= 7; d++) begin
      empty_kinds(k);
      k[0] = 2;
      k[1] = 1;
      k[2] = 0;
      group(k, 43'h1000);
      x = slot_of(0);
      if (d > 1)
        wait_cycles(d - 1);
      squash(x);
      @(cyc_ev);
      empty_kinds(k);
      k[0] = 0;
      k[1] = 1;
      group(k, 43'h1000);
      empty_kinds(k);
      k[1] = 1;
      group(k, 43'h2000);
      wait_cycles(10);
    end
    core.hold_retire = 0;
    wait_cycles(40);

    // case 3: a store check in flight during a squash of its load
    for (int d = 0; d <= 5; d++) begin
      f0 = core.flushes_seen;
      group('{2, 0, 1, 1, 1, 1, -1, -1}, 43'h3000 + d);
      x = slot_of(0);
      b = slot_of(1);
      for (int i = 0; i < 4; i++)
        ldx(slot_of(2 + i), granule(), 8'hff);
      wait_cycles(10);
      sta(x, slot_of(4).addr, 8'h01);
      if (d == 0) begin
        squash(b);
      end else begin
        @(cyc_ev);
        if (d > 1)
          wait_cycles(d - 1);
        squash(b);
      end
      wait_cycles(12);
      if (d <= 3)
        expect_flushes(f0, 0, $sformatf("check in flight, squash %0d cycles after it", d));
      if (d == 5)
        expect_flushes(f0, 1, "check with the squash after its flush");
      wait_cycles(6);
    end

    // case 4: a retired store's entry gives no tag once its ROB ID comes round again
    empty_kinds(k);
    k[0] = 2;
    group(k, 43'h1000);
    x = slot_of(0);
    rob_x = x.rob;
    wait_cycles(30);
    while (10'(rob_x - core.next_rob) >= 8)
      group('{0, 0, 0, 0, 0, 0, 0, 0}, 43'h4000);
    if (10'(rob_x - core.next_rob) != 0) begin
      int n;
      n = 10'(rob_x - core.next_rob);
      empty_kinds(k);
      for (int i = 0; i < n; i++)
        k[i] = 0;
      group(k, 43'h4000);
    end
    empty_kinds(k);
    k[0] = 0;
    k[1] = 1;
    group(k, 43'h2000);
    if (slot_of(1).rob != 10'(rob_x + 1))
      fail($sformatf("case 4 set-up: load has rob %03h, wanted %03h", slot_of(1).rob, 10'(rob_x + 1)));
    wait_cycles(20);

    // R3: a full queue, wrapped entries and stores to the previous occupants' granules
    core.hold_retire = 1;
    core.fixed_group = 1;
    core.fixed_kind = '{1, 1, 1, 1, -1, -1, -1, -1};
    core.fixed_base = 43'h5000;
    while (core.in_flight_loads() < 4 * ldq_pkg::LQ_ENTRIES - 8)
      @(cyc_ev);
    core.fixed_group = 0;
    wait_cycles(20);
    core.hold_retire = 0;
    traffic_on();
    core.replay = 1;
    core.pool = 40;
    core.stale_per_mille = 300;
    core.seed_per_mille = 10;
    core.squash_per_mille = 4;
    wait_cycles(1200);
    drain();
    read_all();
  endtask

  task automatic busy_bank_case(int busy, bit [42:0] base);
    kinds_t k;
    ldq_instr st;
    ldq_instr lo;
    empty_kinds(k);
    k[3] = 2;
    group(k, base);
    st = slot_of(3);
    empty_kinds(k);
    k[5] = 1;
    group(k, base + 43'h100);
    lo = slot_of(5);
    ldx(lo, granule(), 8'hff);
    wait_cycles(8);
    sta(st, lo.addr, 8'hff);
    wait_cycles(6);
    core.fixed_kind = '{-1, -1, -1, -1, -1, 2, -1, -1};
    core.fixed_base = 43'hc00;
    core.fixed_group = 1;
    wait_cycles(busy);
    core.fixed_group = 0;
    wait_cycles(30);
  endtask

  localparam int WINDOW_BUSY = 24;
  localparam int DROP_READS = 6;
  bit reading;
  bit reader_on;

  // A training whose load bank is held by dispatch up to cycle x+busy, where x is the cycle in which it
  // leaves the queue. It must be dropped exactly when busy is at least the read window.
  task automatic window_case(int busy, bit [42:0] base);
    kinds_t k;
    ldq_instr st;
    ldq_instr lo;
    bit [31:0] trains[2];
    bit [31:0] drops[2];
    longint leave;
    longint low;
    bit drop_due;
    bit waited;
    string seen;
    string load_seen;

    // a counter read can be two handshake round trips old
    while (model.training_busy())
      @(cyc_ev);
    wait_pclk(12);
    apb_read(8'h14, trains[0]);
    apb_read(8'h18, drops[0]);

    // store in bank 3 and a younger load in bank 5, both on fresh rows
    empty_kinds(k);
    k[3] = 2;
    group(k, base);
    st = slot_of(3);
    empty_kinds(k);
    k[5] = 1;
    group(k, base + 43'h100);
    lo = slot_of(5);
    ldx(lo, granule(), 8'hff);
    wait_cycles(8);

    // groups accepted in cycles x to x+busy-1 hold bank 5 in cycles x+1 to x+busy
    low = ready_low;
    core.fixed_kind = '{-1, -1, -1, -1, -1, 2, -1, -1};
    core.fixed_base = 43'hc00;
    core.fixed_group = 1;
    sta(st, lo.addr, 8'hff);
    while (!(model.training_busy() && model.tq[0].started))
      @(cyc_ev);
    leave = longint'(model.tq[0].leave);
    for (longint c = leave; c < leave + busy; c++) begin
      while (cyc <= c)
        @(cyc_ev);
      if (!(acc_hist.exists(c) && acc_hist[c]) || core.last_squash >= leave)
        fail($sformatf("read window case: bank 5 not held in cycle %0d, the training left the queue in %0d", c + 1, leave));
    end
    core.fixed_group = 0;
    wait_cycles(read_window + 20);
    low = ready_low - low;
    wait_pclk(12);
    apb_read(8'h14, trains[1]);
    apb_read(8'h18, drops[1]);

    // the pair again: the load waits for the store only if the rows were written
    empty_kinds(k);
    k[3] = 2;
    group(k, base);
    st = slot_of(3);
    wait_cycles(4);
    empty_kinds(k);
    k[5] = 1;
    group(k, base + 43'h100);
    waited = 0;
    repeat (10) begin
      @(cyc_ev);
      if (dsp_wait_valid[5] && dsp_wait_rob[50 +: 10] == st.rob)
        waited = 1;
    end

    drop_due = busy >= read_window;
    load_seen = "does not wait";
    if (waited)
      load_seen = "waits";
    seen = $sformatf("TRAIN_COUNT %0d to %0d, TRAIN_DROP_COUNT %0d to %0d, %0d SSIT write cycles, the load %s",
                     trains[0], trains[1], drops[0], drops[1], low, load_seen);
    if (drop_due && (trains[1] != trains[0] || drops[1] != drops[0] + 1 || low != 0 || waited))
      fail($sformatf("read window case, bank busy %0d cycles with a window of %0d: the training must be dropped, %s",
                     busy, read_window, seen));
    if (!drop_due && (trains[1] != trains[0] + 1 || drops[1] != drops[0] || low == 0 || !waited))
      fail($sformatf("read window case, bank busy %0d cycles with a window of %0d: the training must complete, %s",
                     busy, read_window, seen));
    if (model.verbose)
      $display("read window case, bank busy %0d cycles with a window of %0d: %s", busy, read_window, seen);
    wait_cycles(60);
  endtask

  // read window: past its middle, and a bank freed in its last cycle and just after it
  task automatic test_read_window();
    wait_walk_end();
    directed_on();
    window_case(WINDOW_BUSY, 43'h3a00);
    window_case(read_window - 1, 43'h3c00);
    window_case(read_window, 43'h3e00);

    // Trainings are dropped while TRAIN_DROP_COUNT is read back to back, so that a counter copy newer
    // than its handshake allows is seen.
    reading = 1;
    reader_on = 1;
    fork
      begin
        bit [31:0] v;
        while (reading)
          apb_read(8'h18, v);
        reader_on = 0;
      end
    join_none
    for (int i = 0; i < DROP_READS; i++)
      busy_bank_case(read_window + 12, 43'h4000 + 43'h200 * i);
    reading = 0;
    while (reader_on)
      @(cyc_ev);
    drain();
    read_all();
  endtask

  // SSIT training: decisions, merged and split writes, free banks, drops, stale sets, enables
  task automatic test_train();
    kinds_t k;
    longint f0;
    bit [31:0] v;
    wait_walk_end();
    directed_on();

    // neither has a set, then each join rule
    train_pair_two(43'h10, 0, 43'h20, 1);
    train_pair_two(43'h10, 0, 43'h30, 2);
    train_pair_two(43'h40, 3, 43'h20, 1);
    train_pair_two(43'h50, 4, 43'h60, 5);
    train_pair_two(43'h50, 4, 43'h20, 1);
    train_pair_two(43'h10, 0, 43'h20, 1);

    // case 5: load and store in one row, different halves, and then one entry
    train_pair_two(43'h700, 6, 43'h701, 6);
    train_pair_two(43'h800, 7, 43'h800 ^ 43'h201, 7);

    // one bank, two rows: two write cycles, load row first
    train_pair_two(43'h900, 2, 43'h955, 2);

    // R4: the load's bank busy for some cycles after the hand-off, then free, and busy past the window
    busy_bank_case(4, 43'ha04);
    busy_bank_case(read_window + 12, 43'ha28);
    window_case(WINDOW_BUSY, 43'h3a00);

    // R5: a stale dispatch-time set
    begin
      ldq_instr s1;
      ldq_instr s2;
      ldq_instr l1;
      ldq_instr l2;
      empty_kinds(k);
      k[0] = 2;
      k[1] = 2;
      group(k, 43'hd00);
      s1 = slot_of(0);
      s2 = slot_of(1);
      empty_kinds(k);
      k[2] = 1;
      group(k, 43'he00);
      l1 = slot_of(2);
      ldx(l1, granule(), 8'hff);
      empty_kinds(k);
      k[1] = 2;
      group(k, 43'hf00);
      empty_kinds(k);
      k[2] = 1;
      group(k, 43'he00);
      l2 = slot_of(2);
      ldx(l2, granule(), 8'hff);
      wait_cycles(8);
      sta(s2, l2.addr, 8'hff);
      wait_cycles(30);
      sta(s1, l1.addr, 8'hff);
      wait_cycles(30);
    end

    // training off, then prediction off
    apb_write(8'h00, 32'h1);
    wait_cycles(150);
    f0 = core.flushes_seen;
    train_pair_two(43'h1100, 0, 43'h1200, 1);
    apb_write(8'h00, 32'h2);
    wait_cycles(150);
    train_pair_two(43'h10, 0, 43'h20, 1);
    empty_kinds(k);
    k[0] = 2;
    k[1] = 1;
    group(k, 43'h10);
    wait_cycles(10);
    apb_write(8'h00, 32'h3);
    wait_cycles(150);

    if (model.cnt_hi[model.C_TRAIN] < 10 || model.cnt_hi[model.C_DROP] < 1 || model.cnt_hi[model.C_STALE] < 1)
      fail($sformatf("training cases: %0d trainings, %0d drops, %0d stale, the cases need 10, 1 and 1",
                     model.cnt_hi[model.C_TRAIN], model.cnt_hi[model.C_DROP], model.cnt_hi[model.C_STALE]));

    // mixed traffic with training
    traffic_on();
    core.replay = 1;
    core.pool = 60;
    core.seed_per_mille = 30;
    core.squash_per_mille = 3;
    wait_cycles(1200);
    drain();
    read_all();
  endtask

  // case 2: a fast-retiring core, and snoops that name retired loads
  task automatic test_retire();
    longint f0;
    ldq_instr l;
    wait_walk_end();
    directed_on();
    core.retire_delay = 0;
    for (int i = 0; i < 4; i++) begin
      f0 = core.flushes_seen;
      stores_then_loads(43'h2100 + i);
      sta(i[0] ? st_b : st_a, ld[i].addr, 8'h0f);
      wait_cycles(14);
      expect_flushes(f0, 1, "fast retirement");
      release_stores();
    end
    for (int d = 0; d <= 6; d++) begin
      core.hold_retire = 1;
      group('{1, 0, 0, 0, 0, 0, 0, 0}, 43'h2200 + d);
      l = slot_of(0);
      ldx(l, granule(), 8'hff);
      group('{0, 0, 0, 0, 0, 0, 0, 0}, 43'h2300 + d);
      wait_cycles(10);
      snoop(l.addr[42:3]);
      @(cyc_ev);
      if (d > 0)
        wait_cycles(d);
      core.hold_retire = 0;
      wait_cycles(20);
    end
    traffic_on();
    core.replay = 1;
    core.pool = 30;
    core.seed_per_mille = 30;
    core.snoop_seed_per_mille = 20;
    core.squash_per_mille = 3;
    wait_cycles(1500);
    drain();
    read_all();
  endtask

  task automatic busy_traffic();
    traffic_on();
    core.replay = 1;
    core.pool = 60;
    core.seed_per_mille = 10;
    core.snoop_seed_per_mille = 5;
    core.squash_per_mille = 3;
  endtask

  // a CTRL write with no store violation near its transfer
  task automatic ctrl_write(bit [31:0] value);
    int seeds;
    seeds = core.seed_per_mille;
    core.seed_per_mille = 0;
    wait_cycles(20);
    apb_write(8'h00, value);
    wait_cycles(120);
    core.seed_per_mille = seeds;
  endtask

  // core reset alone in mid-traffic, with APB accesses during it and right after
  task automatic test_reset_core();
    bit [31:0] v;
    wait_walk_end();
    busy_traffic();
    wait_cycles(700);
    core.seed_per_mille = 0;
    wait_cycles(20);
    fork
      core_reset(16);
      begin
        wait_pclk(3);
        apb_write(8'h00, 32'h1);
        apb_read(8'h08, v);
      end
    join
    core.seed_per_mille = 10;
    wait_cycles(3);
    wait_walk_end();
    wait_cycles(300);
    ctrl_write(32'h3);
    wait_cycles(300);
    fork
      core_reset(40);
      begin
        wait_pclk(6);
        apb_read(8'h08, v);
        apb_read(8'h0c, v);
      end
    join
    read_all();
    wait_walk_end();
    wait_cycles(500);
    drain();
    read_all();
  endtask

  // APB reset alone in mid-traffic, with a write held through it
  task automatic test_reset_apb();
    bit [31:0] v;
    wait_walk_end();
    busy_traffic();
    apb_write(8'h04, 32'h0002_0000);
    wait_cycles(400);
    fork
      apb_reset(8);
      begin
        wait_pclk(2);
        apb_write(8'h04, 32'h0003_0000);
      end
    join
    read_all();
    wait_cycles(400);
    fork
      apb_reset(12);
      begin
        wait_pclk(11);
        apb_read(8'h00, v);
      end
    join
    read_all();
    wait_cycles(300);
    drain();
    read_all();
  endtask

  // both resets together at their minimum lengths, from random points
  task automatic test_reset_both();
    wait_walk_end();
    busy_traffic();
    for (int i = 0; i < 3; i++) begin
      wait_cycles($urandom_range(400, 100));
      fork
        core_reset(16);
        begin
          #($urandom_range(9000, 0) / 1000.0);
          apb_reset(8);
        end
      join
      read_all();
      wait_walk_end();
    end
    wait_cycles(300);
    drain();
    read_all();
  endtask

  // resets started in each cycle of a round trip between the clocks
  task automatic test_reset_sweep();
    bit [31:0] v;
    wait_walk_end();
    busy_traffic();
    core.seed_per_mille = 0;
    for (int step = 0; step < 12; step++) begin
      @(posedge pclk);
      apb_write(8'h04, 32'h0001_0000 + step);
      wait_cycles(step * 4);
      core_reset(16);
      apb_read(8'h08, v);
      wait_walk_end();
    end
    for (int step = 0; step < 12; step++) begin
      @(posedge pclk);
      apb_write(8'h04, 32'h0002_0000 + step);
      wait_cycles(step * 4);
      #($urandom_range(900, 0) / 1000.0);
      apb_reset(8);
      apb_read(8'h04, v);
      apb_read(8'h0c, v);
      wait_cycles(40);
    end
    drain();
    read_all();
  endtask

  // throughput over a window with no violations
  task automatic throughput(int n, string what);
    longint offered;
    longint accepted;
    longint written;
    offered = win_offered;
    accepted = win_accepted;
    written = win_written;
    measuring = 1;
    wait_cycles(n);
    measuring = 0;
    if (win_accepted - accepted != win_offered - offered - (win_written - written) || win_offered - offered < n / 2)
      fail($sformatf("%s: %0d groups accepted of %0d offered, %0d in SSIT write cycles", what,
                     win_accepted - accepted, win_offered - offered, win_written - written));
  endtask

  // every register, byte strobes, protection and errors, and the clear interval
  task automatic test_apb();
    bit [31:0] v;
    bit e;
    kinds_t k;
    read_all();
    apb_read(8'h24, v);
    apb_read(8'h80 + 4 * $urandom_range(30, 0), v);
    apb_read(8'hfc, v);
    apb_read(8'h01, v);
    apb_read(8'h06, v);
    apb_read(8'h0b, v);
    apb_write(8'h00, 32'hffff_fffc);
    apb_write(8'h00, 32'h0000_0002, 4'h1);
    apb_write(8'h00, 32'h0000_0003, 4'h0);
    apb_write(8'h00, 32'h0000_0003, 4'he);
    apb_read(8'h00, v);
    apb_write(8'h00, 32'h3, 4'hf, 3'b000);
    apb_write(8'h00, 32'h3, 4'hf, 3'b011);
    apb_write(8'h00, 32'h3, 4'hf, 3'b101);
    apb_read(8'h00, v);
    apb_write(8'h04, 32'h1234_5678, 4'h5);
    apb_write(8'h04, 32'hab00_cd00, 4'ha, 3'b111);
    apb_write(8'h04, 32'hab00_cd00, 4'ha, 3'b101);
    apb_read(8'h04, v);
    for (int a = 8'h08; a <= 8'h20; a += 4)
      apb_write(a, 32'hffff_ffff);
    apb_write(8'h24, 32'h1);
    apb_write(8'h02, 32'h1);
    apb_write(8'h81, 32'h1);
    apb_write(8'h00, 32'h3);
    apb_write(8'h04, 32'h0001_0000);
    read_all();
    wait_walk_end();
    read_all();

    // clear interval values, with dispatch throughput after each
    traffic_on();
    core.replay = 1;
    core.pool = 40;
    apb_write(8'h04, 32'd0);
    wait_cycles(120);
    throughput(200, "CLEAR_INTERVAL 0");
    apb_write(8'h04, 32'd1);
    wait_cycles(120);
    throughput(200, "CLEAR_INTERVAL 1");
    apb_write(8'h04, 32'd255);
    wait_cycles(120);
    throughput(200, "CLEAR_INTERVAL 255");
    apb_write(8'h04, 32'd4095);
    wait_cycles(120);
    throughput(200, "CLEAR_INTERVAL 4095");
    apb_write(8'h04, 32'd0);
    if (model.verbose)
      $display("TB %0d: clear interval off", cyc);

    // stores held back for eight loads, for a training queue that fills during the walk
    traffic_off();
    core.auto_retire = 1;
    wait_cycles(100);
    begin
      ldq_instr st[8];
      ldq_instr lo[8];
      group('{2, 2, 2, 2, 0, 0, 0, 0}, 43'h6000);
      for (int i = 0; i < 4; i++) begin
        st[i] = grp_instr[i];
        st[i].has_addr = 1;
      end
      group('{2, 2, 2, 2, 0, 0, 0, 0}, 43'h6001);
      for (int i = 0; i < 4; i++) begin
        st[4 + i] = grp_instr[i];
        st[4 + i].has_addr = 1;
      end
      group('{1, 1, 1, 1, -1, -1, -1, -1}, 43'h6100);
      for (int i = 0; i < 4; i++)
        lo[i] = grp_instr[i];
      group('{1, 1, 1, 1, -1, -1, -1, -1}, 43'h6200);
      for (int i = 0; i < 4; i++)
        lo[4 + i] = grp_instr[i];
      for (int i = 0; i < 8; i++)
        ldx(lo[i], granule(), 8'hff);
      while (cyc - model.walk_end < 4200)
        @(cyc_ev);
      apb_write(8'h04, 32'(cyc - model.walk_end - 1));
      while (!model.walk_on)
        @(cyc_ev);
      core.react = 0;
      for (int i = 7; i >= 0; i--) begin
        sta(st[7 - i], lo[i].addr, 8'hff);
        @(cyc_ev);
      end
      wait_cycles(20);
      core.react = 1;
      squash(lo[0], 0);
      wait_cycles(60);
      apb_read(8'h08, v);
      apb_read(8'h18, v);
    end
    while (model.walk_on)
      @(cyc_ev);
    wait_cycles(100);
    traffic_on();
    core.pool = 40;
    wait_cycles(50);
    throughput(250, "after the walk");
    drain();
    read_all();
  endtask

  // sustained traffic with violations, trainings and one periodic walk in the window
  task automatic test_workload();
    longint start;
    wait_cycles(40);
    apb_write(8'h04, 32'd4095);
    wait_walk_end();
    traffic_on();
    core.replay = 1;
    core.pool = 120;
    core.squash_per_mille = 3;
    core.seed_per_mille = 6;
    core.snoop_seed_per_mille = 4;
    wait_cycles(60);
    measuring = 1;
    start = cyc;
    while (cyc < start + 4400) begin
      bit [31:0] v;
      apb_read(8'h0c + 4 * $urandom_range(5, 0), v);
      apb_read(8'h08, v);
      wait_pclk(20);
    end
    measuring = 0;
    $display("FIGURE fetch_group_rate %0.4f", real'(win_accepted) / real'(win_offered - win_written));
    $display("FIGURE mem_ops_per_cycle %0.4f", real'(win_ops) / real'(win_cycles));
    $display("window: %0d cycles, %0d groups offered, %0d accepted, %0d in SSIT write cycles, %0d memory operations",
             win_cycles, win_offered, win_accepted, win_written, win_ops);
    drain();
    read_all();
    $display("counters: TRAIN_COUNT %0d, TRAIN_DROP_COUNT %0d, TRAIN_STALE_COUNT %0d with a read window of %0d",
             reg_read[5], reg_read[6], reg_read[7], read_window);
  endtask

  int age_starts[4] = '{28, 53, 14, 42};
  int span_start;

  // bank entries one at a time
  ldq_instr sweep_ld[$];
  ldq_instr sweep_st[$];
  bit [42:0] sweep_addr[$];

  // a squash of one younger non-memory instruction ends the hold-off and discards no load
  task automatic end_holdoff();
    kinds_t k;
    empty_kinds(k);
    k[0] = 0;
    group(k, 43'h7f00);
    squash(slot_of(0));
    wait_cycles(3);
  endtask

  function automatic bit [7:0] lane_mask(int n, int r);
    return 8'h1 << ((n / 4 + r) % 8);
  endfunction

  function automatic int lane_port(int n, int r);
    return (n / 32 + r) % 2;
  endfunction

  task automatic wait_ldx_done();
    while (core.want_ldx.size() != 0)
      @(cyc_ev);
    wait_cycles(3);
  endtask

  task automatic wait_sta_done();
    while (core.want_sta.size() != 0)
      @(cyc_ev);
  endtask

  // retire everything in flight
  task automatic retire_all();
    core.hold_retire = 0;
    while (core.rob_q.size() != 0)
      @(cyc_ev);
    wait_cycles(4);
  endtask

  // filler loads until the next load pointer is p (bank in bits 1:0, entry above)
  task automatic advance_to(int p);
    kinds_t k;
    core.hold_retire = 0;
    while (core.next_lq[7:0] != 8'(p)) begin
      int n;
      n = (p - int'(core.next_lq[7:0]) + 4 * ldq_pkg::LQ_ENTRIES) % (4 * ldq_pkg::LQ_ENTRIES);
      if (n > 4)
        n = 4;
      empty_kinds(k);
      for (int i = 0; i < n; i++)
        k[i] = 1;
      group(k, 43'h7e00);
    end
    retire_all();
  endtask

  // stores and loads in turn, every entry of every bank filled, loads executed on one granule
  task automatic fill_pairs(bit [42:0] base, bit [42:0] g, int limit);
    sweep_ld.delete();
    sweep_st.delete();
    core.hold_retire = 1;
    core.lq_limit = limit;
    while (core.in_flight_loads() + 3 <= core.lq_limit) begin
      group('{2, 1, 2, 1, 2, 1, -1, -1}, base);
      for (int i = 0; i < 3; i++) begin
        sweep_st.push_back(slot_of(2 * i));
        sweep_ld.push_back(slot_of(2 * i + 1));
        slot_of(2 * i).has_addr = 1;
        ldx(slot_of(2 * i + 1), g, 8'hff);
      end
    end
    core.lq_limit = 4 * ldq_pkg::LQ_ENTRIES - 4;
    wait_ldx_done();
  endtask

  // each load checked by the store just before it, youngest first, so that every flush is older
  // than the pending one and each bank's oldest of a full hit set is seen once per entry
  task automatic age_sweep(bit [42:0] g, string what);
    longint f0;
    f0 = core.flushes_seen;
    for (int x = sweep_ld.size() - 1; x >= 0; x--) begin
      sta(sweep_st[x], g, 8'hff, lane_port(x, 0));
      @(cyc_ev);
    end
    wait_cycles(10);
    expect_flushes(f0, sweep_ld.size(), what);
  endtask

  // single-byte masks and a forwarding store on every entry, from each load port in turn
  task automatic byte_sweep(int r);
    longint f0;
    end_holdoff();
    sweep_addr.delete();
    for (int i = 0; i < r; i++)
      ldx(sweep_ld[sweep_ld.size() - 1 - i], granule(), 8'hff);
    foreach (sweep_ld[x]) begin
      sweep_addr.push_back(granule());
      ldx(sweep_ld[x], sweep_addr[x], lane_mask(x, r), 1, sweep_st[x].rob);
    end
    wait_ldx_done();

    // disjoint bytes from the forwarding store itself, full bytes from an older store
    f0 = core.flushes_seen;
    foreach (sweep_ld[x]) begin
      int p;
      p = lane_port(x, r);
      sta(sweep_st[x], sweep_addr[x], ~lane_mask(x, r), p);
      if (x > 0)
        sta(sweep_st[x - 1], sweep_addr[x], 8'hff, 1 - p);
      @(cyc_ev);
    end
    wait_sta_done();
    wait_cycles(10);
    expect_flushes(f0, 0, $sformatf("disjoint bytes and newer forwarding, round %0d", r));

    // the forwarding store itself on the load's byte, youngest first
    for (int x = sweep_ld.size() - 1; x >= 0; x--) begin
      sta(sweep_st[x], sweep_addr[x], lane_mask(x, r), lane_port(x, r + 1));
      @(cyc_ev);
    end
    wait_cycles(10);
    expect_flushes(f0, sweep_ld.size(), $sformatf("one shared byte, round %0d", r));
  endtask

  // snoops on retired loads find nothing
  task automatic retire_sweep();
    longint f0;
    end_holdoff();
    retire_all();
    f0 = core.flushes_seen;
    foreach (sweep_addr[x]) begin
      snoop(sweep_addr[x][42:3]);
      @(cyc_ev);
    end
    wait_cycles(10);
    expect_flushes(f0, 0, "snoops on retired loads");
  endtask

  // loads only, four a group, each on its own line
  task automatic fill_loads(bit [42:0] base);
    sweep_ld.delete();
    sweep_addr.delete();
    core.hold_retire = 1;
    while (core.in_flight_loads() + 4 <= 4 * ldq_pkg::LQ_ENTRIES - 4) begin
      group('{1, 1, 1, 1, -1, -1, -1, -1}, base);
      for (int i = 0; i < 4; i++) begin
        sweep_ld.push_back(slot_of(i));
        sweep_addr.push_back(granule());
        ldx(slot_of(i), sweep_addr[$], 8'hff);
      end
    end
    wait_ldx_done();
  endtask

  // one squash across the wrap, then squashes from the youngest load down to the oldest
  task automatic squash_sweep(bit [42:0] base);
    longint f0;
    // the squash from bank 0 entry 55 names the old wrap in every bank
    advance_to(4 * ldq_pkg::LQ_ENTRIES - 5);
    fill_loads(base);
    f0 = core.flushes_seen;
    squash(sweep_ld[1]);
    wait_cycles(2);
    for (int x = 1; x < sweep_ld.size(); x++) begin
      snoop(sweep_addr[x][42:3]);
      @(cyc_ev);
    end
    wait_cycles(10);
    expect_flushes(f0, 0, "snoops on discarded loads");

    // bank 2 entry 1 oldest, so that the first squash of the sweep names entry 0 of the next wrap there
    advance_to(6);
    fill_loads(base);
    f0 = core.flushes_seen;
    for (int x = sweep_ld.size() - 1; x >= 1; x--) begin
      squash(sweep_ld[x]);
      @(cyc_ev);
      snoop(sweep_addr[x][42:3]);
      @(cyc_ev);
      snoop(sweep_addr[x - 1][42:3]);
      wait_cycles(6);
    end
    wait_cycles(10);
    expect_flushes(f0, sweep_ld.size() - 1, "squashes from each load");
    retire_all();
  endtask

  // the ROB full, so that stores check loads 508 to 511 instructions younger, across the wrap bit
  // The head store's ROB ID steps by 7 and the load pointer by 1, so each entry meets one fixed value of
  // ROB ID bits 2:0 in a sweep. The phase pads the ROB IDs so that a second sweep meets the other values
  // of bits 2 and 1.
  function automatic int span_phase(int pad);
    return (int'(core.next_rob) + pad - 7 * ((int'(core.next_lq[7:0]) + 73) % (4 * ldq_pkg::LQ_ENTRIES))) & 7;
  endfunction

  task automatic span_sweep(int steps, int phase);
    kinds_t k;
    longint f0;
    if (phase >= 0) begin
      int pad;
      pad = 0;
      while (span_phase(pad) != phase)
        pad++;
      if (pad != 0) begin
        empty_kinds(k);
        for (int i = 0; i < pad; i++)
          k[i] = 0;
        group(k, 43'h7f00);
        retire_all();
      end
    end
    span_start = span_phase(0);
    core.rob_limit = 512;
    core.pool = 504;
    core.hold_retire = 0;
    core.retire_delay = 0;

    // groups of seven, stores in slots 0, 1 and 6 and a load in slot 5
    k = '{2, 2, 0, 0, 0, 1, 2, -1};
    while (core.rob_q.size() < 504) begin
      group(k, 43'h5a00);
      foreach (grp_instr[i])
        if (grp_instr[i].is_store())
          grp_instr[i].has_addr = 1;
    end

    f0 = core.flushes_seen;
    for (int n = 0; n < steps; n++) begin
      ldq_instr l5;
      ldq_instr s6;
      ldq_instr l7;
      ldq_instr h0;
      ldq_instr h1;
      ldq_instr h6;
      h0 = core.rob_q[0];
      h1 = core.rob_q[1];
      h6 = core.rob_q[6];
      group('{2, 2, 0, 0, 0, 1, 2, 1}, 43'h5a00);
      l5 = slot_of(5);
      s6 = slot_of(6);
      l7 = slot_of(7);
      if (10'(l7.rob - h0.rob) != 10'd511 || ((int'(h0.rob) - 7 * int'(l7.lqptr[7:0])) & 7) != span_start)
        fail($sformatf("span set-up: load rob %03h lqid %03h after the head store %03h, phase %0d wanted",
                       l7.rob, l7.lqptr, h0.rob, span_start));
      slot_of(0).has_addr = 1;
      slot_of(1).has_addr = 1;
      s6.has_addr = 1;
      wait_cycles(5);
      ldx(l5, granule(), 8'hff);
      ldx(l7, granule(), 8'hff);
      sta(h0, l7.addr, 8'hff, 0);
      sta(s6, l7.addr, 8'hff, 1);
      @(cyc_ev);
      sta(h1, l5.addr, 8'hff, 0);
      sta(h6, granule(), 8'hff, 1);
      wait_cycles(7);
      squash(l7);
      wait_cycles(2);
    end
    wait_cycles(10);
    expect_flushes(f0, 2 * steps, "stores 508 to 511 instructions older");
    core.rob_limit = 480;
    core.pool = 0;
    core.retire_delay = 8;
    release_stores();
    core.auto_sta = 1;
    retire_all();
    core.auto_sta = 0;
  endtask

  // full banks: a squash that discards no load keeps every entry
  task automatic test_full_squash();
    bit [42:0] g;
    wait_walk_end();
    directed_on();
    core.react = 0;
    core.auto_sta = 0;
    apb_write(8'h00, 32'h1);
    wait_cycles(150);
    g = granule();
    fill_pairs(43'h3600, g, 4 * ldq_pkg::LQ_ENTRIES);
    end_holdoff();
    age_sweep(g, "full banks after a squash of a younger non-memory instruction");
    retire_all();
    core.react = 1;
    apb_write(8'h00, 32'h3);
    wait_cycles(150);
    drain();
    read_all();
  endtask

  task automatic test_entries();
    bit [42:0] g;
    wait_walk_end();
    directed_on();
    core.react = 0;
    core.auto_sta = 0;
    apb_write(8'h00, 32'h1);
    wait_cycles(150);

    // entries allocated from 0, every load port, store port and byte lane
    g = granule();
    fill_pairs(43'h3300, g, 4 * ldq_pkg::LQ_ENTRIES - 4);
    age_sweep(g, "age from entry 0");
    for (int r = 0; r < 3; r++)
      byte_sweep(r);
    retire_sweep();

    // squashes with the queue across its wrap
    squash_sweep(43'h3400);

    // The age matrix again with the oldest entry elsewhere and bank 0 full, so that its oldest and
    // youngest entries are neighbours. No squash is presented while a bank is full.
    foreach (age_starts[i]) begin
      advance_to(4 * age_starts[i]);
      end_holdoff();
      g = granule();
      fill_pairs(43'h3500 + i, g, 4 * ldq_pkg::LQ_ENTRIES);
      age_sweep(g, $sformatf("age from entry %0d", age_starts[i]));
      retire_all();
    end

    end_holdoff();
    retire_all();
    span_sweep(4 * ldq_pkg::LQ_ENTRIES, -1);
    span_sweep(4 * ldq_pkg::LQ_ENTRIES, span_start ^ 6);

    core.react = 1;
    apb_write(8'h00, 32'h3);
    wait_cycles(150);
    drain();
    read_all();
  endtask

  // store sets: every set trained, written and read through the last-store table
  localparam int PAIRS = 256;

  // the store of pair n sits in slot 7 and its load in slot 6, each on a row of its own
  function automatic bit [42:0] pair_base(int n);
    return 43'(n);
  endfunction

  // a group with fill stores in slots 0 to rank-1, ahead of the memory operation in slot s
  task automatic ranked(int s, int kind, int rank, bit [42:0] base, output ldq_instr x);
    kinds_t k;
    empty_kinds(k);
    for (int i = 0; i < rank; i++)
      k[i] = 2;
    k[s] = kind;
    group(k, base);
    x = slot_of(s);
  endtask

  task automatic train_sets();
    ldq_instr st[4];
    ldq_instr lo[4];
    longint drops;
    drops = model.cnt_hi[model.C_DROP];
    for (int b = 0; b < PAIRS / 4; b++) begin
      kinds_t k;
      for (int i = 0; i < 4; i++) begin
        empty_kinds(k);
        k[7] = 2;
        group(k, pair_base(4 * b + i));
        st[i] = slot_of(7);
        st[i].has_addr = 1;
        empty_kinds(k);
        k[6] = 1;
        group(k, pair_base(4 * b + i));
        lo[i] = slot_of(6);
        ldx(lo[i], granule(), 8'hff);
      end
      wait_cycles(7);
      for (int i = 3; i >= 0; i--) begin
        sta(st[i], lo[i].addr, 8'hff);
        @(cyc_ev);
      end
      wait_cycles(45);
    end
    wait_cycles(30);
    if (model.alloc_ssid != 0 || model.cnt_hi[model.C_DROP] != drops)
      fail($sformatf("set training: allocation counter at %0d and %0d drops, the case needs all %0d sets and no drop",
                     model.alloc_ssid, model.cnt_hi[model.C_DROP] - drops, PAIRS));
  endtask

  // one batch: write, read, flush with a set, retire, read, squash, read
  task automatic lfst_batch(int pairs[$], int round);
    ldq_instr st[$];
    ldq_instr lo[$];
    ldq_instr x;
    core.hold_retire = 1;
    foreach (pairs[i]) begin
      ranked(7, 2, (pairs[i] + round) % 6, pair_base(pairs[i]), x);
      st.push_back(x);
      x.has_addr = 1;
    end
    foreach (pairs[i]) begin
      ranked(6, 1, (pairs[i] + round + 3) % 6, pair_base(pairs[i]), x);
      lo.push_back(x);
      ldx(x, granule(), 8'hff);
    end
    wait_cycles(8);

    // each load flushed by its own store, youngest first, one training at a time
    for (int i = lo.size() - 1; i >= 0; i--) begin
      sta(st[i], lo[i].addr, 8'hff);
      wait_cycles(9);
    end
    wait_cycles(10);
    // the other five write ports and read ports for each set
    for (int r = 1; r < 6; r++) begin
      foreach (pairs[i]) begin
        ranked(7, 2, (pairs[i] + round + r) % 6, pair_base(pairs[i]), x);
        x.has_addr = 1;
      end
      foreach (pairs[i])
        ranked(6, 1, (pairs[i] + round + r + 3) % 6, pair_base(pairs[i]), x);
    end
    core.hold_retire = 0;
    release_stores();
    while (core.rob_q.size() != 0)
      @(cyc_ev);
    wait_cycles(2);

    // reads after the stores retired, twice, the first from read port 0
    for (int n = 0; n < 2; n++)
      foreach (pairs[i])
        ranked(6, 1, n * (1 + pairs[i] % 5), pair_base(pairs[i]), x);

    // writes discarded four or more cycles after acceptance, then reads
    core.hold_retire = 1;
    st.delete();
    foreach (pairs[i]) begin
      ranked(7, 2, (pairs[i] + round + 2) % 6, pair_base(pairs[i]), x);
      st.push_back(x);
    end
    wait_cycles(5);
    squash(st[0]);
    wait_cycles(2);

    // the reads come after the discarded ROB IDs, so that a stale entry would name an older store
    for (int i = 0; i < 8; i++)
      group('{0, 0, 0, 0, 0, 0, 0, 0}, 43'h7f00);
    foreach (pairs[i])
      ranked(6, 1, 0, pair_base(pairs[i]), x);
    wait_cycles(8);
    core.hold_retire = 0;
    release_stores();
    while (core.rob_q.size() != 0)
      @(cyc_ev);
  endtask

  task automatic test_sets();
    wait_walk_end();
    directed_on();
    core.retire_delay = 2;
    core.sta_delay = 6;
    train_sets();

    // batches of sets 32 apart, so that a set and the sets that differ from it in one bit meet
    for (int b = 0; b < 32; b++) begin
      int pairs[$];
      for (int i = 0; i < 8; i++)
        pairs.push_back(b + 32 * i);
      lfst_batch(pairs, b);
    end

    // both entries with a set, either one smaller, and one row with the store in its lower half
    train_pair_two(pair_base(3), 7, pair_base(0), 6);
    train_pair_two(pair_base(4), 7, pair_base(7), 6);
    train_pair_two(43'h2000, 5, 43'h2001, 5);

    // a training whose load bank is busy for most of its read window
    busy_bank_case(13, 43'ha13);
    busy_bank_case(10, 43'ha10);
    drain();
    read_all();
  endtask

  task automatic run_test();
    case (test)
      "workload": test_workload();
      "flush": test_flush();
      "squash": test_squash();
      "train": test_train();
      "retire": test_retire();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "reset_sweep": test_reset_sweep();
      "apb": test_apb();
      "entries": test_entries();
      "sets": test_sets();
      "full_squash": test_full_squash();
      "read_window": test_read_window();
      default: fail($sformatf("unknown test %s", test));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("read_window=%d", read_window))
      read_window = 16;
    void'($urandom(seed));
    pclk_offset = 0.1 + $urandom_range(9700, 0) / 1000.0;
    max_cycles = 20000;
    model = new();
    model.clk_period = period_ns > 0 ? period_ns : 0.9009;
    model.verbose = $test$plusargs("verbose");
    model.read_window = read_window;
    if (read_window < 1)
      fail($sformatf("read window of %0d cycles", read_window));
    apb_model = new(model);
    core = new(model);
    rst_drive = 0;
    // the core waits for the first reset too, whatever state the variables start in
    rst_low_count = 4;
    rst_n = 0;
    presetn = 0;
    scan_en = 0;
    scan_in = 0;
    pin = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    apb_pstrb = 0;
    apb_pprot = 0;
    for (int n = 0; n < 3; n++)
      lrb_in[n] = 0;

    fork
      begin
        wait_pclk(8 + $urandom_range(3, 0));
        #2;
        presetn = 1;
      end
      begin
        wait_cycles(16 + $urandom_range(5, 0));
        rst_drive = 1;
      end
    join

    run_test();

    if (!failed) begin
      $display("run %s: %0d clk cycles, %0d flushes seen, %0d squashes, %0d store seeds, %0d snoop seeds, %0d APB reads",
               test, cyc, core.flushes_seen, core.squashes, core.seeds, core.snoop_seeds, apb_model.n_reads);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
