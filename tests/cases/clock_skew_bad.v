// Three flops on the clock port and one behind six buffers, about 100 ps later at SS.
module clock_skew_bad (
  input  clk,
  input  d,
  output q
);

  wire [6:0] late_clk;
  wire [3:0] n;

  assign late_clk[0] = clk;
  BUFx2_ASAP7_75t_R u_delay_1 (.A(late_clk[0]), .Y(late_clk[1]));
  BUFx2_ASAP7_75t_R u_delay_2 (.A(late_clk[1]), .Y(late_clk[2]));
  BUFx2_ASAP7_75t_R u_delay_3 (.A(late_clk[2]), .Y(late_clk[3]));
  BUFx2_ASAP7_75t_R u_delay_4 (.A(late_clk[3]), .Y(late_clk[4]));
  BUFx2_ASAP7_75t_R u_delay_5 (.A(late_clk[4]), .Y(late_clk[5]));
  BUFx2_ASAP7_75t_R u_delay_6 (.A(late_clk[5]), .Y(late_clk[6]));

  DFFHQNx1_ASAP7_75t_L u_first (.CLK(clk), .D(d), .QN(n[0]));
  DFFHQNx1_ASAP7_75t_L u_second (.CLK(clk), .D(n[0]), .QN(n[1]));
  DFFHQNx1_ASAP7_75t_L u_third (.CLK(clk), .D(n[1]), .QN(n[2]));
  DFFHQNx1_ASAP7_75t_L u_late (.CLK(late_clk[6]), .D(n[2]), .QN(n[3]));
  assign q = n[3];

endmodule
