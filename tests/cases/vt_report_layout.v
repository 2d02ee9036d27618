module vt_report_layout (
  input  clk,
  input  d,
  output q,
  output one
);

  wire n1;

  INVx2_ASAP7_75t_L u_invert (.A(d), .Y(n1));
  DFFHQNx1_ASAP7_75t_L q_reg (.CLK(clk), .D(n1), .QN(q));
  TIEHIx1_ASAP7_75t_L u_tie (.H(one));

endmodule
