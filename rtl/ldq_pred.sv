module ldq_pred
  import ldq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [PRED_CHAINS-1:0]    scan_in,
  output logic [PRED_CHAINS-1:0]    scan_out,

  input  logic [SLOTS-1:0]          dsp_valid,
  input  logic [SLOTS-1:0]          dsp_load,
  input  logic [SLOTS-1:0]          dsp_store,
  input  logic [SLOTS*PC_W-1:0]     dsp_pc,
  input  logic [SLOTS*ROB_W-1:0]    dsp_rob,
  input  logic [SLOTS*LQPTR_W-1:0]  dsp_lqid,
  output logic                      dsp_ready,
  output logic [SLOTS-1:0]          dsp_wait_valid,
  output logic [SLOTS*ROB_W-1:0]    dsp_wait_rob,

  input  logic [ROB_W-1:0]          rob_head,
  input  logic                      sq_valid,
  input  logic [ROB_W-1:0]          sq_rob,

  output logic                      al0_valid,
  output logic [ENTRY_W-1:0]        al0_entry,
  output logic                      al0_wrap,
  output logic [ROB_W-1:0]          al0_rob,
  output logic                      al0_ssid_valid,
  output logic [SSID_W-1:0]         al0_ssid,
  output logic [PCHASH_W-1:0]       al0_pchash,
  output logic                      al1_valid,
  output logic [ENTRY_W-1:0]        al1_entry,
  output logic                      al1_wrap,
  output logic [ROB_W-1:0]          al1_rob,
  output logic                      al1_ssid_valid,
  output logic [SSID_W-1:0]         al1_ssid,
  output logic [PCHASH_W-1:0]       al1_pchash,
  output logic                      al2_valid,
  output logic [ENTRY_W-1:0]        al2_entry,
  output logic                      al2_wrap,
  output logic [ROB_W-1:0]          al2_rob,
  output logic                      al2_ssid_valid,
  output logic [SSID_W-1:0]         al2_ssid,
  output logic [PCHASH_W-1:0]       al2_pchash,
  output logic                      al3_valid,
  output logic [ENTRY_W-1:0]        al3_entry,
  output logic                      al3_wrap,
  output logic [ROB_W-1:0]          al3_rob,
  output logic                      al3_ssid_valid,
  output logic [SSID_W-1:0]         al3_ssid,
  output logic [PCHASH_W-1:0]       al3_pchash,

  input  logic                      tr_valid,
  input  logic [PCHASH_W-1:0]       tr_load_pchash,
  input  logic [PCHASH_W-1:0]       tr_store_pchash,
  input  logic                      tr_ssid_valid,
  input  logic [SSID_W-1:0]         tr_ssid,

  input  logic                      cfg_pred_en,
  input  logic                      cfg_train_en,
  input  logic [31:0]               cfg_clear_interval,

  output logic                      ev_train_done,
  output logic                      ev_train_drop,
  output logic                      ev_train_stale,
  output logic                      ev_clear_done,
  output logic                      st_clearing
);

  localparam int BANKS = 8;
  localparam int ROW_W = 8;
  localparam int DATA_W = 32;
  localparam int HALF_W = 16;
  localparam int TAG_W = 7;

  typedef logic [ROB_W-1:0] rob_t;

  function automatic logic [PCHASH_W-1:0] pc_hash(input logic [47:2] p);
    logic [8:0] fold;
    logic [6:0] tag;
    fold = p[13:5] ^ p[22:14] ^ p[31:23] ^ p[40:32] ^ {2'b00, p[47:41]};
    tag = p[11:5] ^ p[18:12] ^ p[25:19] ^ p[32:26] ^ p[39:33] ^ p[46:40] ^ {6'b000000, p[47]};
    return {tag, fold, p[4:2]};
  endfunction

  // a slot survives a squash when it is older than the first discarded instruction
  function automatic logic survives(input rob_t rob, input logic squash, input rob_t squash_rob);
    return !squash || rob_older(rob, squash_rob);
  endfunction

  // the chains are stitched in the netlist
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

  // D1: hash and address the table
  logic [SLOTS-1:0]                d1_mem;
  logic [SLOTS-1:0]                d1_keep;
  logic [SLOTS-1:0][PCHASH_W-1:0]  d1_pchash;
  logic [SLOTS-1:0][ROB_W-1:0]     d1_rob;

  assign d1_mem = dsp_valid & (dsp_load | dsp_store);
  assign d1_rob = dsp_rob;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      d1_pchash[k] = pc_hash(dsp_pc[k*PC_W +: PC_W]);
      d1_keep[k] = d1_mem[k] && survives(d1_rob[k], sq_valid, sq_rob);
    end
  end

  logic [BANKS-1:0]              ctrl_ce;
  logic [BANKS-1:0]              ctrl_we;
  logic [BANKS-1:0][ROW_W-1:0]   ctrl_addr;
  logic [BANKS-1:0][DATA_W-1:0]  ctrl_wdata;
  logic                          ctrl_read_pending;
  logic                          lfst_clear;
  logic [BANKS-1:0]              ssit_ce;
  logic [BANKS-1:0][ROW_W-1:0]   ssit_addr;
  logic [BANKS-1:0][DATA_W-1:0]  ssit_rdata;

  // training and walk own a bank only when the D1 slot of that bank does not need it
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      ssit_ce[k] = ctrl_ce[k] || d1_mem[k];
      ssit_addr[k] = ctrl_ce[k] ? ctrl_addr[k] : d1_pchash[k][11:4];
    end
  end

  ldq_ssit_ram u_ssit0 (
    .clk   (clk),
    .ce    (ssit_ce[0]),
    .we    (ctrl_we[0]),
    .addr  (ssit_addr[0]),
    .wdata (ctrl_wdata[0]),
    .rdata (ssit_rdata[0])
  );

  ldq_ssit_ram u_ssit1 (
    .clk   (clk),
    .ce    (ssit_ce[1]),
    .we    (ctrl_we[1]),
    .addr  (ssit_addr[1]),
    .wdata (ctrl_wdata[1]),
    .rdata (ssit_rdata[1])
  );

  ldq_ssit_ram u_ssit2 (
    .clk   (clk),
    .ce    (ssit_ce[2]),
    .we    (ctrl_we[2]),
    .addr  (ssit_addr[2]),
    .wdata (ctrl_wdata[2]),
    .rdata (ssit_rdata[2])
  );

  ldq_ssit_ram u_ssit3 (
    .clk   (clk),
    .ce    (ssit_ce[3]),
    .we    (ctrl_we[3]),
    .addr  (ssit_addr[3]),
    .wdata (ctrl_wdata[3]),
    .rdata (ssit_rdata[3])
  );

  ldq_ssit_ram u_ssit4 (
    .clk   (clk),
    .ce    (ssit_ce[4]),
    .we    (ctrl_we[4]),
    .addr  (ssit_addr[4]),
    .wdata (ctrl_wdata[4]),
    .rdata (ssit_rdata[4])
  );

  ldq_ssit_ram u_ssit5 (
    .clk   (clk),
    .ce    (ssit_ce[5]),
    .we    (ctrl_we[5]),
    .addr  (ssit_addr[5]),
    .wdata (ctrl_wdata[5]),
    .rdata (ssit_rdata[5])
  );

  ldq_ssit_ram u_ssit6 (
    .clk   (clk),
    .ce    (ssit_ce[6]),
    .we    (ctrl_we[6]),
    .addr  (ssit_addr[6]),
    .wdata (ctrl_wdata[6]),
    .rdata (ssit_rdata[6])
  );

  ldq_ssit_ram u_ssit7 (
    .clk   (clk),
    .ce    (ssit_ce[7]),
    .we    (ctrl_we[7]),
    .addr  (ssit_addr[7]),
    .wdata (ctrl_wdata[7]),
    .rdata (ssit_rdata[7])
  );

  // D2 register
  logic [SLOTS-1:0]                d2_valid;
  logic [SLOTS-1:0]                d2_load;
  logic [SLOTS-1:0]                d2_store;
  logic [SLOTS-1:0][ROB_W-1:0]     d2_rob;
  logic [SLOTS-1:0][LQPTR_W-1:0]   d2_lqid;
  logic [SLOTS-1:0][PCHASH_W-1:0]  d2_pchash;
  logic                            d2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2_valid <= '0;
    end else begin
      d2_valid <= d1_keep;
    end
  end

  ldq_clock_gate u_gate_d2 (
    .clk       (clk),
    .enable    (|d1_mem),
    .scan_en   (scan_en),
    .gated_clk (d2_clk)
  );

  always_ff @(posedge d2_clk) begin
    d2_load <= dsp_load;
    d2_store <= dsp_store;
    d2_rob <= d1_rob;
    d2_lqid <= dsp_lqid;
    d2_pchash <= d1_pchash;
  end

  // D3 register, with the rows read
  logic [SLOTS-1:0]                d2_keep;
  logic [SLOTS-1:0]                d3_valid;
  logic [SLOTS-1:0]                d3_load;
  logic [SLOTS-1:0]                d3_store;
  logic [SLOTS-1:0][ROB_W-1:0]     d3_rob;
  logic [SLOTS-1:0][LQPTR_W-1:0]   d3_lqid;
  logic [SLOTS-1:0][PCHASH_W-1:0]  d3_pchash;
  logic [BANKS-1:0][DATA_W-1:0]    d3_row;
  logic                            d3_clk;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      d2_keep[k] = d2_valid[k] && survives(d2_rob[k], sq_valid, sq_rob);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d3_valid <= '0;
    end else begin
      d3_valid <= d2_keep;
    end
  end

  ldq_clock_gate u_gate_d3 (
    .clk       (clk),
    .enable    (|d2_valid || ctrl_read_pending),
    .scan_en   (scan_en),
    .gated_clk (d3_clk)
  );

  always_ff @(posedge d3_clk) begin
    d3_load <= d2_load;
    d3_store <= d2_store;
    d3_rob <= d2_rob;
    d3_lqid <= d2_lqid;
    d3_pchash <= d2_pchash;
    d3_row <= ssit_rdata;
  end

  // D3: entry select and tag check
  logic [SLOTS-1:0]                d3_keep;
  logic [SLOTS-1:0]                d3_found;
  logic [SLOTS-1:0][SSID_W-1:0]    d3_ssid;
  logic [SLOTS-1:0][HALF_W-1:0]    d3_entry;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      d3_entry[k] = d3_pchash[k][3] ? d3_row[k][DATA_W-1:HALF_W] : d3_row[k][HALF_W-1:0];
      d3_found[k] = d3_entry[k][HALF_W-1] && d3_entry[k][TAG_W-1:0] == d3_pchash[k][PCHASH_W-1:PCHASH_W-TAG_W];
      d3_ssid[k] = d3_entry[k][HALF_W-2:TAG_W];
      d3_keep[k] = d3_valid[k] && survives(d3_rob[k], sq_valid, sq_rob);
    end
  end

  // D3: the i-th memory operation of the group takes LFST port i
  logic [SLOTS-1:0][2:0]           d3_rank;
  logic [LFST_PORTS-1:0][SLOTS-1:0] port_slot;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      d3_rank[k] = '0;
      for (int m = 0; m < k; m++) begin
        d3_rank[k] = d3_rank[k] + 3'(d3_valid[m]);
      end
    end
    for (int i = 0; i < LFST_PORTS; i++) begin
      for (int k = 0; k < SLOTS; k++) begin
        port_slot[i][k] = d3_valid[k] && d3_rank[k] == 3'(i);
      end
    end
  end

  logic [LFST_PORTS-1:0]              port_valid;
  logic [LFST_PORTS-1:0]              port_found;
  logic [LFST_PORTS-1:0]              port_store;
  logic [LFST_PORTS-1:0][SSID_W-1:0]  port_ssid;
  logic [LFST_PORTS-1:0][ROB_W-1:0]   port_rob;

  always_comb begin
    for (int i = 0; i < LFST_PORTS; i++) begin
      port_valid[i] = |(port_slot[i] & d3_keep);
      port_found[i] = |(port_slot[i] & d3_found);
      port_store[i] = |(port_slot[i] & d3_store);
      port_ssid[i] = '0;
      port_rob[i] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        port_ssid[i] = port_ssid[i] | ({SSID_W{port_slot[i][k]}} & d3_ssid[k]);
        port_rob[i] = port_rob[i] | ({ROB_W{port_slot[i][k]}} & d3_rob[k]);
      end
    end
  end

  // D3: same-set pairs, precomputed so that D4 holds only the LFST read and the age check
  logic [LFST_PORTS-1:0][LFST_PORTS-1:0] same_set;
  logic [LFST_PORTS-1:0]                 bypass_any;
  logic [LFST_PORTS-1:0][ROB_W-1:0]      bypass_rob;
  logic [LFST_PORTS-1:0][LFST_PORTS-1:0] later_store;

  always_comb begin
    for (int i = 0; i < LFST_PORTS; i++) begin
      for (int j = 0; j < LFST_PORTS; j++) begin
        same_set[i][j] = port_found[i] && port_found[j] && port_ssid[i] == port_ssid[j];
      end
    end
    for (int i = 0; i < LFST_PORTS; i++) begin
      bypass_any[i] = 1'b0;
      bypass_rob[i] = '0;
      for (int j = 0; j < i; j++) begin
        if (same_set[i][j] && port_store[j]) begin
          bypass_any[i] = 1'b1;
          bypass_rob[i] = port_rob[j];
        end
      end
    end
    for (int j = 0; j < LFST_PORTS; j++) begin
      for (int i = 0; i < LFST_PORTS; i++) begin
        later_store[j][i] = i > j && same_set[i][j] && port_store[i];
      end
    end
  end

  // D3: allocations by bank
  logic [LQ_BANKS-1:0][SLOTS-1:0]     bank_slot;
  logic [LQ_BANKS-1:0]                al_next_valid;
  logic [LQ_BANKS-1:0]                al_next_found;
  logic [LQ_BANKS-1:0][SSID_W-1:0]    al_next_ssid;
  logic [LQ_BANKS-1:0][ROB_W-1:0]     al_next_rob;
  logic [LQ_BANKS-1:0][LQPTR_W-1:0]   al_next_lqid;
  logic [LQ_BANKS-1:0][PCHASH_W-1:0]  al_next_pchash;

  always_comb begin
    for (int b = 0; b < LQ_BANKS; b++) begin
      for (int k = 0; k < SLOTS; k++) begin
        bank_slot[b][k] = d3_valid[k] && d3_load[k] && d3_lqid[k][1:0] == 2'(b);
      end
      al_next_valid[b] = |(bank_slot[b] & d3_keep);
      al_next_found[b] = |(bank_slot[b] & d3_found);
      al_next_ssid[b] = '0;
      al_next_rob[b] = '0;
      al_next_lqid[b] = '0;
      al_next_pchash[b] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        al_next_ssid[b] = al_next_ssid[b] | ({SSID_W{bank_slot[b][k]}} & d3_ssid[k]);
        al_next_rob[b] = al_next_rob[b] | ({ROB_W{bank_slot[b][k]}} & d3_rob[k]);
        al_next_lqid[b] = al_next_lqid[b] | ({LQPTR_W{bank_slot[b][k]}} & d3_lqid[k]);
        al_next_pchash[b] = al_next_pchash[b] | ({PCHASH_W{bank_slot[b][k]}} & d3_pchash[k]);
      end
    end
  end

  // D4 register
  logic [LFST_PORTS-1:0]                 d4_valid;
  logic [LFST_PORTS-1:0]                 d4_found;
  logic [LFST_PORTS-1:0]                 d4_store;
  logic [LFST_PORTS-1:0][SSID_W-1:0]     d4_ssid;
  logic [LFST_PORTS-1:0][ROB_W-1:0]      d4_rob;
  logic [LFST_PORTS-1:0]                 d4_bypass_any;
  logic [LFST_PORTS-1:0][ROB_W-1:0]      d4_bypass_rob;
  logic [LFST_PORTS-1:0][LFST_PORTS-1:0] d4_later_store;
  logic [LFST_PORTS-1:0][SLOTS-1:0]      d4_port_slot;
  logic [LQ_BANKS-1:0]                   d4_al_valid;
  logic [LQ_BANKS-1:0]                   d4_al_found;
  logic [LQ_BANKS-1:0][SSID_W-1:0]       d4_al_ssid;
  logic [LQ_BANKS-1:0][ROB_W-1:0]        d4_al_rob;
  logic [LQ_BANKS-1:0][LQPTR_W-1:0]      d4_al_lqid;
  logic [LQ_BANKS-1:0][PCHASH_W-1:0]     d4_al_pchash;
  logic                                  d4_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d4_valid <= '0;
      d4_al_valid <= '0;
    end else begin
      d4_valid <= port_valid;
      d4_al_valid <= al_next_valid;
    end
  end

  ldq_clock_gate u_gate_d4 (
    .clk       (clk),
    .enable    (|d3_valid),
    .scan_en   (scan_en),
    .gated_clk (d4_clk)
  );

  always_ff @(posedge d4_clk) begin
    d4_found <= port_found;
    d4_store <= port_store;
    d4_ssid <= port_ssid;
    d4_rob <= port_rob;
    d4_bypass_any <= bypass_any;
    d4_bypass_rob <= bypass_rob;
    d4_later_store <= later_store;
    d4_port_slot <= port_slot;
    d4_al_found <= al_next_found;
    d4_al_ssid <= al_next_ssid;
    d4_al_rob <= al_next_rob;
    d4_al_lqid <= al_next_lqid;
    d4_al_pchash <= al_next_pchash;
  end

  // D4: LFST read with in-group bypass and the age check
  logic [LFST_PORTS-1:0]              d4_keep;
  logic [LFST_PORTS-1:0]              lfst_valid;
  logic [LFST_PORTS-1:0][ROB_W-1:0]   lfst_rob;
  logic [LFST_PORTS-1:0]              lfst_write;
  logic [LFST_PORTS-1:0]              wait_valid;
  logic [LFST_PORTS-1:0][ROB_W-1:0]   wait_rob;

  always_comb begin
    for (int i = 0; i < LFST_PORTS; i++) begin
      d4_keep[i] = d4_valid[i] && survives(d4_rob[i], sq_valid, sq_rob);
    end
    for (int i = 0; i < LFST_PORTS; i++) begin
      wait_valid[i] = cfg_pred_en && d4_keep[i] && d4_found[i] && (d4_bypass_any[i] || (lfst_valid[i] && rob_older(lfst_rob[i], d4_rob[i])));
      wait_rob[i] = d4_bypass_any[i] ? d4_bypass_rob[i] : lfst_rob[i];
      lfst_write[i] = d4_keep[i] && d4_store[i] && d4_found[i] && !(|(d4_later_store[i] & d4_keep));
    end
  end

  ldq_pred_lfst u_lfst (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .port_set     (d4_ssid),
    .read_valid   (lfst_valid),
    .read_rob     (lfst_rob),
    .write_enable (lfst_write),
    .write_rob    (d4_rob),
    .rob_head     (rob_head),
    .sq_valid     (sq_valid),
    .sq_rob       (sq_rob),
    .clear        (lfst_clear)
  );

  // D4: back to slots
  logic [SLOTS-1:0]                slot_wait_valid;
  logic [SLOTS-1:0][ROB_W-1:0]     slot_wait_rob;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_wait_valid[k] = 1'b0;
      slot_wait_rob[k] = '0;
      for (int i = 0; i < LFST_PORTS; i++) begin
        slot_wait_valid[k] = slot_wait_valid[k] || (d4_port_slot[i][k] && wait_valid[i]);
        slot_wait_rob[k] = slot_wait_rob[k] | ({ROB_W{d4_port_slot[i][k] && wait_valid[i]}} & wait_rob[i]);
      end
    end
  end

  // output register
  logic [LQ_BANKS-1:0]                al_valid;
  logic [LQ_BANKS-1:0]                al_ssid_valid;
  logic [LQ_BANKS-1:0][SSID_W-1:0]    al_ssid;
  logic [LQ_BANKS-1:0][ROB_W-1:0]     al_rob;
  logic [LQ_BANKS-1:0][LQPTR_W-1:0]   al_lqid;
  logic [LQ_BANKS-1:0][PCHASH_W-1:0]  al_pchash;
  logic [LQ_BANKS-1:0]                al_keep;

  always_comb begin
    for (int b = 0; b < LQ_BANKS; b++) begin
      al_keep[b] = d4_al_valid[b] && survives(d4_al_rob[b], sq_valid, sq_rob);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_wait_valid <= '0;
      al_valid <= '0;
    end else begin
      dsp_wait_valid <= slot_wait_valid;
      al_valid <= al_keep;
    end
  end

  // the wait ROB IDs are zero whenever their valid bit is, so they load every cycle
  always_ff @(posedge clk) begin
    dsp_wait_rob <= slot_wait_rob;
    al_ssid_valid <= d4_al_found;
    al_ssid <= d4_al_ssid;
    al_rob <= d4_al_rob;
    al_lqid <= d4_al_lqid;
    al_pchash <= d4_al_pchash;
  end

  assign al0_valid = al_valid[0];
  assign al0_entry = al_lqid[0][LQID_W-1:2];
  assign al0_wrap = al_lqid[0][LQPTR_W-1];
  assign al0_rob = al_rob[0];
  assign al0_ssid_valid = al_ssid_valid[0];
  assign al0_ssid = al_ssid[0];
  assign al0_pchash = al_pchash[0];
  assign al1_valid = al_valid[1];
  assign al1_entry = al_lqid[1][LQID_W-1:2];
  assign al1_wrap = al_lqid[1][LQPTR_W-1];
  assign al1_rob = al_rob[1];
  assign al1_ssid_valid = al_ssid_valid[1];
  assign al1_ssid = al_ssid[1];
  assign al1_pchash = al_pchash[1];
  assign al2_valid = al_valid[2];
  assign al2_entry = al_lqid[2][LQID_W-1:2];
  assign al2_wrap = al_lqid[2][LQPTR_W-1];
  assign al2_rob = al_rob[2];
  assign al2_ssid_valid = al_ssid_valid[2];
  assign al2_ssid = al_ssid[2];
  assign al2_pchash = al_pchash[2];
  assign al3_valid = al_valid[3];
  assign al3_entry = al_lqid[3][LQID_W-1:2];
  assign al3_wrap = al_lqid[3][LQPTR_W-1];
  assign al3_rob = al_rob[3];
  assign al3_ssid_valid = al_ssid_valid[3];
  assign al3_ssid = al_ssid[3];
  assign al3_pchash = al_pchash[3];

  // table control
  ldq_pred_ssit_ctrl #(
    .BANKS  (BANKS),
    .ROW_W  (ROW_W),
    .DATA_W (DATA_W)
  ) u_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .bank_busy          (d1_mem),
    .row_data           (d3_row),
    .ssit_ce            (ctrl_ce),
    .ssit_we            (ctrl_we),
    .ssit_addr          (ctrl_addr),
    .ssit_wdata         (ctrl_wdata),
    .read_pending       (ctrl_read_pending),
    .lfst_clear         (lfst_clear),
    .tr_valid           (tr_valid),
    .tr_load_pchash     (tr_load_pchash),
    .tr_store_pchash    (tr_store_pchash),
    .tr_ssid_valid      (tr_ssid_valid),
    .tr_ssid            (tr_ssid),
    .cfg_train_en       (cfg_train_en),
    .cfg_clear_interval (cfg_clear_interval),
    .dsp_ready          (dsp_ready),
    .ev_train_done      (ev_train_done),
    .ev_train_drop      (ev_train_drop),
    .ev_train_stale     (ev_train_stale),
    .ev_clear_done      (ev_clear_done),
    .st_clearing        (st_clearing)
  );

endmodule
