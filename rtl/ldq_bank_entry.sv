module ldq_bank_entry
  import ldq_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [2:0]                    ld_valid,
  input  logic [2:0][ENTRY_W-1:0]       ld_entry,
  input  logic [2:0][ADDR_W-1:0]        ld_addr,
  input  logic [2:0][MASK_W-1:0]        ld_mask,
  input  logic [2:0]                    ld_fwd_valid,
  input  logic [2:0][ROB_W-1:0]         ld_fwd_rob,

  input  logic                          alloc_write,
  input  logic [ENTRY_W-1:0]            alloc_entry,
  input  logic                          alloc_wrap,
  input  logic [ROB_W-1:0]              alloc_rob,
  input  logic                          alloc_ssid_valid,
  input  logic [SSID_W-1:0]             alloc_ssid,

  input  logic [ENTRY_W:0]              lq_head,
  input  logic                          sq_valid,
  input  logic [ENTRY_W:0]              sq_entry,

  input  logic [1:0]                    st_valid,
  input  logic [1:0][ADDR_W-1:0]        st_addr,
  input  logic [1:0][MASK_W-1:0]        st_mask,
  input  logic [1:0][ROB_W-1:0]         st_rob,
  input  logic                          sn_valid,
  input  logic [LINE_W-1:0]             sn_line,

  output logic [1:0]                    hit_store,
  output logic                          hit_snoop,
  output logic                          wrap,
  output logic [ROB_W-1:0]              rob,
  output logic                          ssid_valid,
  output logic [SSID_W-1:0]             ssid
);

  localparam logic [ENTRY_W-1:0] ENTRY_INDEX = ENTRY_W'(INDEX);

  logic                 valid;
  logic                 executed;
  logic [ADDR_W-1:0]    addr;
  logic [MASK_W-1:0]    mask;
  logic                 fwd_valid;
  logic [ROB_W-1:0]     fwd_rob;

  // load-execute write, highest port wins
  logic [2:0]           ld_here;
  logic                 load_write;
  logic [ADDR_W-1:0]    load_addr;
  logic [MASK_W-1:0]    load_mask;
  logic                 load_fwd_valid;
  logic [ROB_W-1:0]     load_fwd_rob;

  for (genvar n = 0; n < 3; n++) begin : g_ld_hit
    assign ld_here[n] = ld_valid[n] && ld_entry[n] == ENTRY_INDEX;
  end

  assign load_write = valid && |ld_here;

  always_comb begin
    load_addr = ld_addr[0];
    load_mask = ld_mask[0];
    load_fwd_valid = ld_fwd_valid[0];
    load_fwd_rob = ld_fwd_rob[0];
    for (int n = 1; n < 3; n++) begin
      if (ld_here[n]) begin
        load_addr = ld_addr[n];
        load_mask = ld_mask[n];
        load_fwd_valid = ld_fwd_valid[n];
        load_fwd_rob = ld_fwd_rob[n];
      end
    end
  end

  // allocation and clears
  logic alloc_here;
  logic retire;
  logic squash;

  assign alloc_here = alloc_write && alloc_entry == ENTRY_INDEX;
  assign retire = valid && lq_older({wrap, ENTRY_INDEX}, lq_head);
  assign squash = valid && sq_valid && !lq_older({wrap, ENTRY_INDEX}, sq_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      executed <= 1'b0;
    end else if (alloc_here) begin
      valid <= 1'b1;
      executed <= 1'b0;
    end else begin
      if (retire || squash)
        valid <= 1'b0;
      if (load_write)
        executed <= 1'b1;
    end
  end

  // payload, clock-gated per write kind
  logic load_clk;
  logic alloc_clk;

  ldq_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (load_write),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  ldq_clock_gate u_alloc_gate (
    .clk       (clk),
    .enable    (alloc_here),
    .scan_en   (scan_en),
    .gated_clk (alloc_clk)
  );

  always_ff @(posedge load_clk) begin
    addr <= load_addr;
    mask <= load_mask;
    fwd_valid <= load_fwd_valid;
    fwd_rob <= load_fwd_rob;
  end

  always_ff @(posedge alloc_clk) begin
    wrap <= alloc_wrap;
    rob <= alloc_rob;
    ssid_valid <= alloc_ssid_valid;
    ssid <= alloc_ssid;
  end

  // store and snoop match
  logic live;

  assign live = valid && executed;

  for (genvar s = 0; s < 2; s++) begin : g_store
    logic addr_equal;
    logic bytes_overlap;
    logic load_younger;
    logic fwd_newer;

    assign addr_equal = addr == st_addr[s];
    assign bytes_overlap = |(mask & st_mask[s]);
    assign load_younger = rob_older(st_rob[s], rob);
    assign fwd_newer = fwd_valid && rob_older(st_rob[s], fwd_rob);
    assign hit_store[s] = st_valid[s] && live && addr_equal && bytes_overlap && load_younger && !fwd_newer;
  end

  assign hit_snoop = sn_valid && live && addr[ADDR_W-1:ADDR_W-LINE_W] == sn_line;

endmodule
