// Event decisions at ORET.
module sbr_resolve
  import sbr_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              freeze,
  input  slot_t             slot,
  input  lane_result_t      first,
  input  lane_result_t      second,
  input  logic [31:0][15:0] window_base,
  input  logic [31:0]       window_enable,
  output lane_action_t      first_action,
  output lane_action_t      second_action,
  output decision_t         decision,
  output level_read_t       read_a,
  output level_read_t       read_b,
  output logic              read_b_first,
  output logic              levels_clash,
  output logic [2:0]        bank_b,       // of level B whenever it is valid
  output logic              merge         // the fill pair at one level, applied at JM
);

  // SPLIT CARRY
  typedef struct packed {
    logic        found;
    logic [4:0]  instrument;
    logic        side;
    logic [3:0]  status;
    logic        level_valid;
    logic [15:0] price;
  } carry_t;

  carry_t carry_q;

  // FILL OUTCOMES
  function automatic logic [3:0] first_fill_status(input lane_result_t r);
    if (!r.found)
      return ST_REJ_NOT_FOUND;
    else if (!r.fill_ok)
      return ST_REJ_FORMAT;
    else if (r.pending || r.entry_free)
      return ST_APPLIED;
    else
      return ST_UNJOURNALED;
  endfunction

  function automatic logic [2:0] second_fill_code(input lane_result_t r, input logic reference_found,
                                                  input logic other_book);
    if (!r.found)
      return FILL2_NOT_FOUND;
    else if (!r.fill_ok)
      return FILL2_FORMAT;
    else if (reference_found && other_book)
      return FILL2_OTHER_BOOK;
    else if (r.pending || r.entry_free)
      return FILL2_APPLIED;
    else
      return FILL2_UNJOURNALED;
  endfunction

  function automatic level_op_t fill_level(input lane_result_t r, input logic apply, input logic [19:0] quantity);
    level_op_t op;
    op = '0;
    op.valid = apply && r.old_in_window;
    op.writer = op.valid;
    op.minus = quantity;
    op.instrument = r.record.instrument;
    op.side = r.record.side;
    op.tick = r.old_tick;
    op.price = r.record.price;
    return op;
  endfunction

  // ADD GEOMETRY
  logic [6:0] add_place;
  logic       add_in_window;
  logic [5:0] add_tick;

  assign add_place = window_place(slot.price, window_base[slot.instrument]);
  assign add_in_window = add_place[6];
  assign add_tick = add_place[5:0];

  // FILL PAIR
  // The two records of a fill beat are compared for all four pairs of ways,
  // in parallel with the tag compares, and the ways select the outcome.
  logic [1:0][1:0] book_same;
  logic [1:0][1:0] price_same;
  logic [1:0][1:0] pair_clash;
  logic            book_match;
  logic            level_match;

  function automatic logic [10:0] way_word(input lane_result_t r, input int i);
    return {level_bank(r.way_key[i][21:17], r.way_tick[i]), level_row(r.way_key[i][21:17], r.way_key[i][16], r.way_tick[i])};
  endfunction

  logic [10:0] first_word;
  logic [10:0] second_word;

  always_comb begin
    for (int i = 0; i < 2; i++)
      for (int j = 0; j < 2; j++) begin
        first_word = way_word(first, i);
        second_word = way_word(second, j);
        book_same[i][j] = first.way_key[i][21:16] == second.way_key[j][21:16];
        price_same[i][j] = first.way_key[i][15:0] == second.way_key[j][15:0];
        pair_clash[i][j] = first_word[10:8] == second_word[10:8] && first_word[7:0] != second_word[7:0];
      end
    book_match = book_same[first.way][second.way];
    level_match = book_match && price_same[first.way][second.way];
  end

  // DECISION
  logic [3:0]  first_status;
  logic [2:0]  second_code;
  logic        first_apply;
  logic        second_apply;
  logic        reference_found;
  logic        other_book;
  logic        live;
  logic        move;
  logic [19:0] restore;
  level_op_t   first_level;
  level_op_t   second_level;

  always_comb begin
    decision = '0;
    merge = 1'b0;
    first_action = '0;
    second_action = '0;
    first_status = first_fill_status(first);
    first_apply = first_status == ST_APPLIED || first_status == ST_UNJOURNALED;
    if (slot.split_second) begin
      reference_found = carry_q.found;
      other_book = second.record.instrument != carry_q.instrument || second.record.side != carry_q.side;
    end
    else begin
      reference_found = first.found;
      other_book = !book_match;
    end
    second_code = second_fill_code(second, reference_found, other_book);
    second_apply = second_code == FILL2_APPLIED || second_code == FILL2_UNJOURNALED;
    live = first.found && slot.quantity != '0;
    move = first.moved;
    restore = '0;
    first_level = '0;
    second_level = '0;

    case (slot.op)
      OP_ADD: begin
        decision.names_book = 1'b1;
        decision.instrument = slot.instrument;
        decision.side = slot.side;
        if (slot.quantity == '0)
          decision.status = ST_REJ_FORMAT;
        else if (!window_enable[slot.instrument])
          decision.status = ST_REJ_DISABLED;
        else if (first.found)
          decision.status = ST_REJ_EXISTS;
        else if (first.set_full)
          decision.status = ST_REJ_SET_FULL;
        else if (add_in_window)
          decision.status = ST_APPLIED;
        else
          decision.status = ST_OUT_OF_WINDOW;
        first_action.write_add = decision.status == ST_APPLIED || decision.status == ST_OUT_OF_WINDOW;
        decision.order_added = first_action.write_add;
        decision.bound_check = decision.status == ST_APPLIED;
        decision.level_a.valid = decision.status == ST_APPLIED;
        decision.level_a.writer = decision.level_a.valid;
        decision.level_a.checked = 1'b1;
        decision.level_a.gain = 1'b1;
        decision.level_a.plus = slot.quantity;
        decision.level_a.instrument = slot.instrument;
        decision.level_a.side = slot.side;
        decision.level_a.tick = add_tick;
        decision.level_a.price = slot.price;
      end

      OP_MODIFY: begin
        decision.names_book = first.found;
        decision.instrument = first.record.instrument;
        decision.side = first.record.side;
        first_action.modify = live;
        first_action.confirm = live && first.pending && first.agree;
        first_action.rollback = live && first.pending && !first.agree;
        if (slot.quantity == '0)
          decision.status = ST_REJ_FORMAT;
        else if (!first.found)
          decision.status = ST_REJ_NOT_FOUND;
        else if (first_action.confirm)
          decision.status = ST_CONFIRMED;
        else if (first_action.rollback)
          decision.status = ST_ROLLED_BACK;
        else if (first.new_in_window)
          decision.status = ST_APPLIED;
        else
          decision.status = ST_OUT_OF_WINDOW;
        restore = first_action.rollback ? first.pending_quantity : '0;

        decision.level_a.valid = live && first.old_in_window;
        decision.level_a.writer = decision.level_a.valid && !first_action.confirm;
        decision.level_a.checked = !move;
        decision.level_a.lose = move;
        decision.level_a.restore = restore;
        decision.level_a.plus = move ? '0 : slot.quantity;
        decision.level_a.minus = first.record.quantity;
        decision.level_a.extra = restore;
        decision.level_a.instrument = first.record.instrument;
        decision.level_a.side = first.record.side;
        decision.level_a.tick = first.old_tick;
        decision.level_a.price = first.record.price;

        decision.level_b.valid = live && !first_action.confirm && move && first.new_in_window;
        decision.level_b.writer = decision.level_b.valid;
        decision.level_b.checked = 1'b1;
        decision.level_b.gain = 1'b1;
        decision.level_b.plus = slot.quantity;
        decision.level_b.instrument = first.record.instrument;
        decision.level_b.side = first.record.side;
        decision.level_b.tick = first.new_tick;
        decision.level_b.price = slot.price;

        decision.bound_check = !first_action.confirm
                               && ((decision.level_a.valid && !move) || decision.level_b.valid);
      end

      OP_DELETE: begin
        decision.names_book = first.found;
        decision.instrument = first.record.instrument;
        decision.side = first.record.side;
        first_action.remove = first.found;
        first_action.confirm = first.found && first.pending && first.agree;
        first_action.rollback = first.found && first.pending && !first.agree;
        if (!first.found)
          decision.status = ST_REJ_NOT_FOUND;
        else if (first_action.confirm)
          decision.status = ST_CONFIRMED;
        else if (first_action.rollback)
          decision.status = ST_ROLLED_BACK;
        else
          decision.status = ST_APPLIED;
        decision.order_removed = first.found;
        restore = first_action.rollback ? first.pending_quantity : '0;
        decision.level_a.valid = first.found && first.old_in_window;
        decision.level_a.writer = decision.level_a.valid;
        decision.level_a.lose = 1'b1;
        decision.level_a.restore = restore;
        decision.level_a.minus = first.record.quantity;
        decision.level_a.extra = restore;
        decision.level_a.instrument = first.record.instrument;
        decision.level_a.side = first.record.side;
        decision.level_a.tick = first.old_tick;
        decision.level_a.price = first.record.price;
      end

      OP_FILL: begin
        if (slot.split_second) begin
          decision.status = carry_q.status;
          decision.fill2 = second_code;
          decision.names_book = carry_q.found || second.found;
          decision.instrument = carry_q.found ? carry_q.instrument : second.record.instrument;
          decision.side = carry_q.found ? carry_q.side : second.record.side;
          second_action.fill = second_apply;
          decision.unjournaled = {1'b0, second_code == FILL2_UNJOURNALED};
          decision.level_a = fill_level(second, second_apply, slot.access1.quantity);
          decision.same_level = carry_q.level_valid && decision.level_a.valid
                                && carry_q.instrument == decision.level_a.instrument
                                && carry_q.side == decision.level_a.side
                                && carry_q.price == decision.level_a.price;
        end
        else begin
          decision.status = first_status;
          decision.fill2 = slot.access1.valid ? second_code : FILL2_NONE;
          decision.names_book = first.found || (slot.access1.valid && second.found);
          decision.instrument = first.found ? first.record.instrument : second.record.instrument;
          decision.side = first.found ? first.record.side : second.record.side;
          first_action.fill = first_apply;
          second_action.fill = slot.access1.valid && second_apply;
          decision.unjournaled = {1'b0, first_status == ST_UNJOURNALED}
                                 + {1'b0, slot.access1.valid && second_code == FILL2_UNJOURNALED};
          first_level = fill_level(first, first_apply, slot.access0.quantity);
          second_level = fill_level(second, second_action.fill, slot.access1.quantity);
          // Levels in the window are compared by price, which does not wait
          // for the window subtract. The merge fans out to both levels, so
          // it is registered alone and applied at JM.
          merge = first_level.valid && second_level.valid && level_match;
          decision.level_a = first_level;
          decision.level_b = second_level;
        end
      end

      OP_TIMEOUT: begin
        decision.status = ST_TIMEOUT;
        decision.drop = !(first.found && first.pending);
        decision.names_book = !decision.drop;
        decision.instrument = first.record.instrument;
        decision.side = first.record.side;
        decision.tag = first.record.tag;
        first_action.restore = !decision.drop;
        decision.level_a.valid = !decision.drop && first.old_in_window;
        decision.level_a.writer = decision.level_a.valid;
        decision.level_a.restore = first.pending_quantity;
        decision.level_a.instrument = first.record.instrument;
        decision.level_a.side = first.record.side;
        decision.level_a.tick = first.old_tick;
        decision.level_a.price = first.record.price;
      end

      OP_FORMAT: begin
        decision.status = ST_REJ_FORMAT;
      end

      default: begin
        decision.status = ST_APPLIED;
      end
    endcase

    if (!decision.names_book) begin
      decision.instrument = '0;
      decision.side = 1'b0;
    end
  end

  // LEVEL READS
  // The words to read depend only on the records and the operation, not on
  // the outcome, so that the level macro address is formed early. A read
  // that the outcome does not use is harmless.
  always_comb begin
    read_a = '0;
    read_b = '0;
    read_b_first = 1'b0;
    case (slot.op)
      OP_ADD: begin
        read_a = {add_in_window, slot.instrument, slot.side, add_tick};
      end
      OP_MODIFY: begin
        read_a = {first.old_in_window, first.record.instrument, first.record.side, first.old_tick};
        read_b = {first.new_in_window && move, first.record.instrument, first.record.side, first.new_tick};
        read_b_first = 1'b1;
      end
      OP_DELETE, OP_TIMEOUT: begin
        read_a = {first.old_in_window, first.record.instrument, first.record.side, first.old_tick};
      end
      OP_FILL: begin
        if (slot.split_second)
          read_a = {second.old_in_window, second.record.instrument, second.record.side, second.old_tick};
        else begin
          read_a = {first.old_in_window, first.record.instrument, first.record.side, first.old_tick};
          read_b = {slot.access1.valid && second.old_in_window, second.record.instrument, second.record.side, second.old_tick};
        end
      end
      default: begin
      end
    endcase
    if (!slot.valid) begin
      read_a.valid = 1'b0;
      read_b.valid = 1'b0;
    end
  end

  // The bank of level B is formed from its geometry before a fill pair is
  // merged, since the merge only clears a level that is then not valid.
  always_comb begin
    bank_b = '0;
    if (slot.op == OP_MODIFY)
      bank_b = level_bank(first.record.instrument, first.new_tick);
    else if (slot.op == OP_FILL && !slot.split_second)
      bank_b = level_bank(second.record.instrument, second.old_tick);
  end

  // LEVEL CLASH
  // Both read candidates, and both levels when the event writes both, lie in
  // one level bank at different rows. The levels of an event name the same
  // words as its read candidates, and a modify keeps its instrument and side,
  // so its ticks decide alone. This goes to the ORET freeze of the next
  // cycle, which then needs no compare.
  always_comb begin
    levels_clash = 1'b0;
    if (slot.op == OP_MODIFY)
      levels_clash = first.ticks_clash;
    else if (slot.op == OP_FILL && !slot.split_second)
      levels_clash = pair_clash[first.way][second.way];
  end

  // CARRY REGISTER
  always_ff @(posedge clk) begin
    if (reset)
      carry_q <= '0;
    else if (!freeze && slot.valid && slot.split_first)
      carry_q <= {first.found, first.record.instrument, first.record.side, first_status, decision.level_a.valid,
                  first.record.price};
  end

endmodule
