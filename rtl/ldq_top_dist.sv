module ldq_top_dist
  import ldq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [2:0] ld_valid,
  input  logic [2:0][ENTRY_W-1:0] ld_entry,
  input  logic [2:0][ADDR_W-1:0] ld_addr,
  input  logic [2:0][MASK_W-1:0] ld_mask,
  input  logic [2:0] ld_fwd_valid,
  input  logic [2:0][ROB_W-1:0] ld_fwd_rob,
  input  logic [1:0] st_valid,
  input  logic [1:0][ADDR_W-1:0] st_addr,
  input  logic [1:0][MASK_W-1:0] st_mask,
  input  logic [1:0][ROB_W-1:0] st_rob,
  input  logic sn_valid,
  input  logic [LINE_W-1:0] sn_line,
  input  logic [ENTRY_W:0] lq_head,
  input  logic sq_valid,
  input  logic [ENTRY_W:0] sq_entry,

  output logic [2:0] ld_valid_q,
  output logic [2:0][ENTRY_W-1:0] ld_entry_q,
  output logic [2:0][ADDR_W-1:0] ld_addr_q,
  output logic [2:0][MASK_W-1:0] ld_mask_q,
  output logic [2:0] ld_fwd_valid_q,
  output logic [2:0][ROB_W-1:0] ld_fwd_rob_q,
  output logic [1:0] st_valid_q,
  output logic [1:0][ADDR_W-1:0] st_addr_q,
  output logic [1:0][MASK_W-1:0] st_mask_q,
  output logic [1:0][ROB_W-1:0] st_rob_q,
  output logic sn_valid_q,
  output logic [LINE_W-1:0] sn_line_q,
  output logic [ENTRY_W:0] lq_head_q,
  output logic sq_valid_q,
  output logic [ENTRY_W:0] sq_entry_q
);

  // S2 valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid_q <= '0;
      st_valid_q <= '0;
      sn_valid_q <= 1'b0;
      sq_valid_q <= 1'b0;
    end else begin
      ld_valid_q <= ld_valid;
      st_valid_q <= st_valid;
      sn_valid_q <= sn_valid;
      sq_valid_q <= sq_valid;
    end
  end

  // S2 payload
  always_ff @(posedge clk) begin
    ld_entry_q <= ld_entry;
    ld_addr_q <= ld_addr;
    ld_mask_q <= ld_mask;
    ld_fwd_valid_q <= ld_fwd_valid;
    ld_fwd_rob_q <= ld_fwd_rob;
    st_addr_q <= st_addr;
    st_mask_q <= st_mask;
    st_rob_q <= st_rob;
    sn_line_q <= sn_line;
    lq_head_q <= lq_head;
    sq_entry_q <= sq_entry;
  end

endmodule
