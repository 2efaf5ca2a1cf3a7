// A register whose next state selects c in place of a & b when s is set.
module eco_select (
  input  logic clk,
  input  logic a,
  input  logic b,
  input  logic c,
  input  logic s,
  output logic y
);
  logic r;

  always_ff @(posedge clk)
    r <= s ? c : a & b;

  assign y = r;
endmodule
