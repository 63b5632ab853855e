module ldq_bank
  import ldq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out,

  input  logic                   ld0_valid,
  input  logic [ENTRY_W-1:0]     ld0_entry,
  input  logic [ADDR_W-1:0]      ld0_addr,
  input  logic [MASK_W-1:0]      ld0_mask,
  input  logic                   ld0_fwd_valid,
  input  logic [ROB_W-1:0]       ld0_fwd_rob,
  input  logic                   ld1_valid,
  input  logic [ENTRY_W-1:0]     ld1_entry,
  input  logic [ADDR_W-1:0]      ld1_addr,
  input  logic [MASK_W-1:0]      ld1_mask,
  input  logic                   ld1_fwd_valid,
  input  logic [ROB_W-1:0]       ld1_fwd_rob,
  input  logic                   ld2_valid,
  input  logic [ENTRY_W-1:0]     ld2_entry,
  input  logic [ADDR_W-1:0]      ld2_addr,
  input  logic [MASK_W-1:0]      ld2_mask,
  input  logic                   ld2_fwd_valid,
  input  logic [ROB_W-1:0]       ld2_fwd_rob,

  input  logic                   st0_valid,
  input  logic [ADDR_W-1:0]      st0_addr,
  input  logic [MASK_W-1:0]      st0_mask,
  input  logic [ROB_W-1:0]       st0_rob,
  input  logic                   st1_valid,
  input  logic [ADDR_W-1:0]      st1_addr,
  input  logic [MASK_W-1:0]      st1_mask,
  input  logic [ROB_W-1:0]       st1_rob,

  input  logic                   sn_valid,
  input  logic [LINE_W-1:0]      sn_line,

  input  logic [ENTRY_W:0]       lq_head,
  input  logic                   sq_valid,
  input  logic [ENTRY_W:0]       sq_entry,

  input  logic                   al_valid,
  input  logic [ENTRY_W-1:0]     al_entry,
  input  logic                   al_wrap,
  input  logic [ROB_W-1:0]       al_rob,
  input  logic                   al_ssid_valid,
  input  logic [SSID_W-1:0]      al_ssid,
  input  logic [PCHASH_W-1:0]    al_pchash,

  output logic                   vio_valid,
  output logic [ENTRY_W-1:0]     vio_entry,
  output logic                   vio_wrap,
  output logic [ROB_W-1:0]       vio_rob,
  output logic                   vio_ssid_valid,
  output logic [SSID_W-1:0]      vio_ssid,
  output logic [1:0]             vio_source,
  output logic [PCHASH_W-1:0]    vio_pchash
);

  // scan chains exist only in the netlist
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  assign unused_scan = ^scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // S2 input registers
  logic                 st0_valid_q;
  logic [ADDR_W-1:0]    st0_addr_q;
  logic [MASK_W-1:0]    st0_mask_q;
  logic [ROB_W-1:0]     st0_rob_q;
  logic                 st1_valid_q;
  logic [ADDR_W-1:0]    st1_addr_q;
  logic [MASK_W-1:0]    st1_mask_q;
  logic [ROB_W-1:0]     st1_rob_q;
  logic                 sn_valid_q;
  logic [LINE_W-1:0]    sn_line_q;
  logic [ENTRY_W:0]     lq_head_q;
  logic                 sq_valid_q;
  logic [ENTRY_W:0]     sq_entry_q;
  logic                 al_valid_q;
  logic [ENTRY_W-1:0]   al_entry_q;
  logic                 al_wrap_q;
  logic [ROB_W-1:0]     al_rob_q;
  logic                 al_ssid_valid_q;
  logic [SSID_W-1:0]    al_ssid_q;
  logic [PCHASH_W-1:0]  al_pchash_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st0_valid_q <= 1'b0;
      st1_valid_q <= 1'b0;
      sn_valid_q <= 1'b0;
      sq_valid_q <= 1'b0;
      al_valid_q <= 1'b0;
    end else begin
      st0_valid_q <= st0_valid;
      st1_valid_q <= st1_valid;
      sn_valid_q <= sn_valid;
      sq_valid_q <= sq_valid;
      al_valid_q <= al_valid;
    end
  end

  always_ff @(posedge clk) begin
    st0_addr_q <= st0_addr;
    st0_mask_q <= st0_mask;
    st0_rob_q <= st0_rob;
    st1_addr_q <= st1_addr;
    st1_mask_q <= st1_mask;
    st1_rob_q <= st1_rob;
    sn_line_q <= sn_line;
    lq_head_q <= lq_head;
    sq_entry_q <= sq_entry;
    al_entry_q <= al_entry;
    al_wrap_q <= al_wrap;
    al_rob_q <= al_rob;
    al_ssid_valid_q <= al_ssid_valid;
    al_ssid_q <= al_ssid;
    al_pchash_q <= al_pchash;
  end

  // allocation, unless the squash beside it discards the load
  logic alloc_write;

  assign alloc_write = al_valid_q && !(sq_valid_q && !lq_older({al_wrap_q, al_entry_q}, sq_entry_q));

  // entries
  logic [LQ_ENTRIES-1:0]              hit_store0;
  logic [LQ_ENTRIES-1:0]              hit_store1;
  logic [LQ_ENTRIES-1:0]              hit_snoop;
  logic [LQ_ENTRIES-1:0]              entry_wrap;
  logic [LQ_ENTRIES-1:0][ROB_W-1:0]   entry_rob;
  logic [LQ_ENTRIES-1:0]              entry_ssid_valid;
  logic [LQ_ENTRIES-1:0][SSID_W-1:0]  entry_ssid;

  for (genvar e = 0; e < LQ_ENTRIES; e++) begin : g_entry
    ldq_bank_entry #(
      .INDEX (e)
    ) u_entry (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .ld_valid         ({ld2_valid, ld1_valid, ld0_valid}),
      .ld_entry         ({ld2_entry, ld1_entry, ld0_entry}),
      .ld_addr          ({ld2_addr, ld1_addr, ld0_addr}),
      .ld_mask          ({ld2_mask, ld1_mask, ld0_mask}),
      .ld_fwd_valid     ({ld2_fwd_valid, ld1_fwd_valid, ld0_fwd_valid}),
      .ld_fwd_rob       ({ld2_fwd_rob, ld1_fwd_rob, ld0_fwd_rob}),
      .alloc_write      (alloc_write),
      .alloc_entry      (al_entry_q),
      .alloc_wrap       (al_wrap_q),
      .alloc_rob        (al_rob_q),
      .alloc_ssid_valid (al_ssid_valid_q),
      .alloc_ssid       (al_ssid_q),
      .lq_head          (lq_head_q),
      .sq_valid         (sq_valid_q),
      .sq_entry         (sq_entry_q),
      .st_valid         ({st1_valid_q, st0_valid_q}),
      .st_addr          ({st1_addr_q, st0_addr_q}),
      .st_mask          ({st1_mask_q, st0_mask_q}),
      .st_rob           ({st1_rob_q, st0_rob_q}),
      .sn_valid         (sn_valid_q),
      .sn_line          (sn_line_q),
      .hit_store        ({hit_store1[e], hit_store0[e]}),
      .hit_snoop        (hit_snoop[e]),
      .wrap             (entry_wrap[e]),
      .rob              (entry_rob[e]),
      .ssid_valid       (entry_ssid_valid[e]),
      .ssid             (entry_ssid[e])
    );
  end

  // oldest violator
  logic [LQ_ENTRIES-1:0] hit;
  logic [LQ_ENTRIES-1:0] oldest;

  assign hit = hit_store0 | hit_store1 | hit_snoop;

  ldq_bank_age u_age (
    .clk         (clk),
    .rst_n       (rst_n),
    .alloc_write (alloc_write),
    .alloc_entry (al_entry_q),
    .hit         (hit),
    .oldest      (oldest)
  );

  // one-hot and-or multiplexer
  logic [ENTRY_W-1:0] select_entry;
  logic               select_wrap;
  logic [ROB_W-1:0]   select_rob;
  logic               select_ssid_valid;
  logic [SSID_W-1:0]  select_ssid;

  always_comb begin
    select_entry = '0;
    select_wrap = 1'b0;
    select_rob = '0;
    select_ssid_valid = 1'b0;
    select_ssid = '0;
    for (int e = 0; e < LQ_ENTRIES; e++) begin
      select_entry |= ENTRY_W'(e) & {ENTRY_W{oldest[e]}};
      select_wrap |= entry_wrap[e] & oldest[e];
      select_rob |= entry_rob[e] & {ROB_W{oldest[e]}};
      select_ssid_valid |= entry_ssid_valid[e] & oldest[e];
      select_ssid |= entry_ssid[e] & {SSID_W{oldest[e]}};
    end
  end

  // source of the selected entry
  logic       from_store0;
  logic       from_store1;
  logic       store1_younger;
  logic [1:0] select_source;

  assign from_store0 = |(oldest & hit_store0);
  assign from_store1 = |(oldest & hit_store1);
  assign store1_younger = rob_older(st0_rob_q, st1_rob_q);

  always_comb begin
    if (from_store0 && from_store1)
      select_source = store1_younger ? SOURCE_STORE1 : SOURCE_STORE0;
    else if (from_store0)
      select_source = SOURCE_STORE0;
    else if (from_store1)
      select_source = SOURCE_STORE1;
    else
      select_source = SOURCE_SNOOP;
  end

  // violation register
  always_ff @(posedge clk) begin
    if (!rst_n)
      vio_valid <= 1'b0;
    else
      vio_valid <= |hit;
  end

  always_ff @(posedge clk) begin
    vio_entry <= select_entry;
    vio_wrap <= select_wrap;
    vio_rob <= select_rob;
    vio_ssid_valid <= select_ssid_valid;
    vio_ssid <= select_ssid;
    vio_source <= select_source;
  end

  // PC hash per entry, read for the violation register
  ldq_pchash_ram u_pchash (
    .clk          (clk),
    .write_enable (alloc_write),
    .write_entry  (al_entry_q),
    .write_pchash (al_pchash_q),
    .read_enable  (vio_valid),
    .read_entry   (vio_entry),
    .read_pchash  (vio_pchash)
  );

endmodule
