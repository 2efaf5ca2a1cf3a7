// Best tick of an occupancy row.
module sbr_best_price (
  input  logic [63:0] row,
  input  logic        side,
  output logic        best_valid,
  output logic [5:0]  best_tick
);

  // PREFIX ORS, log depth
  logic [63:0] from_top;      // bit i set when a bit at i or above is set
  logic [63:0] from_bottom;   // bit i set when a bit at i or below is set

  always_comb begin
    from_top = row;
    from_bottom = row;
    for (int span = 1; span < 64; span = span * 2)
      for (int i = 63; i >= 0; i--) begin
        if (i + span < 64)
          from_top[i] = from_top[i] | from_top[i + span];
        if (i - span >= 0)
          from_bottom[i] = from_bottom[i] | from_bottom[i - span];
      end
  end

  // ONE-HOT AND ENCODE
  logic [63:0] highest;
  logic [63:0] lowest;
  logic [5:0]  highest_tick;
  logic [5:0]  lowest_tick;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      highest[i] = row[i] && (i == 63 || !from_top[(i + 1) % 64]);
      lowest[i] = row[i] && (i == 0 || !from_bottom[(i + 63) % 64]);
    end
    highest_tick = '0;
    lowest_tick = '0;
    for (int i = 0; i < 64; i++)
      for (int b = 0; b < 6; b++) begin
        if (highest[i] && ((i >> b) & 1) == 1)
          highest_tick[b] = 1'b1;
        if (lowest[i] && ((i >> b) & 1) == 1)
          lowest_tick[b] = 1'b1;
      end
  end

  assign best_valid = row != '0;
  assign best_tick = side ? lowest_tick : highest_tick;

endmodule
