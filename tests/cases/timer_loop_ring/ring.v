module ring (clk, d, en, q);
  input clk;
  input d;
  input en;
  output q;

  wire launch_q;
  wire feedback;
  wire n1, n2, n3, n4, n5, n6, n7, n8, n9;

  DFFHQNx1_ASAP7_75t_L r_launch (.CLK(clk), .D(d), .QN(launch_q));
  DFFHQNx1_ASAP7_75t_L r_capture (.CLK(clk), .D(n9), .QN(q));

  NAND2xp33_ASAP7_75t_L u1 (.A(launch_q), .B(feedback), .Y(n1));
  INVx1_ASAP7_75t_L u2 (.A(n1), .Y(n2));
  NAND2xp33_ASAP7_75t_L u3 (.A(en), .B(n2), .Y(n3));
  INVx1_ASAP7_75t_L u4 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_L u5 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_L u6 (.A(n5), .Y(n6));
  NAND2xp33_ASAP7_75t_L u7 (.A(en), .B(n6), .Y(n7));
  INVx1_ASAP7_75t_L u8 (.A(n7), .Y(n8));
  BUFx2_ASAP7_75t_L u9 (.A(n8), .Y(n9));
  BUFx2_ASAP7_75t_L \u_break/u_buf  (.A(n9), .Y(feedback));
endmodule
