module equiv_occupancy (
  input         clk,
  input         reset,
  input         init_active,
  input  [7:0]  init_row,
  input         read_valid,
  input  [4:0]  read_instrument,
  input         read_side,
  input         occ_valid,
  input  [4:0]  occ_instrument,
  input         occ_side,
  input  [63:0] own_mask,
  input  [63:0] own_data,
  input  [63:0] other_word,
  input  [63:0] other_change
);
  wire [1:0]  best_valid;
  wire [5:0]  best_tick [0:1];
  wire [1:0]  write_enable;
  wire [1:0]  read_enable;
  wire [6:0]  read_address [0:1];
  wire [6:0]  write_address [0:1];
  wire [63:0] write_data [0:1];
  wire [63:0] write_mask [0:1];
  reg  [63:0] read_data [0:1];

  sbr_occupancy u_original (
    .clk(clk), .reset(reset), .init_active(init_active), .init_row(init_row), .read_valid(read_valid),
    .read_instrument(read_instrument), .read_side(read_side), .occ_valid(occ_valid), .occ_instrument(occ_instrument),
    .occ_side(occ_side), .own_mask(own_mask), .own_data(own_data), .best_valid(best_valid[0]), .best_tick(best_tick[0]),
    .\u_regfile.u_macro.rclk (), .\u_regfile.u_macro.wclk (), .\u_regfile.u_macro.rdata_out (read_data[0]),
    .\u_regfile.u_macro.wen_in (write_enable[0]), .\u_regfile.u_macro.ren_in (read_enable[0]),
    .\u_regfile.u_macro.raddr_in (read_address[0]), .\u_regfile.u_macro.waddr_in (write_address[0]),
    .\u_regfile.u_macro.wdata_in (write_data[0]), .\u_regfile.u_macro.wmask_in (write_mask[0])
  );

  sbr_occupancy_mutant u_mutant (
    .clk(clk), .reset(reset), .init_active(init_active), .init_row(init_row), .read_valid(read_valid),
    .read_instrument(read_instrument), .read_side(read_side), .occ_valid(occ_valid), .occ_instrument(occ_instrument),
    .occ_side(occ_side), .own_mask(own_mask), .own_data(own_data), .best_valid(best_valid[1]), .best_tick(best_tick[1]),
    .\u_regfile.u_macro.rclk (), .\u_regfile.u_macro.wclk (), .\u_regfile.u_macro.rdata_out (read_data[1]),
    .\u_regfile.u_macro.wen_in (write_enable[1]), .\u_regfile.u_macro.ren_in (read_enable[1]),
    .\u_regfile.u_macro.raddr_in (read_address[1]), .\u_regfile.u_macro.waddr_in (write_address[1]),
    .\u_regfile.u_macro.wdata_in (write_data[1]), .\u_regfile.u_macro.wmask_in (write_mask[1])
  );

  // LUPD ENVIRONMENT
  // These are properties of the level update and the LUPD registers, taken here without proof. The
  // event bits are set without a write only in the first LUPD cycle of an event with a late level,
  // whose second cycle writes the same row with the same mask. A row is read at the end of LCHK, or
  // again in the idle LCHK cycle of a held event, before the LUPD cycle that uses it. No event is
  // in the stages during reset and the init sweep.
  reg        started;
  reg        held;
  reg [5:0]  held_row;
  reg [63:0] held_mask;
  reg        read_before;
  reg [5:0]  read_row_before;

  initial started = 0;

  always @(posedge clk) begin
    started <= 1;
    held <= !init_active && own_mask != 0 && !occ_valid;
    held_row <= {occ_instrument, occ_side};
    held_mask <= own_mask;
    read_before <= read_valid;
    read_row_before <= {read_instrument, read_side};
  end

  always @* begin
    if (!started)
      assume (reset);
    if (reset || init_active)
      assume (!occ_valid && !read_valid && own_mask == 0);
    if (held)
      assume (occ_valid && {occ_instrument, occ_side} == held_row && own_mask == held_mask && !init_active);
    if (occ_valid && started)
      assume (read_before && read_row_before == {occ_instrument, occ_side});
  end

  // MAP
  // The macro is cut out of both copies (expose -evert), and one row of the map is followed, any row,
  // since rows meet only in equality compares. The other rows hold the same words in both copies,
  // apart from the held row within its mask while the held event waits, and a read of them returns
  // words of that kind. Bit 6 of both addresses is 0 outside the init sweep, which clears the map.
  (* anyconst *) reg [5:0] tracked;
  reg [63:0] word [0:1];

  initial begin
    word[0] = 0;
    word[1] = 0;
    read_data[0] = 0;
    read_data[1] = 0;
  end

  always @(posedge clk) begin
    read_data[0] <= !read_enable[0] || read_address[0][6] ? 64'd0
                    : read_address[0][5:0] == tracked ? word[0] : other_word;
    read_data[1] <= !read_enable[1] || read_address[1][6] ? 64'd0
                    : read_address[1][5:0] == tracked ? word[1]
                    : held && read_address[1][5:0] == held_row ? (other_word & ~held_mask) | (other_change & held_mask)
                    : other_word;
    if (write_enable[0] && !write_address[0][6] && write_address[0][5:0] == tracked)
      word[0] <= (word[0] & ~write_mask[0]) | (write_data[0] & write_mask[0]);
    if (write_enable[1] && !write_address[1][6] && write_address[1][5:0] == tracked)
      word[1] <= (word[1] & ~write_mask[1]) | (write_data[1] & write_mask[1]);
  end

  always @* begin
    if (held && tracked == held_row)
      assert (((word[0] ^ word[1]) & ~held_mask) == 0);
    else
      assert (word[0] == word[1]);
    // The egress uses the best tick only with its valid bit.
    if (best_valid[0])
      assert (best_valid[1] && best_tick[0] == best_tick[1]);
    if (best_valid[1])
      assert (best_valid[0]);
  end
endmodule
