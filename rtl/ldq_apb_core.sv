module ldq_apb_core (
  input  logic clk,
  input  logic rst_n,
  input  logic presetn_async,
  input  logic req_async,
  output logic ack,
  input  logic [1:0] hold_ctrl,
  input  logic [31:0] hold_clear_interval,
  output logic cfg_pred_en,
  output logic cfg_train_en,
  output logic [31:0] cfg_clear_interval,
  input  logic flush,
  input  logic [1:0] flush_cause,
  input  logic ev_train_done,
  input  logic ev_train_drop,
  input  logic ev_train_stale,
  input  logic ev_clear_done,
  input  logic st_clearing,
  output logic snap_clearing,
  output logic [31:0] snap_flush_count,
  output logic [31:0] snap_snoop_flush_count,
  output logic [31:0] snap_train_count,
  output logic [31:0] snap_train_drop_count,
  output logic [31:0] snap_train_stale_count,
  output logic [31:0] snap_clear_count
);

  import ldq_pkg::SOURCE_SNOOP;

  // synchronizers
  logic apb_alive;
  logic req;

  // presetn is taken raw, not from the pclk side, because only the raw pin is known low from the
  // first edge at power-up. The clk side then never answers a pclk side that has not been reset.
  ldq_sync u_sync_presetn (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (presetn_async),
    .q     (apb_alive)
  );

  ldq_sync u_sync_req (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req_async),
    .q     (req)
  );

  // event registers
  logic flush_event;
  logic snoop_flush_event;
  logic train_done_event;
  logic train_drop_event;
  logic train_stale_event;
  logic clear_done_event;
  logic clearing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_event <= 1'b0;
      snoop_flush_event <= 1'b0;
      train_done_event <= 1'b0;
      train_drop_event <= 1'b0;
      train_stale_event <= 1'b0;
      clear_done_event <= 1'b0;
      clearing <= 1'b0;
    end else begin
      flush_event <= flush;
      snoop_flush_event <= flush && flush_cause == SOURCE_SNOOP;
      train_done_event <= ev_train_done;
      train_drop_event <= ev_train_drop;
      train_stale_event <= ev_train_stale;
      clear_done_event <= ev_clear_done;
      clearing <= st_clearing;
    end
  end

  // counters
  logic [31:0] flush_count;
  logic [31:0] snoop_flush_count;
  logic [31:0] train_count;
  logic [31:0] train_drop_count;
  logic [31:0] train_stale_count;
  logic [31:0] clear_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_count <= '0;
      snoop_flush_count <= '0;
      train_count <= '0;
      train_drop_count <= '0;
      train_stale_count <= '0;
      clear_count <= '0;
    end else begin
      flush_count <= flush_count + 32'(flush_event);
      snoop_flush_count <= snoop_flush_count + 32'(snoop_flush_event);
      train_count <= train_count + 32'(train_done_event);
      train_drop_count <= train_drop_count + 32'(train_drop_event);
      train_stale_count <= train_stale_count + 32'(train_stale_event);
      clear_count <= clear_count + 32'(clear_done_event);
    end
  end

  // handshake
  logic transfer;

  assign transfer = rst_n && apb_alive && req != ack;

  // The acknowledge is reset by the APB reset alone. Reset by the core reset, it would move without a
  // transfer, and the pclk side could copy a snapshot that the first transfer after the release reloads.
  always_ff @(posedge clk) begin
    if (!apb_alive) begin
      ack <= 1'b0;
    end else if (transfer) begin
      ack <= req;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pred_en <= 1'b1;
      cfg_train_en <= 1'b1;
      cfg_clear_interval <= 32'h0001_0000;
    end else if (transfer) begin
      cfg_pred_en <= hold_ctrl[0];
      cfg_train_en <= hold_ctrl[1];
      cfg_clear_interval <= hold_clear_interval;
    end
  end

  // The snapshot is not reset, so it changes only with ack and never under a pclk read of it.
  always_ff @(posedge clk) begin
    if (transfer) begin
      snap_clearing <= clearing;
      snap_flush_count <= flush_count;
      snap_snoop_flush_count <= snoop_flush_count;
      snap_train_count <= train_count;
      snap_train_drop_count <= train_drop_count;
      snap_train_stale_count <= train_stale_count;
      snap_clear_count <= clear_count;
    end
  end

endmodule
