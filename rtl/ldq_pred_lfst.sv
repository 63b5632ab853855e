module ldq_pred_lfst
  import ldq_pkg::*;
#(
  parameter int SETS = 256
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [LFST_PORTS-1:0][SSID_W-1:0]   port_set,
  output logic [LFST_PORTS-1:0]               read_valid,
  output logic [LFST_PORTS-1:0][ROB_W-1:0]    read_rob,
  input  logic [LFST_PORTS-1:0]               write_enable,
  input  logic [LFST_PORTS-1:0][ROB_W-1:0]    write_rob,
  input  logic [ROB_W-1:0]                    rob_head,
  input  logic                                sq_valid,
  input  logic [ROB_W-1:0]                    sq_rob,
  input  logic                                clear
);

  logic [SETS-1:0]                            entry_valid;
  logic [SETS-1:0][ROB_W-1:0]                 entry_rob;
  logic [SETS-1:0][LFST_PORTS-1:0]            entry_hit;
  logic [SETS-1:0]                            entry_write;
  logic [SETS-1:0][ROB_W-1:0]                 entry_data;
  logic [SETS-1:0]                            entry_live;
  logic [SETS-1:0]                            entry_clk;

  // read ports
  always_comb begin
    for (int i = 0; i < LFST_PORTS; i++) begin
      read_valid[i] = entry_valid[port_set[i]];
      read_rob[i] = entry_rob[port_set[i]];
    end
  end

  // write ports
  // the pipeline enables at most one port per set, so the data is an and-or of the hits
  always_comb begin
    for (int e = 0; e < SETS; e++) begin
      entry_data[e] = '0;
      for (int i = 0; i < LFST_PORTS; i++) begin
        entry_hit[e][i] = write_enable[i] && port_set[i] == SSID_W'(e);
        entry_data[e] = entry_data[e] | ({ROB_W{entry_hit[e][i]}} & write_rob[i]);
      end
      entry_write[e] = |entry_hit[e];
    end
  end

  // retired and squashed stores
  always_comb begin
    for (int e = 0; e < SETS; e++) begin
      entry_live[e] = !rob_older(entry_rob[e], rob_head) && (!sq_valid || rob_older(entry_rob[e], sq_rob));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < SETS; e++) begin
        entry_valid[e] <= !clear && (entry_write[e] || (entry_valid[e] && entry_live[e]));
      end
    end
  end

  for (genvar e = 0; e < SETS; e++) begin : g_entry
    ldq_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [ROB_W-1:0] rob_q;

    always_ff @(posedge entry_clk[e]) begin
      rob_q <= entry_data[e];
    end

    assign entry_rob[e] = rob_q;
  end

endmodule
