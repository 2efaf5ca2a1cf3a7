package sbr_model_pkg;

  // STATUS CODES
  localparam bit [3:0] ST_APPLIED       = 4'd0;
  localparam bit [3:0] ST_CONFIRMED     = 4'd1;
  localparam bit [3:0] ST_ROLLED_BACK   = 4'd2;
  localparam bit [3:0] ST_TIMEOUT       = 4'd3;
  localparam bit [3:0] ST_UNJOURNALED   = 4'd4;
  localparam bit [3:0] ST_OUT_OF_WINDOW = 4'd5;
  localparam bit [3:0] ST_REJ_NOT_FOUND = 4'd6;
  localparam bit [3:0] ST_REJ_EXISTS    = 4'd7;
  localparam bit [3:0] ST_REJ_SET_FULL  = 4'd8;
  localparam bit [3:0] ST_REJ_BOUND     = 4'd9;
  localparam bit [3:0] ST_REJ_DISABLED  = 4'd10;
  localparam bit [3:0] ST_REJ_FORMAT    = 4'd11;
  localparam bit [3:0] ST_CFG_READ      = 4'd12;
  localparam bit [3:0] ST_CFG_WRITE     = 4'd13;
  localparam bit [3:0] ST_CFG_REJECTED  = 4'd14;

  localparam bit [2:0] FILL2_NONE        = 3'd0;
  localparam bit [2:0] FILL2_APPLIED     = 3'd1;
  localparam bit [2:0] FILL2_UNJOURNALED = 3'd2;
  localparam bit [2:0] FILL2_NOT_FOUND   = 3'd3;
  localparam bit [2:0] FILL2_FORMAT      = 3'd4;
  localparam bit [2:0] FILL2_MISMATCH    = 3'd5;

  // EVENT KINDS
  localparam bit [2:0] KIND_ADD    = 3'd1;
  localparam bit [2:0] KIND_MODIFY = 3'd2;
  localparam bit [2:0] KIND_DELETE = 3'd3;
  localparam bit [2:0] KIND_FILL   = 3'd4;
  localparam bit [2:0] KIND_CONFIG = 3'd5;

  // REGISTERS
  localparam bit [7:0]  REG_VERSION           = 8'h00;
  localparam bit [7:0]  REG_TIMEOUT           = 8'h01;
  localparam bit [7:0]  REG_STATUS            = 8'h02;
  localparam bit [7:0]  REG_COUNT_REJECT      = 8'h03;
  localparam bit [7:0]  REG_COUNT_ROLLBACK    = 8'h04;
  localparam bit [7:0]  REG_COUNT_TIMEOUT     = 8'h05;
  localparam bit [7:0]  REG_COUNT_UNJOURNALED = 8'h06;
  localparam bit [7:0]  REG_COUNT_SATURATE    = 8'h07;
  localparam bit [7:0]  REG_WINDOW            = 8'h20;
  localparam bit [7:0]  REG_ORDERS            = 8'h40;

  localparam bit [31:0] VERSION_VALUE = 32'h5342_0001;
  localparam bit [8:0]  TIMEOUT_RESET = 9'd16;
  localparam int        TIMEOUT_MAX   = 254;
  localparam int        LEVEL_QTY_MAX = 24'hFF_FFFF;
  localparam int        LEVEL_CNT_MAX = 255;
  localparam int        SWEEP_PASS    = 16384;

  typedef struct packed {
    bit [3:0]  status;
    bit [2:0]  fill2;
    bit [4:0]  inst;
    bit        side;
    bit        best_valid;
    bit [15:0] best_price;
    bit        a_valid;
    bit [15:0] a_price;
    bit [23:0] a_qty;
    bit [7:0]  a_count;
    bit        b_valid;
    bit [15:0] b_price;
    bit [23:0] b_qty;
    bit [7:0]  b_count;
  } update_t;

  // Banks an event uses, for the contention rules
  typedef struct packed {
    bit [7:0] order_banks;
    bit [3:0] journal_banks;
    bit [7:0] level_banks;
    bit [1:0] levels;
    bit [2:0] first_level_bank;
    bit [7:0] first_level_row;
    bit       split;                     // fills or levels of one event collide
    bit       configuration;
    bit       timeout;
  } usage_t;

  typedef struct {
    bit found;
    int bank;
    int row;
    int way;
  } order_ref_t;

  // ORDER ID HASH
  function automatic bit [15:0] rotl16(bit [15:0] x, int n);
    return (x << n) | (x >> (16 - n));
  endfunction

  function automatic bit [15:0] feistel_f(bit [15:0] x);
    return rotl16(x, 5) ^ rotl16(x, 11) ^ 16'h9E37;
  endfunction

  function automatic bit [15:0] feistel_g(bit [15:0] x);
    return rotl16(x, 3) ^ rotl16(x, 8) ^ 16'h79B9;
  endfunction

  function automatic bit [31:0] order_key(bit [31:0] id);
    bit [15:0] left;
    bit [15:0] right;
    right = id[15:0] ^ feistel_f(id[31:16]);
    left = id[31:16] ^ feistel_g(right);
    return {left, right};
  endfunction

  function automatic bit [31:0] key_to_id(bit [31:0] key);
    bit [15:0] left;
    bit [15:0] right;
    left = key[31:16] ^ feistel_g(key[15:0]);
    right = key[15:0] ^ feistel_f(left);
    return {left, right};
  endfunction

  function automatic bit [31:0] id_at(int bank, int row, bit [20:0] tag);
    bit [31:0] key;
    key = {tag, row[7:0], bank[2:0]};
    return key_to_id(key);
  endfunction

  // BEAT BUILDERS
  // The filler goes into every bit that the kind leaves unused.
  function automatic bit [127:0] add_beat(bit [127:0] filler, bit [31:0] id, bit [4:0] inst, bit side,
                                          bit [15:0] price, bit [19:0] qty);
    bit [127:0] beat;
    beat = filler;
    beat[127:125] = KIND_ADD;
    beat[31:0] = id;
    beat[36:32] = inst;
    beat[37] = side;
    beat[53:38] = price;
    beat[73:54] = qty;
    return beat;
  endfunction

  function automatic bit [127:0] modify_beat(bit [127:0] filler, bit [31:0] id, bit [19:0] qty, bit [15:0] price);
    bit [127:0] beat;
    beat = filler;
    beat[127:125] = KIND_MODIFY;
    beat[31:0] = id;
    beat[51:32] = qty;
    beat[67:52] = price;
    return beat;
  endfunction

  function automatic bit [127:0] delete_beat(bit [127:0] filler, bit [31:0] id);
    bit [127:0] beat;
    beat = filler;
    beat[127:125] = KIND_DELETE;
    beat[31:0] = id;
    return beat;
  endfunction

  function automatic bit [127:0] fill_beat(bit [127:0] filler, bit [31:0] id, bit [19:0] qty,
                                           bit second, bit [31:0] id2, bit [19:0] qty2, bit last);
    bit [127:0] beat;
    beat = filler;
    beat[127:125] = KIND_FILL;
    beat[31:0] = id;
    beat[51:32] = qty;
    beat[104] = second;
    beat[105] = last;
    if (second) begin
      beat[83:52] = id2;
      beat[103:84] = qty2;
    end
    return beat;
  endfunction

  function automatic bit [127:0] config_beat(bit [127:0] filler, bit [7:0] address, bit write, bit [31:0] data);
    bit [127:0] beat;
    beat = filler;
    beat[127:125] = KIND_CONFIG;
    beat[7:0] = address;
    beat[8] = write;
    beat[40:9] = data;
    return beat;
  endfunction

  // PRINTING
  function automatic string update_text(bit [127:0] raw);
    update_t u;
    u = raw;
    if (u.status >= ST_CFG_READ)
      return $sformatf("status %0d addr %02h data %08h", u.status, raw[39:32], raw[31:0]);
    if (u.status == ST_TIMEOUT)
      return $sformatf("status 3 inst %0d side %0d best %0d/%0d A %0d/%0d q%0d c%0d id %08h low %04h",
                       u.inst, u.side, u.best_valid, u.best_price, u.a_valid, u.a_price, u.a_qty,
                       u.a_count, raw[47:16], raw[15:0]);
    return $sformatf("status %0d fill2 %0d inst %0d side %0d best %0d/%0d A %0d/%0d q%0d c%0d B %0d/%0d q%0d c%0d",
                     u.status, u.fill2, u.inst, u.side, u.best_valid, u.best_price, u.a_valid, u.a_price,
                     u.a_qty, u.a_count, u.b_valid, u.b_price, u.b_qty, u.b_count);
  endfunction

  function automatic string event_text(bit [127:0] beat);
    case (beat[127:125])
      KIND_ADD:
        return $sformatf("add id %08h inst %0d side %0d price %0d qty %0d", beat[31:0], beat[36:32], beat[37],
                         beat[53:38], beat[73:54]);
      KIND_MODIFY:
        return $sformatf("modify id %08h qty %0d price %0d", beat[31:0], beat[51:32], beat[67:52]);
      KIND_DELETE:
        return $sformatf("delete id %08h", beat[31:0]);
      KIND_FILL:
        if (beat[104])
          return $sformatf("fill id %08h qty %0d, id %08h qty %0d", beat[31:0], beat[51:32], beat[83:52], beat[103:84]);
        else
          return $sformatf("fill id %08h qty %0d", beat[31:0], beat[51:32]);
      KIND_CONFIG:
        return $sformatf("config addr %02h write %0d data %08h", beat[7:0], beat[8], beat[40:9]);
      default:
        return $sformatf("kind %0d", beat[127:125]);
    endcase
  endfunction

  function automatic bit [15:0] saturate_inc(bit [15:0] count);
    return (count == 16'hFFFF) ? count : count + 16'd1;
  endfunction

  function automatic bit is_reject(bit [3:0] status);
    return status >= ST_REJ_NOT_FOUND && status <= ST_REJ_FORMAT;
  endfunction

  class sbr_model;

    // ORDER TABLE
    bit        order_valid [8][256][2];
    bit [31:0] order_id    [8][256][2];
    bit [4:0]  order_inst  [8][256][2];
    bit        order_side  [8][256][2];
    bit [15:0] order_price [8][256][2];
    bit [19:0] order_qty   [8][256][2];

    // JOURNAL
    bit        entry_valid [4][256][2];
    bit [1:0]  entry_slot  [4][256][2];
    bit [19:0] entry_qty   [4][256][2];
    longint    entry_cycle [4][256][2];      // cycle in which the fill was taken
    int        entry_epoch [4][256][2];      // TIMEOUT setting in force when written

    // LEVELS
    bit [23:0] level_qty   [32][2][64];
    bit [7:0]  level_count [32][2][64];

    // REGISTERS
    bit [8:0]  timeout;
    int        timeout_epoch;
    bit [15:0] window_base   [32];
    bit        window_enable [32];
    bit [15:0] count_reject;
    bit [15:0] count_rollback;
    bit [15:0] count_timeout;
    bit [15:0] count_unjournaled;
    bit [15:0] count_saturate;
    bit [12:0] orders [32];

    // Pending fills by order ID, for the timeout bound checks
    longint    pending_cycle [bit [31:0]];
    int        pending_epoch [bit [31:0]];

    usage_t    usage;
    update_t   out;
    bit [127:0] result;
    bit        subject_valid;
    bit [4:0]  subject_inst;
    bit        subject_side;

    function new();
      reset();
    endfunction

    function void reset();
      for (int bank = 0; bank < 8; bank++)
        for (int row = 0; row < 256; row++)
          for (int way = 0; way < 2; way++) begin
            order_valid[bank][row][way] = 0;
            order_id[bank][row][way] = 0;
            order_inst[bank][row][way] = 0;
            order_side[bank][row][way] = 0;
            order_price[bank][row][way] = 0;
            order_qty[bank][row][way] = 0;
          end
      for (int bank = 0; bank < 4; bank++)
        for (int row = 0; row < 256; row++)
          for (int entry = 0; entry < 2; entry++) begin
            entry_valid[bank][row][entry] = 0;
            entry_slot[bank][row][entry] = 0;
            entry_qty[bank][row][entry] = 0;
            entry_cycle[bank][row][entry] = 0;
            entry_epoch[bank][row][entry] = 0;
          end
      for (int inst = 0; inst < 32; inst++) begin
        for (int side = 0; side < 2; side++)
          for (int tick = 0; tick < 64; tick++) begin
            level_qty[inst][side][tick] = 0;
            level_count[inst][side][tick] = 0;
          end
        window_base[inst] = 0;
        window_enable[inst] = 0;
        orders[inst] = 0;
      end
      timeout = TIMEOUT_RESET;
      timeout_epoch++;
      count_reject = 0;
      count_rollback = 0;
      count_timeout = 0;
      count_unjournaled = 0;
      count_saturate = 0;
      pending_cycle.delete();
      pending_epoch.delete();
    endfunction

    // LOOKUP
    function order_ref_t lookup(bit [31:0] id);
      order_ref_t found;
      bit [31:0] key;
      key = order_key(id);
      found.bank = key[2:0];
      found.row = key[10:3];
      found.way = 0;
      found.found = 0;
      for (int way = 0; way < 2; way++)
        if (order_valid[found.bank][found.row][way] && order_id[found.bank][found.row][way] == id) begin
          found.found = 1;
          found.way = way;
        end
      return found;
    endfunction

    function int pending_entry(order_ref_t order);
      int jbank;
      bit [1:0] slot;
      jbank = order.bank >> 1;
      slot = {order.bank[0], order.way[0]};
      for (int entry = 0; entry < 2; entry++)
        if (entry_valid[jbank][order.row][entry] && entry_slot[jbank][order.row][entry] == slot)
          return entry;
      return -1;
    endfunction

    function bit in_window(bit [4:0] inst, bit [15:0] price, output bit [5:0] tick);
      int offset;
      offset = int'(price) - int'(window_base[inst]);
      tick = offset[5:0];
      return offset >= 0 && offset < 64;
    endfunction

    function bit has_order(bit [31:0] id);
      order_ref_t order;
      order = lookup(id);
      return order.found;
    endfunction

    function bit has_pending(bit [31:0] id);
      order_ref_t order;
      order = lookup(id);
      return order.found && pending_entry(order) >= 0;
    endfunction

    function bit [19:0] quantity_of(bit [31:0] id);
      order_ref_t order;
      order = lookup(id);
      return order.found ? order_qty[order.bank][order.row][order.way] : 20'd0;
    endfunction

    // USAGE
    function void use_level(ref usage_t tally, input bit [4:0] inst, input bit side, input bit [15:0] price);
      bit [5:0] tick;
      int bank;
      bit [7:0] row;
      if (!in_window(inst, price, tick))
        return;
      bank = int'(tick[3:1] ^ inst[2:0]);
      row = {inst, side, tick[5:4]};
      if (tally.levels != 0 && tally.first_level_bank == bank[2:0] && tally.first_level_row != row)
        tally.split = 1;
      if (tally.levels == 0) begin
        tally.first_level_bank = bank[2:0];
        tally.first_level_row = row;
      end
      tally.level_banks[bank] = 1;
      tally.levels = tally.levels + 1;
    endfunction

    function void use_order(ref usage_t tally, input order_ref_t order, input bit journal);
      tally.order_banks[order.bank] = 1;
      if (journal)
        tally.journal_banks[order.bank >> 1] = 1;
    endfunction

    function void use_resting_level(ref usage_t tally, input order_ref_t order);
      if (order.found)
        use_level(tally, order_inst[order.bank][order.row][order.way], order_side[order.bank][order.row][order.way],
                  order_price[order.bank][order.row][order.way]);
    endfunction

    // Conservative: every level that an event reads counts, changed or not.
    function usage_t usage_of(bit [127:0] beat);
      usage_t tally;
      order_ref_t first;
      order_ref_t second;
      bit [5:0] tick;
      tally = '0;
      case (beat[127:125])
        KIND_ADD: begin
          first = lookup(beat[31:0]);
          use_order(tally, first, 0);
          use_level(tally, beat[36:32], beat[37], beat[53:38]);
        end
        KIND_MODIFY: begin
          first = lookup(beat[31:0]);
          use_order(tally, first, 1);
          use_resting_level(tally, first);
          if (first.found && order_price[first.bank][first.row][first.way] != beat[67:52])
            use_level(tally, order_inst[first.bank][first.row][first.way], order_side[first.bank][first.row][first.way],
                      beat[67:52]);
        end
        KIND_DELETE: begin
          first = lookup(beat[31:0]);
          use_order(tally, first, 1);
          use_resting_level(tally, first);
        end
        KIND_FILL: begin
          first = lookup(beat[31:0]);
          use_order(tally, first, 1);
          use_resting_level(tally, first);
          if (beat[104]) begin
            second = lookup(beat[83:52]);
            use_order(tally, second, 1);
            if (first.bank == second.bank || (first.bank >> 1) == (second.bank >> 1))
              tally.split = 1;
            if (!(first.found && second.found &&
                  order_price[first.bank][first.row][first.way] == order_price[second.bank][second.row][second.way] &&
                  order_inst[first.bank][first.row][first.way] == order_inst[second.bank][second.row][second.way] &&
                  order_side[first.bank][first.row][first.way] == order_side[second.bank][second.row][second.way]))
              use_resting_level(tally, second);
          end
        end
        KIND_CONFIG:
          tally.configuration = 1;
        default: ;
      endcase
      return tally;
    endfunction

    // BEAT FUNCTIONS
    function void subject(bit [4:0] inst, bit side);
      subject_valid = 1;
      subject_inst = inst;
      subject_side = side;
    endfunction

    function void subject_order(order_ref_t order);
      subject(order_inst[order.bank][order.row][order.way], order_side[order.bank][order.row][order.way]);
    endfunction

    function void report_level(bit level_b, bit [4:0] inst, bit side, bit [15:0] price);
      bit [5:0] tick;
      if (!in_window(inst, price, tick))
        return;
      if (!level_b) begin
        out.a_valid = 1;
        out.a_price = price;
        out.a_qty = level_qty[inst][side][tick];
        out.a_count = level_count[inst][side][tick];
      end
      else begin
        out.b_valid = 1;
        out.b_price = price;
        out.b_qty = level_qty[inst][side][tick];
        out.b_count = level_count[inst][side][tick];
      end
    endfunction

    function void report_order(bit level_b, order_ref_t order);
      report_level(level_b, order_inst[order.bank][order.row][order.way], order_side[order.bank][order.row][order.way],
                   order_price[order.bank][order.row][order.way]);
    endfunction

    function void finish();
      out.inst = 0;
      out.side = 0;
      out.best_valid = 0;
      out.best_price = 0;
      if (subject_valid) begin
        out.inst = subject_inst;
        out.side = subject_side;
        if (subject_side == 0) begin
          for (int tick = 63; tick >= 0; tick--)
            if (level_count[subject_inst][0][tick] != 0) begin
              out.best_valid = 1;
              out.best_price = window_base[subject_inst] + 16'(tick);
              break;
            end
        end
        else begin
          for (int tick = 0; tick < 64; tick++)
            if (level_count[subject_inst][1][tick] != 0) begin
              out.best_valid = 1;
              out.best_price = window_base[subject_inst] + 16'(tick);
              break;
            end
        end
      end
      result = out;
    endfunction

    // JOURNAL AND LEVEL CHANGES
    // A level can hold less than its orders after a saturated rollback, so a decrease stops at 0.
    function void lower_level(bit [4:0] inst, bit side, bit [5:0] tick, bit [19:0] amount);
      if (level_qty[inst][side][tick] < 24'(amount))
        level_qty[inst][side][tick] = 0;
      else
        level_qty[inst][side][tick] -= 24'(amount);
    endfunction

    function void clear_entry(order_ref_t order, int entry);
      entry_valid[order.bank >> 1][order.row][entry] = 0;
      pending_cycle.delete(order_id[order.bank][order.row][order.way]);
      pending_epoch.delete(order_id[order.bank][order.row][order.way]);
    endfunction

    function void rollback(order_ref_t order, int entry);
      bit [19:0] fill;
      bit [5:0] tick;
      bit [4:0] inst;
      bit side;
      longint restored;
      fill = entry_qty[order.bank >> 1][order.row][entry];
      inst = order_inst[order.bank][order.row][order.way];
      side = order_side[order.bank][order.row][order.way];
      order_qty[order.bank][order.row][order.way] += fill;
      if (in_window(inst, order_price[order.bank][order.row][order.way], tick)) begin
        restored = longint'(level_qty[inst][side][tick]) + longint'(fill);
        if (restored > LEVEL_QTY_MAX) begin
          level_qty[inst][side][tick] = 24'(LEVEL_QTY_MAX);
          count_saturate = saturate_inc(count_saturate);
        end
        else
          level_qty[inst][side][tick] = 24'(restored);
      end
      clear_entry(order, entry);
    endfunction

    // Returns 1 when the fill found or took a journal entry.
    function bit fill_one(order_ref_t order, bit [19:0] fill, longint cycle);
      bit [5:0] tick;
      bit [4:0] inst;
      bit side;
      int entry;
      int jbank;
      inst = order_inst[order.bank][order.row][order.way];
      side = order_side[order.bank][order.row][order.way];
      order_qty[order.bank][order.row][order.way] -= fill;
      if (in_window(inst, order_price[order.bank][order.row][order.way], tick))
        lower_level(inst, side, tick, fill);
      entry = pending_entry(order);
      jbank = order.bank >> 1;
      if (entry >= 0) begin
        entry_qty[jbank][order.row][entry] += fill;
        return 1;
      end
      for (int free = 0; free < 2; free++)
        if (!entry_valid[jbank][order.row][free]) begin
          entry_valid[jbank][order.row][free] = 1;
          entry_slot[jbank][order.row][free] = {order.bank[0], order.way[0]};
          entry_qty[jbank][order.row][free] = fill;
          entry_cycle[jbank][order.row][free] = cycle;
          entry_epoch[jbank][order.row][free] = timeout_epoch;
          pending_cycle[order_id[order.bank][order.row][order.way]] = cycle;
          pending_epoch[order_id[order.bank][order.row][order.way]] = timeout_epoch;
          return 1;
        end
      count_unjournaled = saturate_inc(count_unjournaled);
      return 0;
    endfunction

    // EVENTS
    function void do_add(bit [127:0] beat);
      bit [31:0] id;
      bit [4:0] inst;
      bit side;
      bit [15:0] price;
      bit [19:0] qty;
      bit [5:0] tick;
      bit inside_window;
      order_ref_t order;
      int way;
      id = beat[31:0];
      inst = beat[36:32];
      side = beat[37];
      price = beat[53:38];
      qty = beat[73:54];
      order = lookup(id);
      inside_window = in_window(inst, price, tick);
      subject(inst, side);
      if (qty == 0)
        out.status = ST_REJ_FORMAT;
      else if (!window_enable[inst])
        out.status = ST_REJ_DISABLED;
      else if (order.found)
        out.status = ST_REJ_EXISTS;
      else if (order_valid[order.bank][order.row][0] && order_valid[order.bank][order.row][1])
        out.status = ST_REJ_SET_FULL;
      else if (inside_window && (level_count[inst][side][tick] == LEVEL_CNT_MAX ||
                                 int'(level_qty[inst][side][tick]) + int'(qty) > LEVEL_QTY_MAX))
        out.status = ST_REJ_BOUND;
      else begin
        way = order_valid[order.bank][order.row][0] ? 1 : 0;
        order_valid[order.bank][order.row][way] = 1;
        order_id[order.bank][order.row][way] = id;
        order_inst[order.bank][order.row][way] = inst;
        order_side[order.bank][order.row][way] = side;
        order_price[order.bank][order.row][way] = price;
        order_qty[order.bank][order.row][way] = qty;
        orders[inst]++;
        if (inside_window) begin
          level_qty[inst][side][tick] += 24'(qty);
          level_count[inst][side][tick]++;
        end
        out.status = inside_window ? ST_APPLIED : ST_OUT_OF_WINDOW;
        report_level(0, inst, side, price);
      end
    endfunction

    function void do_modify(bit [127:0] beat);
      order_ref_t order;
      bit [19:0] new_qty;
      bit [15:0] new_price;
      bit [15:0] price;
      bit [19:0] qty;
      bit [4:0] inst;
      bit side;
      bit [5:0] old_tick;
      bit [5:0] new_tick;
      bit old_inside;
      bit new_inside;
      bit rolled;
      bit refused;
      int entry;
      longint level;
      new_qty = beat[51:32];
      new_price = beat[67:52];
      order = lookup(beat[31:0]);
      if (order.found)
        subject_order(order);
      if (new_qty == 0) begin
        out.status = ST_REJ_FORMAT;
        return;
      end
      if (!order.found) begin
        out.status = ST_REJ_NOT_FOUND;
        return;
      end

      inst = order_inst[order.bank][order.row][order.way];
      side = order_side[order.bank][order.row][order.way];
      price = order_price[order.bank][order.row][order.way];
      rolled = 0;
      entry = pending_entry(order);
      if (entry >= 0) begin
        if (new_price == price && new_qty == order_qty[order.bank][order.row][order.way]) begin
          clear_entry(order, entry);
          out.status = ST_CONFIRMED;
          report_level(0, inst, side, price);
          return;
        end
        rollback(order, entry);
        rolled = 1;
      end

      qty = order_qty[order.bank][order.row][order.way];
      old_inside = in_window(inst, price, old_tick);
      new_inside = in_window(inst, new_price, new_tick);
      refused = 0;
      if (new_price == price) begin
        if (old_inside) begin
          level = longint'(level_qty[inst][side][old_tick]) - longint'(qty) + longint'(new_qty);
          if (level > LEVEL_QTY_MAX)
            refused = 1;
          else
            level_qty[inst][side][old_tick] = (level < 0) ? 24'd0 : 24'(level);
        end
      end
      else begin
        if (new_inside && (level_count[inst][side][new_tick] == LEVEL_CNT_MAX ||
                           int'(level_qty[inst][side][new_tick]) + int'(new_qty) > LEVEL_QTY_MAX))
          refused = 1;
        if (!refused) begin
          if (old_inside) begin
            lower_level(inst, side, old_tick, qty);
            level_count[inst][side][old_tick]--;
          end
          if (new_inside) begin
            level_qty[inst][side][new_tick] += 24'(new_qty);
            level_count[inst][side][new_tick]++;
          end
        end
      end
      if (refused) begin
        out.status = ST_REJ_BOUND;
        return;
      end

      order_price[order.bank][order.row][order.way] = new_price;
      order_qty[order.bank][order.row][order.way] = new_qty;
      if (rolled)
        out.status = ST_ROLLED_BACK;
      else
        out.status = new_inside ? ST_APPLIED : ST_OUT_OF_WINDOW;
      report_level(0, inst, side, price);
      if (new_price != price)
        report_level(1, inst, side, new_price);
    endfunction

    function void do_delete(bit [127:0] beat);
      order_ref_t order;
      bit [4:0] inst;
      bit side;
      bit [5:0] tick;
      int entry;
      order = lookup(beat[31:0]);
      if (!order.found) begin
        out.status = ST_REJ_NOT_FOUND;
        return;
      end
      subject_order(order);
      inst = order_inst[order.bank][order.row][order.way];
      side = order_side[order.bank][order.row][order.way];
      entry = pending_entry(order);
      if (entry < 0)
        out.status = ST_APPLIED;
      else if (order_qty[order.bank][order.row][order.way] == 0) begin
        clear_entry(order, entry);
        out.status = ST_CONFIRMED;
      end
      else begin
        rollback(order, entry);
        out.status = ST_ROLLED_BACK;
      end

      if (in_window(inst, order_price[order.bank][order.row][order.way], tick)) begin
        lower_level(inst, side, tick, order_qty[order.bank][order.row][order.way]);
        level_count[inst][side][tick]--;
      end
      order_valid[order.bank][order.row][order.way] = 0;
      orders[inst]--;
      report_order(0, order);
    endfunction

    function void do_fill(bit [127:0] beat, longint cycle);
      order_ref_t first;
      order_ref_t second;
      bit [19:0] fill;
      bit [19:0] fill2;
      bit two;
      bit first_applied;
      bit same_level;
      fill = beat[51:32];
      fill2 = beat[103:84];
      two = beat[104];
      first = lookup(beat[31:0]);
      second.found = 0;
      if (two)
        second = lookup(beat[83:52]);
      if (first.found)
        subject_order(first);
      else if (second.found)
        subject_order(second);

      if (!first.found)
        out.status = ST_REJ_NOT_FOUND;
      else if (fill == 0 || fill > order_qty[first.bank][first.row][first.way])
        out.status = ST_REJ_FORMAT;
      else
        out.status = fill_one(first, fill, cycle) ? ST_APPLIED : ST_UNJOURNALED;

      out.fill2 = FILL2_NONE;
      if (two) begin
        if (!second.found)
          out.fill2 = FILL2_NOT_FOUND;
        else if (fill2 == 0 || fill2 > order_qty[second.bank][second.row][second.way])
          out.fill2 = FILL2_FORMAT;
        else if (first.found &&
                 (order_inst[first.bank][first.row][first.way] != order_inst[second.bank][second.row][second.way] ||
                  order_side[first.bank][first.row][first.way] != order_side[second.bank][second.row][second.way]))
          out.fill2 = FILL2_MISMATCH;
        else
          out.fill2 = fill_one(second, fill2, cycle) ? FILL2_APPLIED : FILL2_UNJOURNALED;
      end

      first_applied = out.status == ST_APPLIED || out.status == ST_UNJOURNALED;
      if (first_applied)
        report_order(0, first);
      if (out.fill2 == FILL2_APPLIED || out.fill2 == FILL2_UNJOURNALED) begin
        same_level = first_applied &&
                     order_price[first.bank][first.row][first.way] == order_price[second.bank][second.row][second.way];
        if (!same_level)
          report_order(1, second);
      end
    endfunction

    function bit register_value(bit [7:0] address, output bit [31:0] value);
      value = 0;
      if (address == REG_VERSION)
        value = VERSION_VALUE;
      else if (address == REG_TIMEOUT)
        value = 32'(timeout);
      else if (address == REG_STATUS)
        value = 0;
      else if (address == REG_COUNT_REJECT)
        value = 32'(count_reject);
      else if (address == REG_COUNT_ROLLBACK)
        value = 32'(count_rollback);
      else if (address == REG_COUNT_TIMEOUT)
        value = 32'(count_timeout);
      else if (address == REG_COUNT_UNJOURNALED)
        value = 32'(count_unjournaled);
      else if (address == REG_COUNT_SATURATE)
        value = 32'(count_saturate);
      else if (address >= REG_WINDOW && address < REG_WINDOW + 32)
        value = {15'd0, window_enable[address[4:0]], window_base[address[4:0]]};
      else if (address >= REG_ORDERS && address < REG_ORDERS + 32)
        value = 32'(orders[address[4:0]]);
      else
        return 0;
      return 1;
    endfunction

    function void do_config(bit [127:0] beat);
      bit [7:0] address;
      bit write;
      bit [31:0] data;
      bit [31:0] value;
      bit known;
      bit [3:0] status;
      address = beat[7:0];
      write = beat[8];
      data = beat[40:9];
      known = register_value(address, value);
      if (!known)
        status = ST_CFG_REJECTED;
      else if (!write)
        status = ST_CFG_READ;
      else if (address == REG_TIMEOUT) begin
        if (data > TIMEOUT_MAX)
          status = ST_CFG_REJECTED;
        else begin
          if (data[8:0] != timeout)
            timeout_epoch++;
          timeout = data[8:0];
          value = 32'(timeout);
          status = ST_CFG_WRITE;
        end
      end
      else if (address >= REG_COUNT_REJECT && address <= REG_COUNT_SATURATE) begin
        case (address)
          REG_COUNT_REJECT:      count_reject = 0;
          REG_COUNT_ROLLBACK:    count_rollback = 0;
          REG_COUNT_TIMEOUT:     count_timeout = 0;
          REG_COUNT_UNJOURNALED: count_unjournaled = 0;
          default:               count_saturate = 0;
        endcase
        value = 0;
        status = ST_CFG_WRITE;
      end
      else if (address >= REG_WINDOW && address < REG_WINDOW + 32) begin
        if (orders[address[4:0]] != 0)
          status = ST_CFG_REJECTED;
        else begin
          window_base[address[4:0]] = data[15:0];
          window_enable[address[4:0]] = data[16];
          value = {15'd0, data[16:0]};
          status = ST_CFG_WRITE;
        end
      end
      else
        status = ST_CFG_REJECTED;
      result = '0;
      result[127:124] = status;
      result[39:32] = address;
      result[31:0] = (status == ST_CFG_REJECTED) ? 32'd0 : value;
    endfunction

    // Applies one taken event and returns its update beat.
    function bit [127:0] apply(bit [127:0] beat, longint cycle);
      usage = usage_of(beat);
      out = '0;
      subject_valid = 0;
      case (beat[127:125])
        KIND_ADD:    do_add(beat);
        KIND_MODIFY: do_modify(beat);
        KIND_DELETE: do_delete(beat);
        KIND_FILL:   do_fill(beat, cycle);
        KIND_CONFIG: do_config(beat);
        default:     out.status = ST_REJ_FORMAT;
      endcase
      if (beat[127:125] != KIND_CONFIG)
        finish();
      if (is_reject(result[127:124]))
        count_reject = saturate_inc(count_reject);
      if (result[127:124] == ST_ROLLED_BACK)
        count_rollback = saturate_inc(count_rollback);
      return result;
    endfunction

    // Rolls back the pending fill of an order for a TIMEOUT beat seen at cycle now.
    // With check set, the beat must fall no earlier than the lower bound.
    function bit expire(bit [31:0] id, longint now, bit check, output bit [127:0] beat, output string why);
      order_ref_t order;
      int entry;
      longint earliest;
      beat = '0;
      why = "";
      order = lookup(id);
      if (!order.found) begin
        why = "no resting order has the ID";
        return 0;
      end
      entry = pending_entry(order);
      if (entry < 0) begin
        why = "the order has no pending fill";
        return 0;
      end
      if (check && entry_epoch[order.bank >> 1][order.row][entry] == timeout_epoch) begin
        if (timeout == 0) begin
          why = "timeouts are off";
          return 0;
        end
        earliest = entry_cycle[order.bank >> 1][order.row][entry] + 64 * longint'(timeout) - 64;
        if (now < earliest) begin
          why = $sformatf("fill taken in cycle %0d cannot time out before cycle %0d", 
                          entry_cycle[order.bank >> 1][order.row][entry], earliest);
          return 0;
        end
      end

      usage = '0;
      use_order(usage, order, 1);
      use_resting_level(usage, order);
      usage.timeout = 1;
      out = '0;
      subject_valid = 0;
      subject_order(order);
      rollback(order, entry);
      out.status = ST_TIMEOUT;
      report_order(0, order);
      finish();
      result[48] = 0;
      result[47:16] = id;
      result[15:0] = 0;
      count_timeout = saturate_inc(count_timeout);
      beat = result;
      return 1;
    endfunction

    // Upper bound for a pending fill, or -1 when the TIMEOUT setting changed since it was written.
    function longint deadline(bit [31:0] id);
      if (!pending_cycle.exists(id) || pending_epoch[id] != timeout_epoch || timeout == 0)
        return -1;
      return pending_cycle[id] + 64 * (longint'(timeout) + 1) + SWEEP_PASS + 128;
    endfunction

  endclass

endpackage
