module srr_tile (clk,
    rst_n,
    in_credit,
    disp_valid);
 input clk;
 input rst_n;
 output in_credit;
 output [1:0] disp_valid;

 wire credit_next;
 wire credit_n;
 wire credit_q;
 wire valid_n;

 AND2x2_ASAP7_75t_R _1_ (.A(rst_n), .B(credit_n), .Y(credit_next));
 DFFHQNx1_ASAP7_75t_R credit_q$_DFF_P_ (.CLK(clk), .D(credit_next), .QN(credit_n));
 AND2x2_ASAP7_75t_R _2_ (.A(rst_n), .B(credit_n), .Y(in_credit));
 DFFHQNx1_ASAP7_75t_R valid_q$_DFF_P_ (.CLK(clk), .D(valid_n), .QN(valid_n));
 INVx1_ASAP7_75t_R _3_ (.A(valid_n), .Y(disp_valid[0]));
 INVx1_ASAP7_75t_R _4_ (.A(valid_n), .Y(disp_valid[1]));
endmodule
