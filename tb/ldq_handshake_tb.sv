`timescale 1ns/1fs

module ldq_handshake_tb;

  import ldq_pkg::*;

  localparam real CLK_PERIOD = 0.9009;
  localparam real PCLK_PERIOD = 10.0;

  // The walk after the first release ends within 260 cycles, and one more round trip brings
  // CLEAR_COUNT 1 into the snapshot before the core reset under test.
  localparam int SETTLE_CYCLES = 320;

  // the first transfer after a release comes within 8 pclk and 8 clk cycles, and its copy after it
  localparam int TAIL_CYCLES = 150;

  // 4 pclk and 4 clk cycles, rounded up
  localparam int ROUND_TRIP_CYCLES = 49;

  // 8 pclk and 8 clk cycles
  localparam real SETTINGS_LATENCY = 8 * PCLK_PERIOD + 8 * CLK_PERIOD;

  // design ports
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [7:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic dsp_ready;
  logic [SLOTS-1:0] dsp_wait_valid;
  logic [SLOTS*ROB_W-1:0] dsp_wait_rob;
  logic fl_valid;
  logic [ROB_W-1:0] fl_rob;
  logic [LQPTR_W-1:0] fl_lqid;
  logic [1:0] fl_cause;
  logic [LRB_W-1:0] lrb_out [3];
  logic [TOP_CHAINS-1:0] scan_out;

  ldq_top dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .scan_en(1'b0), .scan_in('0), .scan_out(scan_out),
    .ldx0_valid(1'b0), .ldx0_lqid('0), .ldx0_addr('0), .ldx0_mask('0), .ldx0_fwd_valid(1'b0), .ldx0_fwd_rob('0),
    .ldx1_valid(1'b0), .ldx1_lqid('0), .ldx1_addr('0), .ldx1_mask('0), .ldx1_fwd_valid(1'b0), .ldx1_fwd_rob('0),
    .ldx2_valid(1'b0), .ldx2_lqid('0), .ldx2_addr('0), .ldx2_mask('0), .ldx2_fwd_valid(1'b0), .ldx2_fwd_rob('0),
    .sta0_valid(1'b0), .sta0_addr('0), .sta0_mask('0), .sta0_rob('0), .sta0_pchash('0),
    .sta1_valid(1'b0), .sta1_addr('0), .sta1_mask('0), .sta1_rob('0), .sta1_pchash('0),
    .snp_valid(1'b0), .snp_line('0),
    .dsp_valid('0), .dsp_load('0), .dsp_store('0), .dsp_pc('0), .dsp_rob('0), .dsp_lqid('0),
    .dsp_ready(dsp_ready), .dsp_wait_valid(dsp_wait_valid), .dsp_wait_rob(dsp_wait_rob),
    .ret_rob_head('0), .ret_lq_head('0), .ret_squash_valid(1'b0), .ret_squash_rob('0), .ret_squash_lqid('0),
    .fl_valid(fl_valid), .fl_rob(fl_rob), .fl_lqid(fl_lqid), .fl_cause(fl_cause),
    .lrb_in_lane0('0), .lrb_in_lane1('0), .lrb_in_lane2('0),
    .lrb_out_lane0(lrb_out[0]), .lrb_out_lane1(lrb_out[1]), .lrb_out_lane2(lrb_out[2]),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_pstrb(4'hf), .apb_pprot(3'b001),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr)
  );

  // clocks
  bit pclk_on;
  real pclk_phase;

  initial begin
    clk = 0;
    forever begin
      #(CLK_PERIOD / 2.0) clk = 1;
      #(CLK_PERIOD / 2.0) clk = 0;
    end
  end

  // pclk stops at the end of a period when pclk_on falls, and restarts pclk_phase after it rises
  always begin
    pclk = 0;
    wait (pclk_on);
    #(pclk_phase);
    while (pclk_on) begin
      pclk = 1;
      #(PCLK_PERIOD / 2.0);
      pclk = 0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // settings as written
  localparam logic [1:0] CTRL_RESET = 2'b11;
  localparam logic [31:0] CLEAR_INTERVAL_RESET = 32'h0001_0000;
  // 256 writes span 7.7 us, so the pending request's settings are still on record after a core
  // reset of up to about 8,000 cycles.
  localparam int WRITES_KEPT = 256;

  realtime written_at [WRITES_KEPT];
  logic [1:0] written_ctrl [WRITES_KEPT];
  logic [31:0] written_interval [WRITES_KEPT];
  int writes;

  function automatic void record_settings(logic [1:0] ctrl, logic [31:0] interval);
    written_at[writes % WRITES_KEPT] = $realtime;
    written_ctrl[writes % WRITES_KEPT] = ctrl;
    written_interval[writes % WRITES_KEPT] = interval;
    writes++;
  endfunction

  // APB writes, one every three pclk cycles
  // CTRL and CLEAR_INTERVAL are written in turn, each with a value other than its last, so nearly
  // every pclk transfer moves hold_*. CLEAR_INTERVAL counts through 1 to 4095, which all give the
  // 4096-cycle floor and start no walk, and no two settings within a case are alike.
  bit writing;
  bit write_ctrl;
  bit [1:0] ctrl;
  bit [31:0] interval;

  initial begin
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    interval = 1;
    forever begin
      @(posedge pclk);
      #1;
      if (!writing) begin
        apb_psel = 0;
        apb_penable = 0;
        continue;
      end
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = 1;
      apb_paddr = write_ctrl ? 8'h00 : 8'h04;
      ctrl = written_ctrl[(writes - 1) % WRITES_KEPT] + 2'd1;
      apb_pwdata = write_ctrl ? {30'd0, ctrl} : interval;
      @(posedge pclk);
      #1;
      apb_penable = 1;
      do
        @(posedge pclk);
      while (apb_pready !== 1'b1);
      if (write_ctrl)
        record_settings(ctrl, written_interval[(writes - 1) % WRITES_KEPT]);
      else
        record_settings(written_ctrl[(writes - 1) % WRITES_KEPT], apb_pwdata);
      #1;
      apb_penable = 0;
      apb_psel = 0;
      if (!write_ctrl)
        interval = interval % 4095 + 1;
      write_ctrl = !write_ctrl;
    end
  end

  // data of the crossing and its loads
  wire [6*32:0] snapshot = {dut.u_apb_core.snap_clearing, dut.u_apb_core.snap_flush_count,
                            dut.u_apb_core.snap_snoop_flush_count, dut.u_apb_core.snap_train_count,
                            dut.u_apb_core.snap_train_drop_count, dut.u_apb_core.snap_train_stale_count,
                            dut.u_apb_core.snap_clear_count};
  wire [33:0] hold = {dut.u_apb_regs.hold_ctrl, dut.u_apb_regs.hold_clear_interval};
  wire copy_load = dut.u_apb_regs.prst_n && dut.u_apb_regs.transfer && dut.u_apb_regs.started;
  wire settings_load = dut.u_apb_core.transfer;

  real phase_now;
  int offset_now;
  bit armed;
  realtime snapshot_changed;
  realtime copy_loaded;
  realtime hold_changed;
  realtime settings_loaded;
  int copy_loads;
  int copy_loads_new;
  int settings_loads;
  int settings_loads_new;
  int copy_faults;
  int settings_faults;
  int unknowns;
  realtime copy_margin;
  realtime settings_margin;
  int cases_failed;
  bit case_failed;

  function automatic void fault(string what, realtime changed, realtime loaded);
    case_failed = 1;
    if (copy_faults + settings_faults <= 10)
      $display("FAIL handshake: phase %0d ps, assertion %0d: %s at %.3f ns, %0d ps after the data changed at %.3f ns",
               int'(phase_now * 1000.0), offset_now, what, loaded, int'((loaded - changed) * 1000.0), changed);
  endfunction

  // A change in the same time step as a load counts as a hit whichever event runs first.
  always @(snapshot) begin
    if (copy_loaded == $realtime && armed) begin
      copy_faults++;
      fault("copy_* loaded", $realtime, copy_loaded);
    end
    snapshot_changed = $realtime;
  end

  always @(hold) begin
    if (settings_loaded == $realtime && armed) begin
      settings_faults++;
      fault("cfg_* loaded", $realtime, settings_loaded);
    end
    hold_changed = $realtime;
  end

  always @(posedge pclk) begin
    if (armed && dut.u_apb_regs.prst_n === 1'b1 && dut.u_apb_regs.started === 1'b1 && $isunknown(copy_load)) begin
      unknowns++;
      $display("FAIL handshake: copy load unknown at %.3f ns", $realtime);
    end
    if (armed && copy_load === 1'b1) begin
      copy_loads++;
      if (snapshot_changed > copy_loaded)
        copy_loads_new++;
      copy_loaded = $realtime;
      if ($realtime - snapshot_changed < copy_margin)
        copy_margin = $realtime - snapshot_changed;
      if ($realtime - snapshot_changed < CLK_PERIOD) begin
        copy_faults++;
        fault("copy_* loaded", snapshot_changed, $realtime);
      end
    end
  end

  always @(posedge clk) begin
    if (armed && dut.u_apb_core.rst_n === 1'b1 && dut.u_apb_core.apb_alive === 1'b1 && $isunknown(settings_load)) begin
      unknowns++;
      $display("FAIL handshake: settings load unknown at %.3f ns", $realtime);
    end
    if (armed && settings_load === 1'b1) begin
      settings_loads++;
      if (hold_changed > settings_loaded)
        settings_loads_new++;
      settings_loaded = $realtime;
      if ($realtime - hold_changed < settings_margin)
        settings_margin = $realtime - hold_changed;
      if ($realtime - hold_changed < CLK_PERIOD) begin
        settings_faults++;
        fault("cfg_* loaded", hold_changed, $realtime);
      end
    end
  end

  // last pclk request
  // An edge in the APB reset counts as one, because the reset voids the request made before it and
  // leaves hold_* at the reset values.
  realtime requested;

  always @(posedge pclk)
    if (dut.u_apb_regs.prst_n === 1'b0 || dut.u_apb_regs.transfer === 1'b1)
      requested = $realtime;

  // the most recent write of these settings made by the time given, or -1
  function automatic int written_index(realtime at, logic [1:0] ctrl, logic [31:0] interval);
    for (int i = writes - 1; i >= 0 && i >= writes - WRITES_KEPT; i--)
      if (written_at[i % WRITES_KEPT] <= at && written_ctrl[i % WRITES_KEPT] === ctrl &&
          written_interval[i % WRITES_KEPT] === interval)
        return i;
    return -1;
  endfunction

  // the time at which a write was replaced, or the time given while it is in force
  function automatic realtime replaced_at(int index, realtime at);
    if (index + 1 < writes && written_at[(index + 1) % WRITES_KEPT] <= at)
      return written_at[(index + 1) % WRITES_KEPT];
    return at;
  endfunction

  // first settings load after each core-reset release
  // The release is the clk edge that first samples rst_n high, the one that ends cycle 0.
  real release_bound;
  bit core_alone;
  logic rst_n_sampled;
  realtime released;
  realtime release_requested;
  realtime release_loaded;
  bit release_waiting;
  bit release_overdue;
  bit release_off_reset;
  bit release_check;
  int releases;
  int releases_loaded [2];
  int releases_older [2];
  int release_late;
  int release_stale;
  int release_unreset;
  int release_cases_failed;
  bit release_case_failed;
  realtime release_worst [2];
  int release_worst_phase [2];
  int release_worst_offset [2];
  realtime settings_oldest [2];

  // settings written before the release, in force on cfg_*
  real arrival_bound;
  int arrival_target;
  int arrival_index;
  logic [33:0] arrival_cfg;
  realtime arrival_loaded;
  bit arrival_watching;
  bit arrival_waiting;
  bit arrival_overdue;
  int arrival_late;
  int arrival_reverted;
  realtime arrival_worst [2];
  int arrival_worst_phase [2];
  int arrival_worst_offset [2];

  function automatic void release_fault(string what);
    release_case_failed = 1;
    if (release_late + release_stale + release_unreset + arrival_late + arrival_reverted <= 10)
      $display("FAIL handshake: phase %0d ps, assertion %0d, %s: %s",
               int'(phase_now * 1000.0), offset_now, core_alone ? "core reset" : "both resets", what);
  endfunction

  function automatic void arrival_stop(string when);
    if (arrival_waiting && !arrival_overdue) begin
      arrival_late++;
      release_fault($sformatf("settings written before the release at %.3f ns not in force %s",
                              released, when));
    end
    arrival_waiting = 0;
    arrival_watching = 0;
  endfunction

  always @(posedge clk) begin
    if (settings_load === 1'b1)
      arrival_loaded = $realtime;
    if (release_waiting && settings_load === 1'b1) begin
      release_waiting = 0;
      release_check = 1;
      release_loaded = $realtime;
      releases_loaded[core_alone]++;
      if ($realtime - released > release_worst[core_alone]) begin
        release_worst[core_alone] = $realtime - released;
        release_worst_phase[core_alone] = int'(phase_now * 1000.0);
        release_worst_offset[core_alone] = offset_now;
      end
    end else if (release_waiting && !release_overdue && $realtime - released > release_bound) begin
      release_overdue = 1;
      release_late++;
      release_fault($sformatf("no settings load within %.3f ns of the release at %.3f ns", release_bound, released));
    end
    if (arrival_waiting && !arrival_overdue && $realtime - released > arrival_bound) begin
      arrival_overdue = 1;
      arrival_late++;
      release_fault($sformatf("settings written before the release at %.3f ns not in force within %.3f ns",
                              released, arrival_bound));
    end
    if (rst_n === 1'b0 && rst_n_sampled === 1'b1)
      arrival_stop("before the next reset");
    if (rst_n === 1'b1 && rst_n_sampled === 1'b0) begin
      releases++;
      released = $realtime;
      release_requested = requested;
      release_waiting = 1;
      release_overdue = 0;
      release_off_reset = 0;
      arrival_target = -1;
      for (int i = writes - 1; i >= 0 && arrival_target < 0; i--)
        if (written_at[i % WRITES_KEPT] < released)
          arrival_target = i;
      arrival_cfg = 'x;
      arrival_watching = 1;
      arrival_waiting = 1;
      arrival_overdue = 0;
    end
    rst_n_sampled = rst_n;
  end

  // The first load must bring the settings of the request pending at the release or of a later one,
  // so they must have been in force on pclk at that request's edge or after it.
  // cfg_* are read half a cycle after the edge that loads them.
  wire [33:0] cfg = {dut.u_apb_core.cfg_train_en, dut.u_apb_core.cfg_pred_en, dut.u_apb_core.cfg_clear_interval};

  always @(negedge clk) begin
    if (release_check) begin
      int index;
      realtime replaced;
      release_check = 0;
      index = written_index(release_loaded, cfg[33:32], cfg[31:0]);
      replaced = replaced_at(index, release_loaded);
      if (index >= 0 && index < arrival_target) begin
        releases_older[core_alone]++;
        if (released - replaced > settings_oldest[core_alone])
          settings_oldest[core_alone] = released - replaced;
      end
      if (index < 0 || replaced < release_requested) begin
        release_stale++;
        release_fault($sformatf("CTRL %0d and CLEAR_INTERVAL %0d loaded at %.3f ns, %s", cfg[33:32], cfg[31:0],
                                release_loaded, index < 0 ? $sformatf("not among the last %0d writes", WRITES_KEPT) :
                                $sformatf("replaced at %.3f ns, before the request at %.3f ns", replaced,
                                          release_requested)));
      end
    end else if (release_waiting && !release_off_reset && cfg !== {CTRL_RESET, CLEAR_INTERVAL_RESET}) begin
      release_off_reset = 1;
      release_unreset++;
      release_fault($sformatf("cfg_* off their reset values at %.3f ns, before the first settings load", $realtime));
    end
  end

  // Once the settings written before the release are in force, cfg_* may only move on to a later write.
  always @(negedge clk) begin
    if (arrival_watching && cfg !== arrival_cfg) begin
      int index;
      realtime arrived;
      arrival_cfg = cfg;
      index = written_index($realtime, cfg[33:32], cfg[31:0]);
      if (arrival_waiting && index >= arrival_target) begin
        arrival_waiting = 0;
        arrival_index = index;
        arrived = arrival_loaded > released ? arrival_loaded : released;
        if (arrived - released > arrival_worst[core_alone]) begin
          arrival_worst[core_alone] = arrived - released;
          arrival_worst_phase[core_alone] = int'(phase_now * 1000.0);
          arrival_worst_offset[core_alone] = offset_now;
        end
      end else if (!arrival_waiting) begin
        if (index <= arrival_index) begin
          arrival_reverted++;
          release_fault($sformatf("CTRL %0d and CLEAR_INTERVAL %0d on cfg_* at %.3f ns, not a later write than those in force",
                                  cfg[33:32], cfg[31:0], $realtime));
          arrival_watching = 0;
        end
        arrival_index = index;
      end
    end
  end

  int phase_step;
  int offset_step;
  int reset_cycles;
  int cases;

  // one case: both resets with pclk restarted at the phase, then a core reset at the offset
  task automatic run_case(real phase, int offset);
    phase_now = phase;
    offset_now = offset;
    case_failed = 0;
    release_case_failed = 0;
    core_alone = 0;
    writing = 0;
    @(negedge clk);
    rst_n = 0;
    presetn = 0;
    pclk_on = 0;
    #(PCLK_PERIOD + 1.0);
    @(posedge clk);
    pclk_phase = phase;
    pclk_on = 1;
    fork
      begin
        repeat (8) @(posedge pclk);
        #2;
        record_settings(CTRL_RESET, CLEAR_INTERVAL_RESET);
        presetn = 1;
      end
      begin
        repeat (100) @(negedge clk);
        rst_n = 1;
      end
    join
    armed = 1;
    writing = 1;

    repeat (SETTLE_CYCLES + offset) @(negedge clk);
    rst_n = 0;
    repeat (reset_cycles) @(negedge clk);
    core_alone = 1;
    rst_n = 1;
    repeat (TAIL_CYCLES) @(negedge clk);
    if (release_waiting && !release_overdue) begin
      release_late++;
      release_fault($sformatf("no settings load in the %0d cycles after the release at %.3f ns", TAIL_CYCLES, released));
    end
    release_waiting = 0;
    arrival_stop($sformatf("in the %0d cycles after it", TAIL_CYCLES));
    if (case_failed)
      cases_failed++;
    if (release_case_failed)
      release_cases_failed++;
  endtask

  initial begin
    rst_n = 0;
    presetn = 0;
    pclk_on = 0;
    armed = 0;
    snapshot_changed = -1.0e6;
    copy_loaded = -1.0e6;
    hold_changed = -1.0e6;
    settings_loaded = -1.0e6;
    requested = -1.0e6;
    arrival_loaded = -1.0e6;
    copy_margin = 1.0e6;
    settings_margin = 1.0e6;
    if (!$value$plusargs("phase_step=%d", phase_step))
      phase_step = 200;
    if (!$value$plusargs("offset_step=%d", offset_step))
      offset_step = 1;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 16;
    if (!$value$plusargs("release_bound_ns=%f", release_bound))
      release_bound = SETTINGS_LATENCY;
    if (!$value$plusargs("settings_bound_ns=%f", arrival_bound))
      arrival_bound = SETTINGS_LATENCY;

    for (int phase = 100; phase <= 9900; phase += phase_step)
      for (int offset = 0; offset <= ROUND_TRIP_CYCLES; offset += offset_step) begin
        run_case(phase / 1000.0, offset);
        cases++;
      end

    $display("handshake: %0d cases with rst_n low for %0d cycles, %0d copy loads (%0d of a changed snapshot), %0d settings loads (%0d of changed settings)",
             cases, reset_cycles, copy_loads, copy_loads_new, settings_loads, settings_loads_new);
    $display("handshake: closest copy load %.3f ns and closest settings load %.3f ns after a change",
             copy_margin, settings_margin);
    for (int alone = 1; alone >= 0; alone--) begin
      $display("handshake: first settings load after the release of %s at most %.3f ns (%0d clk cycles) after it, at phase %0d ps, assertion %0d",
               alone ? "a core reset" : "both resets", release_worst[alone],
               int'(release_worst[alone] / CLK_PERIOD), release_worst_phase[alone], release_worst_offset[alone]);
      $display("handshake: %0d of %0d such loads with settings replaced before the release, at most %.3f ns before it",
               releases_older[alone], releases_loaded[alone], settings_oldest[alone]);
      $display("handshake: settings written before the release of %s in force at most %.3f ns (%0d clk cycles) after it, at phase %0d ps, assertion %0d",
               alone ? "a core reset" : "both resets", arrival_worst[alone],
               int'(arrival_worst[alone] / CLK_PERIOD), arrival_worst_phase[alone], arrival_worst_offset[alone]);
    end
    if (copy_faults + settings_faults + unknowns > 0)
      $display("FAIL handshake: %0d copy loads and %0d settings loads within %.4f ns of a change, in %0d of %0d cases, %0d unknown loads",
               copy_faults, settings_faults, CLK_PERIOD, cases_failed, cases, unknowns);
    if (release_late + release_stale + release_unreset > 0)
      $display("FAIL handshake: %0d of %0d releases with no settings load within %.3f ns, %0d with settings neither of the pending request nor of a later one, %0d with cfg_* off reset before it, in %0d of %0d cases",
               release_late, releases, release_bound, release_stale, release_unreset,
               release_cases_failed, cases);
    if (arrival_late + arrival_reverted > 0)
      $display("FAIL handshake: %0d of %0d releases with the settings written before them not in force within %.3f ns, %0d with cfg_* going back to an earlier write, in %0d of %0d cases",
               arrival_late, releases, arrival_bound, arrival_reverted, release_cases_failed, cases);
    if (copy_faults + settings_faults + unknowns + release_late + release_stale + release_unreset +
        arrival_late + arrival_reverted > 0) begin
      $error("handshake timing");
    end else if (copy_loads_new == 0 || settings_loads_new == 0) begin
      $display("FAIL handshake: no load of changed data was checked");
      $error("handshake timing");
    end else if (releases_loaded[1] == 0) begin
      $display("FAIL handshake: no settings load after a core reset was checked");
      $error("handshake timing");
    end else begin
      $display("PASS handshake: %0d copy loads and %0d settings loads in %0d cases, none within %.4f ns of a change, and after each of %0d releases the first settings load within %.3f ns (bound %.3f ns) and no older than the pending request, and the settings written before the release in force within %.3f ns (bound %.3f ns)",
               copy_loads, settings_loads, cases, CLK_PERIOD, releases,
               release_worst[0] > release_worst[1] ? release_worst[0] : release_worst[1], release_bound,
               arrival_worst[0] > arrival_worst[1] ? arrival_worst[0] : arrival_worst[1], arrival_bound);
    end
    $finish;
  end

endmodule
