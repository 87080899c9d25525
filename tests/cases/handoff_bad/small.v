module small_top (a, clk, y);
  input a;
  input clk;
  output y;
  wire n1;
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(a), .QN(n1));
  INVx1_ASAP7_75t_R u1 (.A(n1), .Y(y));
endmodule
