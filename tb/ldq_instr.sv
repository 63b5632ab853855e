class ldq_instr;
  int        kind;
  bit [9:0]  rob;
  bit [8:0]  lqptr;
  bit [45:0] pc;
  int        slot;
  longint    disp;
  longint    exec_cycle;
  longint    sta_cycle;
  bit        has_addr;
  bit [42:0] addr;
  bit [7:0]  mask;
  bit        fwd_valid;
  bit [9:0]  fwd_rob;

  function new(int kind_value);
    kind = kind_value;
    exec_cycle = -1;
    sta_cycle = -1;
  endfunction

  function bit is_load();
    return kind == 1;
  endfunction

  function bit is_store();
    return kind == 2;
  endfunction
endclass
