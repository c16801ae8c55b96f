module srr_tile (clk,
    in_valid,
    in_credit);
 input clk;
 input in_valid;
 output in_credit;

 wire valid_q;
 wire valid_n;
 wire credit_n;

 DFFHQNx1_ASAP7_75t_SL valid_q$_DFF_P_ (.CLK(clk),
    .D(in_valid),
    .QN(valid_n));
 INVx2_ASAP7_75t_SL _1_ (.A(valid_n),
    .Y(valid_q));
 INVx1_ASAP7_75t_SL _2_ (.A(valid_q),
    .Y(credit_n));
 INVx1_ASAP7_75t_R _3_ (.A(credit_n),
    .Y(in_credit));
 TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Left_1 ();
endmodule
