module eco_select(clk, a, b, c, s, y);
  input clk;
  input a;
  input b;
  input c;
  input s;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  AND2x2_ASAP7_75t_R u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u3 (.A(s), .Y(n4));
  AO22x1_ASAP7_75t_R u4 (.A1(s), .A2(c), .B1(n4), .B2(n1), .Y(n3));
  DFFHQNx1_ASAP7_75t_R \r$_DFF_P_  (.CLK(clk), .D(n3), .QN(n2));
  INVx1_ASAP7_75t_R u2 (.A(n2), .Y(y));
endmodule
