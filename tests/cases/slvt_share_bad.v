module slvt_share_bad (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  AND2x2_ASAP7_75t_R u_and (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R \u_flop[0]  (.CLK(clk), .D(n2), .QN(n3));
  NAND2xp5_ASAP7_75t_L u_nand (.A(n3), .B(a), .Y(n4));
  XOR2xp5_ASAP7_75t_L u_xor (.A(n4), .B(b), .Y(n5));
  BUFx2_ASAP7_75t_SL u_fast_buf (.A(n5), .Y(n6));
  NOR2xp33_ASAP7_75t_SL u_fast_nor (.A(n6), .B(a), .Y(y));
endmodule
