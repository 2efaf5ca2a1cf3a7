package sbr_stimulus_pkg;
  import sbr_model_pkg::*;

  typedef struct {
    bit [127:0] beat;
    int         gap;                               // idle cycles before the beat is offered
    int         group;                             // 1 measured events, 2 measured fill beats
    int         expect_status;
    int         expect_fill2;
    int         expect_latency;                    // checked when not negative
  } send_t;

  function automatic bit overlaps(usage_t left, usage_t right);
    return (left.order_banks & right.order_banks) != 0 || (left.journal_banks & right.journal_banks) != 0 ||
           (left.level_banks & right.level_banks) != 0;
  endfunction

  // Stimulus state and generators. They live in a class so that Verilator compiles each as one
  // function instead of inlining it at every call site of the sequencer.
  class sbr_stimulus;

    sbr_model   predictor;                         // follows the stimulus as it is written
    send_t      tx[$];
    bit [31:0]  live[$];
    bit [31:0]  pending_ids[$];
    bit [31:0]  book_members [64][$];              // live orders by {instrument, side}
    int         hot_bank [16];
    int         hot_row [16];
    usage_t     free_usage;
    usage_t     reserved_usage;                    // banks kept free of contention-free traffic
    bit         long_timeout;                      // random traffic keeps TIMEOUT at its top
    int         errors;

    function new(int seed);
      predictor = new();
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
      void'(rand32());
      free_usage = '0;
      reserved_usage = '0;
      long_timeout = 0;
      errors = 0;
    endfunction

    function void fail(string text);
      errors++;
      $display("BENCH FAIL: %s", text);
      if (errors >= 5) begin
        $display("BENCH FAIL after %0d errors", errors);
        $finish;
      end
    endfunction

    function void clear();
      tx.delete();
      live.delete();
      pending_ids.delete();
      foreach (book_members[book])
        book_members[book].delete();
      predictor.reset();
      free_usage = '0;
      reserved_usage = '0;
    endfunction

    function void put(bit [127:0] beat, int expect_status = -1, int expect_fill2 = -1);
      void'(send(beat, 0, 0, expect_status, expect_fill2));
    endfunction

    function void write_register(bit [7:0] address, bit [31:0] data, int expect_status = -1);
      put(config_beat(noise(), address, 1, data), expect_status);
    endfunction

    function void read_register(bit [7:0] address, int expect_status = -1);
      put(config_beat(noise(), address, 0, rand32()), expect_status);
    endfunction

    // RANDOM NUMBERS
    bit [63:0] rng_state;

    function bit [31:0] rand32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[63:32];
    endfunction

    function int below(int limit);
      return int'(rand32() % 32'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [127:0] noise();
      return {rand32(), rand32(), rand32(), rand32()};
    endfunction

    function bit [127:0] unknown_beat(bit [2:0] kind);
      bit [127:0] beat;
      beat = noise();
      beat[127:125] = kind;
      return beat;
    endfunction

    function void forget(bit [31:0] id);
      int index[$];
      index = live.find_first_index(item) with (item == id);
      if (index.size() != 0)
        live.delete(index[0]);
      index = pending_ids.find_first_index(item) with (item == id);
      if (index.size() != 0)
        pending_ids.delete(index[0]);
    endfunction

    function int book_of(bit [31:0] id);
      return int'(order_field(id, 0)) * 2 + int'(order_field(id, 1));
    endfunction

    function void forget_book(bit [31:0] id, int book);
      int index[$];
      index = book_members[book].find_first_index(item) with (item == id);
      if (index.size() != 0)
        book_members[book].delete(index[0]);
    endfunction

    // Queues a beat and runs it through the predictor, which gives the stimulus its view of the book.
    function bit [127:0] send(bit [127:0] beat, int gap = 0, int group = 0, int expect_status = -1,
                                        int expect_fill2 = -1, int expect_latency = -1);
      bit [127:0] predicted;
      bit [3:0] status;
      tx.push_back('{beat, gap, group, expect_status, expect_fill2, expect_latency});
      if (beat[127:125] == KIND_DELETE && predictor.has_order(beat[31:0]))
        forget_book(beat[31:0], book_of(beat[31:0]));
      predicted = predictor.apply(beat, 0);
      status = predicted[127:124];
      case (beat[127:125])
        KIND_ADD:
          if (status == ST_APPLIED || status == ST_OUT_OF_WINDOW) begin
            live.push_back(beat[31:0]);
            book_members[{beat[36:32], beat[37]}].push_back(beat[31:0]);
          end
        KIND_MODIFY:
          if (status == ST_CONFIRMED || status == ST_ROLLED_BACK || status == ST_REJ_BOUND)
            forget_pending(beat[31:0]);
        KIND_DELETE:
          if (!is_reject(status))
            forget(beat[31:0]);
        KIND_FILL: begin
          if ((status == ST_APPLIED) && !pending_known(beat[31:0]))
            pending_ids.push_back(beat[31:0]);
          if ((predicted[123:121] == FILL2_APPLIED) && !pending_known(beat[83:52]))
            pending_ids.push_back(beat[83:52]);
        end
        default: ;
      endcase
      return predicted;
    endfunction

    function bit pending_known(bit [31:0] id);
      int index[$];
      index = pending_ids.find_first_index(item) with (item == id);
      return index.size() != 0;
    endfunction

    function void forget_pending(bit [31:0] id);
      int index[$];
      index = pending_ids.find_first_index(item) with (item == id);
      if (index.size() != 0)
        pending_ids.delete(index[0]);
    endfunction

    function bit [31:0] order_field(bit [31:0] id, int field);
      order_ref_t order;
      order = predictor.lookup(id);
      if (!order.found)
        return 0;
      case (field)
        0: return 32'(predictor.order_inst[order.bank][order.row][order.way]);
        1: return 32'(predictor.order_side[order.bank][order.row][order.way]);
        2: return 32'(predictor.order_price[order.bank][order.row][order.way]);
        default: return 32'(predictor.order_qty[order.bank][order.row][order.way]);
      endcase
    endfunction

    // RANDOM TRAFFIC
    function void pick_hot_sets();
      for (int index = 0; index < 16; index++) begin
        hot_bank[index] = below(8);
        hot_row[index] = (index < 8) ? below(256) : hot_row[index - 8];
      end
    endfunction

    function bit [31:0] fresh_id();
      int pick;
      if (chance(50)) begin
        pick = below(16);
        return id_at(hot_bank[pick], hot_row[pick], 21'(rand32()));
      end
      return rand32();
    endfunction

    function bit [31:0] live_id();
      if (live.size() == 0)
        return rand32();
      return live[below(live.size())];
    endfunction

    function bit [4:0] enabled_inst();
      bit [4:0] inst;
      for (int tries = 0; tries < 20; tries++) begin
        inst = 5'(below(32));
        if (predictor.window_enable[inst])
          return inst;
      end
      return 5'(below(32));
    endfunction

    function bit [15:0] price_for(bit [4:0] inst);
      int base;
      int roll;
      base = int'(predictor.window_base[inst]);
      roll = below(100);
      if (roll < 85)
        return 16'(base + below(64));
      if (roll < 93)
        return 16'(base + 64 + below(40));
      return 16'(base - 1 - below(40));
    endfunction

    function bit [19:0] random_qty();
      int roll;
      roll = below(100);
      if (roll < 4)
        return 0;
      if (roll < 7)
        return 20'(rand32());
      return 20'(1 + below(2000));
    endfunction

    function bit [19:0] fill_qty(bit [19:0] resting);
      int roll;
      roll = below(100);
      if (roll < 5)
        return 0;
      if (roll < 10 && resting != 20'hFFFFF)
        return resting + 1;
      if (roll < 20)
        return resting;
      if (resting == 0)
        return 0;
      return 20'(1 + below(resting < 40 ? int'(resting) : 40));
    endfunction

    // A resting order on the same instrument and side, near the given price when one is found.
    function bit [31:0] neighbour(bit [31:0] id);
      bit [31:0] other;
      bit [31:0] fallback;
      bit found;
      int distance;
      found = 0;
      fallback = id;
      for (int tries = 0; tries < 24 && live.size() != 0; tries++) begin
        other = live[below(live.size())];
        if (other == id || order_field(other, 0) != order_field(id, 0) || order_field(other, 1) != order_field(id, 1))
          continue;
        distance = int'(order_field(other, 2)) - int'(order_field(id, 2));
        if (distance >= -1 && distance <= 1)
          return other;
        if (!found)
          fallback = other;
        found = 1;
      end
      return fallback;
    endfunction

    function bit [127:0] random_fill();
      bit [31:0] first;
      bit [31:0] second;
      bit [19:0] first_qty;
      bit [19:0] second_qty;
      bit [19:0] left;
      int roll;
      first = chance(92) ? live_id() : rand32();
      first_qty = fill_qty(20'(order_field(first, 3)));
      if (!chance(75))
        return fill_beat(noise(), first, first_qty, 0, 0, 0, rand32() % 2);

      roll = below(100);
      if (roll < 55) begin
        second = neighbour(first);
        left = 20'(order_field(second, 3));
        if (second == first && first_qty <= left)
          left -= first_qty;
        second_qty = (left == 0) ? 20'd0 : 20'(1 + below(left < 40 ? int'(left) : 40));
      end
      else if (roll < 68) begin
        second = first;
        left = 20'(order_field(first, 3));
        if (first_qty <= left)
          left -= first_qty;
        second_qty = fill_qty(left);
      end
      else if (roll < 80) begin
        second = rand32();
        second_qty = 20'(1 + below(50));
      end
      else if (roll < 90) begin
        second = live_id();
        left = 20'(order_field(second, 3));
        if (second == first)
          second_qty = 0;
        else if (left == 0 || order_field(second, 0) == order_field(first, 0) &&
                 order_field(second, 1) == order_field(first, 1))
          second_qty = 20'(1 + below(30));
        else
          second_qty = 20'(1 + below(left < 30 ? int'(left) : 30));
        // A second fill that is both too large and on another book has no single code.
        if (second != first && (order_field(second, 0) != order_field(first, 0) ||
                                order_field(second, 1) != order_field(first, 1)) && second_qty > left)
          second = first;
      end
      else begin
        second = neighbour(first);
        left = 20'(order_field(second, 3));
        second_qty = chance(50) ? 20'd0 : left + 20'd1;
        if (second == first || left == 20'hFFFFF)
          second_qty = 0;
      end
      return fill_beat(noise(), first, first_qty, 1, second, second_qty, rand32() % 2);
    endfunction

    function bit [127:0] random_config();
      int roll;
      bit [7:0] address;
      bit [31:0] data;
      int inst;
      roll = below(100);
      data = rand32();
      if (roll < 35) begin
        case (below(3))
          0: address = 8'(below(8));
          1: address = REG_WINDOW + 8'(below(32));
          default: address = REG_ORDERS + 8'(below(32));
        endcase
        return config_beat(noise(), address, 0, data);
      end
      if (roll < 45)
        return config_beat(noise(), chance(50) ? 8'(8 + below(24)) : 8'(96 + below(160)), chance(50), data);
      if (roll < 60)
        return config_beat(noise(), REG_COUNT_REJECT + 8'(below(5)), 1, data);
      if (roll < 75) begin
        inst = below(32);
        data[15:0] = 16'(below(65536));
        data[16] = chance(80);
        return config_beat(noise(), REG_WINDOW + 8'(inst), 1, data);
      end
      if (roll < 88 && long_timeout)
        return config_beat(noise(), REG_TIMEOUT, 0, data);
      if (roll < 88) begin
        data = chance(85) ? 32'(2 + below(5)) : chance(50) ? 32'(255 + below(257)) : 32'(2 + below(5)) | (rand32() << 9);
        return config_beat(noise(), REG_TIMEOUT, 1, data);
      end
      case (below(3))
        0: address = REG_VERSION;
        1: address = REG_STATUS;
        default: address = REG_ORDERS + 8'(below(32));
      endcase
      return config_beat(noise(), address, 1, data);
    endfunction

    function bit [127:0] random_event();
      int roll;
      bit [31:0] id;
      bit [4:0] inst;
      bit [19:0] qty;
      bit [15:0] price;
      roll = below(100);

      // ADD
      if (roll < 30) begin
        if (chance(8) && live.size() != 0) begin
          id = live_id();
          inst = 5'(order_field(id, 0));
          return add_beat(noise(), id, inst, order_field(id, 1), price_for(inst), random_qty());
        end
        inst = chance(90) ? enabled_inst() : 5'(below(32));
        return add_beat(noise(), fresh_id(), inst, chance(50), price_for(inst), random_qty());
      end

      // MODIFY
      if (roll < 46) begin
        id = chance(90) ? live_id() : rand32();
        inst = 5'(order_field(id, 0));
        qty = 20'(order_field(id, 3));
        price = 16'(order_field(id, 2));
        if (predictor.has_pending(id) && chance(50))
          return modify_beat(noise(), id, qty, price);
        roll = below(100);
        if (roll < 40)
          price = price;
        else if (roll < 85)
          price = 16'(int'(price) + below(7) - 3);
        else
          price = price_for(inst);
        qty = chance(4) ? 20'd0 : 20'(1 + below(2000));
        return modify_beat(noise(), id, qty, price);
      end

      // DELETE
      if (roll < 60)
        return delete_beat(noise(), chance(88) ? live_id() : rand32());

      // FILL
      if (roll < 92)
        return random_fill();

      // CONFIGURATION
      if (roll < 97)
        return random_config();

      // UNKNOWN KIND
      case (below(3))
        0: return unknown_beat(0);
        1: return unknown_beat(6);
        default: return unknown_beat(7);
      endcase
    endfunction

    function void setup_random_windows();
      int base;
      for (int inst = 0; inst < 32; inst++) begin
        if (inst == 5)
          base = 65500;
        else if (inst == 6)
          base = 0;
        else
          base = below(65000);
        if (chance(75) || inst < 8)
          write_register(REG_WINDOW + 8'(inst), {rand32() & 32'hFFFE_0000, 1'b1, 16'(base)} | 32'h0001_0000,
                         ST_CFG_WRITE);
      end
    endfunction

    // CONTENTION-FREE TRAFFIC
    function bit fits(bit [127:0] beat);
      usage_t usage;
      usage = predictor.usage_of(beat);
      return !usage.split && !overlaps(usage, free_usage) && !overlaps(usage, reserved_usage);
    endfunction

    function void send_free(bit [127:0] beat, int gap, int group);
      void'(send(beat, gap, group));
      free_usage = predictor.usage;
    endfunction

    function bit [31:0] free_order(int min_qty, bit want_pending, bit any);
      bit [31:0] id;
      for (int tries = 0; tries < 64; tries++) begin
        if (want_pending)
          id = (pending_ids.size() == 0) ? 32'd0 : pending_ids[below(pending_ids.size())];
        else
          id = live_id();
        if (order_field(id, 3) < 32'(min_qty))
          continue;
        if (!any && !want_pending && predictor.has_pending(id))
          continue;
        if (predictor.has_order(id))
          return id;
      end
      return 0;
    endfunction

    function bit [127:0] workload_add(int inst_count);
      bit [4:0] inst;
      inst = 5'(below(inst_count));
      return add_beat(noise(), rand32(), inst, chance(50), predictor.window_base[inst] + 16'(16 + below(32)),
                      20'(2000 + below(18000)));
    endfunction

    // Picks one event of the mix that meets no contention with the one before it.
    function bit [127:0] workload_event();
      bit [127:0] beat;
      bit [31:0] id;
      int roll;
      int tick;
      bit [15:0] price;
      bit [19:0] qty;
      for (int tries = 0; tries < 200; tries++) begin
        roll = below(100);
        if (roll < 28 || live.size() < 400)
          beat = workload_add(16);
        else if (roll < 56) begin
          id = free_order(1, 0, 0);
          price = 16'(order_field(id, 2));
          tick = int'(price) - int'(predictor.window_base[order_field(id, 0)]);
          if (chance(50) && tick > 17 && tick < 46)
            price = price + (chance(50) ? 16'd1 : -16'd1);
          beat = modify_beat(noise(), id, 20'(1000 + below(20000)), price);
        end
        else if (roll < 78 && pending_ids.size() != 0) begin
          id = free_order(0, 1, 1);
          qty = 20'(order_field(id, 3));
          if (chance(70))
            beat = (qty == 0) ? delete_beat(noise(), id) : modify_beat(noise(), id, qty, 16'(order_field(id, 2)));
          else
            beat = chance(50) ? delete_beat(noise(), id) : modify_beat(noise(), id, qty + 20'd5, 16'(order_field(id, 2)));
        end
        else
          beat = delete_beat(noise(), free_order(0, 0, 0));
        if (predictor.has_order(beat[31:0]) || beat[127:125] == KIND_ADD)
          if (fits(beat))
            return beat;
      end
      for (int tries = 0; tries < 200; tries++) begin
        beat = workload_add(32);
        if (fits(beat))
          return beat;
      end
      return beat;
    endfunction

    // Two fills at adjacent ticks of one book, in different order and journal banks.
    function bit [127:0] workload_fill(int max_qty, bit adjacent);
      bit [127:0] beat;
      bit [31:0] first;
      bit [31:0] partners[$];
      bit [31:0] other;
      int book;
      int distance;
      for (int tries = 0; tries < 400; tries++) begin
        // rarely no adjacent pair fits, so the last tries take any two orders of one book
        if (tries == 300)
          adjacent = 0;
        first = free_order(max_qty + 1, 0, 1);
        if (first == 0)
          continue;
        partners.delete();
        book = book_of(first);
        foreach (book_members[book][index]) begin
          other = book_members[book][index];
          if (other == first || order_field(other, 3) < 32'(max_qty + 1))
            continue;
          distance = int'(order_field(other, 2)) - int'(order_field(first, 2));
          if (!adjacent || distance == 1 || distance == -1)
            partners.push_back(other);
        end
        partners.shuffle();
        foreach (partners[index]) begin
          beat = fill_beat(noise(), first, 20'(1 + below(max_qty)), 1, partners[index], 20'(1 + below(max_qty)),
                           chance(30));
          if (fits(beat))
            return beat;
        end
      end
      fail("bench found no contention-free fill beat");
      return beat;
    endfunction

    // Fills of one beat that share a journal set, then the modifies that settle them.
    function void case_shared_journal_set();
      bit [31:0] held;
      bit [31:0] first;
      bit [31:0] second;
      put(add_beat(noise(), id_at(4, 10, 1), 0, 0, 1010, 100), ST_APPLIED);
      put(add_beat(noise(), id_at(4, 10, 2), 0, 0, 1011, 100), ST_APPLIED);
      put(add_beat(noise(), id_at(5, 10, 3), 0, 0, 1012, 100), ST_APPLIED);
      held = id_at(4, 10, 1);
      first = id_at(4, 10, 2);
      second = id_at(5, 10, 3);
      put(fill_beat(noise(), held, 10, 0, 0, 0, 0), ST_APPLIED);
      put(fill_beat(noise(), first, 5, 1, second, 7, 1), ST_APPLIED, FILL2_UNJOURNALED);
      put(modify_beat(noise(), first, 50, 1011), ST_ROLLED_BACK);
      put(modify_beat(noise(), second, 60, 1012), ST_APPLIED);
      put(modify_beat(noise(), held, 90, 1010), ST_CONFIRMED);

      // both entries free
      first = id_at(4, 11, 4);
      second = id_at(5, 11, 5);
      put(add_beat(noise(), first, 0, 1, 1020, 100), ST_APPLIED);
      put(add_beat(noise(), second, 0, 1, 1021, 100), ST_APPLIED);
      put(fill_beat(noise(), first, 5, 1, second, 7, 0), ST_APPLIED, FILL2_APPLIED);
      put(modify_beat(noise(), first, 50, 1020), ST_ROLLED_BACK);
      put(modify_beat(noise(), second, 60, 1021), ST_ROLLED_BACK);

      // one order twice in a beat, then once more
      put(fill_beat(noise(), first, 5, 1, first, 6, 0), ST_APPLIED, FILL2_APPLIED);
      put(fill_beat(noise(), first, 4, 0, 0, 0, 0), ST_APPLIED);
      put(delete_beat(noise(), first), ST_ROLLED_BACK);
    endfunction

    function void case_level_bank_rows();
      bit [31:0] ids [6];
      // instrument 0 ticks 2 and 18, instrument 1 tick 0, instrument 2 tick 6: all in level bank 1
      ids[0] = id_at(0, 40, 11);
      ids[1] = id_at(1, 41, 12);
      ids[2] = id_at(2, 42, 13);
      ids[3] = id_at(3, 43, 14);
      ids[4] = id_at(4, 44, 15);
      ids[5] = id_at(5, 45, 16);
      put(add_beat(noise(), ids[0], 0, 0, 1002, 10), ST_APPLIED);
      put(add_beat(noise(), ids[1], 0, 0, 1018, 20), ST_APPLIED);
      put(add_beat(noise(), ids[2], 1, 0, 1000, 30), ST_APPLIED);
      put(add_beat(noise(), ids[3], 2, 0, 1006, 40), ST_APPLIED);
      put(add_beat(noise(), ids[4], 0, 1, 1002, 50), ST_APPLIED);
      put(add_beat(noise(), ids[5], 0, 0, 1034, 60), ST_APPLIED);
      put(modify_beat(noise(), ids[0], 11, 1018), ST_APPLIED);
      put(modify_beat(noise(), ids[1], 21, 1002), ST_APPLIED);
      put(modify_beat(noise(), ids[5], 61, 1050), ST_APPLIED);
      put(fill_beat(noise(), ids[0], 1, 1, ids[5], 2, 0), ST_APPLIED, FILL2_APPLIED);
      put(fill_beat(noise(), ids[2], 3, 0, 0, 0, 0), ST_APPLIED);
      put(fill_beat(noise(), ids[3], 4, 0, 0, 0, 0), ST_APPLIED);
      for (int index = 0; index < 6; index++)
        put(delete_beat(noise(), ids[index]));
    endfunction

    function void case_price_moves();
      bit [31:0] ids [8];
      for (int index = 0; index < 8; index++)
        ids[index] = id_at(index, 60 + index, 21'(100 + index));
      put(add_beat(noise(), ids[0], 3, 0, 1010, 100), ST_APPLIED);
      put(add_beat(noise(), ids[1], 3, 0, 1011, 200), ST_APPLIED);
      put(add_beat(noise(), ids[2], 3, 0, 1012, 300), ST_APPLIED);
      put(add_beat(noise(), ids[3], 3, 0, 1070, 400), ST_OUT_OF_WINDOW);
      put(add_beat(noise(), ids[4], 3, 1, 1011, 500), ST_APPLIED);
      put(add_beat(noise(), ids[5], 3, 0, 1011, 600), ST_APPLIED);
      put(modify_beat(noise(), ids[0], 100, 1026), ST_APPLIED);
      put(modify_beat(noise(), ids[0], 90, 1027), ST_APPLIED);
      put(modify_beat(noise(), ids[0], 80, 1027), ST_APPLIED);
      put(modify_beat(noise(), ids[0], 80, 1100), ST_OUT_OF_WINDOW);
      put(modify_beat(noise(), ids[0], 70, 1100), ST_OUT_OF_WINDOW);
      put(modify_beat(noise(), ids[0], 70, 1013), ST_APPLIED);
      put(modify_beat(noise(), ids[3], 400, 999), ST_OUT_OF_WINDOW);
      put(modify_beat(noise(), ids[3], 400, 1000), ST_APPLIED);

      // fills at adjacent ticks, at one tick, and every fill2 code
      put(fill_beat(noise(), ids[1], 10, 1, ids[2], 20, 1), ST_APPLIED, FILL2_APPLIED);
      put(fill_beat(noise(), ids[2], 10, 1, ids[0], 20, 0), ST_APPLIED, FILL2_APPLIED);
      put(fill_beat(noise(), ids[1], 10, 1, ids[5], 20, 0), ST_APPLIED, FILL2_APPLIED);
      put(fill_beat(noise(), ids[1], 1, 1, 32'hDEAD_0001, 20, 0), ST_APPLIED, FILL2_NOT_FOUND);
      put(fill_beat(noise(), ids[1], 1, 1, ids[2], 0, 0), ST_APPLIED, FILL2_FORMAT);
      put(fill_beat(noise(), ids[1], 1, 1, ids[2], 1000, 0), ST_APPLIED, FILL2_FORMAT);
      put(fill_beat(noise(), ids[1], 1, 1, ids[4], 5, 0), ST_APPLIED, FILL2_MISMATCH);
      put(fill_beat(noise(), 32'hDEAD_0002, 1, 1, ids[2], 5, 0), ST_REJ_NOT_FOUND, FILL2_APPLIED);
      put(fill_beat(noise(), ids[1], 0, 1, ids[2], 5, 0), ST_REJ_FORMAT, FILL2_APPLIED);
      put(fill_beat(noise(), 32'hDEAD_0006, 1, 1, ids[1], 5, 0), ST_REJ_NOT_FOUND, FILL2_APPLIED);
      put(fill_beat(noise(), ids[1], 500, 1, ids[2], 5, 0), ST_REJ_FORMAT, FILL2_APPLIED);
      put(fill_beat(noise(), 32'hDEAD_0003, 1, 1, 32'hDEAD_0004, 5, 0), ST_REJ_NOT_FOUND, FILL2_NOT_FOUND);

      // settle them: confirms, rollbacks, and a delete of an emptied order
      put(fill_beat(noise(), ids[5], 20'(order_field(ids[5], 3)), 0, 0, 0, 0), ST_APPLIED);
      put(delete_beat(noise(), ids[5]), ST_CONFIRMED);
      put(modify_beat(noise(), ids[1], 20'(order_field(ids[1], 3)), 1011), ST_CONFIRMED);
      put(modify_beat(noise(), ids[2], 20'(order_field(ids[2], 3)), 1013), ST_ROLLED_BACK);
      put(delete_beat(noise(), ids[2]), ST_APPLIED);
      put(delete_beat(noise(), ids[0]), ST_ROLLED_BACK);
      put(modify_beat(noise(), ids[4], 0, 1011), ST_REJ_FORMAT);
      put(modify_beat(noise(), 32'hDEAD_0005, 4, 1011), ST_REJ_NOT_FOUND);
      put(modify_beat(noise(), 32'hDEAD_0005, 0, 1011), ST_REJ_FORMAT);
      put(delete_beat(noise(), 32'hDEAD_0005), ST_REJ_NOT_FOUND);
      put(fill_beat(noise(), ids[4], 500, 0, 0, 0, 0), ST_APPLIED);
      put(modify_beat(noise(), ids[4], 7, 1011), ST_ROLLED_BACK);
      put(delete_beat(noise(), ids[4]), ST_APPLIED);
    endfunction

    // IDs whose keys differ only in bit 31 share bank, row and the low tag bits.
    function void case_key_bit31();
      bit [31:0] key;
      bit [31:0] low;
      bit [31:0] high;
      key = {1'b0, 20'h5A5A5, 8'd77, 3'd6};
      low = key_to_id(key);
      high = key_to_id(key | 32'h8000_0000);
      put(add_beat(noise(), low, 4, 0, 1020, 11), ST_APPLIED);
      put(add_beat(noise(), high, 4, 1, 1030, 22), ST_APPLIED);
      put(add_beat(noise(), key_to_id(key ^ 32'h0000_0800), 4, 0, 1020, 33), ST_REJ_SET_FULL);
      put(add_beat(noise(), high, 4, 1, 1030, 22), ST_REJ_EXISTS);
      put(fill_beat(noise(), high, 2, 0, 0, 0, 0), ST_APPLIED);
      put(delete_beat(noise(), low), ST_APPLIED);
      put(delete_beat(noise(), low), ST_REJ_NOT_FOUND);
      put(modify_beat(noise(), high, 25, 1030), ST_ROLLED_BACK);
      put(add_beat(noise(), low, 4, 0, 1021, 44), ST_APPLIED);
      put(delete_beat(noise(), high), ST_APPLIED);
      put(modify_beat(noise(), low, 45, 1021), ST_APPLIED);
      put(delete_beat(noise(), high), ST_REJ_NOT_FOUND);
      put(delete_beat(noise(), low), ST_APPLIED);
    endfunction

    function void case_window_write();
      bit [31:0] outer;
      bit [31:0] inner;
      outer = id_at(3, 90, 7);
      inner = id_at(6, 91, 8);
      write_register(REG_WINDOW + 9, 32'h0001_01F4, ST_CFG_WRITE);
      put(add_beat(noise(), outer, 9, 0, 400, 10), ST_OUT_OF_WINDOW);
      read_register(REG_ORDERS + 9, ST_CFG_READ);
      write_register(REG_WINDOW + 9, 32'h0001_015E, ST_CFG_REJECTED);
      write_register(REG_WINDOW + 9, 32'h0000_01F4, ST_CFG_REJECTED);
      read_register(REG_WINDOW + 9, ST_CFG_READ);
      put(add_beat(noise(), inner, 9, 1, 520, 20), ST_APPLIED);
      put(delete_beat(noise(), outer), ST_APPLIED);
      write_register(REG_WINDOW + 9, 32'h0001_015E, ST_CFG_REJECTED);
      put(delete_beat(noise(), inner), ST_APPLIED);
      read_register(REG_ORDERS + 9, ST_CFG_READ);
      write_register(REG_WINDOW + 9, 32'hFFFF_015E, ST_CFG_WRITE);
      put(add_beat(noise(), outer, 9, 0, 400, 10), ST_APPLIED);
      put(add_beat(noise(), inner, 9, 1, 520, 20), ST_OUT_OF_WINDOW);
      put(delete_beat(noise(), outer), ST_APPLIED);
      put(delete_beat(noise(), inner), ST_APPLIED);
      write_register(REG_WINDOW + 9, 32'h0000_0000, ST_CFG_WRITE);
      put(add_beat(noise(), outer, 9, 0, 400, 10), ST_REJ_DISABLED);
      put(add_beat(noise(), outer, 9, 0, 400, 0), ST_REJ_FORMAT);
      put(unknown_beat(0), ST_REJ_FORMAT);
      put(unknown_beat(6), ST_REJ_FORMAT);
      put(unknown_beat(7), ST_REJ_FORMAT);
    endfunction

    // REFUSED EVENTS AND THE EVENTS BEHIND THEM
    // An add refused at a bound is followed within 0 to 3 cycles by events on the same ID, which
    // must find no order. A refused modify is followed the same way and must find the order as it was.
    function void case_bound_followers();
      bit [31:0] refused;
      bit [31:0] companion;
      bit [31:0] member;
      bit [31:0] victim;

      // count bound: instrument 2, bid side, price 1020
      for (int index = 0; index < 255; index++)
        put(add_beat(noise(), id_at(index % 8, 20 + index / 8, 21'(3000 + index)), 2, 0, 1020, 1), ST_APPLIED);
      member = id_at(0, 20, 3000);
      for (int gap = 0; gap < 4; gap++) begin
        refused = id_at(2 * gap, 60 + gap, 21'(3300 + gap));
        companion = id_at(2 * gap, 60 + gap, 21'(3400 + gap));
        // with a companion in way 0 the refused add would have taken way 1
        if (gap % 2 == 1)
          void'(send(add_beat(noise(), companion, 2, 0, 1022, 4), 2, 0, ST_APPLIED));
        void'(send(add_beat(noise(), refused, 2, 0, 1020, 10), 2, 0, ST_REJ_BOUND));
        void'(send(delete_beat(noise(), refused), gap, 0, ST_REJ_NOT_FOUND));
        void'(send(add_beat(noise(), refused, 2, 0, 1020, 10), 2, 0, ST_REJ_BOUND));
        void'(send(modify_beat(noise(), refused, 5, 1021), gap, 0, ST_REJ_NOT_FOUND));
        void'(send(add_beat(noise(), refused, 2, 0, 1020, 10), 2, 0, ST_REJ_BOUND));
        void'(send(fill_beat(noise(), refused, 1, 0, 0, 0, 0), gap, 0, ST_REJ_NOT_FOUND));
        void'(send(add_beat(noise(), refused, 2, 0, 1020, 10), 2, 0, ST_REJ_BOUND));
        void'(send(add_beat(noise(), refused, 2, 0, 1021, 10), gap, 0, ST_APPLIED));
        void'(send(modify_beat(noise(), refused, 10, 1020), 0, 0, ST_REJ_BOUND));
        void'(send(delete_beat(noise(), refused), gap, 0, ST_APPLIED));
        void'(send(modify_beat(noise(), member, 1, 1020), 0, 0, ST_APPLIED));
        read_register(REG_ORDERS + 2, ST_CFG_READ);
        if (gap % 2 == 1)
          void'(send(delete_beat(noise(), companion), 0, 0, ST_APPLIED));
      end
      for (int index = 0; index < 255; index++)
        put(delete_beat(noise(), id_at(index % 8, 20 + index / 8, 21'(3000 + index))), ST_APPLIED);

      // quantity bound: instrument 2, ask side, price 1030, 15 contracts below the bound
      for (int index = 0; index < 16; index++)
        put(add_beat(noise(), id_at(index % 8, 70 + index / 8, 21'(3500 + index)), 2, 1, 1030, 20'hFFFFF), ST_APPLIED);
      for (int gap = 0; gap < 4; gap++) begin
        victim = id_at(gap + 4, 72 + gap, 21'(3600 + gap));
        refused = id_at(gap, 76 + gap, 21'(3700 + gap));
        put(add_beat(noise(), victim, 2, 1, 1030, 10), ST_APPLIED);
        void'(send(add_beat(noise(), refused, 2, 1, 1030, 10), 2, 0, ST_REJ_BOUND));
        void'(send(delete_beat(noise(), refused), gap, 0, ST_REJ_NOT_FOUND));
        void'(send(add_beat(noise(), refused, 2, 1, 1030, 5), 2, 0, ST_APPLIED));
        void'(send(delete_beat(noise(), refused), gap, 0, ST_APPLIED));

        // a refused increase at one price, then the same order again
        void'(send(modify_beat(noise(), victim, 16, 1030), 2, 0, ST_REJ_BOUND));
        case (gap % 3)
          0: void'(send(modify_beat(noise(), victim, 15, 1030), gap, 0, ST_APPLIED));
          1: void'(send(fill_beat(noise(), victim, 3, 0, 0, 0, 0), gap, 0, ST_APPLIED));
          default: void'(send(modify_beat(noise(), victim, 12, 1031), gap, 0, ST_APPLIED));
        endcase
        void'(send(modify_beat(noise(), victim, 30, 1030), 2, 0));
        void'(send(delete_beat(noise(), victim), gap, 0));

        // a disagreeing modify rolls back its fill and is then refused
        put(add_beat(noise(), victim, 2, 1, 1031, 10), ST_APPLIED);
        put(modify_beat(noise(), victim, 10, 1030), ST_APPLIED);
        put(fill_beat(noise(), victim, 4, 0, 0, 0, 0), ST_APPLIED);
        void'(send(modify_beat(noise(), victim, 20, 1030), 2, 0, ST_REJ_BOUND));
        void'(send(delete_beat(noise(), victim), gap, 0, ST_APPLIED));
      end
      for (int index = 0; index < 16; index++)
        put(delete_beat(noise(), id_at(index % 8, 70 + index / 8, 21'(3500 + index))), ST_APPLIED);
    endfunction

    // SATURATION AT EVERY CARRY LENGTH
    // Levels one bit short of the quantity bound, for each bit, take rollbacks of fills whose
    // restore carries through that bit. The rollback is made by a modify at the same price, or by a
    // modify to the row of the same level bank one tick group up, whose old level is read late.
    function void case_saturation_carries();
      bit [31:0] orders [18];
      bit [23:0] target;
      bit [19:0] fill;
      int full;
      int count;
      for (int bit_index = 0; bit_index <= 24; bit_index++) begin
        target = bit_index == 24 ? 24'hFF_FFFF : 24'hFF_FFFF ^ (24'd1 << bit_index);
        full = int'(target) / 20'hFFFFF;
        count = 0;
        for (int index = 0; index < full; index++) begin
          orders[count] = id_at(count % 8, 100 + count / 8, 21'(5000 + 32 * bit_index + count));
          put(add_beat(noise(), orders[count], 0, bit_index % 2, 1002, 20'hFFFFF), ST_APPLIED);
          count++;
        end
        if (int'(target) % 20'hFFFFF != 0) begin
          orders[count] = id_at(count % 8, 100 + count / 8, 21'(5000 + 32 * bit_index + count));
          put(add_beat(noise(), orders[count], 0, bit_index % 2, 1002, 20'(int'(target) % 20'hFFFFF)), ST_APPLIED);
          count++;
        end
        put(modify_beat(noise(), orders[0], 20'hFFFFF, 1002), ST_APPLIED);
        read_register(REG_COUNT_SATURATE, ST_CFG_READ);

        // a restore that ends exactly at the level it left
        fill = bit_index < 20 ? 20'(1 << bit_index) : 20'hFFFFF;
        put(fill_beat(noise(), orders[0], fill, 0, 0, 0, 0), ST_APPLIED);
        put(modify_beat(noise(), orders[0], 20'hFFFFF, 1002), ST_ROLLED_BACK);
        read_register(REG_COUNT_SATURATE, ST_CFG_READ);

        // a restore one past it, so that it saturates
        fill = bit_index < 20 ? 20'((1 << bit_index) | 1) : 20'h8_0001;
        put(fill_beat(noise(), orders[1], fill, 0, 0, 0, 0), ST_APPLIED);
        put(add_beat(noise(), orders[count], 0, bit_index % 2, 1002, fill), ST_APPLIED);
        if (bit_index % 2 == 0)
          put(modify_beat(noise(), orders[1], 20'(bit_index + 1), 1018), ST_ROLLED_BACK);
        else
          put(modify_beat(noise(), orders[1], 20'(bit_index + 1), 1002), ST_ROLLED_BACK);
        read_register(REG_COUNT_SATURATE, ST_CFG_READ);
        for (int index = 0; index <= count; index++)
          put(delete_beat(noise(), orders[index]), ST_APPLIED);
      end
    endfunction

    // QUANTITY BOUND AT EVERY CARRY LENGTH
    // A level in each level bank is held one bit short of the quantity bound, for bits 19 down to 0,
    // and takes adds and increases whose carry stops at that bit, reaches the bound exactly or passes
    // it by one. Each case follows an event on the same level either in the cycle before, so that the
    // level update forwards its word, or after a gap, so that the word is read from the level bank.
    // A refused add of a full order sets up a forwarded word without changing the level.
    function void case_bound_carries();
      localparam int GAP = 8;
      bit [31:0] base [17];
      bit [31:0] refused [10];
      bit [31:0] forward [7];
      bit [31:0] reached;
      bit [31:0] raised;
      bit [31:0] topped;
      bit [19:0] step;
      bit [15:0] price;
      bit [4:0] inst;
      bit side;
      int tag;
      inst = 2;
      for (int level_bank = 0; level_bank < 8; level_bank++) begin
        price = 16'(1000 + 2 * (level_bank ^ 2) + level_bank % 2 + 16 * (level_bank / 2));
        side = level_bank / 4;
        tag = 20000 + 1024 * level_bank;

        // 15 full orders, 15 contracts and a top order that sets the missing bit
        for (int index = 0; index < 17; index++) begin
          base[index] = id_at(index % 8, 160 + index / 8, 21'(tag + index));
          put(add_beat(noise(), base[index], inst, side, price,
                       index < 15 ? 20'hFFFFF : index == 15 ? 20'd15 : 20'hFFFFF - 20'(1 << 19)), ST_APPLIED);
        end

        for (int bit_index = 19; bit_index >= 0; bit_index--) begin
          step = 20'(1 << bit_index);
          for (int index = 0; index < 10; index++)
            refused[index] = id_at(0, 166, 21'(tag + 32 + 32 * bit_index + index));
          for (int index = 0; index < 7; index++)
            forward[index] = id_at(1 + (2 * index + 2) % 7, 167, 21'(tag + 40 + 32 * bit_index + index));
          reached = id_at(4, 168, 21'(tag + 48 + 32 * bit_index));
          raised = id_at(5, 168, 21'(tag + 49 + 32 * bit_index));
          topped = id_at(6, 168, 21'(tag + 50 + 32 * bit_index));
          if (bit_index != 19)
            void'(send(modify_beat(noise(), base[16], 20'hFFFFF - step, price), GAP, 0, ST_APPLIED));

          // forwarded word
          void'(send(add_beat(noise(), refused[0], inst, side, price, 20'hFFFFF), GAP, 0, ST_REJ_BOUND));
          void'(send(add_beat(noise(), forward[0], inst, side, price, 1), 0, 0, ST_APPLIED));
          void'(send(delete_beat(noise(), forward[0]), GAP, 0, ST_APPLIED));
          void'(send(add_beat(noise(), forward[1], inst, side, price, step + 1), 0, 0, ST_REJ_BOUND));
          void'(send(add_beat(noise(), refused[1], inst, side, price, 20'hFFFFF), GAP, 0, ST_REJ_BOUND));
          void'(send(add_beat(noise(), forward[2], inst, side, price, step), 0, 0, ST_APPLIED));
          void'(send(add_beat(noise(), refused[2], inst, side, price, 1), GAP, 0, ST_REJ_BOUND));
          void'(send(add_beat(noise(), forward[3], inst, side, price, 1), 0, 0, ST_REJ_BOUND));
          void'(send(delete_beat(noise(), forward[2]), GAP, 0, ST_APPLIED));
          void'(send(add_beat(noise(), forward[4], inst, side, price, 1), 0, 0, ST_APPLIED));
          void'(send(add_beat(noise(), refused[3], inst, side, price, 20'hFFFFF), GAP, 0, ST_REJ_BOUND));
          void'(send(add_beat(noise(), forward[5], inst, side, price, step), 0, 0, ST_REJ_BOUND));
          if (bit_index != 0) begin
            void'(send(add_beat(noise(), refused[4], inst, side, price, 20'hFFFFF), GAP, 0, ST_REJ_BOUND));
            void'(send(add_beat(noise(), forward[6], inst, side, price, step - 1), 0, 0, ST_APPLIED));
            void'(send(delete_beat(noise(), forward[6]), GAP, 0, ST_APPLIED));
          end

          // increases of one order, forwarded and read
          void'(send(add_beat(noise(), refused[5], inst, side, price, 20'hFFFFF), GAP, 0, ST_REJ_BOUND));
          void'(send(modify_beat(noise(), forward[4], step + 1, price), 0, 0, ST_REJ_BOUND));
          void'(send(modify_beat(noise(), forward[4], step + 1, price), GAP, 0, ST_REJ_BOUND));
          if (bit_index != 0) begin
            void'(send(modify_beat(noise(), forward[4], step, price), GAP, 0, ST_APPLIED));
            void'(send(modify_beat(noise(), forward[4], 1, price), GAP, 0, ST_APPLIED));
            void'(send(add_beat(noise(), refused[8], inst, side, price, 20'hFFFFF), GAP, 0, ST_REJ_BOUND));
            void'(send(modify_beat(noise(), forward[4], step, price), 0, 0, ST_APPLIED));
          end
          void'(send(delete_beat(noise(), forward[4]), GAP, 0, ST_APPLIED));

          // word read from the bank
          void'(send(add_beat(noise(), refused[6], inst, side, price, step + 1), GAP, 0, ST_REJ_BOUND));
          void'(send(add_beat(noise(), reached, inst, side, price, step), GAP, 0, ST_APPLIED));
          void'(send(add_beat(noise(), refused[7], inst, side, price, 1), GAP, 0, ST_REJ_BOUND));
          void'(send(delete_beat(noise(), reached), GAP, 0, ST_APPLIED));
          void'(send(add_beat(noise(), raised, inst, side, price, 1), GAP, 0, ST_APPLIED));
          void'(send(add_beat(noise(), refused[9], inst, side, price, step), GAP, 0, ST_REJ_BOUND));
          if (bit_index != 0) begin
            void'(send(add_beat(noise(), topped, inst, side, price, step - 1), GAP, 0, ST_APPLIED));
            void'(send(delete_beat(noise(), topped), GAP, 0, ST_APPLIED));
          end
          void'(send(delete_beat(noise(), raised), GAP, 0, ST_APPLIED));
        end

        for (int index = 0; index < 17; index++)
          put(delete_beat(noise(), base[index]), ST_APPLIED);
      end
    endfunction

    // WINDOW WRITES AGAINST EVENTS IN FLIGHT
    // The write follows an add or a delete of its instrument by 1 to 16 cycles, and events follow
    // an accepted write at once.
    function void case_window_races();
      bit [31:0] resting;
      bit [31:0] inner;
      bit [31:0] outer;
      write_register(REG_WINDOW + 5, 32'h0001_03E8, ST_CFG_WRITE);
      for (int distance = 1; distance <= 16; distance++) begin
        resting = id_at(distance % 8, 120 + distance, 21'(50 + distance));
        inner = id_at((distance + 3) % 8, 140 + distance, 21'(70 + distance));
        outer = id_at((distance + 5) % 8, 160 + distance, 21'(90 + distance));
        void'(send(add_beat(noise(), resting, 5, 0, 1010, 7), 2, 0, ST_APPLIED));
        void'(send(config_beat(noise(), REG_WINDOW + 5, 1, 32'h0001_03ED), distance - 1, 0, ST_CFG_REJECTED));
        read_register(REG_ORDERS + 5, ST_CFG_READ);
        read_register(REG_WINDOW + 5, ST_CFG_READ);
        void'(send(delete_beat(noise(), resting), distance % 4, 0, ST_APPLIED));
        void'(send(config_beat(noise(), REG_WINDOW + 5, 1, 32'h0001_03ED), distance - 1, 0, ST_CFG_WRITE));
        void'(send(add_beat(noise(), inner, 5, 1, 1010, 9), distance % 4, 0, ST_APPLIED));
        void'(send(add_beat(noise(), outer, 5, 1, 1002, 9), 0, 0, ST_OUT_OF_WINDOW));
        void'(send(delete_beat(noise(), inner), 0, 0, ST_APPLIED));
        void'(send(delete_beat(noise(), outer), 0, 0, ST_APPLIED));
        void'(send(config_beat(noise(), REG_WINDOW + 5, 1, 32'h0001_03E8), 0, 0, ST_CFG_WRITE));
        void'(send(add_beat(noise(), outer, 5, 0, 1002, 3), 0, 0, ST_APPLIED));
        void'(send(delete_beat(noise(), outer), 0, 0, ST_APPLIED));
      end
      read_register(REG_ORDERS + 5, ST_CFG_READ);
    endfunction

    // LEVEL BANK PRESSURE
    // Every event below uses level bank 1, at a new row each time, and the order banks turn so that
    // DEC never holds. The level bank is read in every cycle, so its posted writes pile up to the
    // freeze limit. Price-moving modifies and fill beats then put two levels of one event in bank 1.
    function bit [15:0] bank1_price(int row);
      int inst;
      int tick;
      inst = row % 8;
      tick = 2 * (1 ^ inst) + 16 * ((row / 16) % 4);
      return 16'(1000 + tick);
    endfunction

    function void case_level_bank_pressure();
      bit [31:0] ids [32];
      int order_bank;
      int inst;
      bit side;
      // rows next to each other, and rows 16 apart, fall in different journal banks
      for (int row = 0; row < 32; row++) begin
        order_bank = 2 * ((row + row / 16) % 4) + (row / 4) % 2;
        ids[row] = id_at(order_bank, 140 + row, 21'(2000 + row));
      end
      for (int round = 0; round < 3; round++) begin
        for (int row = 0; row < 32; row++)
          put(add_beat(noise(), ids[row], 5'(row % 8), (row / 8) % 2, bank1_price(row), 20'(100 + row)), ST_APPLIED);
        for (int row = 0; row < 32; row++)
          void'(send(modify_beat(noise(), ids[row], 20'(200 + row), bank1_price(row)), round == 2 ? below(2) : 0, 0,
                     ST_APPLIED));
        for (int row = 0; row < 32; row++)
          put(modify_beat(noise(), ids[row], 20'(150 + row), bank1_price(row + 16)), ST_APPLIED);
        for (int row = 0; row < 32; row++) begin
          if (round == 1 && row % 4 == 0)
            put(unknown_beat(0), ST_REJ_FORMAT);
          if (row % 2 == 0)
            put(fill_beat(noise(), ids[row], 20'(1 + row), 1, ids[(row + 16) % 32], 2, 0));
          else
            put(fill_beat(noise(), ids[row], 20'(1 + row), 0, 0, 0, 0), ST_APPLIED);
        end
        for (int row = 0; row < 32; row++)
          void'(send(modify_beat(noise(), ids[row], 20'(300 + row), bank1_price(row + 32 * (round % 2) + 16)),
                     round == 2 ? below(2) : 0, 0, ST_ROLLED_BACK));
        for (int row = 0; row < 32; row++)
          put(delete_beat(noise(), ids[row]), ST_APPLIED);
      end
    endfunction

    // PIPELINE HAZARDS
    // Pairs of events on one set, bank or level at small distances, so that landing writes,
    // posted-write buffers and level and occupancy forwarding are all exercised.
    function void case_pipeline_hazards();
      bit [31:0] first;
      bit [31:0] second;
      for (int gap = 0; gap < 5; gap++) begin
        first = id_at(2, 150 + gap, 1);
        void'(send(add_beat(noise(), first, 1, 0, 1010, 40), 3, 0, ST_APPLIED));
        void'(send(delete_beat(noise(), first), gap, 0, ST_APPLIED));
        void'(send(add_beat(noise(), first, 1, 0, 1010, 40), 3, 0, ST_APPLIED));
        void'(send(modify_beat(noise(), first, 41, 1011), gap, 0, ST_APPLIED));
        void'(send(fill_beat(noise(), first, 4, 0, 0, 0, 0), gap, 0, ST_APPLIED));
        void'(send(delete_beat(noise(), first), gap, 0, ST_ROLLED_BACK));
        first = id_at(3, 160 + gap, 1);
        second = id_at(5, 160 + gap, 2);
        void'(send(add_beat(noise(), first, 2, 1, 1030, 50), 3, 0, ST_APPLIED));
        void'(send(add_beat(noise(), second, 2, 1, 1031, 60), 0, 0, ST_APPLIED));
        void'(send(delete_beat(noise(), first), gap, 0, ST_APPLIED));
        void'(send(delete_beat(noise(), second), 0, 0, ST_APPLIED));
      end

      // journal bank 0 from order banks 0 and 1 in adjacent cycles
      first = id_at(0, 170, 1);
      second = id_at(1, 170, 2);
      void'(send(add_beat(noise(), first, 0, 0, 1005, 100), 3, 0, ST_APPLIED));
      void'(send(add_beat(noise(), second, 0, 0, 1006, 100), 0, 0, ST_APPLIED));
      void'(send(fill_beat(noise(), second, 5, 0, 0, 0, 0), 3, 0, ST_APPLIED));
      void'(send(fill_beat(noise(), first, 5, 0, 0, 0, 0), 0, 0, ST_APPLIED));
      void'(send(delete_beat(noise(), second), 0, 0, ST_ROLLED_BACK));
      void'(send(delete_beat(noise(), first), 0, 0, ST_ROLLED_BACK));

      // one level from two order banks in adjacent cycles
      first = id_at(4, 171, 1);
      second = id_at(6, 171, 2);
      void'(send(add_beat(noise(), first, 4, 0, 1020, 70), 3, 0, ST_APPLIED));
      void'(send(add_beat(noise(), second, 4, 0, 1020, 80), 0, 0, ST_APPLIED));
      void'(send(modify_beat(noise(), first, 75, 1020), 0, 0, ST_APPLIED));
      void'(send(delete_beat(noise(), second), 0, 0, ST_APPLIED));
      void'(send(delete_beat(noise(), first), 0, 0, ST_APPLIED));

      // best price from ticks in two level banks in adjacent cycles
      for (int side = 0; side < 2; side++) begin
        first = id_at(0, 172 + side, 3);
        second = id_at(2, 172 + side, 4);
        void'(send(add_beat(noise(), first, 5, side, 1000, 10), 3, 0, ST_APPLIED));
        void'(send(add_beat(noise(), second, 5, side, 1002, 20), 0, 0, ST_APPLIED));
        void'(send(delete_beat(noise(), first), 0, 0, ST_APPLIED));
        void'(send(add_beat(noise(), first, 5, side, 1001, 10), 0, 0, ST_APPLIED));
        void'(send(delete_beat(noise(), second), 0, 0, ST_APPLIED));
        void'(send(delete_beat(noise(), first), 0, 0, ST_APPLIED));
      end
    endfunction

    // A saturated rollback, then every order of the level removed and a new one added.
    function void case_saturate_then_empty();
      bit [31:0] filled;
      put(add_beat(noise(), id_at(0, 180, 1), 3, 0, 1040, 20'hFFFFF), ST_APPLIED);
      put(add_beat(noise(), id_at(1, 180, 2), 3, 0, 1040, 100), ST_APPLIED);
      put(fill_beat(noise(), id_at(0, 180, 1), 1000, 0, 0, 0, 0), ST_APPLIED);
      for (int index = 0; index < 15; index++)
        put(add_beat(noise(), id_at(index % 8, 181 + index / 8, 21'(10 + index)), 3, 0, 1040, 20'hFFFFF), ST_APPLIED);
      put(add_beat(noise(), id_at(2, 183, 30), 3, 0, 1040, 915), ST_APPLIED);
      put(delete_beat(noise(), id_at(0, 180, 1)), ST_ROLLED_BACK);
      read_register(REG_COUNT_SATURATE, ST_CFG_READ);
      put(delete_beat(noise(), id_at(1, 180, 2)), ST_APPLIED);
      for (int index = 0; index < 15; index++)
        put(delete_beat(noise(), id_at(index % 8, 181 + index / 8, 21'(10 + index))), ST_APPLIED);
      put(delete_beat(noise(), id_at(2, 183, 30)), ST_APPLIED);
      put(add_beat(noise(), id_at(3, 183, 31), 3, 0, 1040, 5), ST_APPLIED);
      put(modify_beat(noise(), id_at(3, 183, 31), 6, 1040), ST_APPLIED);
      put(delete_beat(noise(), id_at(3, 183, 31)), ST_APPLIED);
    endfunction

    // Each tick emptied and the book read again in the next cycle, bids above and asks below.
    function void case_occupancy_ticks();
      bit [31:0] emptied;
      bit [31:0] other;
      int below_tick;
      bit side;
      for (int tick = 0; tick < 64; tick++) begin
        side = tick < 2;
        below_tick = side ? tick + 2 : tick - 2;
        emptied = id_at(tick % 8, 192 + tick / 8, 21'(40 + tick));
        other = id_at((tick + 3) % 8, 208 + tick / 8, 21'(140 + tick));
        void'(send(add_beat(noise(), emptied, 0, side, 16'(1000 + tick), 9), 3, 0, ST_APPLIED));
        void'(send(delete_beat(noise(), emptied), 3, 0, ST_APPLIED));
        void'(send(add_beat(noise(), other, 0, side, 16'(1000 + below_tick), 8), 0, 0, ST_APPLIED));
        void'(send(delete_beat(noise(), other), 3, 0, ST_APPLIED));
      end
    endfunction

    // Events whose two levels share a level bank at different rows, with large quantities.
    function void case_split_levels();
      bit [31:0] ids [12];
      bit [31:0] id;
      bit [31:0] partner;
      int tick;
      for (int index = 0; index < 12; index++) begin
        ids[index] = id_at(index % 8, 230 + index / 8, 21'(300 + index));
        void'(send(add_beat(noise(), ids[index], 5, index % 2, 16'(1000 + below(64)), 20'(100000 + below(900000))),
                   below(3), 0, ST_APPLIED));
      end
      for (int step = 0; step < 240; step++) begin
        id = ids[below(12)];
        tick = int'(order_field(id, 2)) - 1000;
        tick = (tick + 16 * (1 + below(3))) % 64;
        case (below(4))
          0: begin
            partner = ids[below(12)];
            if (partner != id && order_field(partner, 1) == order_field(id, 1) && order_field(partner, 3) > 1)
              void'(send(fill_beat(noise(), id, 20'(1 + below(int'(order_field(id, 3)))), 1, partner,
                                   20'(1 + below(int'(order_field(partner, 3)))), 0), below(3)));
            else
              void'(send(fill_beat(noise(), id, 20'(1 + below(1000)), 0, 0, 0, 0), below(3)));
          end
          default:
            void'(send(modify_beat(noise(), id, 20'(1 + below(20'hFFFFF)), 16'(1000 + tick)), below(3)));
        endcase
      end
      for (int index = 0; index < 12; index++)
        void'(send(delete_beat(noise(), ids[index]), 0, 0));
    endfunction

    // An add and two price moves write four rows of level bank 0, and both moves read a level late.
    // ORET then stays frozen for five cycles, one for the late read and four for outstanding writes.
    function void case_freeze_run();
      bit [31:0] ids [4];
      for (int index = 0; index < 4; index++)
        ids[index] = id_at(2 * index, 190 + index, 21'(600 + index));
      put(add_beat(noise(), ids[1], 0, 0, 1032, 100), ST_APPLIED);
      put(add_beat(noise(), ids[2], 0, 0, 1016, 200), ST_APPLIED);
      void'(send(add_beat(noise(), ids[0], 0, 0, 1000, 300), 12, 0, ST_APPLIED));
      void'(send(modify_beat(noise(), ids[1], 100, 1048), 0, 0, ST_APPLIED));
      void'(send(modify_beat(noise(), ids[2], 200, 1000), 1, 0, ST_APPLIED));
      void'(send(add_beat(noise(), ids[3], 1, 0, 1000, 400), 0, 0, ST_APPLIED, -1, 14));
      for (int index = 0; index < 4; index++)
        put(delete_beat(noise(), ids[index]), ST_APPLIED);
    endfunction

    // A rollback that saturates the old level of a price-moving modify, upwards and downwards.
    function void case_split_saturation();
      int from;
      int to;
      for (int direction = 0; direction < 2; direction++) begin
        from = direction ? 36 : 4;
        to = direction ? 4 : 20;
        for (int index = 0; index < 16; index++)
          put(add_beat(noise(), id_at(index % 8, 240 + 2 * direction + index / 8, 21'(400 + index)), 4, 1,
                       16'(1000 + from), 20'hFFFFF), ST_APPLIED);
        put(add_beat(noise(), id_at(0, 244 + direction, 500), 4, 1, 16'(1000 + from), 15), ST_APPLIED);
        put(fill_beat(noise(), id_at(0, 240 + 2 * direction, 400), 100, 0, 0, 0, 0), ST_APPLIED);
        put(add_beat(noise(), id_at(1, 244 + direction, 501), 4, 1, 16'(1000 + from), 100), ST_APPLIED);
        put(modify_beat(noise(), id_at(0, 240 + 2 * direction, 400), 5, 16'(1000 + to)), ST_ROLLED_BACK);
        read_register(REG_COUNT_SATURATE, ST_CFG_READ);
        for (int index = 0; index < 16; index++)
          put(delete_beat(noise(), id_at(index % 8, 240 + 2 * direction + index / 8, 21'(400 + index))), ST_APPLIED);
        put(delete_beat(noise(), id_at(0, 244 + direction, 500)), ST_APPLIED);
        put(delete_beat(noise(), id_at(1, 244 + direction, 501)), ST_APPLIED);
      end
    endfunction

    // Refused adds and modifies at a full level, each followed by an event that sees whether it wrote.
    // Movers rest in both ways, some with a pending fill, at prices with bits 6 to 9 clear.
    function void case_bound_rejects();
      bit [31:0] refused;
      bit [31:0] mover;
      bit [31:0] companion;
      for (int index = 0; index < 16; index++)
        put(add_beat(noise(), id_at(index % 8, 250 + index / 8, 21'(600 + index)), 2, 0, 1050, 20'hFFFFF), ST_APPLIED);
      put(add_beat(noise(), id_at(2, 252, 700), 2, 0, 1050, 15), ST_APPLIED);
      for (int index = 0; index < 48; index++) begin
        refused = id_at((index + 3) % 8, 253, 21'(800 + index));
        mover = id_at(index % 8, 200 + index % 6, 21'(900 + index));
        companion = id_at(index % 8, 200 + index % 6, 21'(960 + index));
        // an odd beat in front shifts the lane that each of the following events takes
        if (chance(50))
          void'(send(unknown_beat(0), 0, 0, ST_REJ_FORMAT));
        if (index % 2 == 1)
          void'(send(add_beat(noise(), companion, 2, 0, 16'(1024 + index % 24), 3), 2, 0, ST_APPLIED));
        void'(send(add_beat(noise(), mover, 2, 0, 16'(1024 + index % 24), 20'(1 + index)), index % 4, 0, ST_APPLIED));
        if (index % 3 == 2)
          void'(send(fill_beat(noise(), mover, 1, 0, 0, 0, 0), 0, 0, ST_APPLIED));
        void'(send(add_beat(noise(), refused, 2, 0, 1050, 20'(1 + index)), index % 3, 0, ST_REJ_BOUND));
        void'(send(modify_beat(noise(), mover, 20'(2 + index), 1050), index % 2, 0, ST_REJ_BOUND));
        void'(send(add_beat(noise(), refused, 2, 0, 16'(1030 + index % 16), 20'(3 + index)), 0, 0, ST_APPLIED));
        void'(send(modify_beat(noise(), mover, 20'(4 + index), 16'(1024 + index % 24)), 0, 0, ST_APPLIED));
        void'(send(modify_beat(noise(), mover, 20'(5 + index), 16'(1063 - index % 8)), 1, 0, ST_APPLIED));
        void'(send(delete_beat(noise(), refused), 0, 0, ST_APPLIED));
        void'(send(delete_beat(noise(), mover), 0, 0, ST_APPLIED));
        if (index % 2 == 1)
          void'(send(delete_beat(noise(), companion), 0, 0, ST_APPLIED));
      end
      for (int index = 0; index < 16; index++)
        put(delete_beat(noise(), id_at(index % 8, 250 + index / 8, 21'(600 + index))), ST_APPLIED);
      put(delete_beat(noise(), id_at(2, 252, 700)), ST_APPLIED);
    endfunction

    // Rollbacks through a delete, a modify at one price and a modify to another row of the same
    // level bank, on levels that the rollback takes to just below or just past the quantity bound.
    function void case_rollback_sums();
      bit [31:0] victim;
      bit [31:0] topping;
      bit [31:0] extra;
      bit [19:0] fill;
      bit side;
      for (int index = 0; index < 30; index++)
        put(add_beat(noise(), id_at(index % 8, 100 + index / 8, 21'(1000 + index)), 3, index % 2, 1004, 20'hFFFFF),
            ST_APPLIED);
      for (int trial = 0; trial < 120; trial++) begin
        side = trial % 2;
        victim = id_at(trial % 8, 110 + trial % 3, 21'(1100 + trial));
        topping = id_at((trial + 3) % 8, 114, 21'(1300 + trial));
        extra = id_at((trial + 5) % 8, 115, 21'(1500 + trial));
        put(add_beat(noise(), victim, 3, side, 1004, 20'hFFFFF), ST_APPLIED);
        put(add_beat(noise(), topping, 3, side, 1004, 20'(15 - below(4))), ST_APPLIED);
        fill = chance(50) ? 20'(1 + below(20'hFFFFF)) : 20'(1 + below(4096));
        put(fill_beat(noise(), victim, fill, 0, 0, 0, 0), ST_APPLIED);
        if (chance(50))
          put(add_beat(noise(), extra, 3, side, 1004, 20'(1 + below(fill < 4 ? int'(fill) : 4))), ST_APPLIED);
        case (trial % 3)
          0: put(delete_beat(noise(), victim), ST_ROLLED_BACK);
          1: put(modify_beat(noise(), victim, 20'(1 + below(1000)), 1004), ST_ROLLED_BACK);
          default: put(modify_beat(noise(), victim, 20'(1 + below(1000)), 16'(1020 + 16 * below(3))), ST_ROLLED_BACK);
        endcase
        put(delete_beat(noise(), topping), ST_APPLIED);
        put(delete_beat(noise(), extra));
        put(delete_beat(noise(), victim));
        if (trial % 10 == 9)
          read_register(REG_COUNT_SATURATE, ST_CFG_READ);
      end
      for (int index = 0; index < 30; index++)
        put(delete_beat(noise(), id_at(index % 8, 100 + index / 8, 21'(1000 + index))), ST_APPLIED);
    endfunction

    // UNUSED BITS AT FULL RATE
    // Adds to new rows of level bank 5 alternate with deletes of orders resting in level bank 2, the
    // adds in order banks 0 to 3 and the deletes in 4 to 7, so that no two events in adjacent cycles
    // share a bank. The unused bits of each delete carry a price of its order's window that lies in
    // level bank 5. Without traffic set, only the orders to delete are added.
    function void case_unused_bits(bit traffic);
      bit [127:0] beat;
      int inst;
      bit side;
      int group;
      for (int index = 0; index < 64; index++) begin
        inst = 8 + index % 8;
        side = (index / 8) % 2;
        group = index / 16;
        if (!traffic)
          put(add_beat(noise(), id_at(4 + index % 4, 60 + index, 21'(3000 + index)), 5'(inst), side,
                       16'(3000 + 2 * (2 ^ (inst % 8)) + 16 * group), 20'(50 + index)), ST_APPLIED);
        else begin
          put(add_beat(noise(), id_at(index % 4, 60 + index, 21'(3100 + index)), 5'(inst), side,
                       16'(3000 + 2 * (5 ^ (inst % 8)) + 16 * group), 20'(50 + index)), ST_APPLIED);
          beat = delete_beat(noise(), id_at(4 + index % 4, 60 + index, 21'(3000 + index)));
          beat[67:52] = 16'(3000 + 2 * (5 ^ (inst % 8)) + 16 * ((group + 1) % 4) + 1);
          put(beat, ST_APPLIED);
        end
      end
    endfunction

    // LEVEL BANK CROWDING
    // Six adds at six rows of one level bank, taken in consecutive cycles from six order banks. The
    // level bank is read in every cycle, so no posted write drains. When the fourth add is at JM, the
    // writes of the first three are outstanding in the buffer, LUPD and LCHK, and the freeze for four
    // outstanding writes holds the fifth add at ORET. Two more freeze cycles follow, with four writes
    // outstanding without the fourth add's, and then with the drained entry, which stays valid for one
    // cycle after its write. The fifth add is 12 cycles late, and without the first freeze 9.
    function void case_level_bank_crowding();
      bit [31:0] ids [6];
      int tick;
      for (int bank = 0; bank < 8; bank++) begin
        for (int index = 0; index < 6; index++) begin
          ids[index] = id_at(index, 120 + bank, 21'(700 + index));
          tick = 2 * bank + 16 * (index % 4);
          void'(send(add_beat(noise(), ids[index], 0, index / 4, 16'(1000 + tick), 20'(10 + index)),
                     index == 0 ? 12 : 0, 0, ST_APPLIED, -1, index == 4 ? 12 : index < 4 ? 9 : -1));
        end
        for (int index = 0; index < 6; index++)
          void'(send(delete_beat(noise(), ids[index]), index == 0 ? 12 : 0, 0, ST_APPLIED));
      end
    endfunction

  endclass

endpackage
