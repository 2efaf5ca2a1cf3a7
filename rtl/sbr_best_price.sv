// Best tick of an occupancy row: highest set tick for bids, lowest for asks.
module sbr_best_price (
  input  logic [63:0] row,
  input  logic        side,
  output logic        best_valid,
  output logic [5:0]  best_tick
);

  logic [5:0] highest;
  logic [5:0] lowest;

  always_comb begin
    highest = '0;
    for (int i = 0; i < 64; i++)
      if (row[i])
        highest = 6'(i);
    lowest = '0;
    for (int i = 63; i >= 0; i--)
      if (row[i])
        lowest = 6'(i);
  end

  assign best_valid = row != '0;
  assign best_tick = side ? lowest : highest;

endmodule
