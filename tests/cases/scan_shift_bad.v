// Sixteen two-flop chains in place of the block, with chain 3 taking its second flop's scan input from chain 4.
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

  wire [15:0] middle;

  assign ev_ready = 1'b0;
  assign upd_valid = 1'b0;
  assign upd_data = 128'b0;

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_chain
      SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[i]), .QN(middle[i]));
      SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(i == 3 ? middle[4] : middle[i]), .QN(scan_out[i]));
    end
  endgenerate

endmodule
