// Order ID to order bank, row and tag.
module sbr_order_hash
  import sbr_pkg::*;
(
  input  logic [31:0] id,
  output logic [2:0]  bank,
  output logic [7:0]  row,
  output logic [20:0] tag
);

  logic [31:0] key;

  assign key = order_key(id);
  assign bank = key[2:0];
  assign row = key[10:3];
  assign tag = key[31:11];

endmodule
