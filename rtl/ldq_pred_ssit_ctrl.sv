module ldq_pred_ssit_ctrl
  import ldq_pkg::*;
#(
  parameter int BANKS = 8,
  parameter int ROW_W = 8,
  parameter int DATA_W = 32
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [BANKS-1:0]              bank_busy,
  input  logic [BANKS-1:0][DATA_W-1:0]  row_data,
  output logic [BANKS-1:0]              ssit_ce,
  output logic [BANKS-1:0]              ssit_we,
  output logic [BANKS-1:0][ROW_W-1:0]   ssit_addr,
  output logic [BANKS-1:0][DATA_W-1:0]  ssit_wdata,
  output logic                          read_pending,
  output logic                          lfst_clear,

  input  logic                          tr_valid,
  input  logic [PCHASH_W-1:0]           tr_load_pchash,
  input  logic [PCHASH_W-1:0]           tr_store_pchash,
  input  logic                          tr_ssid_valid,
  input  logic [SSID_W-1:0]             tr_ssid,
  input  logic                          cfg_train_en,
  input  logic [31:0]                   cfg_clear_interval,

  output logic                          dsp_ready,
  output logic                          ev_train_done,
  output logic                          ev_train_drop,
  output logic                          ev_train_stale,
  output logic                          ev_clear_done,
  output logic                          st_clearing
);

  localparam int READ_LIMIT = 16;
  localparam logic [31:0] INTERVAL_FLOOR = 32'd4096;
  localparam int HALF_W = DATA_W / 2;
  localparam int RECORD_W = 2 * PCHASH_W + 1 + SSID_W;

  typedef enum logic [1:0] {
    TRAIN_IDLE,
    TRAIN_READ,
    TRAIN_WRITE
  } train_state_t;

  train_state_t train_state;

  // training queue
  logic                queue_full;
  logic                queue_empty;
  logic                queue_push;
  logic                queue_pop;
  logic                queue_overflow;
  logic [RECORD_W-1:0] queue_head;

  assign queue_push = tr_valid && cfg_train_en && !queue_full;
  assign queue_overflow = tr_valid && cfg_train_en && queue_full;

  ldq_pred_train_queue #(
    .WIDTH (RECORD_W)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (queue_push),
    .push_data ({tr_load_pchash, tr_store_pchash, tr_ssid_valid, tr_ssid}),
    .pop       (queue_pop),
    .head_data (queue_head),
    .full      (queue_full),
    .empty     (queue_empty)
  );

  // walk start
  logic        walk_active;
  logic [8:0]  walk_planned;
  logic [ROW_W-1:0] walk_row;
  logic [31:0] interval_count;
  logic [31:0] interval_limit;
  logic        walk_due;
  logic        walk_start;
  logic        walk_plan;
  logic        walk_last;

  assign interval_limit = cfg_clear_interval < INTERVAL_FLOOR ? INTERVAL_FLOOR : cfg_clear_interval;
  assign walk_due = !walk_active && cfg_clear_interval != '0 && interval_count >= interval_limit;
  assign walk_start = walk_due && train_state == TRAIN_IDLE;
  assign walk_plan = walk_start || (walk_active && !walk_planned[8]);

  assign queue_pop = train_state == TRAIN_IDLE && !queue_empty && !walk_active && !walk_due;

  // training record
  logic [PCHASH_W-1:0] load_pchash;
  logic [PCHASH_W-1:0] store_pchash;
  logic                dispatch_ssid_valid;
  logic [SSID_W-1:0]   dispatch_ssid;

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      {load_pchash, store_pchash, dispatch_ssid_valid, dispatch_ssid} <= queue_head;
    end
  end

  logic [2:0]       load_bank;
  logic [2:0]       store_bank;
  logic [ROW_W-1:0] load_row;
  logic [ROW_W-1:0] store_row;
  logic             load_half;
  logic             store_half;
  logic [6:0]       load_tag;
  logic [6:0]       store_tag;
  logic             same_bank;
  logic             same_row;
  logic             same_entry;

  assign load_bank = load_pchash[2:0];
  assign store_bank = store_pchash[2:0];
  assign load_half = load_pchash[3];
  assign store_half = store_pchash[3];
  assign load_row = load_pchash[11:4];
  assign store_row = store_pchash[11:4];
  assign load_tag = load_pchash[18:12];
  assign store_tag = store_pchash[18:12];
  assign same_bank = load_bank == store_bank;
  assign same_row = same_bank && load_row == store_row;
  assign same_entry = load_pchash[11:0] == store_pchash[11:0];

  // fresh reads in free banks
  // the load's row goes first when both rows share a bank, and a shared row is read once for both
  logic       reading;
  logic [3:0] read_timer;
  logic       load_issued;
  logic       store_issued;
  logic       issue_load;
  logic       issue_store;
  logic       store_read;
  logic       read_complete;
  logic       read_timeout;
  logic [1:0] load_capture;
  logic [1:0] store_capture;
  logic       load_have;
  logic       store_have;
  logic       deciding;

  assign reading = train_state == TRAIN_READ;
  assign issue_load = reading && !load_issued && !bank_busy[load_bank];
  assign issue_store = reading && !same_row && !store_issued && !bank_busy[store_bank] && !(same_bank && issue_load);
  assign store_read = issue_store || (same_row && issue_load);
  assign read_complete = (load_issued || issue_load) && (store_issued || store_read);
  assign read_timeout = reading && !read_complete && read_timer == 4'(READ_LIMIT - 1);
  assign deciding = reading && load_have && store_have;
  assign read_pending = load_capture[0] || store_capture[0];

  // row data comes back through the dispatch pipeline's row register two cycles after the read
  logic [DATA_W-1:0] load_row_data;
  logic [DATA_W-1:0] store_row_data;

  always_ff @(posedge clk) begin
    if (load_capture[1]) begin
      load_row_data <= row_data[load_bank];
    end
    if (store_capture[1]) begin
      store_row_data <= row_data[store_bank];
    end
  end

  // decision
  logic [HALF_W-1:0] load_entry;
  logic [HALF_W-1:0] store_entry;
  logic              load_has;
  logic              store_has;
  logic [SSID_W-1:0] load_set;
  logic [SSID_W-1:0] store_set;
  logic [SSID_W-1:0] alloc_ssid;
  logic              load_given;
  logic              store_given;
  logic [SSID_W-1:0] load_target;
  logic [SSID_W-1:0] store_target;
  logic              new_set;
  logic              stale;

  assign load_entry = load_half ? load_row_data[DATA_W-1:HALF_W] : load_row_data[HALF_W-1:0];
  assign store_entry = store_half ? store_row_data[DATA_W-1:HALF_W] : store_row_data[HALF_W-1:0];
  assign load_has = load_entry[15] && load_entry[6:0] == load_tag;
  assign store_has = store_entry[15] && store_entry[6:0] == store_tag;
  assign load_set = load_entry[14:7];
  assign store_set = store_entry[14:7];
  assign stale = dispatch_ssid_valid != load_has || (load_has && dispatch_ssid != load_set);

  always_comb begin
    load_given = 1'b0;
    store_given = 1'b0;
    load_target = alloc_ssid;
    store_target = alloc_ssid;
    new_set = 1'b0;
    if (!load_has && !store_has) begin
      load_given = 1'b1;
      store_given = 1'b1;
      new_set = 1'b1;
    end else if (load_has && !store_has) begin
      store_given = 1'b1;
      store_target = load_set;
    end else if (!load_has && store_has) begin
      load_given = 1'b1;
      load_target = store_set;
    end else if (load_set < store_set) begin
      store_given = 1'b1;
      store_target = load_set;
    end else if (store_set < load_set) begin
      load_given = 1'b1;
      load_target = store_set;
    end
    if (same_entry) begin
      store_given = 1'b0;
    end
  end

  // merged rows
  logic [DATA_W-1:0] load_row_next;
  logic [DATA_W-1:0] store_row_next;
  logic              write_load_row;
  logic              write_store_row;
  logic              split;

  logic [HALF_W-1:0] load_entry_next;
  logic [HALF_W-1:0] store_entry_next;

  assign load_entry_next = {1'b1, load_target, load_tag};
  assign store_entry_next = {1'b1, store_target, store_tag};

  // each half is written by a fixed range, because an indexed part-select flattens into a
  // negative-base select that one simulator reads as zero in the upper half
  always_comb begin
    load_row_next = load_row_data;
    if (load_given) begin
      if (load_half) begin
        load_row_next[DATA_W-1:HALF_W] = load_entry_next;
      end else begin
        load_row_next[HALF_W-1:0] = load_entry_next;
      end
    end
    if (same_row && store_given) begin
      if (store_half) begin
        load_row_next[DATA_W-1:HALF_W] = store_entry_next;
      end else begin
        load_row_next[HALF_W-1:0] = store_entry_next;
      end
    end

    store_row_next = store_row_data;
    if (store_given) begin
      if (store_half) begin
        store_row_next[DATA_W-1:HALF_W] = store_entry_next;
      end else begin
        store_row_next[HALF_W-1:0] = store_entry_next;
      end
    end
  end

  assign write_load_row = load_given || (same_row && store_given);
  assign write_store_row = !same_row && store_given;
  assign split = same_bank && write_load_row && write_store_row;

  logic [DATA_W-1:0] write_load_data;
  logic [DATA_W-1:0] write_store_data;
  logic              stale_kept;

  always_ff @(posedge clk) begin
    if (deciding) begin
      write_load_data <= load_row_next;
      write_store_data <= store_row_next;
      stale_kept <= stale;
    end
  end

  // training state
  logic       second_pending;
  logic [2:0] write_count;
  logic       plan_load;
  logic       plan_store;
  logic       train_end;

  assign plan_load = deciding && write_load_row;
  assign plan_store = (deciding && write_store_row && !split) || (train_state == TRAIN_WRITE && second_pending);
  assign train_end = (deciding && !write_load_row && !write_store_row) || (train_state == TRAIN_WRITE && write_count == 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_state <= TRAIN_IDLE;
      read_timer <= '0;
      load_issued <= 1'b0;
      store_issued <= 1'b0;
      load_capture <= '0;
      store_capture <= '0;
      load_have <= 1'b0;
      store_have <= 1'b0;
      second_pending <= 1'b0;
      write_count <= '0;
      alloc_ssid <= '0;
    end else begin
      load_capture <= {load_capture[0], issue_load};
      store_capture <= {store_capture[0], store_read};
      case (train_state)
        TRAIN_IDLE: begin
          read_timer <= '0;
          load_issued <= 1'b0;
          store_issued <= 1'b0;
          load_capture <= '0;
          store_capture <= '0;
          load_have <= 1'b0;
          store_have <= 1'b0;
          if (queue_pop) begin
            train_state <= TRAIN_READ;
          end
        end
        TRAIN_READ: begin
          read_timer <= read_timer + 4'd1;
          if (issue_load) begin
            load_issued <= 1'b1;
          end
          if (store_read) begin
            store_issued <= 1'b1;
          end
          if (load_capture[1]) begin
            load_have <= 1'b1;
          end
          if (store_capture[1]) begin
            store_have <= 1'b1;
          end
          if (read_timeout) begin
            train_state <= TRAIN_IDLE;
          end else if (deciding) begin
            train_state <= train_end ? TRAIN_IDLE : TRAIN_WRITE;
            second_pending <= split;
            write_count <= split ? 3'd4 : 3'd3;
          end
          if (deciding && new_set) begin
            alloc_ssid <= alloc_ssid + 8'd1;
          end
        end
        default: begin
          second_pending <= 1'b0;
          write_count <= write_count - 3'd1;
          if (train_end) begin
            train_state <= TRAIN_IDLE;
          end
        end
      endcase
    end
  end

  // write schedule
  // a write planned in cycle x is performed at the edge that ends x+3, and dsp_ready is low in x+1
  // so that the top accepts no group that would be in D1 during the write
  logic [2:0] walk_pipe;
  logic [2:0] load_pipe;
  logic [2:0] store_pipe;

  assign walk_last = walk_pipe[2] && walk_row == '1;
  assign lfst_clear = walk_pipe[2] && walk_row == '0;

  // the reset values put the first two walk writes in flight, so that row 0 is written
  // at the edge after the first one at which the logic runs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_pipe <= 3'b011;
      load_pipe <= '0;
      store_pipe <= '0;
      dsp_ready <= 1'b0;
      walk_active <= 1'b1;
      walk_planned <= 9'd2;
      walk_row <= '0;
      interval_count <= '0;
      ev_clear_done <= 1'b0;
    end else begin
      walk_pipe <= {walk_pipe[1:0], walk_plan};
      load_pipe <= {load_pipe[1:0], plan_load};
      store_pipe <= {store_pipe[1:0], plan_store};
      dsp_ready <= !(walk_plan || plan_load || plan_store);
      if (walk_start) begin
        walk_active <= 1'b1;
      end else if (walk_last) begin
        walk_active <= 1'b0;
      end
      if (walk_start) begin
        walk_planned <= 9'd1;
      end else if (walk_plan) begin
        walk_planned <= walk_planned + 9'd1;
      end
      if (walk_pipe[2]) begin
        walk_row <= walk_row + 1'b1;
      end
      if (walk_last) begin
        interval_count <= '0;
      end else if (!walk_active && interval_count != '1) begin
        interval_count <= interval_count + 32'd1;
      end
      ev_clear_done <= walk_last;
    end
  end

  assign st_clearing = walk_active;

  // macro ports
  logic [BANKS-1:0] bank_load_write;
  logic [BANKS-1:0] bank_store_write;
  logic [BANKS-1:0] bank_load_read;
  logic [BANKS-1:0] bank_store_read;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      bank_load_write[k] = load_pipe[2] && load_bank == 3'(k);
      bank_store_write[k] = store_pipe[2] && store_bank == 3'(k);
      bank_load_read[k] = issue_load && load_bank == 3'(k);
      bank_store_read[k] = issue_store && store_bank == 3'(k);
    end
  end

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      ssit_we[k] = walk_pipe[2] || bank_load_write[k] || bank_store_write[k];
      ssit_ce[k] = ssit_we[k] || bank_load_read[k] || bank_store_read[k];
      if (walk_pipe[2]) begin
        ssit_addr[k] = walk_row;
        ssit_wdata[k] = '0;
      end else if (bank_load_write[k] || bank_load_read[k]) begin
        ssit_addr[k] = load_row;
        ssit_wdata[k] = write_load_data;
      end else begin
        ssit_addr[k] = store_row;
        ssit_wdata[k] = write_store_data;
      end
    end
  end

  // events
  // a queue overflow and a read timeout can fall in one cycle, so drops are counted out one a cycle
  logic [3:0] drop_owed;
  logic [4:0] drop_total;

  assign drop_total = 5'(drop_owed) + 5'(queue_overflow) + 5'(read_timeout);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_owed <= '0;
      ev_train_drop <= 1'b0;
      ev_train_done <= 1'b0;
      ev_train_stale <= 1'b0;
    end else begin
      ev_train_drop <= drop_total != '0;
      if (drop_total > 5'd16) begin
        drop_owed <= 4'hf;
      end else if (drop_total != '0) begin
        drop_owed <= 4'(drop_total - 5'd1);
      end
      ev_train_done <= train_end;
      ev_train_stale <= train_end && (deciding ? stale : stale_kept);
    end
  end

endmodule
