module srr_tile (clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire [2:0] chain0;
 wire [2:0] chain1;
 wire [2:0] chain2;
 wire [2:0] chain3;

 SDFHx1_ASAP7_75t_R flop0_0 (.CLK(clk), .D(chain0[0]), .SE(scan_en), .SI(scan_in[0]), .QN(chain0[0]));
 SDFHx1_ASAP7_75t_R flop0_1 (.CLK(clk), .D(chain0[1]), .SE(scan_en), .SI(chain0[0]), .QN(chain0[1]));
 SDFHx1_ASAP7_75t_R flop0_2 (.CLK(clk), .D(chain0[2]), .SE(scan_en), .SI(chain0[1]), .QN(chain0[2]));
 SDFHx1_ASAP7_75t_R flop1_0 (.CLK(clk), .D(chain1[0]), .SE(scan_en), .SI(scan_in[1]), .QN(chain1[0]));
 SDFHx1_ASAP7_75t_R flop1_1 (.CLK(clk), .D(chain1[1]), .SE(scan_en), .SI(chain1[0]), .QN(chain1[1]));
 SDFHx1_ASAP7_75t_R flop1_2 (.CLK(clk), .D(chain1[2]), .SE(scan_en), .SI(chain1[1]), .QN(chain1[2]));
 SDFHx1_ASAP7_75t_R flop2_0 (.CLK(clk), .D(chain2[0]), .SE(scan_en), .SI(scan_in[2]), .QN(chain2[0]));
 SDFHx1_ASAP7_75t_R flop2_1 (.CLK(clk), .D(chain2[1]), .SE(scan_en), .SI(chain2[0]), .QN(chain2[1]));
 SDFHx1_ASAP7_75t_R flop2_2 (.CLK(clk), .D(chain2[2]), .SE(scan_en), .SI(chain2[1]), .QN(chain2[2]));
 SDFHx1_ASAP7_75t_R flop3_0 (.CLK(clk), .D(chain3[0]), .SE(scan_en), .SI(scan_in[3]), .QN(chain3[0]));
 SDFHx1_ASAP7_75t_R flop3_1 (.CLK(clk), .D(chain3[1]), .SE(scan_en), .SI(chain3[0]), .QN(chain3[1]));
 SDFHx1_ASAP7_75t_R flop3_2 (.CLK(clk), .D(chain3[2]), .SE(scan_en), .SI(chain3[1]), .QN(chain3[2]));
 BUFx2_ASAP7_75t_R out0 (.A(chain0[2]), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R out1 (.A(chain1[2]), .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R out2 (.A(chain2[1]), .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R out3 (.A(chain3[2]), .Y(scan_out[3]));
endmodule
