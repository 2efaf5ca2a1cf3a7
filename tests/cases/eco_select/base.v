module eco_select(clk, a, b, c, s, y);
  input clk;
  input a;
  input b;
  input c;
  input s;
  output y;
  wire n1;
  wire n2;
  AND2x2_ASAP7_75t_R u1 (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \r$_DFF_P_  (.CLK(clk), .D(n1), .QN(n2));
  INVx1_ASAP7_75t_R u2 (.A(n2), .Y(y));
endmodule
