module ldq_apb_regs (
  input  logic pclk,
  input  logic presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [7:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  input  logic [2:0] apb_pprot,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic core_ready_async,
  input  logic ack_async,
  output logic req,
  output logic [1:0] hold_ctrl,
  output logic [31:0] hold_clear_interval,
  input  logic snap_clearing,
  input  logic [31:0] snap_flush_count,
  input  logic [31:0] snap_snoop_flush_count,
  input  logic [31:0] snap_train_count,
  input  logic [31:0] snap_train_drop_count,
  input  logic [31:0] snap_train_stale_count,
  input  logic [31:0] snap_clear_count
);

  localparam logic [1:0] CTRL_RESET = 2'b11;
  localparam logic [31:0] CLEAR_INTERVAL_RESET = 32'h0001_0000;

  // synchronizers
  logic prst_n;
  logic ack;
  logic core_ready;

  ldq_sync u_sync_presetn (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (prst_n)
  );

  ldq_sync u_sync_ack (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ack_async),
    .q     (ack)
  );

  ldq_sync u_sync_core_ready (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_ready_async),
    .q     (core_ready)
  );

  assign apb_pready = prst_n;

  // address decode
  logic [5:0] word;
  logic aligned;
  logic in_table;
  logic read_only;
  logic privileged;
  logic access_next;
  logic write_enable;
  logic error;

  assign word = apb_paddr[7:2];
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign in_table = word <= 6'd8;
  assign read_only = word >= 6'd2;
  assign privileged = apb_pprot[0] && !apb_pprot[1];
  assign error = !aligned || !in_table || (apb_pwrite && (read_only || !privileged));
  assign access_next = apb_psel && !(apb_penable && prst_n);
  assign write_enable = apb_psel && apb_penable && prst_n && apb_pwrite && !error;

  // settings
  logic [1:0] ctrl;
  logic [31:0] clear_interval;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      ctrl <= CTRL_RESET;
      clear_interval <= CLEAR_INTERVAL_RESET;
    end else if (write_enable) begin
      if (word == 6'd0 && apb_pstrb[0])
        ctrl <= apb_pwdata[1:0];
      for (int i = 0; i < 4; i++) begin
        if (word == 6'd1 && apb_pstrb[i])
          clear_interval[8*i +: 8] <= apb_pwdata[8*i +: 8];
      end
    end
  end

  // handshake
  logic started;
  logic transfer;
  logic copy_clearing;
  logic [31:0] copy_flush_count;
  logic [31:0] copy_snoop_flush_count;
  logic [31:0] copy_train_count;
  logic [31:0] copy_train_drop_count;
  logic [31:0] copy_train_stale_count;
  logic [31:0] copy_clear_count;

  assign transfer = req == ack;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      req <= 1'b0;
      started <= 1'b0;
    end else if (transfer) begin
      req <= !req;
      started <= 1'b1;
    end
  end

  // The hold register is reset so that the clk side receives the reset settings after an APB reset.
  // It changes at the reset edge only while the clk side is already blocked by its own copy of presetn.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      hold_ctrl <= CTRL_RESET;
      hold_clear_interval <= CLEAR_INTERVAL_RESET;
    end else if (transfer) begin
      hold_ctrl <= ctrl;
      hold_clear_interval <= clear_interval;
    end
  end

  // The first transfer after an APB reset answers no request of this side, so its snapshot is not taken.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      copy_clearing <= 1'b0;
      copy_flush_count <= '0;
      copy_snoop_flush_count <= '0;
      copy_train_count <= '0;
      copy_train_drop_count <= '0;
      copy_train_stale_count <= '0;
      copy_clear_count <= '0;
    end else if (transfer && started) begin
      copy_clearing <= snap_clearing;
      copy_flush_count <= snap_flush_count;
      copy_snoop_flush_count <= snap_snoop_flush_count;
      copy_train_count <= snap_train_count;
      copy_train_drop_count <= snap_train_drop_count;
      copy_train_stale_count <= snap_train_stale_count;
      copy_clear_count <= snap_clear_count;
    end
  end

  // read mux
  logic [31:0] read_data;

  always_comb begin
    case (word)
      6'd0: read_data = {30'd0, ctrl};
      6'd1: read_data = clear_interval;
      6'd2: read_data = {30'd0, core_ready, copy_clearing};
      6'd3: read_data = copy_flush_count;
      6'd4: read_data = copy_snoop_flush_count;
      6'd5: read_data = copy_train_count;
      6'd6: read_data = copy_train_drop_count;
      6'd7: read_data = copy_train_stale_count;
      6'd8: read_data = copy_clear_count;
      default: read_data = '0;
    endcase
  end

  // Response registers have no reset: an access held through the APB reset completes in the first
  // cycle after it and needs its own data and error, loaded in the last reset cycle.
  always_ff @(posedge pclk) begin
    apb_pslverr <= access_next && error;
    apb_prdata <= access_next && !apb_pwrite && aligned && in_table ? read_data : '0;
  end

endmodule
