module pair(clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  DFFHQNx1_ASAP7_75t_R \stage[0] (.CLK(clk), .D(d), .QN(n1));
  INVx2_ASAP7_75t_L u_out (.A(n1), .Y(q));
endmodule

module top(clk, d, q, r);
  input clk;
  input d;
  output [1:0] q;
  output r;
  pair u_pair0 (.clk(clk), .d(d), .q(q[0]));
  pair u_pair1 (.clk(clk), .d(d), .q(q[1]));
  BUFx2_ASAP7_75t_SL u_fast (.A(d), .Y(r));
endmodule
