// Four cells, two of them SLVT, so that SLVT stands at 50%.
module sbr (input a, input b, output y);
  wire n1, n2, n3;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  NAND2x1_ASAP7_75t_SL u_second (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_L u_third (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u_fourth (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
