// Shared sizes, codes and record layouts of the order-book reconciler.
package sbr_pkg;

  // SIZING
  parameter int FILL_LANES = 2;                     // 2 or 4
  localparam int LANE_PAIRS = FILL_LANES / 2;
  localparam int FIFO_DEPTH = 16;
  localparam int LEVEL_BUFFER_DEPTH = 5;

  // EVENT KINDS
  localparam logic [2:0] KIND_ADD = 3'd1;
  localparam logic [2:0] KIND_MODIFY = 3'd2;
  localparam logic [2:0] KIND_DELETE = 3'd3;
  localparam logic [2:0] KIND_FILL = 3'd4;
  localparam logic [2:0] KIND_CONFIG = 3'd5;

  // PIPELINE OPERATIONS
  localparam logic [2:0] OP_ADD = 3'd1;
  localparam logic [2:0] OP_MODIFY = 3'd2;
  localparam logic [2:0] OP_DELETE = 3'd3;
  localparam logic [2:0] OP_FILL = 3'd4;
  localparam logic [2:0] OP_CONFIG = 3'd5;
  localparam logic [2:0] OP_TIMEOUT = 3'd6;
  localparam logic [2:0] OP_FORMAT = 3'd7;

  // STATUS CODES
  localparam logic [3:0] ST_APPLIED = 4'd0;
  localparam logic [3:0] ST_CONFIRMED = 4'd1;
  localparam logic [3:0] ST_ROLLED_BACK = 4'd2;
  localparam logic [3:0] ST_TIMEOUT = 4'd3;
  localparam logic [3:0] ST_UNJOURNALED = 4'd4;
  localparam logic [3:0] ST_OUT_OF_WINDOW = 4'd5;
  localparam logic [3:0] ST_REJ_NOT_FOUND = 4'd6;
  localparam logic [3:0] ST_REJ_EXISTS = 4'd7;
  localparam logic [3:0] ST_REJ_SET_FULL = 4'd8;
  localparam logic [3:0] ST_REJ_BOUND = 4'd9;
  localparam logic [3:0] ST_REJ_DISABLED = 4'd10;
  localparam logic [3:0] ST_REJ_FORMAT = 4'd11;
  localparam logic [3:0] ST_CFG_READ = 4'd12;
  localparam logic [3:0] ST_CFG_WRITE = 4'd13;
  localparam logic [3:0] ST_CFG_REJECTED = 4'd14;

  // SECOND FILL CODES
  localparam logic [2:0] FILL2_NONE = 3'd0;
  localparam logic [2:0] FILL2_APPLIED = 3'd1;
  localparam logic [2:0] FILL2_UNJOURNALED = 3'd2;
  localparam logic [2:0] FILL2_NOT_FOUND = 3'd3;
  localparam logic [2:0] FILL2_FORMAT = 3'd4;
  localparam logic [2:0] FILL2_OTHER_BOOK = 3'd5;

  // CONFIGURATION
  localparam logic [31:0] VERSION = 32'h5342_0001;
  localparam logic [8:0] TIMEOUT_RESET = 9'd16;
  localparam logic [8:0] TIMEOUT_LIMIT = 9'd254;
  localparam logic [23:0] LEVEL_QUANTITY_MAX = 24'hFF_FFFF;

  // RECORDS
  typedef struct packed {
    logic        valid;
    logic [20:0] tag;
    logic [4:0]  instrument;
    logic        side;
    logic [15:0] price;
    logic [19:0] quantity;
  } order_record_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  slot;
    logic [19:0] quantity;
    logic [8:0]  stamp;
  } journal_entry_t;

  typedef struct packed {
    logic [23:0] quantity;
    logic [7:0]  count;
  } level_t;

  // PIPELINE SLOT
  typedef struct packed {
    logic        valid;
    logic        journal;     // the journal set is read too
    logic [2:0]  bank;
    logic [7:0]  row;
    logic [20:0] tag;
    logic [19:0] quantity;    // fill quantity
  } access_t;

  typedef struct packed {
    logic        valid;
    logic [2:0]  op;
    logic        pair;
    logic        split_first;   // first fill of a split beat, gives no update beat
    logic        split_second;  // second fill of a split beat, on access 1
    access_t     access0;
    access_t     access1;
    logic [4:0]  instrument;
    logic        side;
    logic [15:0] price;         // add price or modify new price
    logic [19:0] quantity;      // add quantity or modify new quantity
    logic        second_present;
    logic [7:0]  cfg_address;
    logic        cfg_write;
    logic [31:0] cfg_data;
    logic        entry;         // TIMEOUT journal entry
    logic [1:0]  slot;          // TIMEOUT slot
    logic [8:0]  stamp;         // TIMEOUT timestamp
  } slot_t;

  // WRITES IN FLIGHT
  typedef struct packed {
    logic         valid;
    logic [2:0]   bank;
    logic [7:0]   row;
    logic [127:0] data;
  } order_write_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  bank;
    logic [7:0]  row;
    logic [63:0] data;
  } journal_write_t;

  // A posted order write with both outcomes of its bound check
  typedef struct packed {
    logic [127:0]  taken;
    order_record_t kept;
  } order_posted_t;

  // An order write waiting at LCHK for the bound check
  typedef struct packed {
    logic         valid;
    logic         checked;      // the outcome depends on the check
    logic         way;
    logic [127:0] data;
  } order_waiting_t;

  // LANE RESULTS AT ORET
  typedef struct packed {
    logic          found;
    logic          way;
    logic          set_full;
    order_record_t record;
    logic          pending;
    logic          entry;        // matching entry, or first free entry
    logic          entry_free;
    logic [19:0]   pending_quantity;
    logic          old_in_window;
    logic [5:0]    old_tick;
    logic          new_in_window;
    logic [5:0]    new_tick;
    logic          fill_ok;      // 0 < f <= q
    logic          agree;        // modify: same price and quantity
    logic          moved;        // modify: new price
    logic          ticks_clash;  // modify: old and new tick in one level bank at different rows
    logic [1:0][21:0] way_key;   // instrument, side and price of each way
    logic [1:0][5:0] way_tick;   // tick of each way's record in the window
  } lane_result_t;

  typedef struct packed {
    logic write_add;
    logic modify;
    logic confirm;
    logic rollback;
    logic remove;
    logic fill;
    logic restore;
  } lane_action_t;

  // LEVEL OPERATIONS
  typedef struct packed {
    logic        valid;      // in the window, read and reported
    logic        writer;     // written back
    logic        checked;    // bound check applies
    logic        gain;
    logic        lose;
    logic [19:0] restore;    // rollback quantity, added with saturation
    logic [19:0] plus;       // change after the rollback: plus - minus - extra
    logic [19:0] minus;
    logic [19:0] extra;
    logic [4:0]  instrument;
    logic        side;
    logic [5:0]  tick;
    logic [15:0] price;
  } level_op_t;

  // CHECKED LEVEL, compared in its level bank at LCHK
  typedef struct packed {
    logic        half;
    logic [23:0] change;       // mod 2^24
    logic        rises;        // change above 0
    logic [19:0] restore;
    logic        gain;
    logic        clipped_fails;
  } level_check_t;

  // LEVEL READ AT ORET
  typedef struct packed {
    logic       valid;
    logic [4:0] instrument;
    logic       side;
    logic [5:0] tick;
  } level_read_t;

  // EVENT DECISION AT ORET
  typedef struct packed {
    logic [3:0]  status;
    logic [2:0]  fill2;
    logic        bound_check;
    logic        names_book;
    logic [4:0]  instrument;
    logic        side;
    level_op_t   level_a;
    level_op_t   level_b;
    logic        same_level;     // second fill of a split beat at the first fill's level
    logic        drop;
    logic [1:0]  unjournaled;
    logic        order_added;    // before the bound check
    logic        order_removed;
    logic [20:0] tag;            // tag of the order of a TIMEOUT beat
  } decision_t;

  // Two fills of a beat at one level are applied as one, with the second
  // quantity taken as extra.
  function automatic decision_t merged_levels(input decision_t decision, input logic merge);
    decision_t result;
    result = decision;
    if (merge) begin
      result.level_a.extra = decision.level_b.minus;
      result.level_b = '0;
    end
    return result;
  endfunction

  // EVENT REPORT AT OUT
  typedef struct packed {
    logic        valid;
    logic [2:0]  op;
    logic        split_first;
    logic        split_second;
    logic        drop;
    logic [3:0]  status;
    logic [2:0]  fill2;
    logic        names_book;
    logic [4:0]  instrument;
    logic        side;
    logic        a_valid;
    logic [15:0] a_price;
    level_t      a_level;
    logic        b_valid;
    logic [15:0] b_price;
    level_t      b_level;
    logic        same_level;
    logic [31:0] order_id;
    logic [7:0]  cfg_address;
    logic [31:0] cfg_data;
  } report_t;

  // FEISTEL ROUNDS
  function automatic logic [15:0] round_f(input logic [15:0] x);
    round_f = {x[10:0], x[15:11]} ^ {x[4:0], x[15:5]} ^ 16'h9E37;
  endfunction

  function automatic logic [15:0] round_g(input logic [15:0] x);
    round_g = {x[12:0], x[15:13]} ^ {x[7:0], x[15:8]} ^ 16'h79B9;
  endfunction

  function automatic logic [31:0] order_key(input logic [31:0] id);
    logic [15:0] right;
    logic [15:0] left;
    right = id[15:0] ^ round_f(id[31:16]);
    left = id[31:16] ^ round_g(right);
    order_key = {left, right};
  endfunction

  function automatic logic [31:0] order_id(input logic [31:0] key);
    logic [15:0] left;
    logic [15:0] right;
    left = key[31:16] ^ round_g(key[15:0]);
    right = key[15:0] ^ round_f(left);
    order_id = {left, right};
  endfunction

  // WINDOW PLACEMENT
  // A price lies in the window when its upper ten bits equal those of the
  // base and its low six bits are not below the base's, or when they are
  // one block above the base and the low bits are below. This avoids a 16-bit
  // subtract on the ORET path. The block below the price is formed from the
  // price, in parallel with the base lookup, so no table of next blocks is
  // kept.
  function automatic logic [6:0] window_place(input logic [15:0] price, input logic [15:0] base);
    logic [6:0] low;
    logic [9:0] block_below;
    logic       in_window;
    low = {1'b0, price[5:0]} - {1'b0, base[5:0]};
    block_below = price[15:6] - 10'd1;
    in_window = (price[15:6] == base[15:6] && !low[6])
                || (price[15:6] != '0 && block_below == base[15:6] && low[6]);
    return {in_window, low[5:0]};
  endfunction

  // LEVEL GEOMETRY
  function automatic logic [2:0] level_bank(input logic [4:0] instrument, input logic [5:0] tick);
    level_bank = tick[3:1] ^ instrument[2:0];
  endfunction

  function automatic logic [7:0] level_row(input logic [4:0] instrument, input logic side, input logic [5:0] tick);
    level_row = {instrument, side, tick[5:4]};
  endfunction

endpackage
