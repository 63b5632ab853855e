module ldq_bank_age
  import ldq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  alloc_write,
  input  logic [ENTRY_W-1:0]    alloc_entry,
  input  logic [LQ_ENTRIES-1:0] hit,
  output logic [LQ_ENTRIES-1:0] oldest
);

  // older_than[e][j] is set when entry j is older than entry e
  logic [LQ_ENTRIES-1:0][LQ_ENTRIES-1:0] older_than;

  // Only the pairs i < j hold a flop ("i is older than j"). The mirrored half is its complement,
  // so the matrix costs LQ_ENTRIES * (LQ_ENTRIES - 1) / 2 registers.
  for (genvar i = 0; i < LQ_ENTRIES; i++) begin : g_row
    assign older_than[i][i] = 1'b0;

    for (genvar j = i + 1; j < LQ_ENTRIES; j++) begin : g_pair
      logic i_older;

      always_ff @(posedge clk) begin
        if (!rst_n)
          i_older <= 1'b0;
        else if (alloc_write && alloc_entry == ENTRY_W'(j))
          i_older <= 1'b1;
        else if (alloc_write && alloc_entry == ENTRY_W'(i))
          i_older <= 1'b0;
      end

      assign older_than[j][i] = i_older;
      assign older_than[i][j] = !i_older;
    end
  end

  // flat and-or select
  for (genvar e = 0; e < LQ_ENTRIES; e++) begin : g_select
    assign oldest[e] = hit[e] && !(|(hit & older_than[e]));
  end

endmodule
