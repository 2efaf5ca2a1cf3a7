module sbr_tb;
  import sbr_model_pkg::*;

  localparam int LANES        = sbr_pkg::FILL_LANES;
  localparam int SWEEP_ROWS   = 256;
  localparam int READY_LIMIT  = 272;
  localparam int LATENCY_MAX  = 11;
  localparam int RESET_MIN    = 16;
  localparam int RESET_FLUSH  = 3;                 // cycles in which upd_valid may outlive reset
  localparam int CLEAN_RUN    = 8;                 // clean events needed ahead of a latency check
  localparam int STALL_LIMIT  = 6000;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         ev_valid;
  wire          ev_ready;
  logic [127:0] ev_data;
  wire          upd_valid;
  logic         upd_ready;
  wire  [127:0] upd_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  sbr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ev_valid  (ev_valid),
    .ev_ready  (ev_ready),
    .ev_data   (ev_data),
    .upd_valid (upd_valid),
    .upd_ready (upd_ready),
    .upd_data  (upd_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCK
  real     period_ns;
  realtime half_period;

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    half_period = period_ns * 1.0ns / 2.0;
    forever #(half_period) clk = ~clk;
  end

  // RANDOM NUMBERS
  bit [63:0] rng_state;

  function automatic bit [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int below(int limit);
    return int'(rand32() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic bit [127:0] noise();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  function automatic bit [127:0] unknown_beat(bit [2:0] kind);
    bit [127:0] beat;
    beat = noise();
    beat[127:125] = kind;
    return beat;
  endfunction

  // STIMULUS AND SCOREBOARD STATE
  typedef struct {
    bit [127:0] beat;
    int         gap;                               // idle cycles before the beat is offered
    int         group;                             // 1 measured events, 2 measured fill beats
    int         expect_status;
    int         expect_fill2;
  } send_t;

  typedef struct {
    bit [127:0] beat;
    longint     cycle;
    int         group;
    int         expect_status;
    int         expect_fill2;
  } taken_t;

  sbr_model   model;                               // follows the update stream
  sbr_model   predictor;                           // follows the stimulus as it is written
  send_t      tx[$];
  taken_t     flight[$];
  bit [31:0]  live[$];
  bit [31:0]  pending_ids[$];
  bit [31:0]  book_members [64][$];               // live orders by {instrument, side}

  string      test;
  int         seed;
  int         errors;
  longint     cycle;
  longint     cycle_limit;
  longint     low_edge;
  longint     high_edge;
  bit         in_reset;
  bit         ready_seen;
  bit         taken_since_reset;
  bit         offer_active;
  bit [127:0] offer_data;
  longint     last_progress;

  // traffic shape
  int         ready_mode;                          // 0 high, 1 random bursts, 2 low
  int         ready_count;
  bit         ready_level;
  int         ready_low_pct;
  int         valid_drop_pct;
  bit         strict_timeouts;
  bit         workload;
  bit         long_timeout;                        // random traffic keeps TIMEOUT at its top
  longint     ready_low_cycle;
  longint     drain_cycle;                         // first cycle with nothing offered since a beat waited

  // stream history for the contention and latency rules
  longint     stream_index;
  longint     last_dirty_index;
  usage_t     last_usage;
  longint     last_taken_cycle;
  bit         last_was_event;
  longint     next_deadline;

  // results
  longint     group_cycles [3];
  longint     group_taken [3];
  longint     fills_applied;
  int         worst_latency;
  longint     beats_checked;
  longint     timeouts_seen;
  longint     contended_events;
  longint     latency_checks;

  // REPORTING
  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors >= 5) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void compare(bit [127:0] expected, logic [127:0] got, string what);
    if (got !== expected)
      fail($sformatf("%s\n    expected %s\n    got      %s", what, update_text(expected), update_text(got)));
  endfunction

  function automatic bit overlaps(usage_t left, usage_t right);
    return (left.order_banks & right.order_banks) != 0 || (left.journal_banks & right.journal_banks) != 0 ||
           (left.level_banks & right.level_banks) != 0;
  endfunction

  // UPDATE STREAM
  function automatic void check_timeout_beat(logic [127:0] beat);
    bit [127:0] expected;
    string why;
    timeouts_seen++;
    if (!model.expire(beat[47:16], cycle - 1, 1, expected, why)) begin
      fail($sformatf("TIMEOUT beat for ID %08h: %s\n    got %s", beat[47:16], why, update_text(beat)));
      return;
    end
    compare(expected, beat, $sformatf("TIMEOUT beat for ID %08h", beat[47:16]));
    stream_index++;
    last_dirty_index = stream_index;
    last_was_event = 0;
  endfunction

  function automatic void check_event_beat(logic [127:0] beat);
    taken_t event_taken;
    bit [127:0] expected;
    usage_t usage;
    bit contended;
    bit dirty;
    bit clean;
    int latency;

    if (flight.size() == 0) begin
      fail($sformatf("update beat with no event taken: %s", update_text(beat)));
      return;
    end
    event_taken = flight.pop_front();
    expected = model.apply(event_taken.beat, event_taken.cycle);
    usage = model.usage;
    compare(expected, beat, $sformatf("event taken in cycle %0d: %s", event_taken.cycle, event_text(event_taken.beat)));

    if (event_taken.expect_status >= 0 && int'(expected[127:124]) != event_taken.expect_status)
      fail($sformatf("model gives status %0d, case needs %0d: %s", expected[127:124], event_taken.expect_status,
                     event_text(event_taken.beat)));
    if (event_taken.expect_fill2 >= 0 && int'(expected[123:121]) != event_taken.expect_fill2)
      fail($sformatf("model gives fill2 %0d, case needs %0d: %s", expected[123:121], event_taken.expect_fill2,
                     event_text(event_taken.beat)));

    // CONTENTION AND LATENCY
    latency = int'(cycle - 1 - event_taken.cycle);
    contended = usage.split || (last_was_event && last_taken_cycle == event_taken.cycle - 1 &&
                                overlaps(last_usage, usage));
    dirty = contended || usage.configuration;
    stream_index++;
    // A beat that waited for upd_ready leaves a backlog that an event at full rate never sees drain.
    clean = !dirty && stream_index - last_dirty_index > CLEAN_RUN && ready_low_cycle < event_taken.cycle &&
            drain_cycle < event_taken.cycle;
    if (dirty)
      last_dirty_index = stream_index;
    if (contended)
      contended_events++;
    last_usage = usage;
    last_taken_cycle = event_taken.cycle;
    last_was_event = 1;

    if (workload) begin
      if (contended)
        fail($sformatf("workload event meets contention: %s", event_text(event_taken.beat)));
      if (!usage.configuration && latency > worst_latency)
        worst_latency = latency;
      if (!usage.configuration && latency > LATENCY_MAX)
        fail($sformatf("latency %0d cycles in the workload: %s", latency, event_text(event_taken.beat)));
    end
    else if (clean) begin
      latency_checks++;
      if (latency > LATENCY_MAX)
        fail($sformatf("latency %0d cycles without contention: %s", latency, event_text(event_taken.beat)));
    end

    if (event_taken.group == 2) begin
      if (expected[127:124] == ST_APPLIED || expected[127:124] == ST_UNJOURNALED)
        fills_applied++;
      if (expected[123:121] == FILL2_APPLIED || expected[123:121] == FILL2_UNJOURNALED)
        fills_applied++;
    end
  endfunction

  function automatic void check_offer(logic [127:0] beat);
    beats_checked++;
    last_progress = cycle;
    if (beat[127:124] == ST_TIMEOUT)
      check_timeout_beat(beat);
    else
      check_event_beat(beat);
  endfunction

  // Every pending fill must see its TIMEOUT beat by its upper bound, unless an event already taken clears it.
  function automatic void check_deadlines();
    longint soonest;
    longint limit;
    bit cleared;
    if (!strict_timeouts || model.timeout == 0 || cycle - 1 <= next_deadline)
      return;
    soonest = 64'h7FFF_FFFF_FFFF_FFFF;
    foreach (model.pending_cycle[id]) begin
      limit = model.deadline(id);
      if (limit < 0)
        continue;
      if (cycle - 1 > limit) begin
        cleared = 0;
        foreach (flight[index])
          if ((flight[index].beat[127:125] == KIND_MODIFY || flight[index].beat[127:125] == KIND_DELETE) &&
              flight[index].beat[31:0] == id)
            cleared = 1;
        if (!cleared) begin
          fail($sformatf("fill of ID %08h taken in cycle %0d still pending after cycle %0d", id,
                         model.pending_cycle[id], limit));
          model.pending_epoch[id] = -1;
        end
        else
          limit = cycle;
      end
      if (limit < soonest)
        soonest = limit;
    end
    next_deadline = soonest;
  endfunction

  // MONITOR AND DRIVER
  function automatic void cycle_step();
    bit offered;
    int head_group;
    cycle++;

    // RESET
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        low_edge = cycle;
        flight.delete();
        model.reset();
        offer_active = 0;
        taken_since_reset = 0;
        last_was_event = 0;
        last_dirty_index = stream_index;
        next_deadline = 0;
      end
      if (cycle > low_edge && ev_ready !== 1'b0)
        fail($sformatf("ev_ready is high in cycle %0d of reset", cycle - low_edge + 1));
    end
    else if (in_reset) begin
      in_reset = 0;
      high_edge = cycle;
      ready_seen = 0;
      if (cycle - low_edge < RESET_MIN)
        fail("bench applied a reset shorter than the minimum");
    end

    // EVENT BUS
    offered = 0;
    if (rst_n) begin
      if (ev_ready === 1'b1) begin
        ready_seen = 1;
        if (cycle < high_edge + SWEEP_ROWS)
          fail($sformatf("ev_ready is high %0d cycles after reset, before the init sweep ends", cycle - high_edge));
      end
      if (!ready_seen && cycle > high_edge + READY_LIMIT)
        fail($sformatf("ev_ready still low %0d cycles after reset", cycle - high_edge));
      if (ev_valid) begin
        if (tx.size() == 0 || ev_data != tx[0].beat)
          fail("bench offered a beat that is not at the head of its queue");
        else begin
          head_group = tx[0].group;
          group_cycles[head_group]++;
          if (ev_ready === 1'b1) begin
            group_taken[head_group]++;
            flight.push_back('{tx[0].beat, cycle, head_group, tx[0].expect_status, tx[0].expect_fill2});
            void'(tx.pop_front());
            taken_since_reset = 1;
            last_progress = cycle;
          end
        end
      end
    end

    // UPDATE BUS
    if (upd_ready !== 1'b1)
      ready_low_cycle = cycle;
    if (upd_valid === 1'b1 && upd_ready !== 1'b1)
      drain_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    else if (upd_valid === 1'b0 && rst_n && drain_cycle > cycle)
      drain_cycle = cycle;
    if (cycle <= low_edge + RESET_FLUSH)
      offer_active = 0;
    else if (upd_valid === 1'b1) begin
      if (!taken_since_reset)
        fail("upd_valid is high after reset before any event was taken");
      if (!offer_active) begin
        offer_active = 1;
        offer_data = upd_data;
        check_offer(upd_data);
      end
      else if (upd_data !== offer_data)
        fail("upd_data changed while upd_valid waited for upd_ready");
      if (upd_ready === 1'b1)
        offer_active = 0;
    end
    else begin
      if (upd_valid !== 1'b0)
        fail("upd_valid is unknown");
      if (offer_active)
        fail("upd_valid fell before its beat was taken");
    end

    check_deadlines();

    // WATCHDOG
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
    if ((tx.size() != 0 || flight.size() != 0) && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles with %0d beats waiting and %0d in flight", STALL_LIMIT,
                     tx.size(), flight.size()));
      last_progress = cycle;
    end

    // DRIVE EVENT BUS
    offered = 0;
    if (tx.size() != 0) begin
      if (tx[0].gap > 0)
        tx[0].gap--;
      else if (!(valid_drop_pct != 0 && chance(valid_drop_pct)))
        offered = 1;
    end
    ev_valid <= offered;
    ev_data <= offered ? tx[0].beat : noise();

    // DRIVE UPDATE READY
    case (ready_mode)
      0: upd_ready <= 1;
      2: upd_ready <= 0;
      default: begin
        if (ready_count == 0) begin
          ready_level = !ready_level;
          ready_count = ready_level ? 1 + below(60) : 1 + below(ready_low_pct);
        end
        ready_count--;
        upd_ready <= ready_level;
      end
    endcase
  endfunction

  always @(posedge clk)
    cycle_step();

  // STIMULUS HELPERS
  function automatic void forget(bit [31:0] id);
    int index[$];
    index = live.find_first_index(item) with (item == id);
    if (index.size() != 0)
      live.delete(index[0]);
    index = pending_ids.find_first_index(item) with (item == id);
    if (index.size() != 0)
      pending_ids.delete(index[0]);
  endfunction

  function automatic int book_of(bit [31:0] id);
    return int'(order_field(id, 0)) * 2 + int'(order_field(id, 1));
  endfunction

  function automatic void forget_book(bit [31:0] id, int book);
    int index[$];
    index = book_members[book].find_first_index(item) with (item == id);
    if (index.size() != 0)
      book_members[book].delete(index[0]);
  endfunction

  // Queues a beat and runs it through the predictor, which gives the stimulus its view of the book.
  function automatic bit [127:0] send(bit [127:0] beat, int gap = 0, int group = 0, int expect_status = -1,
                                      int expect_fill2 = -1);
    bit [127:0] predicted;
    bit [3:0] status;
    tx.push_back('{beat, gap, group, expect_status, expect_fill2});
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

  function automatic bit pending_known(bit [31:0] id);
    int index[$];
    index = pending_ids.find_first_index(item) with (item == id);
    return index.size() != 0;
  endfunction

  function automatic void forget_pending(bit [31:0] id);
    int index[$];
    index = pending_ids.find_first_index(item) with (item == id);
    if (index.size() != 0)
      pending_ids.delete(index[0]);
  endfunction

  task automatic put(bit [127:0] beat, int expect_status = -1, int expect_fill2 = -1, int gap = 0);
    while (tx.size() >= 16)
      @(posedge clk);
    void'(send(beat, gap, 0, expect_status, expect_fill2));
  endtask

  task automatic write_register(bit [7:0] address, bit [31:0] data, int expect_status = -1);
    put(config_beat(noise(), address, 1, data), expect_status);
  endtask

  task automatic read_register(bit [7:0] address, int expect_status = -1);
    put(config_beat(noise(), address, 0, rand32()), expect_status);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain();
    while (tx.size() != 0 || flight.size() != 0)
      @(posedge clk);
    idle(16);
  endtask

  task automatic wait_ready();
    while (!(rst_n && ev_ready === 1'b1))
      @(posedge clk);
  endtask

  // rst_n is low at exactly `length` rising edges. Beats queued before are dropped.
  task automatic apply_reset(int length);
    @(posedge clk);
    rst_n <= 0;
    @(posedge clk);
    tx.delete();
    live.delete();
    foreach (book_members[book])
      book_members[book].delete();
    pending_ids.delete();
    predictor.reset();
    repeat (length - 1)
      @(posedge clk);
    rst_n <= 1;
  endtask

  task automatic start_block();
    rst_n <= 0;
    idle(RESET_MIN + 4);
    rst_n <= 1;
    wait_ready();
  endtask

  function automatic bit [31:0] order_field(bit [31:0] id, int field);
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
  int hot_bank [16];
  int hot_row [16];

  function automatic void pick_hot_sets();
    for (int index = 0; index < 16; index++) begin
      hot_bank[index] = below(8);
      hot_row[index] = (index < 8) ? below(256) : hot_row[index - 8];
    end
  endfunction

  function automatic bit [31:0] fresh_id();
    int pick;
    if (chance(50)) begin
      pick = below(16);
      return id_at(hot_bank[pick], hot_row[pick], 21'(rand32()));
    end
    return rand32();
  endfunction

  function automatic bit [31:0] live_id();
    if (live.size() == 0)
      return rand32();
    return live[below(live.size())];
  endfunction

  function automatic bit [4:0] enabled_inst();
    bit [4:0] inst;
    for (int tries = 0; tries < 20; tries++) begin
      inst = 5'(below(32));
      if (predictor.window_enable[inst])
        return inst;
    end
    return 5'(below(32));
  endfunction

  function automatic bit [15:0] price_for(bit [4:0] inst);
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

  function automatic bit [19:0] random_qty();
    int roll;
    roll = below(100);
    if (roll < 4)
      return 0;
    if (roll < 7)
      return 20'(rand32());
    return 20'(1 + below(2000));
  endfunction

  function automatic bit [19:0] fill_qty(bit [19:0] resting);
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
  function automatic bit [31:0] neighbour(bit [31:0] id);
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

  function automatic bit [127:0] random_fill();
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

  function automatic bit [127:0] random_config();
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

  function automatic bit [127:0] random_event();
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

  task automatic setup_random_windows();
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
  endtask

  task automatic random_traffic(int count);
    for (int index = 0; index < count; index++) begin
      while (tx.size() >= 8)
        @(posedge clk);
      void'(send(random_event(), (valid_drop_pct != 0 && chance(15)) ? below(4) : 0));
    end
  endtask

  // CONTENTION-FREE TRAFFIC
  usage_t free_usage;

  function automatic bit fits(bit [127:0] beat);
    usage_t usage;
    usage = predictor.usage_of(beat);
    return !usage.split && !overlaps(usage, free_usage);
  endfunction

  function automatic void send_free(bit [127:0] beat, int gap, int group);
    void'(send(beat, gap, group));
    free_usage = predictor.usage;
  endfunction

  function automatic bit [31:0] free_order(int min_qty, bit want_pending, bit any);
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

  function automatic bit [127:0] workload_add(int inst_count);
    bit [4:0] inst;
    inst = 5'(below(inst_count));
    return add_beat(noise(), rand32(), inst, chance(50), predictor.window_base[inst] + 16'(16 + below(32)),
                    20'(2000 + below(18000)));
  endfunction

  // Picks one event of the mix that meets no contention with the one before it.
  function automatic bit [127:0] workload_event();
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
  function automatic bit [127:0] workload_fill(int max_qty, bit adjacent);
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

  // TESTS
  task automatic run_random(bit always_valid);
    ready_mode = $test$plusargs("ready_high") ? 0 : 1;
    ready_low_pct = 30;
    valid_drop_pct = always_valid ? 0 : 8;
    start_block();
    pick_hot_sets();
    setup_random_windows();
    long_timeout = ready_mode == 0;
    write_register(REG_TIMEOUT, long_timeout ? TIMEOUT_MAX : 32'(2 + below(4)), ST_CFG_WRITE);
    random_traffic(always_valid ? 5000 : 4000);
    drain();
    for (int address = 0; address < 8; address++)
      read_register(8'(address));
  endtask

  task automatic run_workload();
    int rounds;
    workload = 1;
    ready_mode = 0;
    start_block();
    write_register(REG_TIMEOUT, TIMEOUT_MAX, ST_CFG_WRITE);
    for (int inst = 0; inst < 32; inst++)
      write_register(REG_WINDOW + 8'(inst), {15'd0, 1'b1, 16'(2000 + inst * 1800 + below(1000))}, ST_CFG_WRITE);
    drain();
    strict_timeouts = 1;

    // PRELOAD
    free_usage = '0;
    for (int index = 0; index < 480; index++) begin
      while (tx.size() >= 16)
        @(posedge clk);
      send_free(workload_event(), index == 0 ? 4 : 0, 1);
    end

    // EVENT MIX AND FILL BURSTS
    rounds = 10;
    for (int round = 0; round < rounds; round++) begin
      for (int index = 0; index < 160; index++) begin
        while (tx.size() >= 16)
          @(posedge clk);
        send_free(workload_event(), index == 0 ? 4 : 0, 1);
      end
      for (int index = 0; index < 24; index++) begin
        while (tx.size() >= 16)
          @(posedge clk);
        send_free(workload_fill(40, 1), index == 0 ? 4 : 0, 2);
      end
    end
    drain();
    for (int address = 3; address < 8; address++)
      read_register(8'(address));
    drain();

    // FIGURES
    begin
      real event_rate;
      real fill_rate;
      event_rate = real'(group_taken[1]) / real'(group_cycles[1]);
      fill_rate = real'(fills_applied) / real'(group_cycles[2]);
      $display("FIGURE event_rate %0.4f", event_rate);
      $display("FIGURE fill_rate %0.4f", fill_rate);
      $display("FIGURE fill_lanes %0d", LANES);
      $display("FIGURE latency_cycles %0d", worst_latency);
      $display("workload: %0d events in %0d cycles, %0d fills in %0d cycles", group_taken[1], group_cycles[1],
               fills_applied, group_cycles[2]);
      if (event_rate < 1.0)
        fail($sformatf("event rate %0.4f is below 1.0", event_rate));
      if (fill_rate / LANES < 0.5)
        fail($sformatf("fill rate %0.4f per cycle over %0d lanes is below 0.5 per lane", fill_rate, LANES));
      if (fills_applied != 2 * 24 * rounds)
        fail($sformatf("%0d fills applied, the workload sent %0d", fills_applied, 2 * 24 * rounds));
    end
  endtask

  task automatic run_reset();
    bit [31:0] old_id;
    int length;
    ready_mode = 1;
    ready_low_pct = 40;
    valid_drop_pct = 5;
    start_block();
    pick_hot_sets();

    // RESETS IN MID-TRAFFIC
    for (int round = 0; round < 3; round++) begin
      setup_random_windows();
      write_register(REG_TIMEOUT, 3);
      random_traffic(150 + below(300));
      idle(below(12));
      old_id = live_id();
      length = RESET_MIN + below(12);
      apply_reset(length);
      put(delete_beat(noise(), old_id), ST_REJ_NOT_FOUND);
      read_register(REG_TIMEOUT, ST_CFG_READ);
      read_register(REG_ORDERS + 8'(order_field(old_id, 0)), ST_CFG_READ);
      read_register(REG_COUNT_REJECT, ST_CFG_READ);
      wait_ready();
      drain();
    end

    // MINIMUM RESET WITH THE OUTPUT FIFO FULL
    setup_random_windows();
    random_traffic(40);
    ready_mode = 2;
    for (int index = 0; index < 60; index++)
      void'(send(random_event()));
    idle(60);
    apply_reset(RESET_MIN);
    ready_mode = 1;
    put(add_beat(noise(), rand32(), 0, 0, 100, 5), ST_REJ_DISABLED);
    wait_ready();
    drain();

    // RESET DURING THE INIT SWEEP
    setup_random_windows();
    random_traffic(100);
    apply_reset(RESET_MIN);
    idle(60 + below(150));
    apply_reset(RESET_MIN);
    put(config_beat(noise(), REG_VERSION, 0, 0), ST_CFG_READ);
    wait_ready();
    drain();

    // TRAFFIC AFTER RESET
    setup_random_windows();
    write_register(REG_TIMEOUT, 2);
    random_traffic(600);
    drain();
  endtask

  // Fills of one beat that share a journal set, then the modifies that settle them.
  task automatic case_shared_journal_set();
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
    drain();
  endtask

  task automatic case_level_bank_rows();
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
    drain();
  endtask

  task automatic case_price_moves();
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
    drain();
  endtask

  // IDs whose keys differ only in bit 31 share bank, row and the low tag bits.
  task automatic case_key_bit31();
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
    drain();
  endtask

  task automatic case_window_write();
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
    drain();
  endtask

  task automatic run_directed_a();
    ready_mode = 0;
    start_block();
    write_register(REG_TIMEOUT, TIMEOUT_MAX, ST_CFG_WRITE);
    for (int inst = 0; inst < 8; inst++)
      write_register(REG_WINDOW + 8'(inst), 32'h0001_03E8, ST_CFG_WRITE);
    drain();
    strict_timeouts = 1;
    case_shared_journal_set();
    case_level_bank_rows();
    case_price_moves();
    case_key_bit31();
    strict_timeouts = 0;
    case_window_write();

    // the same cases again behind backpressure
    ready_mode = 1;
    ready_low_pct = 20;
    apply_reset(RESET_MIN);
    wait_ready();
    write_register(REG_TIMEOUT, TIMEOUT_MAX, ST_CFG_WRITE);
    for (int inst = 0; inst < 8; inst++)
      write_register(REG_WINDOW + 8'(inst), 32'h0001_03E8, ST_CFG_WRITE);
    case_shared_journal_set();
    case_level_bank_rows();
    case_price_moves();
    case_key_bit31();
  endtask

  task automatic run_directed_b();
    bit [31:0] id;
    bit [31:0] mover;
    bit [31:0] big [17];
    bit [31:0] minor;
    ready_mode = 0;
    start_block();
    write_register(REG_TIMEOUT, TIMEOUT_MAX, ST_CFG_WRITE);
    write_register(REG_WINDOW + 0, 32'h0001_03E8, ST_CFG_WRITE);
    write_register(REG_WINDOW + 1, 32'h0001_03E8, ST_CFG_WRITE);
    write_register(REG_WINDOW + 2, 32'h0001_03E8, ST_CFG_WRITE);

    // ORDER COUNT BOUND
    for (int index = 0; index < 255; index++)
      put(add_beat(noise(), id_at(index % 8, index / 8, 21'(index + 1)), 0, 0, 1005, 1), ST_APPLIED);
    put(add_beat(noise(), id_at(0, 200, 1), 0, 0, 1005, 1), ST_REJ_BOUND);
    mover = id_at(1, 200, 2);
    put(add_beat(noise(), mover, 0, 0, 1006, 3), ST_APPLIED);
    put(modify_beat(noise(), mover, 3, 1005), ST_REJ_BOUND);
    put(modify_beat(noise(), id_at(0, 0, 1), 9, 1005), ST_APPLIED);
    put(fill_beat(noise(), mover, 1, 0, 0, 0, 0), ST_APPLIED);
    put(modify_beat(noise(), mover, 3, 1005), ST_REJ_BOUND);
    put(delete_beat(noise(), mover), ST_APPLIED);
    put(delete_beat(noise(), id_at(1, 0, 2)), ST_APPLIED);
    put(add_beat(noise(), id_at(0, 200, 1), 0, 0, 1005, 1), ST_APPLIED);
    put(add_beat(noise(), id_at(2, 200, 3), 0, 0, 1005, 1), ST_REJ_BOUND);
    for (int index = 0; index < 255; index++)
      if (index != 1)
        put(delete_beat(noise(), id_at(index % 8, index / 8, 21'(index + 1))), ST_APPLIED);
    put(delete_beat(noise(), id_at(0, 200, 1)), ST_APPLIED);
    drain();

    // QUANTITY BOUND
    for (int index = 0; index < 16; index++) begin
      big[index] = id_at(index % 8, 210 + index / 8, 21'(500 + index));
      put(add_beat(noise(), big[index], 1, 1, 1010, 20'hFFFFF), ST_APPLIED);
    end
    put(add_beat(noise(), id_at(2, 220, 9), 1, 1, 1010, 16), ST_REJ_BOUND);
    big[16] = id_at(3, 220, 10);
    put(add_beat(noise(), big[16], 1, 1, 1010, 15), ST_APPLIED);
    put(modify_beat(noise(), big[16], 16, 1010), ST_REJ_BOUND);
    minor = id_at(4, 220, 11);
    put(add_beat(noise(), minor, 1, 1, 1011, 5), ST_APPLIED);
    put(modify_beat(noise(), minor, 5, 1010), ST_REJ_BOUND);
    put(modify_beat(noise(), big[16], 5, 1010), ST_APPLIED);
    put(modify_beat(noise(), minor, 10, 1010), ST_APPLIED);
    put(modify_beat(noise(), minor, 11, 1010), ST_REJ_BOUND);

    // ROLLBACK SATURATION
    put(fill_beat(noise(), big[0], 100, 1, big[1], 200, 0), ST_APPLIED, FILL2_APPLIED);
    put(add_beat(noise(), id_at(5, 220, 12), 1, 1, 1010, 300), ST_APPLIED);
    put(delete_beat(noise(), big[0]), ST_ROLLED_BACK);
    read_register(REG_COUNT_SATURATE, ST_CFG_READ);
    put(add_beat(noise(), id_at(6, 220, 13), 1, 1, 1010, 100), ST_APPLIED);
    put(modify_beat(noise(), big[1], 20'hFFFFF - 200, 1011), ST_ROLLED_BACK);
    read_register(REG_COUNT_SATURATE, ST_CFG_READ);
    read_register(REG_COUNT_ROLLBACK, ST_CFG_READ);

    // a disagreeing modify that is refused after its rollback
    for (int index = 0; index < 16; index++)
      put(add_beat(noise(), id_at(index % 8, 230 + index / 8, 21'(700 + index)), 1, 1, 1013, 20'hFFFFF), ST_APPLIED);
    put(add_beat(noise(), id_at(2, 232, 800), 1, 1, 1013, 15), ST_APPLIED);
    put(fill_beat(noise(), big[3], 50, 0, 0, 0, 0), ST_APPLIED);
    put(modify_beat(noise(), big[3], 1, 1013), ST_REJ_BOUND);
    put(delete_beat(noise(), big[3]), ST_APPLIED);

    // saturation on a full level
    put(fill_beat(noise(), id_at(0, 230, 700), 10, 0, 0, 0, 0), ST_APPLIED);
    put(add_beat(noise(), id_at(3, 232, 801), 1, 1, 1013, 10), ST_APPLIED);
    put(delete_beat(noise(), id_at(0, 230, 700)), ST_ROLLED_BACK);
    read_register(REG_COUNT_SATURATE, ST_CFG_READ);
    read_register(REG_COUNT_REJECT, ST_CFG_READ);
    write_register(REG_COUNT_SATURATE, rand32(), ST_CFG_WRITE);
    read_register(REG_COUNT_SATURATE, ST_CFG_READ);
    read_register(REG_ORDERS + 1, ST_CFG_READ);
    drain();
  endtask

  task automatic run_timeout_idle();
    bit [31:0] ids [6];
    longint last_fill;
    ready_mode = 0;
    start_block();
    write_register(REG_WINDOW + 0, 32'h0001_03E8, ST_CFG_WRITE);
    write_register(REG_TIMEOUT, 0, ST_CFG_WRITE);
    for (int index = 0; index < 6; index++) begin
      ids[index] = id_at(index < 4 ? 2 * index : 2 * index - 7, 30 * index + 3, 21'(index + 40));
      put(add_beat(noise(), ids[index], 0, 0, 16'(1000 + index), 500), ST_APPLIED);
    end
    strict_timeouts = 1;

    // no timeout while TIMEOUT is 0
    put(fill_beat(noise(), ids[0], 5, 0, 0, 0, 0), ST_APPLIED);
    drain();
    idle(2500);
    put(modify_beat(noise(), ids[0], 495, 1000), ST_CONFIRMED);
    write_register(REG_TIMEOUT, TIMEOUT_MAX, ST_CFG_WRITE);
    drain();

    // largest timeout on an idle block
    put(fill_beat(noise(), ids[1], 5, 0, 0, 0, 0), ST_APPLIED);
    idle(700);
    put(fill_beat(noise(), ids[2], 3, 1, ids[3], 4, 0), ST_APPLIED, FILL2_APPLIED);
    idle(300);
    put(fill_beat(noise(), ids[1], 2, 0, 0, 0, 0), ST_APPLIED);
    idle(900);
    put(fill_beat(noise(), ids[4], 1, 0, 0, 0, 0), ST_APPLIED);
    put(fill_beat(noise(), ids[5], 500, 0, 0, 0, 0), ST_APPLIED);
    drain();
    last_fill = cycle;
    while (model.pending_cycle.size() != 0) begin
      @(posedge clk);
      if (cycle > last_fill + 64 * (TIMEOUT_MAX + 1) + SWEEP_PASS + 256) begin
        fail("pending fills did not time out");
        break;
      end
    end
    if (timeouts_seen != 5)
      fail($sformatf("%0d TIMEOUT beats, 5 fills were left pending", timeouts_seen));
    read_register(REG_COUNT_TIMEOUT, ST_CFG_READ);
    put(delete_beat(noise(), ids[5]), ST_APPLIED);
    put(modify_beat(noise(), ids[1], 500, 1001), ST_APPLIED);
    drain();
  endtask

  task automatic run_timeout_load();
    longint started;
    ready_mode = 0;
    start_block();
    for (int inst = 0; inst < 16; inst++)
      write_register(REG_WINDOW + 8'(inst), {15'd0, 1'b1, 16'(3000 + inst * 2000)}, ST_CFG_WRITE);
    write_register(REG_TIMEOUT, 4, ST_CFG_WRITE);
    free_usage = '0;
    for (int index = 0; index < 512; index++) begin
      bit [4:0] inst;
      while (tx.size() >= 16)
        @(posedge clk);
      inst = 5'(below(16));
      void'(send(add_beat(noise(), rand32(), inst, chance(50), predictor.window_base[inst] + 16'(below(64)),
                          20'(900000 + below(100000)))));
    end
    drain();
    strict_timeouts = 1;

    // sustained fill beats
    started = cycle;
    for (int index = 0; index < 18000; index++) begin
      while (tx.size() >= 16)
        @(posedge clk);
      send_free(workload_fill(3, chance(50)), 0, 2);
    end
    drain();
    $display("timeout_load: %0d fill beats in %0d cycles, %0d TIMEOUT beats", 18000, cycle - started, timeouts_seen);
    if (timeouts_seen < 100)
      fail($sformatf("only %0d TIMEOUT beats under sustained fills", timeouts_seen));
    idle(1000);
    for (int address = 3; address < 8; address++)
      read_register(8'(address));
    drain();
  endtask

  task automatic run_config();
    bit [31:0] data;
    bit [31:0] ids [4];
    ready_mode = 0;
    start_block();

    // EVERY ADDRESS
    for (int address = 0; address < 256; address++)
      read_register(8'(address));
    for (int address = 0; address < 256; address++) begin
      data = rand32();
      if (address == REG_TIMEOUT)
        data = 32'(1 + below(TIMEOUT_MAX));
      write_register(8'(address), data);
    end
    for (int address = 0; address < 256; address++)
      read_register(8'(address));
    write_register(REG_TIMEOUT, 255, ST_CFG_REJECTED);
    write_register(REG_TIMEOUT, 511, ST_CFG_REJECTED);
    write_register(REG_TIMEOUT, 300, ST_CFG_REJECTED);
    write_register(REG_TIMEOUT, 32'h0000_0201, ST_CFG_REJECTED);
    write_register(REG_TIMEOUT, 32'h8000_0005, ST_CFG_REJECTED);
    read_register(REG_TIMEOUT, ST_CFG_READ);
    write_register(REG_TIMEOUT, 254, ST_CFG_WRITE);
    write_register(REG_TIMEOUT, 0, ST_CFG_WRITE);
    write_register(REG_TIMEOUT, 1, ST_CFG_WRITE);
    read_register(REG_TIMEOUT, ST_CFG_READ);

    // back-to-back: each event sees the configuration beat before it
    for (int inst = 0; inst < 32; inst++)
      write_register(REG_WINDOW + 8'(inst), 32'h0000_0000, ST_CFG_WRITE);
    write_register(REG_WINDOW + 10, 32'h0001_0064, ST_CFG_WRITE);
    put(add_beat(noise(), 32'h1000_0001, 10, 0, 110, 7), ST_APPLIED);
    read_register(REG_ORDERS + 10, ST_CFG_READ);
    write_register(REG_WINDOW + 10, 32'h0001_0000, ST_CFG_REJECTED);
    put(delete_beat(noise(), 32'h1000_0001), ST_APPLIED);
    write_register(REG_WINDOW + 10, 32'h0000_0064, ST_CFG_WRITE);
    put(add_beat(noise(), 32'h1000_0001, 10, 0, 110, 7), ST_REJ_DISABLED);
    write_register(REG_WINDOW + 11, 32'h0001_FFF0, ST_CFG_WRITE);
    put(add_beat(noise(), 32'h1000_0002, 11, 1, 16'hFFFF, 7), ST_APPLIED);
    put(add_beat(noise(), 32'h1000_0003, 11, 1, 16'hFFEF, 7), ST_OUT_OF_WINDOW);
    read_register(REG_ORDERS + 11, ST_CFG_READ);
    write_register(REG_TIMEOUT, 2, ST_CFG_WRITE);
    read_register(REG_TIMEOUT, ST_CFG_READ);

    // COUNTERS
    for (int index = 0; index < 4; index++) begin
      ids[index] = id_at(2 + index / 2, 70, 21'(index + 1));
      put(add_beat(noise(), ids[index], 11, index % 2, 16'hFFF0 + 16'(index), 100), ST_APPLIED);
    end
    put(fill_beat(noise(), ids[0], 10, 0, 0, 0, 0), ST_APPLIED);
    put(fill_beat(noise(), ids[1], 10, 0, 0, 0, 0), ST_APPLIED);
    put(fill_beat(noise(), ids[2], 10, 1, ids[3], 10, 0), ST_UNJOURNALED, FILL2_MISMATCH);
    put(fill_beat(noise(), ids[2], 10, 1, ids[2], 10, 0), ST_UNJOURNALED, FILL2_UNJOURNALED);
    put(modify_beat(noise(), ids[0], 20, 16'hFFF0), ST_ROLLED_BACK);
    put(add_beat(noise(), ids[0], 11, 0, 16'hFFF0, 100), ST_REJ_EXISTS);
    put(delete_beat(noise(), 32'h0BAD_0BAD), ST_REJ_NOT_FOUND);
    drain();
    while (model.count_timeout == 0 && cycle < 60000)
      @(posedge clk);
    for (int address = 3; address < 8; address++)
      read_register(8'(address));
    for (int address = 3; address < 8; address++)
      write_register(8'(address), rand32(), ST_CFG_WRITE);
    for (int address = 3; address < 8; address++)
      read_register(8'(address));
    for (int address = REG_ORDERS; address < REG_ORDERS + 32; address++)
      read_register(8'(address));
    drain();

    // REJECT COUNTER STOPS AT ITS TOP
    for (int index = 0; index < 65540; index++) begin
      while (tx.size() >= 16)
        @(posedge clk);
      void'(send(unknown_beat(index % 2 == 0 ? 3'd0 : 3'd7)));
    end
    read_register(REG_COUNT_REJECT, ST_CFG_READ);
    put(unknown_beat(6), ST_REJ_FORMAT);
    read_register(REG_COUNT_REJECT, ST_CFG_READ);
    write_register(REG_COUNT_REJECT, 0, ST_CFG_WRITE);
    read_register(REG_COUNT_REJECT, ST_CFG_READ);
    drain();
  endtask

  // SEQUENCER
  initial begin
    rst_n = 0;
    ev_valid = 0;
    ev_data = 0;
    upd_ready = 1;
    scan_en = 0;
    scan_in = 0;
    cycle = 0;
    errors = 0;
    low_edge = 0;
    high_edge = 0;
    in_reset = 0;
    ready_seen = 0;
    taken_since_reset = 0;
    offer_active = 0;
    offer_data = 0;
    last_progress = 0;
    ready_mode = 0;
    ready_count = 0;
    ready_level = 1;
    ready_low_pct = 20;
    valid_drop_pct = 0;
    strict_timeouts = 0;
    workload = 0;
    long_timeout = 0;
    ready_low_cycle = 0;
    drain_cycle = 0;
    stream_index = 0;
    last_dirty_index = 0;
    last_usage = '0;
    last_taken_cycle = 0;
    last_was_event = 0;
    next_deadline = 0;
    fills_applied = 0;
    worst_latency = 0;
    beats_checked = 0;
    timeouts_seen = 0;
    contended_events = 0;
    latency_checks = 0;
    free_usage = '0;
    for (int group = 0; group < 3; group++) begin
      group_cycles[group] = 0;
      group_taken[group] = 0;
    end
    model = new();
    predictor = new();

    if (!$value$plusargs("test=%s", test))
      test = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    void'(rand32());

    case (test)
      "workload":     cycle_limit = 20000;
      "timeout_idle": cycle_limit = 60000;
      "timeout_load": cycle_limit = 60000;
      "config":       cycle_limit = 120000;
      default:        cycle_limit = 40000;
    endcase
    $display("sbr_tb: test %s seed %0d, %0d fill lanes, clock %0.3f ns", test, seed, LANES, period_ns);

    case (test)
      "workload":     run_workload();
      "random":       run_random(0);
      "holds":        run_random(1);
      "reset":        run_reset();
      "directed_a":   run_directed_a();
      "directed_b":   run_directed_b();
      "timeout_idle": run_timeout_idle();
      "timeout_load": run_timeout_load();
      "config":       run_config();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    // no stray beats after the last event
    drain();
    idle(200);
    $display("sbr_tb: %0d cycles in %0t, %0d beats checked, %0d TIMEOUT beats, %0d contended events, %0d latency checks",
             cycle, $realtime, beats_checked, timeouts_seen, contended_events, latency_checks);
    if (errors != 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
