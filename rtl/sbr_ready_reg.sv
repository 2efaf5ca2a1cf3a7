// Ready register of the event bus, cleared straight from the rst_n pin.
module sbr_ready_reg (
  input  logic clk,
  input  logic reset,
  input  logic rst_n,
  input  logic ready_next,
  output logic ready_q
);

  always_ff @(posedge clk) begin
    if (reset)
      ready_q <= 1'b0;
    else
      ready_q <= rst_n && ready_next;
  end

endmodule
