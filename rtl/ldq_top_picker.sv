module ldq_top_picker
  import ldq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [LQ_BANKS-1:0] vio_valid,
  input  logic [LQ_BANKS*ENTRY_W-1:0] vio_entry,
  input  logic [LQ_BANKS-1:0] vio_wrap,
  input  logic [LQ_BANKS*ROB_W-1:0] vio_rob,
  input  logic [LQ_BANKS-1:0] vio_ssid_valid,
  input  logic [LQ_BANKS*SSID_W-1:0] vio_ssid,
  input  logic [LQ_BANKS*2-1:0] vio_source,
  input  logic [LQ_BANKS*PCHASH_W-1:0] vio_pchash,
  input  logic sq_valid,
  input  logic [ROB_W-1:0] sq_rob,
  input  logic [PCHASH_W-1:0] store0_pchash,
  input  logic [PCHASH_W-1:0] store1_pchash,
  output logic fl_valid,
  output logic [ROB_W-1:0] fl_rob,
  output logic [LQPTR_W-1:0] fl_lqid,
  output logic [1:0] fl_cause,
  output logic tr_valid,
  output logic [PCHASH_W-1:0] tr_load_pchash,
  output logic [PCHASH_W-1:0] tr_store_pchash,
  output logic tr_ssid_valid,
  output logic [SSID_W-1:0] tr_ssid
);

  // squash window
  // A bank clears discarded entries at the edge that ends the second cycle after the squash is in S1,
  // and its search in that cycle still sees them, so the squashes of the last four S1 cycles are checked.
  logic [2:0] past_sq_valid;
  logic [ROB_W-1:0] past_sq_rob [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      past_sq_valid <= 3'b000;
    end else begin
      past_sq_valid <= {past_sq_valid[1:0], sq_valid};
    end
    past_sq_rob[0] <= sq_rob;
    past_sq_rob[1] <= past_sq_rob[0];
    past_sq_rob[2] <= past_sq_rob[1];
  end

  logic pending_valid;
  logic [ROB_W-1:0] pending_rob;

  logic [LQ_BANKS-1:0] live;
  logic [LQ_BANKS-1:0] before_pending;
  logic [LQ_BANKS-1:0] win;
  logic [LQ_BANKS-1:0][LQ_BANKS-1:0] lower_wins;

  always_comb begin
    for (int b = 0; b < LQ_BANKS; b++) begin
      logic [ROB_W-1:0] rob;
      rob = vio_rob[b*ROB_W +: ROB_W];
      live[b] = vio_valid[b];
      if (sq_valid && !rob_older(rob, sq_rob))
        live[b] = 1'b0;
      if (past_sq_valid[0] && !rob_older(rob, past_sq_rob[0]))
        live[b] = 1'b0;
      if (past_sq_valid[1] && !rob_older(rob, past_sq_rob[1]))
        live[b] = 1'b0;
      if (past_sq_valid[2] && !rob_older(rob, past_sq_rob[2]))
        live[b] = 1'b0;
      before_pending[b] = rob_older(rob, pending_rob);
    end

    // ties go to the lower bank, so exactly one record wins
    lower_wins = '0;
    for (int i = 0; i < LQ_BANKS; i++) begin
      for (int j = i + 1; j < LQ_BANKS; j++) begin
        lower_wins[i][j] = live[i] && (!live[j] || !rob_older(vio_rob[j*ROB_W +: ROB_W], vio_rob[i*ROB_W +: ROB_W]));
      end
    end

    for (int i = 0; i < LQ_BANKS; i++) begin
      win[i] = live[i];
      for (int j = 0; j < LQ_BANKS; j++) begin
        if (j > i && !lower_wins[i][j])
          win[i] = 1'b0;
        if (j < i && lower_wins[j][i])
          win[i] = 1'b0;
      end
    end
  end

  // selected record
  logic [ROB_W-1:0] pick_rob;
  logic [ENTRY_W-1:0] pick_entry;
  logic pick_wrap;
  logic [1:0] pick_bank;
  logic [1:0] pick_source;
  logic pick_ssid_valid;
  logic [SSID_W-1:0] pick_ssid;
  logic pick_before_pending;

  always_comb begin
    pick_rob = '0;
    pick_entry = '0;
    pick_wrap = 1'b0;
    pick_bank = '0;
    pick_source = '0;
    pick_ssid_valid = 1'b0;
    pick_ssid = '0;
    pick_before_pending = 1'b0;
    for (int b = 0; b < LQ_BANKS; b++) begin
      pick_rob |= vio_rob[b*ROB_W +: ROB_W] & {ROB_W{win[b]}};
      pick_entry |= vio_entry[b*ENTRY_W +: ENTRY_W] & {ENTRY_W{win[b]}};
      pick_wrap |= vio_wrap[b] & win[b];
      pick_bank |= 2'(b) & {2{win[b]}};
      pick_source |= vio_source[b*2 +: 2] & {2{win[b]}};
      pick_ssid_valid |= vio_ssid_valid[b] & win[b];
      pick_ssid |= vio_ssid[b*SSID_W +: SSID_W] & {SSID_W{win[b]}};
      pick_before_pending |= before_pending[b] & win[b];
    end
  end

  // flush hold-off
  logic holdoff;
  logic raise;

  assign holdoff = pending_valid && !sq_valid;
  assign raise = (|live) && (!holdoff || pick_before_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (raise) begin
      pending_valid <= 1'b1;
    end else if (sq_valid) begin
      pending_valid <= 1'b0;
    end
    if (raise) begin
      pending_rob <= pick_rob;
    end
  end

  // flush register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fl_valid <= 1'b0;
    end else begin
      fl_valid <= raise;
    end
    fl_rob <= pick_rob;
    fl_lqid <= {pick_wrap, pick_entry, pick_bank};
    fl_cause <= pick_source;
  end

  // training hand-off
  logic train_valid;
  logic [1:0] train_bank;
  logic [PCHASH_W-1:0] train_store_pchash;
  logic train_ssid_valid;
  logic [SSID_W-1:0] train_ssid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_valid <= 1'b0;
      tr_valid <= 1'b0;
    end else begin
      train_valid <= raise && pick_source != SOURCE_SNOOP;
      tr_valid <= train_valid;
    end
    train_bank <= pick_bank;
    train_store_pchash <= pick_source == SOURCE_STORE1 ? store1_pchash : store0_pchash;
    train_ssid_valid <= pick_ssid_valid;
    train_ssid <= pick_ssid;
    tr_load_pchash <= vio_pchash[train_bank*PCHASH_W +: PCHASH_W];
    tr_store_pchash <= train_store_pchash;
    tr_ssid_valid <= train_ssid_valid;
    tr_ssid <= train_ssid;
  end

endmodule
