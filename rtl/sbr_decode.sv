// Event beat decode into a pipeline slot.
module sbr_decode
  import sbr_pkg::*;
(
  input  logic [127:0] beat,
  input  logic [31:0]  first_key,
  input  logic [31:0]  second_key,
  output logic [2:0]   op,
  output access_t      first,
  output access_t      second,
  output slot_t        fields
);

  logic [2:0]  first_bank;
  logic [7:0]  first_row;
  logic [20:0] first_tag;
  logic [2:0]  second_bank;
  logic [7:0]  second_row;
  logic [20:0] second_tag;

  assign {first_tag, first_row, first_bank} = first_key;
  assign {second_tag, second_row, second_bank} = second_key;

  always_comb begin
    case (beat[127:125])
      KIND_ADD:    op = OP_ADD;
      KIND_MODIFY: op = OP_MODIFY;
      KIND_DELETE: op = OP_DELETE;
      KIND_FILL:   op = OP_FILL;
      KIND_CONFIG: op = OP_CONFIG;
      default:     op = OP_FORMAT;
    endcase
  end

  // ACCESSES
  always_comb begin
    first = '0;
    first.valid = op == OP_ADD || op == OP_MODIFY || op == OP_DELETE || op == OP_FILL;
    first.journal = op != OP_ADD;
    first.bank = first_bank;
    first.row = first_row;
    first.tag = first_tag;
    first.quantity = beat[51:32];

    second = '0;
    second.valid = op == OP_FILL && beat[104];
    second.journal = 1'b1;
    second.bank = second_bank;
    second.row = second_row;
    second.tag = second_tag;
    second.quantity = beat[103:84];
  end

  // BEAT FIELDS
  always_comb begin
    fields = '0;
    fields.op = op;
    if (op == OP_ADD) begin
      fields.instrument = beat[36:32];
      fields.side = beat[37];
      fields.price = beat[53:38];
      fields.quantity = beat[73:54];
    end
    else begin
      fields.price = beat[67:52];
      fields.quantity = beat[51:32];
    end
    fields.second_present = beat[104];
    fields.cfg_address = beat[7:0];
    fields.cfg_write = beat[8];
    fields.cfg_data = beat[40:9];
  end

endmodule
