// Generate and propagate of two adjacent bit groups, kept through synthesis.
module sbr_carry_node #(
  parameter bit PROPAGATE = 1'b1
) (
  input  logic g_high,
  input  logic p_high,
  input  logic g_low,
  input  logic p_low,
  output logic g,
  output logic p
);

  // The outputs are kept so that ABC maps the tree as written. It times the
  // level macro outputs as registers, sees the level arithmetic as short and
  // would otherwise fold the tree into a ripple chain.
  (* keep *) logic g_node;

  assign g_node = g_high | (p_high & g_low);
  assign g = g_node;

  if (PROPAGATE) begin : g_propagate
    (* keep *) logic p_node;

    assign p_node = p_high & p_low;
    assign p = p_node;
  end
  else begin : g_no_propagate
    assign p = 1'b0;
  end

endmodule
