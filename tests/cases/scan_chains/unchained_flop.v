// Two chains of two flops; real_flop_reg is in neither. spare_00_sdf_0 is unclocked and tied, so it
// is left out; spare_01_sdf_0 has been clocked but not stitched.
module scan_level (clk, scan_en, scan_in, scan_out, d);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input d;
  wire chain0_link;
  wire chain1_link;
  wire real_q;
  wire spare_q;
  wire spare_00_tielo;

  SDFHx1_ASAP7_75t_R chain0_first_reg (.CLK(clk), .D(d), .QN(chain0_link), .SE(scan_en), .SI(scan_in[0]));
  SDFHx1_ASAP7_75t_R chain0_last_reg (.CLK(clk), .D(chain0_link), .QN(scan_out[0]), .SE(scan_en), .SI(chain0_link));
  SDFHx1_ASAP7_75t_R chain1_first_reg (.CLK(clk), .D(d), .QN(chain1_link), .SE(scan_en), .SI(scan_in[1]));
  SDFHx1_ASAP7_75t_R chain1_last_reg (.CLK(clk), .D(chain1_link), .QN(scan_out[1]), .SE(scan_en), .SI(chain1_link));
  SDFHx1_ASAP7_75t_R real_flop_reg (.CLK(clk), .D(d), .QN(real_q), .SE(scan_en), .SI(d));
  TIELOx1_ASAP7_75t_R spare_00_tielo_0 (.L(spare_00_tielo));
  SDFHx1_ASAP7_75t_R spare_00_sdf_0 (.CLK(spare_00_tielo), .D(spare_00_tielo), .SE(spare_00_tielo), .SI(spare_00_tielo));
  SDFHx1_ASAP7_75t_R spare_01_sdf_0 (.CLK(clk), .D(d), .QN(spare_q), .SE(scan_en), .SI(d));
endmodule
