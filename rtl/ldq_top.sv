module ldq_top
  import ldq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out,

  input  logic ldx0_valid,
  input  logic [LQID_W-1:0] ldx0_lqid,
  input  logic [ADDR_W-1:0] ldx0_addr,
  input  logic [MASK_W-1:0] ldx0_mask,
  input  logic ldx0_fwd_valid,
  input  logic [ROB_W-1:0] ldx0_fwd_rob,
  input  logic ldx1_valid,
  input  logic [LQID_W-1:0] ldx1_lqid,
  input  logic [ADDR_W-1:0] ldx1_addr,
  input  logic [MASK_W-1:0] ldx1_mask,
  input  logic ldx1_fwd_valid,
  input  logic [ROB_W-1:0] ldx1_fwd_rob,
  input  logic ldx2_valid,
  input  logic [LQID_W-1:0] ldx2_lqid,
  input  logic [ADDR_W-1:0] ldx2_addr,
  input  logic [MASK_W-1:0] ldx2_mask,
  input  logic ldx2_fwd_valid,
  input  logic [ROB_W-1:0] ldx2_fwd_rob,

  input  logic sta0_valid,
  input  logic [ADDR_W-1:0] sta0_addr,
  input  logic [MASK_W-1:0] sta0_mask,
  input  logic [ROB_W-1:0] sta0_rob,
  input  logic [PCHASH_W-1:0] sta0_pchash,
  input  logic sta1_valid,
  input  logic [ADDR_W-1:0] sta1_addr,
  input  logic [MASK_W-1:0] sta1_mask,
  input  logic [ROB_W-1:0] sta1_rob,
  input  logic [PCHASH_W-1:0] sta1_pchash,

  input  logic snp_valid,
  input  logic [LINE_W-1:0] snp_line,

  input  logic [SLOTS-1:0] dsp_valid,
  input  logic [SLOTS-1:0] dsp_load,
  input  logic [SLOTS-1:0] dsp_store,
  input  logic [SLOTS*PC_W-1:0] dsp_pc,
  input  logic [SLOTS*ROB_W-1:0] dsp_rob,
  input  logic [SLOTS*LQPTR_W-1:0] dsp_lqid,
  output logic dsp_ready,
  output logic [SLOTS-1:0] dsp_wait_valid,
  output logic [SLOTS*ROB_W-1:0] dsp_wait_rob,

  input  logic [ROB_W-1:0] ret_rob_head,
  input  logic [LQPTR_W-1:0] ret_lq_head,
  input  logic ret_squash_valid,
  input  logic [ROB_W-1:0] ret_squash_rob,
  input  logic [LQPTR_W-1:0] ret_squash_lqid,

  output logic fl_valid,
  output logic [ROB_W-1:0] fl_rob,
  output logic [LQPTR_W-1:0] fl_lqid,
  output logic [1:0] fl_cause,

  input  logic [LRB_W-1:0] lrb_in_lane0,
  input  logic [LRB_W-1:0] lrb_in_lane1,
  input  logic [LRB_W-1:0] lrb_in_lane2,
  output logic [LRB_W-1:0] lrb_out_lane0,
  output logic [LRB_W-1:0] lrb_out_lane1,
  output logic [LRB_W-1:0] lrb_out_lane2,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [7:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  input  logic [2:0] apb_pprot,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr
);

  // reset tree
  logic rst_sync;
  logic core_rst_n;
  logic [LQ_BANKS-1:0] bank_rst_n;
  logic pred_rst_n;

  ldq_sync u_sync_rst (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (rst_sync)
  );

  // One register a partition, so each partition's reset is a short timed net from its own driver.
  always_ff @(posedge clk) begin
    core_rst_n <= rst_sync;
    bank_rst_n <= {LQ_BANKS{rst_sync}};
    pred_rst_n <= rst_sync;
  end

  // load execute S1
  logic [2:0] s1_ldx_valid;
  logic [2:0][LQID_W-1:0] s1_ldx_lqid;
  logic [2:0][ADDR_W-1:0] s1_ldx_addr;
  logic [2:0][MASK_W-1:0] s1_ldx_mask;
  logic [2:0] s1_ldx_fwd_valid;
  logic [2:0][ROB_W-1:0] s1_ldx_fwd_rob;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s1_ldx_valid <= '0;
    end else begin
      s1_ldx_valid <= {ldx2_valid, ldx1_valid, ldx0_valid};
    end
    s1_ldx_lqid <= {ldx2_lqid, ldx1_lqid, ldx0_lqid};
    s1_ldx_addr <= {ldx2_addr, ldx1_addr, ldx0_addr};
    s1_ldx_mask <= {ldx2_mask, ldx1_mask, ldx0_mask};
    s1_ldx_fwd_valid <= {ldx2_fwd_valid, ldx1_fwd_valid, ldx0_fwd_valid};
    s1_ldx_fwd_rob <= {ldx2_fwd_rob, ldx1_fwd_rob, ldx0_fwd_rob};
  end

  // store address S1
  logic [1:0] s1_sta_valid;
  logic [1:0][ADDR_W-1:0] s1_sta_addr;
  logic [1:0][MASK_W-1:0] s1_sta_mask;
  logic [1:0][ROB_W-1:0] s1_sta_rob;
  logic [1:0][PCHASH_W-1:0] s1_sta_pchash;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s1_sta_valid <= '0;
    end else begin
      s1_sta_valid <= {sta1_valid, sta0_valid};
    end
    s1_sta_addr <= {sta1_addr, sta0_addr};
    s1_sta_mask <= {sta1_mask, sta0_mask};
    s1_sta_rob <= {sta1_rob, sta0_rob};
    s1_sta_pchash <= {sta1_pchash, sta0_pchash};
  end

  // snoop S1
  logic s1_snp_valid;
  logic [LINE_W-1:0] s1_snp_line;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s1_snp_valid <= 1'b0;
    end else begin
      s1_snp_valid <= snp_valid;
    end
    s1_snp_line <= snp_line;
  end

  // retire and squash S1
  logic [ROB_W-1:0] s1_rob_head;
  logic [LQPTR_W-1:0] s1_lq_head;
  logic s1_sq_valid;
  logic [ROB_W-1:0] s1_sq_rob;
  logic [LQPTR_W-1:0] s1_sq_lqid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s1_sq_valid <= 1'b0;
    end else begin
      s1_sq_valid <= ret_squash_valid;
    end
    s1_rob_head <= ret_rob_head;
    s1_lq_head <= ret_lq_head;
    s1_sq_rob <= ret_squash_rob;
    s1_sq_lqid <= ret_squash_lqid;
  end

  // dispatch D1
  logic accept;
  logic [SLOTS-1:0] d1_valid;
  logic [SLOTS-1:0] d1_load;
  logic [SLOTS-1:0] d1_store;
  logic [SLOTS*PC_W-1:0] d1_pc;
  logic [SLOTS*ROB_W-1:0] d1_rob;
  logic [SLOTS*LQPTR_W-1:0] d1_lqid;

  assign accept = core_rst_n && dsp_ready;

  always_ff @(posedge clk) begin
    if (!accept) begin
      d1_valid <= '0;
      d1_load <= '0;
      d1_store <= '0;
    end else begin
      d1_valid <= dsp_valid;
      d1_load <= dsp_valid & dsp_load;
      d1_store <= dsp_valid & dsp_store;
    end
    d1_pc <= dsp_pc;
    d1_rob <= dsp_rob;
    d1_lqid <= dsp_lqid;
  end

  // per-bank pointers
  function automatic logic [ENTRY_W:0] bank_pointer(input logic [LQPTR_W-1:0] pointer, input logic [1:0] bank);
    logic wrap;
    logic [ENTRY_W-1:0] entry;
    wrap = pointer[LQPTR_W-1];
    entry = pointer[LQPTR_W-2:2];
    if (bank >= pointer[1:0])
      return {wrap, entry};
    else if (entry == ENTRY_W'(LQ_ENTRIES - 1))
      return {!wrap, ENTRY_W'(0)};
    else
      return {wrap, entry + ENTRY_W'(1)};
  endfunction

  logic [LQ_BANKS-1:0][ENTRY_W:0] bank_lq_head;
  logic [LQ_BANKS-1:0][ENTRY_W:0] bank_sq_entry;
  logic [LQ_BANKS-1:0][2:0] bank_ld_valid;

  always_comb begin
    for (int b = 0; b < LQ_BANKS; b++) begin
      bank_lq_head[b] = bank_pointer(s1_lq_head, 2'(b));
      bank_sq_entry[b] = bank_pointer(s1_sq_lqid, 2'(b));
      for (int n = 0; n < 3; n++) begin
        bank_ld_valid[b][n] = s1_ldx_valid[n] && s1_ldx_lqid[n][1:0] == 2'(b);
      end
    end
  end

  // predictor
  logic pred_dsp_ready;
  logic [SLOTS-1:0] pred_wait_valid;
  logic [SLOTS*ROB_W-1:0] pred_wait_rob;
  logic al0_valid;
  logic [ENTRY_W-1:0] al0_entry;
  logic al0_wrap;
  logic [ROB_W-1:0] al0_rob;
  logic al0_ssid_valid;
  logic [SSID_W-1:0] al0_ssid;
  logic [PCHASH_W-1:0] al0_pchash;
  logic al1_valid;
  logic [ENTRY_W-1:0] al1_entry;
  logic al1_wrap;
  logic [ROB_W-1:0] al1_rob;
  logic al1_ssid_valid;
  logic [SSID_W-1:0] al1_ssid;
  logic [PCHASH_W-1:0] al1_pchash;
  logic al2_valid;
  logic [ENTRY_W-1:0] al2_entry;
  logic al2_wrap;
  logic [ROB_W-1:0] al2_rob;
  logic al2_ssid_valid;
  logic [SSID_W-1:0] al2_ssid;
  logic [PCHASH_W-1:0] al2_pchash;
  logic al3_valid;
  logic [ENTRY_W-1:0] al3_entry;
  logic al3_wrap;
  logic [ROB_W-1:0] al3_rob;
  logic al3_ssid_valid;
  logic [SSID_W-1:0] al3_ssid;
  logic [PCHASH_W-1:0] al3_pchash;
  logic tr_valid;
  logic [PCHASH_W-1:0] tr_load_pchash;
  logic [PCHASH_W-1:0] tr_store_pchash;
  logic tr_ssid_valid;
  logic [SSID_W-1:0] tr_ssid;
  logic cfg_pred_en;
  logic cfg_train_en;
  logic [31:0] cfg_clear_interval;
  logic ev_train_done;
  logic ev_train_drop;
  logic ev_train_stale;
  logic ev_clear_done;
  logic st_clearing;

  ldq_pred u_pred (
    .clk                (clk),
    .rst_n              (pred_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[9:8]),
    .scan_out           (scan_out[9:8]),
    .dsp_valid          (d1_valid),
    .dsp_load           (d1_load),
    .dsp_store          (d1_store),
    .dsp_pc             (d1_pc),
    .dsp_rob            (d1_rob),
    .dsp_lqid           (d1_lqid),
    .dsp_ready          (pred_dsp_ready),
    .dsp_wait_valid     (pred_wait_valid),
    .dsp_wait_rob       (pred_wait_rob),
    .rob_head           (s1_rob_head),
    .sq_valid           (s1_sq_valid),
    .sq_rob             (s1_sq_rob),
    .al0_valid          (al0_valid),
    .al0_entry          (al0_entry),
    .al0_wrap           (al0_wrap),
    .al0_rob            (al0_rob),
    .al0_ssid_valid     (al0_ssid_valid),
    .al0_ssid           (al0_ssid),
    .al0_pchash         (al0_pchash),
    .al1_valid          (al1_valid),
    .al1_entry          (al1_entry),
    .al1_wrap           (al1_wrap),
    .al1_rob            (al1_rob),
    .al1_ssid_valid     (al1_ssid_valid),
    .al1_ssid           (al1_ssid),
    .al1_pchash         (al1_pchash),
    .al2_valid          (al2_valid),
    .al2_entry          (al2_entry),
    .al2_wrap           (al2_wrap),
    .al2_rob            (al2_rob),
    .al2_ssid_valid     (al2_ssid_valid),
    .al2_ssid           (al2_ssid),
    .al2_pchash         (al2_pchash),
    .al3_valid          (al3_valid),
    .al3_entry          (al3_entry),
    .al3_wrap           (al3_wrap),
    .al3_rob            (al3_rob),
    .al3_ssid_valid     (al3_ssid_valid),
    .al3_ssid           (al3_ssid),
    .al3_pchash         (al3_pchash),
    .tr_valid           (tr_valid),
    .tr_load_pchash     (tr_load_pchash),
    .tr_store_pchash    (tr_store_pchash),
    .tr_ssid_valid      (tr_ssid_valid),
    .tr_ssid            (tr_ssid),
    .cfg_pred_en        (cfg_pred_en),
    .cfg_train_en       (cfg_train_en),
    .cfg_clear_interval (cfg_clear_interval),
    .ev_train_done      (ev_train_done),
    .ev_train_drop      (ev_train_drop),
    .ev_train_stale     (ev_train_stale),
    .ev_clear_done      (ev_clear_done),
    .st_clearing        (st_clearing)
  );

  // dispatch outputs
  // dsp_ready falls with the synchronizer's output, one cycle ahead of core_rst_n, so that it is
  // already low in the first cycle whose transfers the reset blocks.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      dsp_ready <= 1'b0;
      dsp_wait_valid <= '0;
    end else begin
      dsp_ready <= pred_dsp_ready && rst_sync;
      dsp_wait_valid <= pred_wait_valid;
    end
    for (int k = 0; k < SLOTS; k++) begin
      dsp_wait_rob[k*ROB_W +: ROB_W] <= pred_wait_valid[k] ? pred_wait_rob[k*ROB_W +: ROB_W] : '0;
    end
  end

  // distribution S2
  logic [LQ_BANKS-1:0][2:0] dist_ld_valid;
  logic [LQ_BANKS-1:0][2:0][ENTRY_W-1:0] dist_ld_entry;
  logic [LQ_BANKS-1:0][2:0][ADDR_W-1:0] dist_ld_addr;
  logic [LQ_BANKS-1:0][2:0][MASK_W-1:0] dist_ld_mask;
  logic [LQ_BANKS-1:0][2:0] dist_ld_fwd_valid;
  logic [LQ_BANKS-1:0][2:0][ROB_W-1:0] dist_ld_fwd_rob;
  logic [LQ_BANKS-1:0][1:0] dist_st_valid;
  logic [LQ_BANKS-1:0][1:0][ADDR_W-1:0] dist_st_addr;
  logic [LQ_BANKS-1:0][1:0][MASK_W-1:0] dist_st_mask;
  logic [LQ_BANKS-1:0][1:0][ROB_W-1:0] dist_st_rob;
  logic [LQ_BANKS-1:0] dist_sn_valid;
  logic [LQ_BANKS-1:0][LINE_W-1:0] dist_sn_line;
  logic [LQ_BANKS-1:0][ENTRY_W:0] dist_lq_head;
  logic [LQ_BANKS-1:0] dist_sq_valid;
  logic [LQ_BANKS-1:0][ENTRY_W:0] dist_sq_entry;

  // Each copy is placed beside its bank, so it takes that bank's reset register.
  ldq_top_dist u_dist0 (
    .clk            (clk),
    .rst_n          (bank_rst_n[0]),
    .ld_valid       (bank_ld_valid[0]),
    .ld_entry       ({s1_ldx_lqid[2][7:2], s1_ldx_lqid[1][7:2], s1_ldx_lqid[0][7:2]}),
    .ld_addr        (s1_ldx_addr),
    .ld_mask        (s1_ldx_mask),
    .ld_fwd_valid   (s1_ldx_fwd_valid),
    .ld_fwd_rob     (s1_ldx_fwd_rob),
    .st_valid       (s1_sta_valid),
    .st_addr        (s1_sta_addr),
    .st_mask        (s1_sta_mask),
    .st_rob         (s1_sta_rob),
    .sn_valid       (s1_snp_valid),
    .sn_line        (s1_snp_line),
    .lq_head        (bank_lq_head[0]),
    .sq_valid       (s1_sq_valid),
    .sq_entry       (bank_sq_entry[0]),
    .ld_valid_q     (dist_ld_valid[0]),
    .ld_entry_q     (dist_ld_entry[0]),
    .ld_addr_q      (dist_ld_addr[0]),
    .ld_mask_q      (dist_ld_mask[0]),
    .ld_fwd_valid_q (dist_ld_fwd_valid[0]),
    .ld_fwd_rob_q   (dist_ld_fwd_rob[0]),
    .st_valid_q     (dist_st_valid[0]),
    .st_addr_q      (dist_st_addr[0]),
    .st_mask_q      (dist_st_mask[0]),
    .st_rob_q       (dist_st_rob[0]),
    .sn_valid_q     (dist_sn_valid[0]),
    .sn_line_q      (dist_sn_line[0]),
    .lq_head_q      (dist_lq_head[0]),
    .sq_valid_q     (dist_sq_valid[0]),
    .sq_entry_q     (dist_sq_entry[0])
  );

  ldq_top_dist u_dist1 (
    .clk            (clk),
    .rst_n          (bank_rst_n[1]),
    .ld_valid       (bank_ld_valid[1]),
    .ld_entry       ({s1_ldx_lqid[2][7:2], s1_ldx_lqid[1][7:2], s1_ldx_lqid[0][7:2]}),
    .ld_addr        (s1_ldx_addr),
    .ld_mask        (s1_ldx_mask),
    .ld_fwd_valid   (s1_ldx_fwd_valid),
    .ld_fwd_rob     (s1_ldx_fwd_rob),
    .st_valid       (s1_sta_valid),
    .st_addr        (s1_sta_addr),
    .st_mask        (s1_sta_mask),
    .st_rob         (s1_sta_rob),
    .sn_valid       (s1_snp_valid),
    .sn_line        (s1_snp_line),
    .lq_head        (bank_lq_head[1]),
    .sq_valid       (s1_sq_valid),
    .sq_entry       (bank_sq_entry[1]),
    .ld_valid_q     (dist_ld_valid[1]),
    .ld_entry_q     (dist_ld_entry[1]),
    .ld_addr_q      (dist_ld_addr[1]),
    .ld_mask_q      (dist_ld_mask[1]),
    .ld_fwd_valid_q (dist_ld_fwd_valid[1]),
    .ld_fwd_rob_q   (dist_ld_fwd_rob[1]),
    .st_valid_q     (dist_st_valid[1]),
    .st_addr_q      (dist_st_addr[1]),
    .st_mask_q      (dist_st_mask[1]),
    .st_rob_q       (dist_st_rob[1]),
    .sn_valid_q     (dist_sn_valid[1]),
    .sn_line_q      (dist_sn_line[1]),
    .lq_head_q      (dist_lq_head[1]),
    .sq_valid_q     (dist_sq_valid[1]),
    .sq_entry_q     (dist_sq_entry[1])
  );

  ldq_top_dist u_dist2 (
    .clk            (clk),
    .rst_n          (bank_rst_n[2]),
    .ld_valid       (bank_ld_valid[2]),
    .ld_entry       ({s1_ldx_lqid[2][7:2], s1_ldx_lqid[1][7:2], s1_ldx_lqid[0][7:2]}),
    .ld_addr        (s1_ldx_addr),
    .ld_mask        (s1_ldx_mask),
    .ld_fwd_valid   (s1_ldx_fwd_valid),
    .ld_fwd_rob     (s1_ldx_fwd_rob),
    .st_valid       (s1_sta_valid),
    .st_addr        (s1_sta_addr),
    .st_mask        (s1_sta_mask),
    .st_rob         (s1_sta_rob),
    .sn_valid       (s1_snp_valid),
    .sn_line        (s1_snp_line),
    .lq_head        (bank_lq_head[2]),
    .sq_valid       (s1_sq_valid),
    .sq_entry       (bank_sq_entry[2]),
    .ld_valid_q     (dist_ld_valid[2]),
    .ld_entry_q     (dist_ld_entry[2]),
    .ld_addr_q      (dist_ld_addr[2]),
    .ld_mask_q      (dist_ld_mask[2]),
    .ld_fwd_valid_q (dist_ld_fwd_valid[2]),
    .ld_fwd_rob_q   (dist_ld_fwd_rob[2]),
    .st_valid_q     (dist_st_valid[2]),
    .st_addr_q      (dist_st_addr[2]),
    .st_mask_q      (dist_st_mask[2]),
    .st_rob_q       (dist_st_rob[2]),
    .sn_valid_q     (dist_sn_valid[2]),
    .sn_line_q      (dist_sn_line[2]),
    .lq_head_q      (dist_lq_head[2]),
    .sq_valid_q     (dist_sq_valid[2]),
    .sq_entry_q     (dist_sq_entry[2])
  );

  ldq_top_dist u_dist3 (
    .clk            (clk),
    .rst_n          (bank_rst_n[3]),
    .ld_valid       (bank_ld_valid[3]),
    .ld_entry       ({s1_ldx_lqid[2][7:2], s1_ldx_lqid[1][7:2], s1_ldx_lqid[0][7:2]}),
    .ld_addr        (s1_ldx_addr),
    .ld_mask        (s1_ldx_mask),
    .ld_fwd_valid   (s1_ldx_fwd_valid),
    .ld_fwd_rob     (s1_ldx_fwd_rob),
    .st_valid       (s1_sta_valid),
    .st_addr        (s1_sta_addr),
    .st_mask        (s1_sta_mask),
    .st_rob         (s1_sta_rob),
    .sn_valid       (s1_snp_valid),
    .sn_line        (s1_snp_line),
    .lq_head        (bank_lq_head[3]),
    .sq_valid       (s1_sq_valid),
    .sq_entry       (bank_sq_entry[3]),
    .ld_valid_q     (dist_ld_valid[3]),
    .ld_entry_q     (dist_ld_entry[3]),
    .ld_addr_q      (dist_ld_addr[3]),
    .ld_mask_q      (dist_ld_mask[3]),
    .ld_fwd_valid_q (dist_ld_fwd_valid[3]),
    .ld_fwd_rob_q   (dist_ld_fwd_rob[3]),
    .st_valid_q     (dist_st_valid[3]),
    .st_addr_q      (dist_st_addr[3]),
    .st_mask_q      (dist_st_mask[3]),
    .st_rob_q       (dist_st_rob[3]),
    .sn_valid_q     (dist_sn_valid[3]),
    .sn_line_q      (dist_sn_line[3]),
    .lq_head_q      (dist_lq_head[3]),
    .sq_valid_q     (dist_sq_valid[3]),
    .sq_entry_q     (dist_sq_entry[3])
  );

  // banks
  logic [LQ_BANKS-1:0] vio_valid;
  logic [LQ_BANKS*ENTRY_W-1:0] vio_entry;
  logic [LQ_BANKS-1:0] vio_wrap;
  logic [LQ_BANKS*ROB_W-1:0] vio_rob;
  logic [LQ_BANKS-1:0] vio_ssid_valid;
  logic [LQ_BANKS*SSID_W-1:0] vio_ssid;
  logic [LQ_BANKS*2-1:0] vio_source;
  logic [LQ_BANKS*PCHASH_W-1:0] vio_pchash;

  ldq_bank u_bank0 (
    .clk            (clk),
    .rst_n          (bank_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .ld0_valid      (dist_ld_valid[0][0]),
    .ld0_entry      (dist_ld_entry[0][0]),
    .ld0_addr       (dist_ld_addr[0][0]),
    .ld0_mask       (dist_ld_mask[0][0]),
    .ld0_fwd_valid  (dist_ld_fwd_valid[0][0]),
    .ld0_fwd_rob    (dist_ld_fwd_rob[0][0]),
    .ld1_valid      (dist_ld_valid[0][1]),
    .ld1_entry      (dist_ld_entry[0][1]),
    .ld1_addr       (dist_ld_addr[0][1]),
    .ld1_mask       (dist_ld_mask[0][1]),
    .ld1_fwd_valid  (dist_ld_fwd_valid[0][1]),
    .ld1_fwd_rob    (dist_ld_fwd_rob[0][1]),
    .ld2_valid      (dist_ld_valid[0][2]),
    .ld2_entry      (dist_ld_entry[0][2]),
    .ld2_addr       (dist_ld_addr[0][2]),
    .ld2_mask       (dist_ld_mask[0][2]),
    .ld2_fwd_valid  (dist_ld_fwd_valid[0][2]),
    .ld2_fwd_rob    (dist_ld_fwd_rob[0][2]),
    .st0_valid      (dist_st_valid[0][0]),
    .st0_addr       (dist_st_addr[0][0]),
    .st0_mask       (dist_st_mask[0][0]),
    .st0_rob        (dist_st_rob[0][0]),
    .st1_valid      (dist_st_valid[0][1]),
    .st1_addr       (dist_st_addr[0][1]),
    .st1_mask       (dist_st_mask[0][1]),
    .st1_rob        (dist_st_rob[0][1]),
    .sn_valid       (dist_sn_valid[0]),
    .sn_line        (dist_sn_line[0]),
    .lq_head        (dist_lq_head[0]),
    .sq_valid       (dist_sq_valid[0]),
    .sq_entry       (dist_sq_entry[0]),
    .al_valid       (al0_valid),
    .al_entry       (al0_entry),
    .al_wrap        (al0_wrap),
    .al_rob         (al0_rob),
    .al_ssid_valid  (al0_ssid_valid),
    .al_ssid        (al0_ssid),
    .al_pchash      (al0_pchash),
    .vio_valid      (vio_valid[0]),
    .vio_entry      (vio_entry[0*ENTRY_W +: ENTRY_W]),
    .vio_wrap       (vio_wrap[0]),
    .vio_rob        (vio_rob[0*ROB_W +: ROB_W]),
    .vio_ssid_valid (vio_ssid_valid[0]),
    .vio_ssid       (vio_ssid[0*SSID_W +: SSID_W]),
    .vio_source     (vio_source[0*2 +: 2]),
    .vio_pchash     (vio_pchash[0*PCHASH_W +: PCHASH_W])
  );

  ldq_bank u_bank1 (
    .clk            (clk),
    .rst_n          (bank_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .ld0_valid      (dist_ld_valid[1][0]),
    .ld0_entry      (dist_ld_entry[1][0]),
    .ld0_addr       (dist_ld_addr[1][0]),
    .ld0_mask       (dist_ld_mask[1][0]),
    .ld0_fwd_valid  (dist_ld_fwd_valid[1][0]),
    .ld0_fwd_rob    (dist_ld_fwd_rob[1][0]),
    .ld1_valid      (dist_ld_valid[1][1]),
    .ld1_entry      (dist_ld_entry[1][1]),
    .ld1_addr       (dist_ld_addr[1][1]),
    .ld1_mask       (dist_ld_mask[1][1]),
    .ld1_fwd_valid  (dist_ld_fwd_valid[1][1]),
    .ld1_fwd_rob    (dist_ld_fwd_rob[1][1]),
    .ld2_valid      (dist_ld_valid[1][2]),
    .ld2_entry      (dist_ld_entry[1][2]),
    .ld2_addr       (dist_ld_addr[1][2]),
    .ld2_mask       (dist_ld_mask[1][2]),
    .ld2_fwd_valid  (dist_ld_fwd_valid[1][2]),
    .ld2_fwd_rob    (dist_ld_fwd_rob[1][2]),
    .st0_valid      (dist_st_valid[1][0]),
    .st0_addr       (dist_st_addr[1][0]),
    .st0_mask       (dist_st_mask[1][0]),
    .st0_rob        (dist_st_rob[1][0]),
    .st1_valid      (dist_st_valid[1][1]),
    .st1_addr       (dist_st_addr[1][1]),
    .st1_mask       (dist_st_mask[1][1]),
    .st1_rob        (dist_st_rob[1][1]),
    .sn_valid       (dist_sn_valid[1]),
    .sn_line        (dist_sn_line[1]),
    .lq_head        (dist_lq_head[1]),
    .sq_valid       (dist_sq_valid[1]),
    .sq_entry       (dist_sq_entry[1]),
    .al_valid       (al1_valid),
    .al_entry       (al1_entry),
    .al_wrap        (al1_wrap),
    .al_rob         (al1_rob),
    .al_ssid_valid  (al1_ssid_valid),
    .al_ssid        (al1_ssid),
    .al_pchash      (al1_pchash),
    .vio_valid      (vio_valid[1]),
    .vio_entry      (vio_entry[1*ENTRY_W +: ENTRY_W]),
    .vio_wrap       (vio_wrap[1]),
    .vio_rob        (vio_rob[1*ROB_W +: ROB_W]),
    .vio_ssid_valid (vio_ssid_valid[1]),
    .vio_ssid       (vio_ssid[1*SSID_W +: SSID_W]),
    .vio_source     (vio_source[1*2 +: 2]),
    .vio_pchash     (vio_pchash[1*PCHASH_W +: PCHASH_W])
  );

  ldq_bank u_bank2 (
    .clk            (clk),
    .rst_n          (bank_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .ld0_valid      (dist_ld_valid[2][0]),
    .ld0_entry      (dist_ld_entry[2][0]),
    .ld0_addr       (dist_ld_addr[2][0]),
    .ld0_mask       (dist_ld_mask[2][0]),
    .ld0_fwd_valid  (dist_ld_fwd_valid[2][0]),
    .ld0_fwd_rob    (dist_ld_fwd_rob[2][0]),
    .ld1_valid      (dist_ld_valid[2][1]),
    .ld1_entry      (dist_ld_entry[2][1]),
    .ld1_addr       (dist_ld_addr[2][1]),
    .ld1_mask       (dist_ld_mask[2][1]),
    .ld1_fwd_valid  (dist_ld_fwd_valid[2][1]),
    .ld1_fwd_rob    (dist_ld_fwd_rob[2][1]),
    .ld2_valid      (dist_ld_valid[2][2]),
    .ld2_entry      (dist_ld_entry[2][2]),
    .ld2_addr       (dist_ld_addr[2][2]),
    .ld2_mask       (dist_ld_mask[2][2]),
    .ld2_fwd_valid  (dist_ld_fwd_valid[2][2]),
    .ld2_fwd_rob    (dist_ld_fwd_rob[2][2]),
    .st0_valid      (dist_st_valid[2][0]),
    .st0_addr       (dist_st_addr[2][0]),
    .st0_mask       (dist_st_mask[2][0]),
    .st0_rob        (dist_st_rob[2][0]),
    .st1_valid      (dist_st_valid[2][1]),
    .st1_addr       (dist_st_addr[2][1]),
    .st1_mask       (dist_st_mask[2][1]),
    .st1_rob        (dist_st_rob[2][1]),
    .sn_valid       (dist_sn_valid[2]),
    .sn_line        (dist_sn_line[2]),
    .lq_head        (dist_lq_head[2]),
    .sq_valid       (dist_sq_valid[2]),
    .sq_entry       (dist_sq_entry[2]),
    .al_valid       (al2_valid),
    .al_entry       (al2_entry),
    .al_wrap        (al2_wrap),
    .al_rob         (al2_rob),
    .al_ssid_valid  (al2_ssid_valid),
    .al_ssid        (al2_ssid),
    .al_pchash      (al2_pchash),
    .vio_valid      (vio_valid[2]),
    .vio_entry      (vio_entry[2*ENTRY_W +: ENTRY_W]),
    .vio_wrap       (vio_wrap[2]),
    .vio_rob        (vio_rob[2*ROB_W +: ROB_W]),
    .vio_ssid_valid (vio_ssid_valid[2]),
    .vio_ssid       (vio_ssid[2*SSID_W +: SSID_W]),
    .vio_source     (vio_source[2*2 +: 2]),
    .vio_pchash     (vio_pchash[2*PCHASH_W +: PCHASH_W])
  );

  ldq_bank u_bank3 (
    .clk            (clk),
    .rst_n          (bank_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .ld0_valid      (dist_ld_valid[3][0]),
    .ld0_entry      (dist_ld_entry[3][0]),
    .ld0_addr       (dist_ld_addr[3][0]),
    .ld0_mask       (dist_ld_mask[3][0]),
    .ld0_fwd_valid  (dist_ld_fwd_valid[3][0]),
    .ld0_fwd_rob    (dist_ld_fwd_rob[3][0]),
    .ld1_valid      (dist_ld_valid[3][1]),
    .ld1_entry      (dist_ld_entry[3][1]),
    .ld1_addr       (dist_ld_addr[3][1]),
    .ld1_mask       (dist_ld_mask[3][1]),
    .ld1_fwd_valid  (dist_ld_fwd_valid[3][1]),
    .ld1_fwd_rob    (dist_ld_fwd_rob[3][1]),
    .ld2_valid      (dist_ld_valid[3][2]),
    .ld2_entry      (dist_ld_entry[3][2]),
    .ld2_addr       (dist_ld_addr[3][2]),
    .ld2_mask       (dist_ld_mask[3][2]),
    .ld2_fwd_valid  (dist_ld_fwd_valid[3][2]),
    .ld2_fwd_rob    (dist_ld_fwd_rob[3][2]),
    .st0_valid      (dist_st_valid[3][0]),
    .st0_addr       (dist_st_addr[3][0]),
    .st0_mask       (dist_st_mask[3][0]),
    .st0_rob        (dist_st_rob[3][0]),
    .st1_valid      (dist_st_valid[3][1]),
    .st1_addr       (dist_st_addr[3][1]),
    .st1_mask       (dist_st_mask[3][1]),
    .st1_rob        (dist_st_rob[3][1]),
    .sn_valid       (dist_sn_valid[3]),
    .sn_line        (dist_sn_line[3]),
    .lq_head        (dist_lq_head[3]),
    .sq_valid       (dist_sq_valid[3]),
    .sq_entry       (dist_sq_entry[3]),
    .al_valid       (al3_valid),
    .al_entry       (al3_entry),
    .al_wrap        (al3_wrap),
    .al_rob         (al3_rob),
    .al_ssid_valid  (al3_ssid_valid),
    .al_ssid        (al3_ssid),
    .al_pchash      (al3_pchash),
    .vio_valid      (vio_valid[3]),
    .vio_entry      (vio_entry[3*ENTRY_W +: ENTRY_W]),
    .vio_wrap       (vio_wrap[3]),
    .vio_rob        (vio_rob[3*ROB_W +: ROB_W]),
    .vio_ssid_valid (vio_ssid_valid[3]),
    .vio_ssid       (vio_ssid[3*SSID_W +: SSID_W]),
    .vio_source     (vio_source[3*2 +: 2]),
    .vio_pchash     (vio_pchash[3*PCHASH_W +: PCHASH_W])
  );

  // store PC hashes to line up with S4
  logic [1:0][PCHASH_W-1:0] s2_sta_pchash;
  logic [1:0][PCHASH_W-1:0] s3_sta_pchash;
  logic [1:0][PCHASH_W-1:0] s4_sta_pchash;

  always_ff @(posedge clk) begin
    s2_sta_pchash <= s1_sta_pchash;
    s3_sta_pchash <= s2_sta_pchash;
    s4_sta_pchash <= s3_sta_pchash;
  end

  // picker, flush and training hand-off
  ldq_top_picker u_picker (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .vio_valid       (vio_valid),
    .vio_entry       (vio_entry),
    .vio_wrap        (vio_wrap),
    .vio_rob         (vio_rob),
    .vio_ssid_valid  (vio_ssid_valid),
    .vio_ssid        (vio_ssid),
    .vio_source      (vio_source),
    .vio_pchash      (vio_pchash),
    .sq_valid        (s1_sq_valid),
    .sq_rob          (s1_sq_rob),
    .store0_pchash   (s4_sta_pchash[0]),
    .store1_pchash   (s4_sta_pchash[1]),
    .fl_valid        (fl_valid),
    .fl_rob          (fl_rob),
    .fl_lqid         (fl_lqid),
    .fl_cause        (fl_cause),
    .tr_valid        (tr_valid),
    .tr_load_pchash  (tr_load_pchash),
    .tr_store_pchash (tr_store_pchash),
    .tr_ssid_valid   (tr_ssid_valid),
    .tr_ssid         (tr_ssid)
  );

  // register file and clock crossing
  logic req;
  logic ack;
  logic [1:0] hold_ctrl;
  logic [31:0] hold_clear_interval;
  logic snap_clearing;
  logic [31:0] snap_flush_count;
  logic [31:0] snap_snoop_flush_count;
  logic [31:0] snap_train_count;
  logic [31:0] snap_train_drop_count;
  logic [31:0] snap_train_stale_count;
  logic [31:0] snap_clear_count;

  ldq_apb_regs u_apb_regs (
    .pclk                   (pclk),
    .presetn                (presetn),
    .apb_psel               (apb_psel),
    .apb_penable            (apb_penable),
    .apb_pwrite             (apb_pwrite),
    .apb_paddr              (apb_paddr),
    .apb_pwdata             (apb_pwdata),
    .apb_pstrb              (apb_pstrb),
    .apb_pprot              (apb_pprot),
    .apb_prdata             (apb_prdata),
    .apb_pready             (apb_pready),
    .apb_pslverr            (apb_pslverr),
    .core_ready_async       (core_rst_n),
    .ack_async              (ack),
    .req                    (req),
    .hold_ctrl              (hold_ctrl),
    .hold_clear_interval    (hold_clear_interval),
    .snap_clearing          (snap_clearing),
    .snap_flush_count       (snap_flush_count),
    .snap_snoop_flush_count (snap_snoop_flush_count),
    .snap_train_count       (snap_train_count),
    .snap_train_drop_count  (snap_train_drop_count),
    .snap_train_stale_count (snap_train_stale_count),
    .snap_clear_count       (snap_clear_count)
  );

  ldq_apb_core u_apb_core (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .presetn_async          (presetn),
    .req_async              (req),
    .ack                    (ack),
    .hold_ctrl              (hold_ctrl),
    .hold_clear_interval    (hold_clear_interval),
    .cfg_pred_en            (cfg_pred_en),
    .cfg_train_en           (cfg_train_en),
    .cfg_clear_interval     (cfg_clear_interval),
    .flush                  (fl_valid),
    .flush_cause            (fl_cause),
    .ev_train_done          (ev_train_done),
    .ev_train_drop          (ev_train_drop),
    .ev_train_stale         (ev_train_stale),
    .ev_clear_done          (ev_clear_done),
    .st_clearing            (st_clearing),
    .snap_clearing          (snap_clearing),
    .snap_flush_count       (snap_flush_count),
    .snap_snoop_flush_count (snap_snoop_flush_count),
    .snap_train_count       (snap_train_count),
    .snap_train_drop_count  (snap_train_drop_count),
    .snap_train_stale_count (snap_train_stale_count),
    .snap_clear_count       (snap_clear_count)
  );

  // load-result bus, P1 then P2
  logic [LRB_W-1:0] lrb_p1_lane0;
  logic [LRB_W-1:0] lrb_p1_lane1;
  logic [LRB_W-1:0] lrb_p1_lane2;

  always_ff @(posedge clk) begin
    lrb_p1_lane0 <= lrb_in_lane0;
    lrb_p1_lane1 <= lrb_in_lane1;
    lrb_p1_lane2 <= lrb_in_lane2;
    lrb_out_lane0 <= lrb_p1_lane0;
    lrb_out_lane1 <= lrb_p1_lane1;
    lrb_out_lane2 <= lrb_p1_lane2;
  end

  // The top's own chains 10 to 12 are stitched in the netlist.
  assign scan_out[12:10] = 3'b000;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  assign unused_scan = ^scan_in[12:10];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
