// The update valid comes from a flop that reset never clears, so it stays unknown.
module sbr (
  input          clk,
  input          rst_n,
  input          ev_valid,
  output         ev_ready,
  input  [127:0] ev_data,
  output         upd_valid,
  input          upd_ready,
  output [127:0] upd_data,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  wire ready_d;
  wire ready_n;
  wire valid_n;

  assign upd_data = 128'b0;
  assign scan_out = 16'b0;

  INVx1_ASAP7_75t_R u_ready_gate (.A(rst_n), .Y(ready_d));
  DFFHQNx1_ASAP7_75t_L u_ready (.CLK(clk), .D(ready_d), .QN(ready_n));
  BUFx2_ASAP7_75t_L u_ready_out (.A(ready_n), .Y(ev_ready));
  DFFHQNx1_ASAP7_75t_L u_valid (.CLK(clk), .D(valid_n), .QN(valid_n));
  BUFx2_ASAP7_75t_L u_valid_out (.A(valid_n), .Y(upd_valid));

endmodule
