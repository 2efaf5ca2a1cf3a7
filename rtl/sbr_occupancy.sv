// Occupancy map with the best-tick encoder.
module sbr_occupancy (
  input  logic        clk,
  input  logic        reset,
  input  logic        init_active,
  input  logic [7:0]  init_row,
  // LCHK
  input  logic        read_valid,
  input  logic [4:0]  read_instrument,
  input  logic        read_side,
  // LUPD
  input  logic        occ_valid,
  input  logic [4:0]  occ_instrument,
  input  logic        occ_side,
  input  logic [63:0] own_mask,
  input  logic [63:0] own_data,
  // OUT
  output logic        best_valid,
  output logic [5:0]  best_tick
);

  logic [6:0]  occ_row;
  logic [63:0] read_data;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign occ_row = {1'b0, occ_instrument, occ_side};

  // MACRO
  always_comb begin
    if (init_active) begin
      write_enable = 1'b1;
      write_address = init_row[6:0];
      write_data = '0;
      write_mask = '1;
    end
    else begin
      write_enable = occ_valid && own_mask != '0;
      write_address = occ_row;
      write_data = own_data;
      write_mask = own_mask;
    end
  end

  sbr_regfile_128x64 u_regfile (
    .clk          (clk),
    .read_enable  (read_valid),
    .read_address ({1'b0, read_instrument, read_side}),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  // PREVIOUS WRITE
  // The row read at the edge of the previous event's write is the old row.
  logic        previous_valid_q;
  logic [6:0]  previous_row_q;
  logic [63:0] previous_mask_q;
  logic [63:0] previous_data_q;

  always_ff @(posedge clk) begin
    if (reset)
      previous_valid_q <= 1'b0;
    else
      previous_valid_q <= !init_active && write_enable;
    previous_row_q <= occ_row;
    previous_mask_q <= own_mask;
    previous_data_q <= own_data;
  end

  // ROW AND ENCODE
  logic [63:0] row;
  logic        row_best_valid;
  logic [5:0]  row_best_tick;

  always_comb begin
    row = read_data;
    if (previous_valid_q && previous_row_q == occ_row)
      row = (row & ~previous_mask_q) | (previous_data_q & previous_mask_q);
    row = (row & ~own_mask) | (own_data & own_mask);
  end

  sbr_best_price u_best_price (
    .row       (row),
    .side      (occ_side),
    .best_valid(row_best_valid),
    .best_tick (row_best_tick)
  );

  always_ff @(posedge clk) begin
    best_valid <= occ_valid && row_best_valid;
    best_tick <= row_best_tick;
  end

endmodule
