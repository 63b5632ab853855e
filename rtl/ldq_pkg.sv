package ldq_pkg;

  // sizing
  localparam int LQ_ENTRIES = 56;
  localparam int LQ_BANKS = 4;

  // field widths
  localparam int ADDR_W = 43;
  localparam int LINE_W = 40;
  localparam int MASK_W = 8;
  localparam int ROB_W = 10;
  localparam int LQID_W = 8;
  localparam int LQPTR_W = 9;
  localparam int ENTRY_W = 6;
  localparam int PC_W = 46;
  localparam int PCHASH_W = 19;
  localparam int SSID_W = 8;
  localparam int SLOTS = 8;
  localparam int LFST_PORTS = 6;
  localparam int LRB_W = 140;

  // scan chains per level
  localparam int BANK_CHAINS = 2;
  localparam int PRED_CHAINS = 2;
  localparam int TOP_CHAINS = 13;

  // violation sources
  localparam logic [1:0] SOURCE_STORE0 = 2'd0;
  localparam logic [1:0] SOURCE_STORE1 = 2'd1;
  localparam logic [1:0] SOURCE_SNOOP = 2'd2;

  // a is older than b, by wrap bit
  function automatic logic rob_older(input logic [ROB_W-1:0] a, input logic [ROB_W-1:0] b);
    if (a[ROB_W-1] == b[ROB_W-1])
      return a[ROB_W-2:0] < b[ROB_W-2:0];
    else
      return a[ROB_W-2:0] > b[ROB_W-2:0];
  endfunction

  // bank pointer {wrap, entry} a is older than b, by wrap bit
  // A full bank holds a pointer exactly one lap behind another with the same entry, so a
  // differing wrap bit with an equal entry counts as older.
  function automatic logic lq_older(input logic [ENTRY_W:0] a, input logic [ENTRY_W:0] b);
    if (a[ENTRY_W] == b[ENTRY_W])
      return a[ENTRY_W-1:0] < b[ENTRY_W-1:0];
    else
      return a[ENTRY_W-1:0] >= b[ENTRY_W-1:0];
  endfunction

endpackage
