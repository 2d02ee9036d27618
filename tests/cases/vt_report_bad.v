module vt_report_bad_leaf (
  input  a,
  input  b,
  input  c,
  output y
);

  wire n1;

  MAJx2_ASAP7_75t_SL u_vote (.A(a), .B(b), .C(c), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_small (.A(n1), .B(c), .Y(y));

endmodule

module vt_report_bad (
  input  clk,
  input  [2:0] d,
  output [1:0] q
);

  wire [1:0] y;

  vt_report_bad_leaf u_leaf0 (.a(d[0]), .b(d[1]), .c(d[2]), .y(y[0]));
  vt_report_bad_leaf u_leaf1 (.a(d[2]), .b(d[1]), .c(d[0]), .y(y[1]));
  DFFHQNx1_ASAP7_75t_L \q_reg[0]  (.CLK(clk), .D(y[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L \q_reg[1]  (.CLK(clk), .D(y[1]), .QN(q[1]));
  INVx2_ASAP7_75t_SL u_spare (.A(clk), .Y());
  fakeregfile_32x46 u_macro (.rclk(clk), .wclk(clk));

endmodule
