module sbr_tb;
  import sbr_model_pkg::*;
  import sbr_stimulus_pkg::*;

  localparam int LANES        = sbr_pkg::FILL_LANES;
  localparam int SWEEP_ROWS   = 256;
  localparam int READY_LIMIT  = 272;
  localparam int LATENCY_MAX  = 11;
  localparam int RESET_MIN    = 16;
  localparam int RESET_FLUSH  = 3;                 // cycles in which upd_valid may outlive reset
  localparam int CLEAN_RUN    = 8;                 // clean events needed ahead of a latency check
  localparam int STALL_LIMIT  = 6000;
  localparam int SWEEP_GAP    = 64;                // cycles between guaranteed sweep cycles of one journal bank
  localparam int SWEEP_STARVED      = 36;          // cycles without a sweep read that starve journal bank 0
  localparam int SWEEP_STARVED_STEP = 4;           // and each further bank waits that much longer
  localparam int KINDS        = 9;                 // event kinds 0 to 7, then TIMEOUT beats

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

  // SCOREBOARD STATE
  typedef struct {
    bit [127:0] beat;
    longint     cycle;
    int         group;
    int         expect_status;
    int         expect_fill2;
    int         expect_latency;
  } taken_t;

  sbr_model    model;                              // follows the update stream
  sbr_stimulus stim;
  taken_t      flight[$];

  string      test;
  int         seed;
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
  bit         strict_latency;                      // every beat held to the latency bound, configuration beats too
  bit         strict_split;                        // an event's own hold (split fill, two levels in one bank) passes the strict check
  string      strict_case;                         // names the strict case in its failure messages
  bit         workload;
  bit         sweep_excuse;                        // journal banks busy in every cycle
  bit         tally_latency;                       // late events are counted and reported once per phase
  longint     late_events;
  string      first_late;
  longint     latency_spread [32];                 // checked events by latency, for the phase report
  bit         timeout_dirty;                       // TIMEOUT beats exempt the events behind them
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
  bit         fill_tail;
  longint     fills_applied;
  int         worst_latency;
  longint     beats_checked;
  longint     timeouts_seen;
  longint     contended_events;
  longint     latency_checks;
  int         kind_latency [KINDS];
  longint     kind_count [KINDS];
  longint     sweep_excuse_cycle [4];
  longint     sweep_excuses;
  longint     journal_use [4][$];                  // taken cycles of recent events on each journal bank
  int         sweep_rows [16];
  longint     timeout_cycle [bit [31:0]];          // last TIMEOUT beat of each order
  int         modify_status [bit [31:0]];          // status of the last modify of each order
  longint     adjacent_timeouts;
  longint     last_timeout_index;

  // event rate under contention-free traffic
  bit         rate_window;
  longint     rate_refused;                        // cycles with ev_valid high and ev_ready low
  longint     rate_fills;
  longint     rate_timeouts;

  // REPORTING
  function automatic void fail(string text);
    stim.fail($sformatf("cycle %0d: %s", cycle, text));
  endfunction

  function automatic void compare(bit [127:0] expected, logic [127:0] got, string what);
    if (got !== expected)
      fail($sformatf("%s\n    expected %s\n    got      %s", what, update_text(expected), update_text(got)));
  endfunction

  function automatic int kind_index(bit [127:0] beat);
    return int'(beat[127:125]);
  endfunction

  function automatic void note_latency(int kind, int latency);
    kind_count[kind]++;
    if (latency > kind_latency[kind])
      kind_latency[kind] = latency;
  endfunction

  function automatic void print_latencies();
    string names [KINDS] = '{"kind 0", "add", "modify", "delete", "fill", "configuration", "kind 6", "kind 7",
                             "TIMEOUT bound"};
    for (int kind = 0; kind < KINDS; kind++)
      if (kind_count[kind] != 0)
        $display("latency %s: %0d beats, largest %0d cycles", names[kind], kind_count[kind], kind_latency[kind]);
  endfunction

  // The rule of the interface (Bushtit-SBR interface, Throughput, contention and latency): a journal
  // bank read or written in every cycle until its rollback sequencer takes a guaranteed sweep cycle
  // may hold the event that uses it for one cycle, at most once in every SWEEP_GAP cycles. Each event
  // keeps its journal bank busy for two cycles at most, its read and its write, so the bank must have
  // served at least half as many events as the starvation span of the specification (Timeouts) in the
  // SWEEP_GAP cycles before. Events queued behind the held one fall under CLEAN_RUN like any others.
  function automatic bit sweep_contended(usage_t usage, longint taken, int latency);
    if (latency > LATENCY_MAX + 1)
      return 0;
    for (int bank = 0; bank < 4; bank++)
      if (usage.journal_banks[bank] && taken - sweep_excuse_cycle[bank] >= SWEEP_GAP
          && journal_uses(bank, taken) >= (SWEEP_STARVED + SWEEP_STARVED_STEP * bank) / 2) begin
        sweep_excuse_cycle[bank] = taken;
        sweep_excuses++;
        return 1;
      end
    return 0;
  endfunction

  function automatic void note_journal_use(usage_t usage, longint taken);
    for (int bank = 0; bank < 4; bank++)
      if (usage.journal_banks[bank]) begin
        journal_use[bank].push_back(taken);
        while (journal_use[bank][0] < taken - SWEEP_GAP)
          void'(journal_use[bank].pop_front());
      end
  endfunction

  function automatic int journal_uses(int bank, longint taken);
    int count;
    count = 0;
    foreach (journal_use[bank][index])
      if (journal_use[bank][index] >= taken - SWEEP_GAP && journal_use[bank][index] < taken)
        count++;
    return count;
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
    timeout_cycle[beat[47:16]] = cycle;
    if (stream_index - last_timeout_index <= 2)
      adjacent_timeouts++;
    last_timeout_index = stream_index + 1;
    // The beat entered DEC no earlier than the cycle after the event ahead of it, so this bounds its latency.
    if (last_was_event)
      note_latency(KINDS - 1, int'(cycle - 2 - last_taken_cycle));
    stream_index++;
    if (timeout_dirty)
      last_dirty_index = stream_index;
    last_was_event = 0;
  endfunction

  function automatic void check_event_beat(logic [127:0] beat);
    taken_t event_taken;
    bit [127:0] expected;
    usage_t usage;
    bit adjacent;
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
    if (event_taken.expect_latency >= 0 && latency != event_taken.expect_latency)
      fail($sformatf("latency %0d cycles, case needs %0d: %s", latency, event_taken.expect_latency,
                     event_text(event_taken.beat)));
    adjacent = last_was_event && last_taken_cycle == event_taken.cycle - 1 && overlaps(last_usage, usage);
    contended = usage.split || adjacent;
    if (sweep_excuse && !contended && latency > LATENCY_MAX)
      contended = sweep_contended(usage, event_taken.cycle, latency);
    note_journal_use(usage, event_taken.cycle);
    if (event_taken.beat[127:125] == KIND_MODIFY)
      modify_status[event_taken.beat[31:0]] = int'(expected[127:124]);
    // A fill can start a pending entry and a configuration beat can change the timeout, so the
    // deadlines are looked at again. With nothing pending the check would otherwise never wake.
    if (event_taken.beat[127:125] == KIND_FILL || usage.configuration)
      next_deadline = 0;
    dirty = contended || usage.configuration;
    stream_index++;
    // A beat that waited for upd_ready leaves a backlog that an event at full rate never sees drain.
    // A configuration beat after a clean run is checked, and the events behind its hold are not.
    clean = !contended && stream_index - last_dirty_index > CLEAN_RUN && ready_low_cycle < event_taken.cycle &&
            drain_cycle < event_taken.cycle;
    if (dirty)
      last_dirty_index = stream_index;
    if (contended)
      contended_events++;
    last_usage = usage;
    last_taken_cycle = event_taken.cycle;
    last_was_event = 1;

    if (strict_latency) begin
      latency_checks++;
      note_latency(kind_index(event_taken.beat), latency);
      if (contended && !(strict_split && usage.split && !adjacent))
        fail($sformatf("case meets contention: %s", event_text(event_taken.beat)));
      else if (latency > LATENCY_MAX)
        fail($sformatf("latency %0d cycles %s: %s", latency, strict_case, event_text(event_taken.beat)));
    end
    else if (workload) begin
      if (contended)
        fail($sformatf("workload event meets contention: %s", event_text(event_taken.beat)));
      if (!usage.configuration && latency > worst_latency)
        worst_latency = latency;
      if (!usage.configuration)
        note_latency(kind_index(event_taken.beat), latency);
      if (!usage.configuration && latency > LATENCY_MAX)
        fail($sformatf("latency %0d cycles in the workload: %s", latency, event_text(event_taken.beat)));
    end
    else if (clean) begin
      latency_checks++;
      note_latency(kind_index(event_taken.beat), latency);
      latency_spread[latency < 31 ? latency : 31]++;
      if (latency > LATENCY_MAX && tally_latency) begin
        if (late_events == 0)
          first_late = $sformatf("cycle %0d: latency %0d cycles, taken in cycle %0d: %s", cycle, latency,
                                 event_taken.cycle, event_text(event_taken.beat));
        late_events++;
      end
      else if (latency > LATENCY_MAX)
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
    if (rst_n) begin
      if (ev_ready === 1'b1) begin
        ready_seen = 1;
        if (cycle < high_edge + SWEEP_ROWS)
          fail($sformatf("ev_ready is high %0d cycles after reset, before the init sweep ends", cycle - high_edge));
      end
      if (!ready_seen && cycle > high_edge + READY_LIMIT)
        fail($sformatf("ev_ready still low %0d cycles after reset", cycle - high_edge));
      // A burst of fill beats is not over until the block is ready for the next beat.
      if (!ev_valid && fill_tail && ev_ready !== 1'b1)
        group_cycles[2]++;
      else
        fill_tail = 0;
      if (rate_window && ev_valid && ev_ready !== 1'b1)
        rate_refused++;
      if (ev_valid) begin
        if (stim.tx.size() == 0 || ev_data != stim.tx[0].beat)
          fail("bench offered a beat that is not at the head of its queue");
        else begin
          head_group = stim.tx[0].group;
          group_cycles[head_group]++;
          if (ev_ready === 1'b1) begin
            group_taken[head_group]++;
            flight.push_back('{stim.tx[0].beat, cycle, head_group, stim.tx[0].expect_status, stim.tx[0].expect_fill2,
                               stim.tx[0].expect_latency});
            void'(stim.tx.pop_front());
            taken_since_reset = 1;
            last_progress = cycle;
            fill_tail = head_group == 2;
            if (rate_window && ev_data[127:125] == KIND_FILL)
              rate_fills++;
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
    if ((stim.tx.size() != 0 || flight.size() != 0) && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles with %0d beats waiting and %0d in flight", STALL_LIMIT,
                     stim.tx.size(), flight.size()));
      last_progress = cycle;
    end

    // DRIVE EVENT BUS
    offered = 0;
    if (stim.tx.size() != 0) begin
      if (stim.tx[0].gap > 0)
        stim.tx[0].gap--;
      else if (!(valid_drop_pct != 0 && stim.chance(valid_drop_pct)))
        offered = 1;
    end
    ev_valid <= offered;
    ev_data <= offered ? stim.tx[0].beat : stim.noise();

    // DRIVE UPDATE READY
    case (ready_mode)
      0: upd_ready <= 1;
      2: upd_ready <= 0;
      default: begin
        if (ready_count == 0) begin
          ready_level = !ready_level;
          ready_count = ready_level ? 1 + stim.below(60) : 1 + stim.below(ready_low_pct);
        end
        ready_count--;
        upd_ready <= ready_level;
      end
    endcase
  endfunction

  always @(posedge clk)
    cycle_step();

  // STIMULUS TASKS

  task automatic room(int depth);
    while (stim.tx.size() >= depth)
      @(posedge clk);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain();
    while (stim.tx.size() != 0 || flight.size() != 0)
      @(posedge clk);
    idle(16);
  endtask

  task automatic wait_ready();
    while (!(rst_n && ev_ready === 1'b1))
      @(posedge clk);
  endtask

  // rst_n is low at exactly `length` rising edges. Beats queued before are dropped.
  // It changes a quarter period after the rising edge: changed at the edge itself, the monitor saw the
  // new value in that edge in the netlist simulation, one cycle before the block did.
  task automatic apply_reset(int length);
    @(posedge clk);
    rst_n <= #(half_period / 2) 0;
    @(posedge clk);
    stim.clear();
    repeat (length - 1)
      @(posedge clk);
    rst_n <= #(half_period / 2) 1;
  endtask

  // Called after another test, it starts at a rising edge, so rst_n falls a quarter period later as in
  // apply_reset.
  task automatic start_block();
    rst_n <= #(half_period / 2) 0;
    idle(RESET_MIN + 4);
    rst_n <= #(half_period / 2) 1;
    wait_ready();
  endtask

  task automatic random_traffic(int count);
    for (int index = 0; index < count; index++) begin
      room(8);
      void'(stim.send(stim.random_event(), (valid_drop_pct != 0 && stim.chance(15)) ? stim.below(4) : 0));
    end
  endtask

  task automatic read_all_registers();
    for (int address = 0; address < 8; address++)
      stim.read_register(8'(address));
    for (int address = REG_WINDOW; address < REG_ORDERS + 32; address++)
      stim.read_register(8'(address));
    drain();
  endtask

  // Fills the order table, every set in both ways, and reads the order counts on the way.
  task automatic fill_order_table(bit one_instrument);
    bit [4:0] inst;
    for (int slot = 0; slot < 4096; slot++) begin
      room(16);
      inst = one_instrument ? 5'd0 : 5'(slot % 32);
      void'(stim.send(add_beat(stim.noise(), id_at(slot % 8, (slot / 8) % 256, 21'(1 + slot / 2048)), inst,
                               slot / 64 % 2, 16'(1000 + slot % 64), 1), 0, 0, ST_APPLIED));
      if (slot + 1 == 2048 || (one_instrument && (slot + 1) % 256 == 0 && slot + 1 >= 256))
        for (int address = REG_ORDERS; address < REG_ORDERS + 32; address++)
          stim.read_register(8'(address));
    end
    stim.put(add_beat(stim.noise(), id_at(3, 77, 9), 0, 0, 1000, 1), ST_REJ_SET_FULL);
    read_all_registers();
    for (int slot = 0; slot < 4096; slot++) begin
      room(16);
      void'(stim.send(delete_beat(stim.noise(), id_at(slot % 8, (slot / 8) % 256, 21'(1 + slot / 2048))), 0, 0,
                      ST_APPLIED));
      if (slot + 1 == 1024)
        for (int address = REG_ORDERS; address < REG_ORDERS + 32; address++)
          stim.read_register(8'(address));
    end
    read_all_registers();
  endtask

  // TESTS
  task automatic run_random(bit always_valid);
    ready_mode = $test$plusargs("ready_high") ? 0 : 1;
    ready_low_pct = 30;
    valid_drop_pct = always_valid ? 0 : 8;
    start_block();
    stim.pick_hot_sets();
    stim.setup_random_windows();
    stim.long_timeout = ready_mode == 0;
    stim.write_register(REG_TIMEOUT, stim.long_timeout ? TIMEOUT_MAX : 32'(2 + stim.below(4)), ST_CFG_WRITE);
    random_traffic(always_valid ? 5000 : 4000);
    drain();
    read_all_registers();
  endtask

  task automatic run_workload();
    int rounds;
    workload = 1;
    ready_mode = 0;
    start_block();
    stim.write_register(REG_TIMEOUT, TIMEOUT_MAX, ST_CFG_WRITE);
    for (int inst = 0; inst < 32; inst++)
      stim.write_register(REG_WINDOW + 8'(inst), {15'd0, 1'b1, 16'(2000 + inst * 1800 + stim.below(1000))}, ST_CFG_WRITE);
    drain();
    strict_timeouts = 1;

    // PRELOAD
    stim.free_usage = '0;
    for (int index = 0; index < 480; index++) begin
      room(16);
      stim.send_free(stim.workload_event(), index == 0 ? 4 : 0, 1);
    end

    // EVENT MIX AND FILL BURSTS
    rounds = 10;
    for (int round = 0; round < rounds; round++) begin
      for (int index = 0; index < 160; index++) begin
        room(16);
        stim.send_free(stim.workload_event(), index == 0 ? 4 : 0, 1);
      end
      for (int index = 0; index < 24; index++) begin
        room(16);
        stim.send_free(stim.workload_fill(40, 1), index == 0 ? 4 : 0, 2);
      end
    end
    drain();
    read_all_registers();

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

    // LATENCY OF EACH KIND
    // Configuration beats and unknown kinds between contention-free events and fill beats, with the
    // latency rule of the other runs.
    workload = 0;
    for (int index = 0; index < 600; index++) begin
      room(16);
      case (index % 20)
        0:  if (index % 40 == 0)
              stim.read_register(REG_COUNT_REJECT + 8'(stim.below(5)), ST_CFG_READ);
            else
              stim.write_register(REG_TIMEOUT, TIMEOUT_MAX, ST_CFG_WRITE);
        5:  stim.send_free(stim.workload_fill(40, 1), 0, 0);
        12: stim.put(stim.unknown_beat(3'(index % 60 == 12 ? 0 : index % 60 == 32 ? 6 : 7)), ST_REJ_FORMAT);
        default: stim.send_free(stim.workload_event(), 0, 0);
      endcase
    end
    drain();
    for (int kind = KIND_ADD; kind <= KIND_CONFIG; kind++)
      if (kind_count[kind] == 0)
        fail($sformatf("no latency measured for kind %0d", kind));
  endtask

  task automatic run_reset();
    bit [31:0] old_id;
    int length;
    ready_mode = 1;
    ready_low_pct = 40;
    valid_drop_pct = 5;
    start_block();
    stim.pick_hot_sets();

    // RESETS IN MID-TRAFFIC
    for (int round = 0; round < 3; round++) begin
      stim.setup_random_windows();
      stim.write_register(REG_TIMEOUT, 3);
      random_traffic(150 + stim.below(300));
      idle(stim.below(12));
      old_id = stim.live_id();
      length = RESET_MIN + stim.below(12);
      apply_reset(length);
      stim.put(delete_beat(stim.noise(), old_id), ST_REJ_NOT_FOUND);
      stim.read_register(REG_TIMEOUT, ST_CFG_READ);
      stim.read_register(REG_ORDERS + 8'(stim.order_field(old_id, 0)), ST_CFG_READ);
      stim.read_register(REG_COUNT_REJECT, ST_CFG_READ);
      wait_ready();
      drain();
    end

    // MINIMUM RESET WITH THE OUTPUT FIFO FULL
    stim.setup_random_windows();
    random_traffic(40);
    ready_mode = 2;
    for (int index = 0; index < 60; index++)
      void'(stim.send(stim.random_event()));
    idle(60);
    apply_reset(RESET_MIN);
    ready_mode = 1;
    stim.put(add_beat(stim.noise(), stim.rand32(), 0, 0, 100, 5), ST_REJ_DISABLED);
    wait_ready();
    drain();

    // RESET DURING THE INIT SWEEP
    stim.setup_random_windows();
    random_traffic(100);
    apply_reset(RESET_MIN);
    idle(60 + stim.below(150));
    apply_reset(RESET_MIN);
    stim.put(config_beat(stim.noise(), REG_VERSION, 0, 0), ST_CFG_READ);
    wait_ready();
    drain();

    // TRAFFIC AFTER RESET
    stim.setup_random_windows();
    stim.write_register(REG_TIMEOUT, 2);
    random_traffic(600);
    drain();
  endtask

  task automatic run_directed_a();
    ready_mode = 0;
    start_block();
    stim.write_register(REG_TIMEOUT, TIMEOUT_MAX, ST_CFG_WRITE);
    for (int inst = 0; inst < 8; inst++)
      stim.write_register(REG_WINDOW + 8'(inst), 32'h0001_03E8, ST_CFG_WRITE);
    drain();
    strict_timeouts = 1;
    stim.case_shared_journal_set();
    stim.case_level_bank_rows();
    stim.case_price_moves();
    stim.case_key_bit31();
    stim.case_level_bank_pressure();
    strict_timeouts = 0;
    stim.case_window_write();
    drain();

    // the same cases again behind backpressure
    ready_mode = 1;
    ready_low_pct = 20;
    apply_reset(RESET_MIN);
    wait_ready();
    stim.write_register(REG_TIMEOUT, TIMEOUT_MAX, ST_CFG_WRITE);
    for (int inst = 0; inst < 8; inst++)
      stim.write_register(REG_WINDOW + 8'(inst), 32'h0001_03E8, ST_CFG_WRITE);
    stim.case_shared_journal_set();
    stim.case_level_bank_rows();
    stim.case_price_moves();
    stim.case_key_bit31();
    stim.case_level_bank_pressure();
  endtask

  task automatic run_directed_b();
    bit [31:0] id;
    bit [31:0] mover;
    bit [31:0] big [17];
    bit [31:0] minor;
    ready_mode = 0;
    start_block();
    stim.write_register(REG_TIMEOUT, TIMEOUT_MAX, ST_CFG_WRITE);
    stim.write_register(REG_WINDOW + 0, 32'h0001_03E8, ST_CFG_WRITE);
    stim.write_register(REG_WINDOW + 1, 32'h0001_03E8, ST_CFG_WRITE);
    stim.write_register(REG_WINDOW + 2, 32'h0001_03E8, ST_CFG_WRITE);

    // ORDER COUNT BOUND
    for (int index = 0; index < 255; index++)
      stim.put(add_beat(stim.noise(), id_at(index % 8, index / 8, 21'(index + 1)), 0, 0, 1005, 1), ST_APPLIED);
    stim.put(add_beat(stim.noise(), id_at(0, 200, 1), 0, 0, 1005, 1), ST_REJ_BOUND);
    mover = id_at(1, 200, 2);
    stim.put(add_beat(stim.noise(), mover, 0, 0, 1006, 3), ST_APPLIED);
    stim.put(modify_beat(stim.noise(), mover, 3, 1005), ST_REJ_BOUND);
    stim.put(modify_beat(stim.noise(), id_at(0, 0, 1), 9, 1005), ST_APPLIED);
    stim.put(fill_beat(stim.noise(), mover, 1, 0, 0, 0, 0), ST_APPLIED);
    stim.put(modify_beat(stim.noise(), mover, 3, 1005), ST_REJ_BOUND);
    stim.put(delete_beat(stim.noise(), mover), ST_APPLIED);
    stim.put(delete_beat(stim.noise(), id_at(1, 0, 2)), ST_APPLIED);
    stim.put(add_beat(stim.noise(), id_at(0, 200, 1), 0, 0, 1005, 1), ST_APPLIED);
    stim.put(add_beat(stim.noise(), id_at(2, 200, 3), 0, 0, 1005, 1), ST_REJ_BOUND);
    for (int index = 0; index < 255; index++)
      if (index != 1)
        stim.put(delete_beat(stim.noise(), id_at(index % 8, index / 8, 21'(index + 1))), ST_APPLIED);
    stim.put(delete_beat(stim.noise(), id_at(0, 200, 1)), ST_APPLIED);
    drain();

    // QUANTITY BOUND
    for (int index = 0; index < 16; index++) begin
      big[index] = id_at(index % 8, 210 + index / 8, 21'(500 + index));
      stim.put(add_beat(stim.noise(), big[index], 1, 1, 1010, 20'hFFFFF), ST_APPLIED);
    end
    stim.put(add_beat(stim.noise(), id_at(2, 220, 9), 1, 1, 1010, 16), ST_REJ_BOUND);
    // an add and a price-moving modify that end 7 contracts below the bound, from 16 below
    stim.put(add_beat(stim.noise(), id_at(7, 221, 14), 1, 1, 1010, 8), ST_APPLIED);
    stim.put(delete_beat(stim.noise(), id_at(7, 221, 14)), ST_APPLIED);
    stim.put(add_beat(stim.noise(), id_at(7, 221, 15), 1, 1, 1012, 8), ST_APPLIED);
    stim.put(modify_beat(stim.noise(), id_at(7, 221, 15), 8, 1010), ST_APPLIED);
    stim.put(delete_beat(stim.noise(), id_at(7, 221, 15)), ST_APPLIED);
    big[16] = id_at(3, 220, 10);
    stim.put(add_beat(stim.noise(), big[16], 1, 1, 1010, 15), ST_APPLIED);
    stim.put(modify_beat(stim.noise(), big[16], 16, 1010), ST_REJ_BOUND);
    minor = id_at(4, 220, 11);
    stim.put(add_beat(stim.noise(), minor, 1, 1, 1011, 5), ST_APPLIED);
    stim.put(modify_beat(stim.noise(), minor, 5, 1010), ST_REJ_BOUND);
    stim.put(modify_beat(stim.noise(), big[16], 5, 1010), ST_APPLIED);
    stim.put(modify_beat(stim.noise(), minor, 10, 1010), ST_APPLIED);
    stim.put(modify_beat(stim.noise(), minor, 11, 1010), ST_REJ_BOUND);

    // ROLLBACK SATURATION
    stim.put(fill_beat(stim.noise(), big[0], 100, 1, big[1], 200, 0), ST_APPLIED, FILL2_APPLIED);
    stim.put(add_beat(stim.noise(), id_at(5, 220, 12), 1, 1, 1010, 300), ST_APPLIED);
    stim.put(delete_beat(stim.noise(), big[0]), ST_ROLLED_BACK);
    stim.read_register(REG_COUNT_SATURATE, ST_CFG_READ);
    stim.put(add_beat(stim.noise(), id_at(6, 220, 13), 1, 1, 1010, 100), ST_APPLIED);
    stim.put(modify_beat(stim.noise(), big[1], 20'hFFFFF - 200, 1011), ST_ROLLED_BACK);
    stim.read_register(REG_COUNT_SATURATE, ST_CFG_READ);
    stim.read_register(REG_COUNT_ROLLBACK, ST_CFG_READ);

    // a disagreeing modify that is refused after its rollback
    for (int index = 0; index < 16; index++)
      stim.put(add_beat(stim.noise(), id_at(index % 8, 230 + index / 8, 21'(700 + index)), 1, 1, 1013, 20'hFFFFF), ST_APPLIED);
    stim.put(add_beat(stim.noise(), id_at(2, 232, 800), 1, 1, 1013, 15), ST_APPLIED);
    stim.put(fill_beat(stim.noise(), big[3], 50, 0, 0, 0, 0), ST_APPLIED);
    stim.put(modify_beat(stim.noise(), big[3], 1, 1013), ST_REJ_BOUND);
    stim.put(delete_beat(stim.noise(), big[3]), ST_APPLIED);

    // saturation on a full level
    stim.put(fill_beat(stim.noise(), id_at(0, 230, 700), 10, 0, 0, 0, 0), ST_APPLIED);
    stim.put(add_beat(stim.noise(), id_at(3, 232, 801), 1, 1, 1013, 10), ST_APPLIED);
    stim.put(delete_beat(stim.noise(), id_at(0, 230, 700)), ST_ROLLED_BACK);
    stim.read_register(REG_COUNT_SATURATE, ST_CFG_READ);
    stim.read_register(REG_COUNT_REJECT, ST_CFG_READ);
    stim.write_register(REG_COUNT_SATURATE, stim.rand32(), ST_CFG_WRITE);
    stim.read_register(REG_COUNT_SATURATE, ST_CFG_READ);
    stim.read_register(REG_ORDERS + 1, ST_CFG_READ);
    drain();

    // REFUSED EVENTS WITH FOLLOWERS
    stim.case_bound_followers();
    stim.case_saturation_carries();
    stim.read_register(REG_ORDERS + 2, ST_CFG_READ);
    stim.read_register(REG_COUNT_REJECT, ST_CFG_READ);
    drain();

    // QUANTITY BOUND AT EVERY CARRY LENGTH
    stim.case_bound_carries();
    stim.read_register(REG_ORDERS + 2, ST_CFG_READ);
    stim.read_register(REG_COUNT_REJECT, ST_CFG_READ);
    drain();

    // UNUSED BITS AT FULL RATE
    for (int inst = 8; inst < 16; inst++)
      stim.write_register(REG_WINDOW + 8'(inst), 32'h0001_0BB8, ST_CFG_WRITE);
    stim.case_unused_bits(0);
    drain();
    rate_open();
    stim.case_unused_bits(1);
    drain();
    rate_close("unused bits of delete beats");
  endtask

  // Expiries met by a refill, a delete and a second fill of the same entry, at spread distances.
  task automatic run_directed_c();
    bit [31:0] first;
    bit [31:0] second;
    longint start;
    ready_mode = 0;
    start_block();
    stim.write_register(REG_TIMEOUT, TIMEOUT_MAX, ST_CFG_WRITE);
    for (int inst = 0; inst < 8; inst++)
      stim.write_register(REG_WINDOW + 8'(inst), 32'h0001_03E8, ST_CFG_WRITE);
    drain();
    stim.case_pipeline_hazards();
    stim.case_saturate_then_empty();
    stim.case_occupancy_ticks();
    stim.case_split_levels();
    stim.case_freeze_run();
    stim.case_level_bank_crowding();
    stim.case_split_saturation();
    stim.case_bound_rejects();
    stim.case_rollback_sums();
    drain();

    // sustained fills into one journal bank, every second cycle, while the sweep runs
    stim.write_register(REG_TIMEOUT, 2, ST_CFG_WRITE);
    for (int index = 0; index < 16; index++)
      stim.put(add_beat(stim.noise(), id_at(index % 2, 20 + index, 5), 6, index % 2, 16'(1000 + index), 20'hFFFFF),
               ST_APPLIED);
    drain();
    strict_timeouts = 1;
    for (int index = 0; index < 600; index++) begin
      room(8);
      void'(stim.send(fill_beat(stim.noise(), id_at(index % 2, 20 + index % 16, 5), 20'(1 + stim.below(9)), 0, 0, 0, 0), 1));
    end
    drain();

    // timeout races
    for (int index = 0; index < 48; index++) begin
      first = id_at(index % 8, 100 + index, 1);
      second = id_at(index % 8, 100 + index, 2);
      stim.put(add_beat(stim.noise(), first, 7, 0, 16'(1000 + index % 32), 1000), ST_APPLIED);
      stim.put(add_beat(stim.noise(), second, 7, 1, 16'(1000 + index % 32), 1000), ST_APPLIED);
    end
    drain();
    for (int index = 0; index < 48; index++)
      stim.put(fill_beat(stim.noise(), id_at(index % 8, 100 + index, 1), 10, 0, 0, 0, 0), ST_APPLIED);
    start = cycle;
    for (int index = 0; index < 48; index++) begin
      first = id_at(index % 8, 100 + index, 1);
      second = id_at(index % 8, 100 + index, 2);
      while (cycle < start + 60 + 14 * index)
        @(posedge clk);
      case (index % 3)
        0: begin
          stim.put(modify_beat(stim.noise(), first, 500, 16'(1000 + index % 32)));
          stim.put(fill_beat(stim.noise(), first, 7, 0, 0, 0, 0), ST_APPLIED);
        end
        1: begin
          stim.put(delete_beat(stim.noise(), first));
          stim.put(fill_beat(stim.noise(), second, 5, 0, 0, 0, 0), ST_APPLIED);
        end
        default:
          stim.put(fill_beat(stim.noise(), first, 3, 0, 0, 0, 0), ST_APPLIED);
      endcase
    end
    drain();
    start = cycle;
    while (model.pending_cycle.size() != 0 && cycle < start + 64 * 3 + SWEEP_PASS + 256)
      @(posedge clk);
    if (model.pending_cycle.size() != 0)
      fail($sformatf("%0d fills still pending", model.pending_cycle.size()));
    for (int address = 3; address < 8; address++)
      stim.read_register(8'(address));
    drain();
    timeout_reuse_races();
  endtask

  task automatic wait_timeout(bit [31:0] id, longint after, output longint seen);
    longint start;
    start = cycle;
    while (!(timeout_cycle.exists(id) && timeout_cycle[id] > after) && cycle < start + 64 * 4 + 2 * SWEEP_ROWS * 4)
      @(posedge clk);
    if (!(timeout_cycle.exists(id) && timeout_cycle[id] > after))
      fail($sformatf("no TIMEOUT beat for ID %08h after cycle %0d", id, after));
    seen = timeout_cycle.exists(id) ? timeout_cycle[id] : cycle;
  endtask

  // A pending fill is confirmed and a new fill of the same order takes its journal entry at cycles
  // around the sweep read that finds the old fill expired. Each TIMEOUT beat of the order marks a
  // sweep read of its set, and the confirm is offered one sweep period after it, shifted by -24 to
  // +6 cycles. The new fill must stay applied (70 of 100 contracts) whatever the TIMEOUT beat found.
  task automatic timeout_reuse_races();
    bit [31:0] order;
    longint anchor;
    longint period;
    longint target;
    longint mark;
    string outcomes;
    order = id_at(6, 77, 21'(4242));
    stim.write_register(REG_TIMEOUT, 2, ST_CFG_WRITE);
    stim.put(add_beat(stim.noise(), order, 6, 0, 1050, 100), ST_APPLIED);
    stim.put(fill_beat(stim.noise(), order, 10, 0, 0, 0, 0), ST_APPLIED);
    wait_timeout(order, cycle, anchor);

    // sweep period of the set with the same events in it
    stim.put(modify_beat(stim.noise(), order, 100, 1050), ST_APPLIED);
    stim.put(fill_beat(stim.noise(), order, 10, 0, 0, 0, 0), ST_APPLIED);
    wait_timeout(order, anchor, mark);
    period = mark - anchor;
    anchor = mark;

    outcomes = "";
    for (int shift = -24; shift <= 6; shift++) begin
      stim.put(modify_beat(stim.noise(), order, 100, 1050), ST_APPLIED);
      stim.put(fill_beat(stim.noise(), order, 10, 0, 0, 0, 0), ST_APPLIED);
      target = anchor + period + shift;
      while (cycle < target - 1)
        @(posedge clk);
      stim.put(modify_beat(stim.noise(), order, 90, 1050));
      stim.put(fill_beat(stim.noise(), order, 20, 0, 0, 0, 0), ST_APPLIED);
      while (stim.tx.size() != 0 || flight.size() != 0)
        @(posedge clk);
      if (model.quantity_of(order) != 70)
        fail($sformatf("order %08h holds %0d contracts after the confirm and the new fill, not 70", order,
                       model.quantity_of(order)));
      outcomes = {outcomes, modify_status[order] == ST_CONFIRMED ? "C" : "T"};
      wait_timeout(order, cycle, anchor);
    end
    $display("timeout reuse: sweep period %0d cycles, modify at shifts -24 to +6: %s (C confirmed, T after a TIMEOUT beat)",
             period, outcomes);
  endtask

  task automatic run_timeout_idle();
    bit [31:0] ids [6];
    longint last_fill;
    ready_mode = 0;
    start_block();
    stim.write_register(REG_WINDOW + 0, 32'h0001_03E8, ST_CFG_WRITE);
    stim.write_register(REG_TIMEOUT, 0, ST_CFG_WRITE);
    for (int index = 0; index < 6; index++) begin
      ids[index] = id_at(index < 4 ? 2 * index : 2 * index - 7, 30 * index + 3, 21'(index + 40));
      stim.put(add_beat(stim.noise(), ids[index], 0, 0, 16'(1000 + index), 500), ST_APPLIED);
    end
    strict_timeouts = 1;

    // no timeout while TIMEOUT is 0
    stim.put(fill_beat(stim.noise(), ids[0], 5, 0, 0, 0, 0), ST_APPLIED);
    drain();
    idle(2500);
    stim.put(modify_beat(stim.noise(), ids[0], 495, 1000), ST_CONFIRMED);
    stim.write_register(REG_TIMEOUT, TIMEOUT_MAX, ST_CFG_WRITE);
    drain();

    // largest timeout on an idle block
    stim.put(fill_beat(stim.noise(), ids[1], 5, 0, 0, 0, 0), ST_APPLIED);
    idle(700);
    stim.put(fill_beat(stim.noise(), ids[2], 3, 1, ids[3], 4, 0), ST_APPLIED, FILL2_APPLIED);
    idle(300);
    stim.put(fill_beat(stim.noise(), ids[1], 2, 0, 0, 0, 0), ST_APPLIED);
    idle(900);
    stim.put(fill_beat(stim.noise(), ids[4], 1, 0, 0, 0, 0), ST_APPLIED);
    stim.put(fill_beat(stim.noise(), ids[5], 500, 0, 0, 0, 0), ST_APPLIED);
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
    stim.read_register(REG_COUNT_TIMEOUT, ST_CFG_READ);
    stim.put(delete_beat(stim.noise(), ids[5]), ST_APPLIED);
    stim.put(modify_beat(stim.noise(), ids[1], 500, 1001), ST_APPLIED);
    drain();
  endtask

  // The phases with a busy journal bank apply the latency bound with only the exemption that the
  // interface gives for guaranteed sweep cycles (sweep_contended).
  task automatic run_timeout_load();
    longint started;
    longint earlier;
    bit [255:0] used_rows;
    earlier = timeouts_seen;
    ready_mode = 0;
    start_block();
    for (int inst = 0; inst < 16; inst++)
      stim.write_register(REG_WINDOW + 8'(inst), {15'd0, 1'b1, 16'(3000 + inst * 2000)}, ST_CFG_WRITE);
    stim.write_register(REG_TIMEOUT, 4, ST_CFG_WRITE);
    stim.free_usage = '0;
    for (int index = 0; index < 512; index++) begin
      bit [4:0] inst;
      room(16);
      inst = 5'(stim.below(16));
      void'(stim.send(add_beat(stim.noise(), stim.rand32(), inst, stim.chance(50), stim.predictor.window_base[inst] + 16'(stim.below(64)),
                          20'(900000 + stim.below(100000)))));
    end
    drain();
    strict_timeouts = 1;

    // sustained fill beats
    started = cycle;
    for (int index = 0; index < 18000; index++) begin
      room(16);
      stim.send_free(stim.workload_fill(3, stim.chance(50)), 0, 2);
    end
    drain();
    $display("timeout_load: %0d fill beats in %0d cycles, %0d TIMEOUT beats", 18000, cycle - started,
             timeouts_seen - earlier);
    if (timeouts_seen - earlier < 100)
      fail($sformatf("only %0d TIMEOUT beats under sustained fills", timeouts_seen - earlier));

    // journal bank 2 read and written in every cycle, so that only the guaranteed sweep reaches it
    // Each add goes to a set of its own with a free way, whatever the earlier random adds left.
    used_rows = '0;
    for (int order = 0; order < 16; order++) begin
      int bank;
      int row;
      bank = 4 + order % 2;
      row = 40 + order;
      while (used_rows[row] || (stim.predictor.order_valid[bank][row][0] && stim.predictor.order_valid[bank][row][1]))
        row = (row + 1) % 256;
      used_rows[row] = 1;
      stim.put(add_beat(stim.noise(), id_at(bank, row, 77), 0, 0, 16'(3000 + order), 20'hFFFFF), ST_APPLIED);
    end
    drain();
    started = timeouts_seen;
    sweep_excuse = 1;
    tally_latency = 1;
    report_late("sustained fill beats");
    for (int index = 0; index < 9000; index++) begin
      room(16);
      void'(stim.send(fill_beat(stim.noise(), id_at(4 + index % 2, 40 + index % 16, 77), 1, 0, 0, 0, 0)));
    end
    drain();
    if (timeouts_seen == started)
      fail("no TIMEOUT beat while one journal bank was busy");
    report_late("journal bank busy in every cycle");
    for (int bank = 0; bank < 4; bank++)
      sweep_excuse_cycle[bank] = -SWEEP_GAP;
    idle(1000);
    for (int address = 3; address < 8; address++)
      stim.read_register(8'(address));
    drain();

    // journal bank 2 busy alone, with no entry pending elsewhere, so that no TIMEOUT beat of another
    // bank leaves it an idle cycle and its sweep moves only by guaranteed sweep cycles
    started = cycle;
    while (model.pending_cycle.size() != 0 && cycle < started + 64 * 5 + SWEEP_PASS + 256)
      @(posedge clk);
    if (model.pending_cycle.size() != 0)
      fail($sformatf("%0d fills still pending before the second busy phase", model.pending_cycle.size()));
    started = timeouts_seen;
    for (int index = 0; index < 10000; index++) begin
      room(16);
      void'(stim.send(fill_beat(stim.noise(), id_at(4 + index % 2, 40 + index % 16, 77), 1, 0, 0, 0, 0)));
    end
    drain();
    if (timeouts_seen == started)
      fail("no TIMEOUT beat while journal bank 2 alone was busy");
    report_late("journal bank 2 alone busy in every cycle");
    sweep_excuse = 0;
    tally_latency = 0;
    idle(500);
    drain();
  endtask

  // Fills every second cycle, alternating order banks 0 and 1, keep journal bank 0 read or written in
  // every cycle, so that only guaranteed sweep cycles move its sweep. The phase outlasts a sweep pass
  // and the timeout, so a sweep that stops fails the deadline check.
  task automatic run_sweep_pass_load();
    longint started;
    bit [255:0] used_rows;
    used_rows = '0;
    started = cycle;
    while (model.pending_cycle.size() != 0 && cycle < started + 64 * 5 + SWEEP_PASS + 256)
      @(posedge clk);
    if (model.pending_cycle.size() != 0)
      fail($sformatf("%0d fills still pending before the sweep pass phase", model.pending_cycle.size()));
    for (int order = 0; order < 16; order++) begin
      int row;
      row = 140 + order;
      while (used_rows[row] || (stim.predictor.order_valid[order % 2][row][0] && stim.predictor.order_valid[order % 2][row][1]))
        row = (row + 1) % 256;
      used_rows[row] = 1;
      sweep_rows[order] = row;
      stim.put(add_beat(stim.noise(), id_at(order % 2, row, 78), 1, 0, 16'(5000 + order), 20'hFFFFF), ST_APPLIED);
    end
    drain();
    strict_timeouts = 1;
    sweep_excuse = 1;
    tally_latency = 1;
    for (int bank = 0; bank < 4; bank++)
      sweep_excuse_cycle[bank] = -SWEEP_GAP;
    started = timeouts_seen;
    for (int index = 0; index < 9000; index++) begin
      room(16);
      void'(stim.send(fill_beat(stim.noise(), id_at(index % 2, sweep_rows[index % 16], 78), 1, 0, 0, 0, 0), 1));
    end
    drain();
    $display("sweep pass load: %0d TIMEOUT beats", timeouts_seen - started);
    if (timeouts_seen == started)
      fail("no TIMEOUT beat while journal bank 0 was busy for a sweep pass");
    report_late("journal bank 0 busy for a sweep pass");
    sweep_excuse = 0;
    tally_latency = 0;
  endtask

  // EVENT RATE
  // With no contention, no configuration beat and upd_ready at 1, an offered event may be refused
  // once for each TIMEOUT beat, and with one lane pair once for each fill beat. The window opens
  // and closes with nothing queued, so every TIMEOUT beat that took a cycle from it has left by the
  // close.
  function automatic void rate_open();
    rate_window = 1;
    rate_refused = 0;
    rate_fills = 0;
    rate_timeouts = timeouts_seen;
  endfunction

  function automatic void rate_close(string phase);
    longint allowed;
    rate_window = 0;
    allowed = (timeouts_seen - rate_timeouts) + (LANES == 2 ? rate_fills : 0);
    $display("%s: %0d offers refused, %0d TIMEOUT beats, %0d fill beats", phase, rate_refused,
             timeouts_seen - rate_timeouts, rate_fills);
    if (rate_refused > allowed)
      fail($sformatf("%s: %0d offers refused under contention-free traffic, %0d allowed", phase, rate_refused,
                     allowed));
  endfunction

  // Late events of a phase are reported in one line, so that each phase of the run gives its own result.
  function automatic void report_late(string phase);
    string spread;
    spread = "";
    for (int latency = 0; latency < 32; latency++)
      if (latency_spread[latency] != 0)
        spread = {spread, $sformatf(" %0d:%0d", latency, latency_spread[latency])};
    $display("%s: %0d latency checks, %0d events over %0d cycles, events by latency%s", phase, latency_checks,
             late_events, LATENCY_MAX, spread);
    if (late_events != 0)
      fail($sformatf("%s: %0d events over %0d cycles, first at %s", phase, late_events, LATENCY_MAX, first_late));
    late_events = 0;
    latency_checks = 0;
    for (int latency = 0; latency < 32; latency++)
      latency_spread[latency] = 0;
  endfunction

  // The timeout_load run, which here excuses one late event for each guaranteed sweep cycle in its
  // phase with a busy bank. Then both entries of one journal set expire in one sweep read while
  // contention-free events arrive in every cycle, and no event may wait for the two TIMEOUT beats.
  task automatic run_timeout_pair();
    bit [31:0] pair [2];
    longint seen;
    longint started;
    int errors;
    // The late events of that phase depend on the exact timing, so it is run with two generator seeds.
    for (int trial = 0; trial < 2; trial++) begin
      if (trial != 0) begin
        strict_timeouts = 0;
        apply_reset(RESET_MIN);
        errors = stim.errors;
        stim = new(seed + 5);
        stim.errors = errors;
      end
      run_timeout_load();
    end
    strict_timeouts = 0;
    apply_reset(RESET_MIN);
    wait_ready();
    for (int inst = 0; inst < 16; inst++)
      stim.write_register(REG_WINDOW + 8'(inst), {15'd0, 1'b1, 16'(2000 + inst * 1800 + stim.below(1000))}, ST_CFG_WRITE);
    stim.write_register(REG_WINDOW + 16, 32'h0001_03E8, ST_CFG_WRITE);
    stim.write_register(REG_TIMEOUT, 2, ST_CFG_WRITE);

    // journal banks 2 and 3, and level bank 2, stay out of the traffic
    pair[0] = id_at(6, 33, 21'(11));
    pair[1] = id_at(7, 33, 21'(12));
    stim.reserved_usage.order_banks = 8'hF0;
    stim.reserved_usage.journal_banks = 4'hC;
    stim.reserved_usage.level_banks = 8'h04;
    stim.put(add_beat(stim.noise(), pair[0], 16, 0, 1020, 500), ST_APPLIED);
    stim.put(add_beat(stim.noise(), pair[1], 16, 0, 1020, 500), ST_APPLIED);
    stim.free_usage = '0;
    for (int index = 0; index < 400; index++) begin
      room(16);
      stim.send_free(stim.workload_event(), 0, 1);
    end
    drain();
    strict_timeouts = 1;

    // TWO TIMEOUT BEATS IN A ROW
    timeout_dirty = 0;
    tally_latency = 1;
    report_late("contention-free traffic");
    adjacent_timeouts = 0;
    started = timeouts_seen;
    rate_open();
    for (int round = 0; round < 6; round++) begin
      seen = timeouts_seen;
      stim.put(fill_beat(stim.noise(), pair[0], 20'(1 + round), 0, 0, 0, 0), ST_APPLIED);
      stim.send_free(stim.workload_event(), 0, 1);
      stim.put(fill_beat(stim.noise(), pair[1], 20'(2 + round), 0, 0, 0, 0), ST_APPLIED);
      while (timeouts_seen < seen + 2 && cycle < cycle_limit) begin
        room(16);
        stim.send_free(stim.workload_event(), 0, 1);
      end
      for (int index = 0; index < 40; index++) begin
        room(16);
        stim.send_free(stim.workload_event(), 0, 1);
      end
    end
    drain();
    rate_close("two TIMEOUT beats in a row");
    $display("timeout_pair: %0d TIMEOUT beats, %0d within two beats of another", timeouts_seen - started,
             adjacent_timeouts);
    if (adjacent_timeouts == 0)
      fail("no two TIMEOUT beats left close together");
    report_late("two TIMEOUT beats in a row");

    // TIMEOUT UNDER UNBROKEN TRAFFIC
    // No fill beat paces the ingress here, so an event is offered in every cycle and the TIMEOUT beat
    // gets in only by ev_ready held at 0 for it. The deadline check fails the run if it never does.
    seen = timeouts_seen;
    rate_open();
    stim.put(fill_beat(stim.noise(), pair[0], 20'd3, 0, 0, 0, 0), ST_APPLIED);
    while (timeouts_seen == seen && cycle < cycle_limit) begin
      bit [127:0] beat;
      room(16);
      do
        beat = stim.workload_event();
      while (beat[127:125] == KIND_FILL);
      stim.send_free(beat, 0, 1);
    end
    drain();
    rate_close("TIMEOUT under unbroken traffic");


    // TIMEOUT BEATS OF TWO JOURNAL BANKS
    // Both entries of every set of journal banks 2 and 3 are filled with timeouts off and expire
    // together when TIMEOUT is written, so that both sweeps queue TIMEOUT beats at once and the issue
    // stage takes them from the two banks in turn. The orders rest at 32 levels of instruments 16 to
    // 23, all in level bank 2.
    for (int inst = 17; inst < 24; inst++)
      stim.write_register(REG_WINDOW + 8'(inst), 32'h0001_03E8, ST_CFG_WRITE);
    for (int set = 0; set < 256; set++)
      for (int bank = 4; bank < 8; bank++) begin
        room(16);
        if (set == 33 && bank >= 6)
          continue;
        stim.put(add_beat(stim.noise(), id_at(bank, set, 21'(20 + bank)), 5'(16 + set % 8), 0,
                          16'(1000 + 2 * (2 ^ (set % 8)) + 16 * ((set / 8) % 4)), 500), ST_APPLIED);
      end
    stim.write_register(REG_TIMEOUT, 0, ST_CFG_WRITE);
    drain();
    for (int set = 0; set < 256; set++)
      for (int bank = 4; bank < 8; bank++) begin
        room(16);
        if (set == 33 && bank >= 6)
          continue;
        stim.put(fill_beat(stim.noise(), id_at(bank, set, 21'(20 + bank)), 3, 0, 0, 0, 0), ST_APPLIED);
        stim.send_free(stim.workload_event(), 0, 1);
      end
    drain();
    report_late("fills of journal banks 2 and 3 with timeouts off");
    adjacent_timeouts = 0;
    started = timeouts_seen;
    stim.write_register(REG_TIMEOUT, 2, ST_CFG_WRITE);
    while (timeouts_seen < started + 1022 && cycle < cycle_limit) begin
      room(16);
      stim.send_free(stim.workload_event(), 0, 1);
    end
    drain();
    $display("timeout_pair: %0d TIMEOUT beats of two banks, %0d within two beats of another", timeouts_seen - started,
             adjacent_timeouts);
    report_late("TIMEOUT beats of two journal banks");

    // TIMEOUT BEATS AMONG EVENTS OF ORDER BANKS 0 TO 5
    // The rounds of two TIMEOUT beats in a row again, with order banks 4 and 5 and journal bank 2
    // open to the traffic, so that the event issued just before a TIMEOUT beat can fall in any order
    // bank but the pair's. No event shares a bank with the pair, so each TIMEOUT beat may cost one
    // refused offer and no more.
    stim.reserved_usage.order_banks = 8'hC0;
    stim.reserved_usage.journal_banks = 4'h8;
    rate_open();
    for (int round = 0; round < 48; round++) begin
      seen = timeouts_seen;
      stim.put(fill_beat(stim.noise(), pair[0], 20'(1 + round % 4), 0, 0, 0, 0), ST_APPLIED);
      stim.send_free(stim.workload_event(), 0, 1);
      stim.put(fill_beat(stim.noise(), pair[1], 20'(2 + round % 4), 0, 0, 0, 0), ST_APPLIED);
      while (timeouts_seen < seen + 2 && cycle < cycle_limit) begin
        room(16);
        stim.send_free(stim.workload_event(), 0, 1);
      end
      for (int index = 0; index < 40; index++) begin
        room(16);
        stim.send_free(stim.workload_event(), 0, 1);
      end
    end
    drain();
    rate_close("TIMEOUT beats among events of order banks 0 to 5");
    report_late("TIMEOUT beats among events of order banks 0 to 5");
    timeout_dirty = 1;
    tally_latency = 0;
  endtask

  task automatic run_config();
    bit [31:0] data;
    bit [31:0] ids [4];
    ready_mode = 0;
    start_block();

    // EVERY ADDRESS
    for (int address = 0; address < 256; address++)
      stim.read_register(8'(address));
    for (int address = 0; address < 256; address++) begin
      data = stim.rand32();
      if (address == REG_TIMEOUT)
        data = 32'(1 + stim.below(TIMEOUT_MAX));
      stim.write_register(8'(address), data);
    end
    for (int address = 0; address < 256; address++)
      stim.read_register(8'(address));
    stim.write_register(REG_TIMEOUT, 255, ST_CFG_REJECTED);
    stim.write_register(REG_TIMEOUT, 511, ST_CFG_REJECTED);
    stim.write_register(REG_TIMEOUT, 300, ST_CFG_REJECTED);
    stim.write_register(REG_TIMEOUT, 32'h0000_0201, ST_CFG_REJECTED);
    stim.write_register(REG_TIMEOUT, 32'h8000_0005, ST_CFG_REJECTED);
    stim.read_register(REG_TIMEOUT, ST_CFG_READ);
    stim.write_register(REG_TIMEOUT, 254, ST_CFG_WRITE);
    stim.write_register(REG_TIMEOUT, 0, ST_CFG_WRITE);
    stim.write_register(REG_TIMEOUT, 1, ST_CFG_WRITE);
    stim.read_register(REG_TIMEOUT, ST_CFG_READ);

    // back-to-back: each event sees the configuration beat before it
    for (int inst = 0; inst < 32; inst++)
      stim.write_register(REG_WINDOW + 8'(inst), 32'h0000_0000, ST_CFG_WRITE);
    stim.write_register(REG_WINDOW + 10, 32'h0001_0064, ST_CFG_WRITE);
    stim.put(add_beat(stim.noise(), 32'h1000_0001, 10, 0, 110, 7), ST_APPLIED);
    stim.read_register(REG_ORDERS + 10, ST_CFG_READ);
    stim.write_register(REG_WINDOW + 10, 32'h0001_0000, ST_CFG_REJECTED);
    stim.put(delete_beat(stim.noise(), 32'h1000_0001), ST_APPLIED);
    stim.write_register(REG_WINDOW + 10, 32'h0000_0064, ST_CFG_WRITE);
    stim.put(add_beat(stim.noise(), 32'h1000_0001, 10, 0, 110, 7), ST_REJ_DISABLED);
    stim.write_register(REG_WINDOW + 11, 32'h0001_FFF0, ST_CFG_WRITE);
    stim.put(add_beat(stim.noise(), 32'h1000_0002, 11, 1, 16'hFFFF, 7), ST_APPLIED);
    stim.put(add_beat(stim.noise(), 32'h1000_0003, 11, 1, 16'hFFEF, 7), ST_OUT_OF_WINDOW);
    stim.read_register(REG_ORDERS + 11, ST_CFG_READ);
    stim.write_register(REG_TIMEOUT, 2, ST_CFG_WRITE);
    stim.read_register(REG_TIMEOUT, ST_CFG_READ);
    stim.case_window_races();

    // COUNTERS
    for (int index = 0; index < 4; index++) begin
      ids[index] = id_at(2 + index / 2, 70, 21'(index + 1));
      stim.put(add_beat(stim.noise(), ids[index], 11, index % 2, 16'hFFF0 + 16'(index), 100), ST_APPLIED);
    end
    stim.put(fill_beat(stim.noise(), ids[0], 10, 0, 0, 0, 0), ST_APPLIED);
    stim.put(fill_beat(stim.noise(), ids[1], 10, 0, 0, 0, 0), ST_APPLIED);
    stim.put(fill_beat(stim.noise(), ids[2], 10, 1, ids[3], 10, 0), ST_UNJOURNALED, FILL2_MISMATCH);
    stim.put(fill_beat(stim.noise(), ids[2], 10, 1, ids[2], 10, 0), ST_UNJOURNALED, FILL2_UNJOURNALED);
    stim.put(modify_beat(stim.noise(), ids[0], 20, 16'hFFF0), ST_ROLLED_BACK);
    stim.put(add_beat(stim.noise(), ids[0], 11, 0, 16'hFFF0, 100), ST_REJ_EXISTS);
    stim.put(delete_beat(stim.noise(), 32'h0BAD_0BAD), ST_REJ_NOT_FOUND);
    drain();
    while (model.count_timeout == 0 && cycle < 60000)
      @(posedge clk);
    for (int address = 3; address < 8; address++)
      stim.read_register(8'(address));
    for (int address = 3; address < 8; address++)
      stim.write_register(8'(address), stim.rand32(), ST_CFG_WRITE);
    for (int address = 3; address < 8; address++)
      stim.read_register(8'(address));
    for (int address = REG_ORDERS; address < REG_ORDERS + 32; address++)
      stim.read_register(8'(address));
    drain();

    // ORDER COUNTS
    apply_reset(RESET_MIN);
    wait_ready();
    for (int inst = 0; inst < 32; inst++)
      stim.write_register(REG_WINDOW + 8'(inst), 32'h0001_03E8, ST_CFG_WRITE);
    fill_order_table(0);
    fill_order_table(1);

    // REJECT COUNTER STOPS AT ITS TOP
    for (int index = 0; index < 65540; index++) begin
      room(16);
      void'(stim.send(stim.unknown_beat(index % 2 == 0 ? 3'd0 : 3'd7)));
    end
    stim.read_register(REG_COUNT_REJECT, ST_CFG_READ);
    stim.put(stim.unknown_beat(6), ST_REJ_FORMAT);
    stim.read_register(REG_COUNT_REJECT, ST_CFG_READ);
    stim.write_register(REG_COUNT_REJECT, 0, ST_CFG_WRITE);
    stim.read_register(REG_COUNT_REJECT, ST_CFG_READ);
    drain();

    config_hold_latency();
    split_fill_latency();
    pacing_freeze_latency();
  endtask

  // LATENCY BESIDE CONFIGURATION BEATS
  // Each group of beats is offered one per cycle from an idle block with upd_ready at 1. No two
  // adjacent events share an order or level bank, so every beat, and every event taken behind a
  // configuration beat's hold, must meet the latency bound.
  task automatic config_hold_latency();
    int number;
    number = 0;
    ready_mode = 0;
    apply_reset(RESET_MIN);
    wait_ready();
    for (int inst = 0; inst < 8; inst++)
      stim.write_register(REG_WINDOW + 8'(inst), 32'h0001_03E8, ST_CFG_WRITE);
    drain();
    strict_latency = 1;
    strict_case = "among configuration beats";

    // one configuration beat, then an event
    stim.read_register(REG_VERSION, ST_CFG_READ);
    hold_add(number);
    drain();
    stim.write_register(REG_TIMEOUT, 16, ST_CFG_WRITE);
    hold_add(number);
    drain();
    stim.write_register(REG_WINDOW + 9, 32'h0001_03E8, ST_CFG_WRITE);
    stim.put(add_beat(stim.noise(), id_at(1, 140, 21'(990)), 9, 1, 1002, 5), ST_APPLIED);
    drain();

    // configuration beats in a row
    stim.read_register(REG_VERSION, ST_CFG_READ);
    stim.read_register(REG_COUNT_ROLLBACK, ST_CFG_READ);
    drain();
    stim.read_register(REG_COUNT_REJECT, ST_CFG_READ);
    stim.write_register(REG_TIMEOUT, TIMEOUT_MAX, ST_CFG_WRITE);
    stim.read_register(REG_ORDERS + 1, ST_CFG_READ);
    hold_add(number);
    drain();

    // events around a configuration beat
    hold_add(number);
    stim.read_register(REG_ORDERS + 3, ST_CFG_READ);
    hold_add(number);
    hold_add(number);
    drain();
    for (int index = 0; index < 6; index++)
      hold_add(number);
    stim.read_register(REG_COUNT_REJECT, ST_CFG_READ);
    for (int index = 0; index < 6; index++)
      hold_add(number);
    drain();

    // other kinds behind a configuration beat
    stim.read_register(REG_ORDERS + 2, ST_CFG_READ);
    stim.put(fill_beat(stim.noise(), id_at(2, 120, 21'(902)), 1, 0, 0, 0, 0), ST_APPLIED);
    drain();
    stim.read_register(REG_VERSION, ST_CFG_READ);
    stim.put(modify_beat(stim.noise(), id_at(3, 120, 21'(903)), 4, 1000), ST_APPLIED);
    stim.read_register(REG_VERSION, ST_CFG_READ);
    stim.put(delete_beat(stim.noise(), id_at(4, 120, 21'(904))), ST_APPLIED);
    stim.read_register(REG_VERSION, ST_CFG_READ);
    stim.put(stim.unknown_beat(0), ST_REJ_FORMAT);
    drain();
    strict_latency = 0;
  endtask

  // LATENCY BEHIND A SPLIT FILL
  // The first fill beat has both fills in order bank 0, so it waits at DEC through the bubble before
  // its second fill issues. No two fill beats in a row share an order or journal bank, and the orders
  // rest below the window of instrument 9, so no beat reads a level. The split is the only contention,
  // and every beat, the VERSION read included, must meet the latency bound.
  task automatic split_fill_latency();
    int banks [7] = '{2, 4, 6, 1, 3, 5, 7};
    bit [31:0] first;
    bit [31:0] partner;
    bit [31:0] others [7];
    ready_mode = 0;
    apply_reset(RESET_MIN);
    wait_ready();
    stim.write_register(REG_WINDOW + 9, 32'h0001_4E20, ST_CFG_WRITE);
    stim.write_register(REG_TIMEOUT, 0, ST_CFG_WRITE);

    // resting orders
    first = id_at(0, 150, 21'(960));
    partner = id_at(0, 151, 21'(961));
    stim.put(add_beat(stim.noise(), first, 9, 0, 100, 100000), ST_OUT_OF_WINDOW);
    stim.put(add_beat(stim.noise(), partner, 9, 0, 100, 100000), ST_OUT_OF_WINDOW);
    foreach (others[index]) begin
      others[index] = id_at(banks[index], 150, 21'(962 + index));
      stim.put(add_beat(stim.noise(), others[index], 9, 0, 100, 100000), ST_OUT_OF_WINDOW);
    end
    drain();
    strict_latency = 1;
    strict_split = 1;
    strict_case = "behind a split fill";

    // The read follows the last fill beat after 0, 1 and 2 idle cycles. One idle cycle falls in the fill
    // beat's pacing cycle and takes the read as before, and two leave the block ready with nothing offered.
    for (int gap = 0; gap < 3; gap++) begin
      stim.put(fill_beat(stim.noise(), first, 1, 1, partner, 1, 0), ST_APPLIED, FILL2_APPLIED);
      foreach (others[index])
        stim.put(fill_beat(stim.noise(), others[index], 1, 0, 0, 0, 0), ST_APPLIED);
      stim.put(fill_beat(stim.noise(), first, 1, 0, 0, 0, 0), ST_APPLIED);
      void'(stim.send(config_beat(stim.noise(), REG_VERSION, 0, stim.rand32()), gap, 0, ST_CFG_READ));
      drain();
    end
    strict_latency = 0;
    strict_split = 0;
  endtask

  // LATENCY AFTER A FREEZE IN A PACING CYCLE
  // Fill beats of orders in order banks 4, 6, 5 and 7, below the window of instrument 9, run at the full
  // fill rate. Between them a modify moves order M of instrument 8 from tick 0 to tick 16, two rows of
  // level bank 0, so its late level freezes IN to ORET while it is at LCHK, in DEC's pacing cycle after a
  // fill beat when the next fill beat follows the one behind M after 2 idle cycles. After 17 more fill
  // beats come an add below the window and a VERSION read. No two beats in a row share an order,
  // journal or level bank, M's late level is its own contention, and every beat, the read included,
  // must meet the latency bound. The group runs with 0 to 3 idle cycles after the fill beat behind M.
  task automatic pacing_freeze_latency();
    int banks [4] = '{4, 6, 5, 7};
    bit [31:0] resting [4];
    bit [31:0] mover;
    int next;
    ready_mode = 0;
    apply_reset(RESET_MIN);
    wait_ready();
    stim.write_register(REG_WINDOW + 8, 32'h0001_03E8, ST_CFG_WRITE);
    stim.write_register(REG_WINDOW + 9, 32'h0001_4E20, ST_CFG_WRITE);
    stim.write_register(REG_TIMEOUT, 0, ST_CFG_WRITE);

    // resting orders
    foreach (resting[index]) begin
      resting[index] = id_at(banks[index], 150, 21'(970 + index));
      stim.put(add_beat(stim.noise(), resting[index], 9, 0, 100, 1000000), ST_OUT_OF_WINDOW);
    end
    drain();
    strict_latency = 1;
    strict_split = 1;
    strict_case = "after a freeze in a pacing cycle";

    for (int gap = 0; gap < 4; gap++) begin
      mover = id_at(0, 150 + gap, 21'(980 + gap));
      stim.put(add_beat(stim.noise(), mover, 8, 0, 1000, 500), ST_APPLIED);
      drain();
      next = 0;
      for (int beat = 0; beat < 3; beat++) begin
        stim.put(fill_beat(stim.noise(), resting[next % 4], 1, 0, 0, 0, 0), ST_APPLIED);
        next++;
      end
      stim.put(modify_beat(stim.noise(), mover, 500, 1016), ST_APPLIED);
      stim.put(fill_beat(stim.noise(), resting[next % 4], 1, 0, 0, 0, 0), ST_APPLIED);
      next++;
      void'(stim.send(fill_beat(stim.noise(), resting[next % 4], 1, 0, 0, 0, 0), gap, 0, ST_APPLIED));
      next++;
      for (int beat = 1; beat < 17; beat++) begin
        stim.put(fill_beat(stim.noise(), resting[next % 4], 1, 0, 0, 0, 0), ST_APPLIED);
        next++;
      end
      stim.put(add_beat(stim.noise(), id_at(6, 160 + gap, 21'(990 + gap)), 9, 0, 100, 5), ST_OUT_OF_WINDOW);
      stim.put(config_beat(stim.noise(), REG_VERSION, 0, stim.rand32()), ST_CFG_READ);
      drain();
    end
    strict_latency = 0;
    strict_split = 0;
  endtask

  // An add of a new order at tick 0, in order and level bank number % 8, so that adds with
  // consecutive numbers never share a bank.
  function automatic void hold_add(ref int number);
    stim.put(add_beat(stim.noise(), id_at(number % 8, 120 + number / 8, 21'(900 + number)), 5'(number % 8),
                      number % 2, 1000, 10), ST_APPLIED);
    number++;
  endfunction

  // SEQUENCER
  initial begin
    rst_n = 0;
    ev_valid = 0;
    ev_data = 0;
    upd_ready = 1;
    scan_en = 0;
    scan_in = 0;
    cycle = 0;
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
    strict_latency = 0;
    strict_split = 0;
    strict_case = "";
    workload = 0;
    sweep_excuse = 0;
    tally_latency = 0;
    late_events = 0;
    first_late = "";
    for (int latency = 0; latency < 32; latency++)
      latency_spread[latency] = 0;
    timeout_dirty = 1;
    sweep_excuses = 0;
    adjacent_timeouts = 0;
    rate_window = 0;
    rate_refused = 0;
    rate_fills = 0;
    rate_timeouts = 0;
    last_timeout_index = -8;
    for (int bank = 0; bank < 4; bank++)
      sweep_excuse_cycle[bank] = -SWEEP_GAP;
    for (int kind = 0; kind < KINDS; kind++) begin
      kind_latency[kind] = 0;
      kind_count[kind] = 0;
    end
    ready_low_cycle = 0;
    drain_cycle = 0;
    stream_index = 0;
    last_dirty_index = 0;
    last_usage = '0;
    last_taken_cycle = 0;
    last_was_event = 0;
    next_deadline = 0;
    fills_applied = 0;
    fill_tail = 0;
    worst_latency = 0;
    beats_checked = 0;
    timeouts_seen = 0;
    contended_events = 0;
    latency_checks = 0;
    for (int group = 0; group < 3; group++) begin
      group_cycles[group] = 0;
      group_taken[group] = 0;
    end
    if (!$value$plusargs("test=%s", test))
      test = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    model = new();
    stim = new(seed);

    case (test)
      "workload":     cycle_limit = 20000;
      "timeout_idle": cycle_limit = 60000;
      "timeout_load": cycle_limit = 140000;
      "config":       cycle_limit = 150000;
      "timeout_pair": cycle_limit = 280000;
      "directed_b":   cycle_limit = 60000;
      "directed_c":   cycle_limit = 100000;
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
      "directed_c":   run_directed_c();
      "timeout_idle": run_timeout_idle();
      "timeout_load": begin
        run_timeout_load();
        run_sweep_pass_load();
      end
      "config":       run_config();
      "timeout_pair": run_timeout_pair();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    // no stray beats after the last event
    drain();
    idle(200);
    $display("sbr_tb: %0d cycles in %0t, %0d beats checked, %0d TIMEOUT beats, %0d contended events, %0d latency checks",
             cycle, $realtime, beats_checked, timeouts_seen, contended_events, latency_checks);
    print_latencies();
    if (sweep_excuses != 0)
      $display("sbr_tb: %0d late events counted behind a guaranteed sweep cycle", sweep_excuses);
    if (stim.errors != 0)
      $display("BENCH FAIL: %0d errors", stim.errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
