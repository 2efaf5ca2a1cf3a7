// Journal match and journal write register of one lane.
module sbr_journal_match
  import sbr_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,
  input  logic           active,
  input  logic [1:0]     journal_bank,
  input  logic [7:0]     journal_row,
  input  logic [63:0]    journal_set,
  input  logic           entry,
  input  logic [1:0]     slot_id,
  input  logic           pending,
  input  logic           entry_free,
  input  logic           fill,
  input  logic           clear,
  input  logic [19:0]    fill_quantity,
  input  logic [19:0]    order_quantity,
  input  logic [19:0]    new_quantity,
  input  logic [8:0]     now,
  output logic [19:0]    quantity_filled,
  output logic [19:0]    quantity_restored,
  output logic [19:0]    remainder,
  output journal_write_t journal_write,
  output logic [3:0]     write_banks       // the bank of the journal write, decoded
);

  journal_entry_t entry_old;
  journal_entry_t entry_new;
  logic [19:0]    pending_sum;
  logic [63:0]    set_new;
  logic           write;

  assign entry_old = entry ? journal_set[63:32] : journal_set[31:0];

  // ARITHMETIC
  assign pending_sum = entry_old.quantity + fill_quantity;
  assign quantity_filled = order_quantity - fill_quantity;
  assign quantity_restored = order_quantity + entry_old.quantity;
  assign remainder = new_quantity - order_quantity;

  // ENTRY SELECT
  always_comb begin
    entry_new = entry_old;
    write = 1'b0;
    if (clear) begin
      entry_new = '0;
      write = 1'b1;
    end
    else if (fill && pending) begin
      entry_new.quantity = pending_sum;
      write = 1'b1;
    end
    else if (fill && entry_free) begin
      entry_new.valid = 1'b1;
      entry_new.slot = slot_id;
      entry_new.quantity = fill_quantity;
      entry_new.stamp = now;
      write = 1'b1;
    end
    set_new = entry ? {entry_new, journal_set[31:0]} : {journal_set[63:32], entry_new};
  end

  // JOURNAL WRITE REGISTER
  logic write_clk;

  sbr_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (active && write),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  logic        write_valid_q;
  logic [3:0]  write_banks_q;
  logic [1:0]  write_bank_q;
  logic [7:0]  write_row_q;
  logic [63:0] write_data_q;

  always_ff @(posedge write_clk) begin
    write_bank_q <= journal_bank;
    write_row_q <= journal_row;
    write_data_q <= set_new;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid_q <= 1'b0;
      write_banks_q <= '0;
    end
    else begin
      write_valid_q <= active && write;
      for (int j = 0; j < 4; j++)
        write_banks_q[j] <= active && write && journal_bank == 2'(j);
    end
  end

  assign journal_write = {write_valid_q, write_bank_q, write_row_q, write_data_q};
  assign write_banks = write_banks_q;

endmodule
