module macro_case (clk, a, y);
  input clk;
  input a;
  output y;
  wire q;
  DFFHQNx1_ASAP7_75t_R r (.CLK(clk), .D(a), .QN(q));
  INVx1_ASAP7_75t_R i (.A(q), .Y(y));
  fakeregfile_128x64 u_ram0 ();
  fakeregfile_128x64 u_ram1 ();
endmodule
