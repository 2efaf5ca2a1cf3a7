// Carry out of a level quantity sum, from a binary tree of bit groups.
module sbr_level_carry #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             carry
);

  localparam int LEVELS = $clog2(WIDTH);

  // Groups left at each level of the tree
  function automatic int groups(input int level);
    int count;
    count = WIDTH;
    for (int l = 0; l < level; l++)
      count = (count + 1) / 2;
    return count;
  endfunction

  logic [WIDTH-1:0] g [LEVELS+1];
  logic [WIDTH-1:0] p [LEVELS+1];

  assign g[0] = a & b;
  assign p[0] = a | b;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar j = 0; j < groups(l + 1); j++) begin : g_group
      if (2 * j + 1 < groups(l)) begin : g_node
        sbr_carry_node #(
          .PROPAGATE(l < LEVELS - 1)
        ) u_node (
          .g_high(g[l][2*j+1]),
          .p_high(p[l][2*j+1]),
          .g_low (g[l][2*j]),
          .p_low (p[l][2*j]),
          .g     (g[l+1][j]),
          .p     (p[l+1][j])
        );
      end
      else begin : g_pass
        assign g[l+1][j] = g[l][2*j];
        assign p[l+1][j] = p[l][2*j];
      end
    end
    for (genvar j = groups(l + 1); j < WIDTH; j++) begin : g_unused
      assign g[l+1][j] = 1'b0;
      assign p[l+1][j] = 1'b0;
    end
  end

  assign carry = g[LEVELS][0];

endmodule
