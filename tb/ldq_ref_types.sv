typedef struct packed {
  bit             rst_n;
  bit [2:0]       ldx_valid;
  bit [2:0][7:0]  ldx_lqid;
  bit [2:0][42:0] ldx_addr;
  bit [2:0][7:0]  ldx_mask;
  bit [2:0]       ldx_fwd_valid;
  bit [2:0][9:0]  ldx_fwd_rob;
  bit [1:0]       sta_valid;
  bit [1:0][42:0] sta_addr;
  bit [1:0][7:0]  sta_mask;
  bit [1:0][9:0]  sta_rob;
  bit [1:0][18:0] sta_pchash;
  bit             snp_valid;
  bit [39:0]      snp_line;
  bit [7:0]       dsp_valid;
  bit [7:0]       dsp_load;
  bit [7:0]       dsp_store;
  bit [7:0][45:0] dsp_pc;
  bit [7:0][9:0]  dsp_rob;
  bit [7:0][8:0]  dsp_lqid;
  bit [9:0]       rob_head;
  bit [8:0]       lq_head;
  bit             squash_valid;
  bit [9:0]       squash_rob;
  bit [8:0]       squash_lqid;
} ldq_port_in_t;

typedef struct packed {
  bit            fl_valid;
  bit [9:0]      fl_rob;
  bit [8:0]      fl_lqid;
  bit [1:0]      fl_cause;
  bit            dsp_ready;
  bit [7:0]      wait_valid;
  bit [7:0][9:0] wait_rob;
} ldq_port_out_t;
