// Two reset flops at the south edge feeding the synchronous reset tree.
module sbr_reset_reg (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk) begin
    first_q <= rst_n;
    second_q <= first_q;
  end

  assign reset = !second_q;

endmodule
