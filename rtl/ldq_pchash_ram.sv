module ldq_pchash_ram
  import ldq_pkg::*;
(
  input  logic                clk,
  input  logic                write_enable,
  input  logic [ENTRY_W-1:0]  write_entry,
  input  logic [PCHASH_W-1:0] write_pchash,
  input  logic                read_enable,
  input  logic [ENTRY_W-1:0]  read_entry,
  output logic [PCHASH_W-1:0] read_pchash
);

  localparam int WORD_W = 64;

  logic [WORD_W-1:0] word;

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_entry),
    .wdata_in  ({{(WORD_W-PCHASH_W){1'b0}}, write_pchash}),
    .wmask_in  ({{(WORD_W-PCHASH_W){1'b0}}, {PCHASH_W{1'b1}}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_entry),
    .rdata_out (word)
  );

  assign read_pchash = word[PCHASH_W-1:0];

  // upper bits of the word are never written
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_word;
  assign unused_word = ^word[WORD_W-1:PCHASH_W];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
