module ldq_bank (clk, rst_n, scan_en, scan_in, scan_out, vio_valid);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output vio_valid;
  wire zero;
  wire chain0_link;
  wire chain1_link;

  TIELOx1_ASAP7_75t_R tie_low (.L(zero));
  SDFHx1_ASAP7_75t_R chain0_first (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_link));
  SDFHx1_ASAP7_75t_R chain0_second (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain0_link), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R chain1_first (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_link));
  // scan enable lost on the last flop of chain 1
  SDFHx1_ASAP7_75t_R chain1_second (.CLK(clk), .D(zero), .SE(zero), .SI(chain1_link), .QN(scan_out[1]));
  BUFx2_ASAP7_75t_R valid_buffer (.A(chain0_link), .Y(vio_valid));
endmodule
