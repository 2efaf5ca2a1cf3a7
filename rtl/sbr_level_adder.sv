// Level quantity sum with a Sklansky carry tree.
module sbr_level_adder #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum,
  output logic             carry
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] g [LEVELS+1];
  logic [WIDTH-1:0] p [LEVELS+1];

  assign g[0] = a & b;
  assign p[0] = a ^ b;

  // At each level the upper half of every block takes the carry of the
  // lower half's top bit.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (((i >> l) & 1) == 1) begin : g_node
        localparam int LOW = ((i >> l) << l) - 1;

        sbr_carry_node #(
          .PROPAGATE(l < LEVELS - 1)
        ) u_node (
          .g_high(g[l][i]),
          .p_high(p[l][i]),
          .g_low (g[l][LOW]),
          .p_low (p[l][LOW]),
          .g     (g[l+1][i]),
          .p     (p[l+1][i])
        );
      end
      else begin : g_pass
        assign g[l+1][i] = g[l][i];
        assign p[l+1][i] = p[l][i];
      end
    end
  end

  assign sum = p[0] ^ {g[LEVELS][WIDTH-2:0], 1'b0};
  assign carry = g[LEVELS][WIDTH-1];

endmodule
