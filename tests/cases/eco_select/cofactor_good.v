module eco_select(clk, a, b, c, s, y);
  input clk;
  input a;
  input b;
  input c;
  input s;
  output y;
  wire n2;
  DFFHQNx1_ASAP7_75t_R \r$_DFF_P_  (.CLK(clk), .D(c), .QN(n2));
  INVx1_ASAP7_75t_R u2 (.A(n2), .Y(y));
endmodule
