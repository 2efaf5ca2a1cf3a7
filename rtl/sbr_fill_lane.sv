// One fill lane, from set return to order write.
module sbr_fill_lane
  import sbr_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic                             freeze,
  // ORET
  input  logic                             oret_active,
  input  slot_t                            oret_slot,
  input  access_t                          oret_access,
  input  access_t                          mem_access,
  input  logic [FILL_LANES-1:0][10:0]      jm_targets,
  output logic [10:0]                      jm_target,
  input  logic [FILL_LANES-1:0][10:0]      waiting_targets,
  output logic [10:0]                      waiting_target,
  input  logic [7:0][127:0]               order_returns,
  input  logic [3:0][63:0]                 journal_returns,
  input  order_waiting_t [FILL_LANES-1:0]  order_waits,
  input  logic [FILL_LANES-1:0]            wait_nexts,
  input  order_posted_t [FILL_LANES-1:0]   order_posteds,
  input  journal_write_t [FILL_LANES-1:0]  journal_writes,
  input  logic [31:0][15:0]                window_base,
  output lane_result_t                     result,
  input  lane_action_t                     action,
  // JM
  input  slot_t                            jm_slot,
  input  logic                             jm_checked,
  input  logic [8:0]                       now,
  output order_waiting_t                   order_wait,
  output logic                             wait_next,        // a waiting write in the next cycle
  output journal_write_t                   journal_write,
  output logic [3:0]                       journal_banks,    // the bank of the journal write, decoded
  // LCHK
  input  logic                             reject,
  output order_write_t                     order_write,
  output logic [7:0]                       write_banks,      // the bank of the order write, decoded
  output order_posted_t                    order_posted
);

  // ORET FORWARDING
  // The set addresses are compared one cycle ahead with the lanes' JM
  // events and with their writes waiting at LCHK, which are the waiting and
  // the posted writes in the ORET cycle.
  logic [127:0]            set_q;
  logic [63:0]             journal_set_q;
  logic [FILL_LANES-1:0]   journal_match_q;
  logic [127:0]            order_set;
  logic [63:0]             journal_set;

  // Both compares are made, and the freeze, which arrives late, selects.
  // The select is an AND-OR, because synthesis turns a mux of two compares
  // into one compare behind a mux of its operands.
  logic [FILL_LANES-1:0] wait_match_held;
  logic [FILL_LANES-1:0] wait_match_next;
  logic [FILL_LANES-1:0] order_match_held;
  logic [FILL_LANES-1:0] order_match_next;
  logic [FILL_LANES-1:0] journal_match_held;
  logic [FILL_LANES-1:0] journal_match_next;

  always_comb begin
    for (int i = 0; i < FILL_LANES; i++) begin
      wait_match_held[i] = jm_targets[i] == {oret_access.bank, oret_access.row};
      wait_match_next[i] = jm_targets[i] == {mem_access.bank, mem_access.row};
      order_match_held[i] = waiting_targets[i] == {oret_access.bank, oret_access.row};
      order_match_next[i] = waiting_targets[i] == {mem_access.bank, mem_access.row};
      journal_match_held[i] = jm_targets[i][10:9] == oret_access.bank[2:1] && jm_targets[i][7:0] == oret_access.row;
      journal_match_next[i] = jm_targets[i][10:9] == mem_access.bank[2:1] && jm_targets[i][7:0] == mem_access.row;
    end
  end

  always_ff @(posedge clk) begin
    journal_match_q <= (journal_match_held & {FILL_LANES{freeze}}) | (journal_match_next & {FILL_LANES{!freeze}});
  end

  // SOURCE SELECTS
  // The set is one AND-OR over every source: a waiting write wins over a
  // posted write, which wins over the bank return and the held set. A
  // frozen event keeps its corrected sets in the JM registers, which are
  // free during the freeze, so the bank port needs no second return
  // register. A posted write that the check refused gives its kept record
  // in the written way.
  // The priority is resolved one cycle ahead and registered, so the set
  // data meets only the AND-OR and the refusal only the selects of the
  // posted halves.
  typedef struct packed {
    logic                  held;
    logic [7:0]            bank;
    logic [FILL_LANES-1:0] waiting;
    logic [FILL_LANES-1:0] posted;
  } source_t;

  function automatic source_t source_select(input logic frozen);
    source_t chosen;
    logic    open;
    logic    matched;
    chosen = '0;
    open = 1'b1;
    for (int i = FILL_LANES - 1; i >= 0; i--) begin
      matched = frozen ? wait_match_held[i] : wait_match_next[i];
      if (open && wait_nexts[i] && matched) begin
        chosen.waiting[i] = 1'b1;
        open = 1'b0;
      end
    end
    for (int i = FILL_LANES - 1; i >= 0; i--) begin
      matched = frozen ? order_match_held[i] : order_match_next[i];
      if (open && order_waits[i].valid && matched) begin
        chosen.posted[i] = 1'b1;
        open = 1'b0;
      end
    end
    if (frozen)
      chosen.held = open && oret_active;
    else
      for (int b = 0; b < 8; b++)
        chosen.bank[b] = open && mem_access.bank == 3'(b);
    return chosen;
  endfunction

  // The freeze selects last, as an AND-OR. The refusal of the LCHK event
  // applies to the posted writes of the next cycle, so it picks the taken
  // or the kept record of each half as their selects are registered.
  source_t                    select_next;
  source_t                    select_q;
  logic [FILL_LANES-1:0][1:0] posted_taken_q;
  logic [FILL_LANES-1:0][1:0] posted_kept_q;
  logic                       refused_half;

  assign select_next = (source_select(1'b1) & {$bits(source_t){freeze}})
                       | (source_select(1'b0) & {$bits(source_t){!freeze}});

  always_ff @(posedge clk) begin
    if (reset) begin
      select_q <= '0;
      posted_taken_q <= '0;
      posted_kept_q <= '0;
    end
    else begin
      select_q <= select_next;
      for (int i = 0; i < FILL_LANES; i++)
        for (int h = 0; h < 2; h++) begin
          refused_half = reject && order_waits[i].way == 1'(h);
          posted_taken_q[i][h] <= select_next.posted[i] && !refused_half;
          posted_kept_q[i][h] <= select_next.posted[i] && refused_half;
        end
    end
  end

  // RETURN SELECT
  logic [3:0] journal_select_q;
  logic       held_select_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      journal_select_q <= '0;
      held_select_q <= 1'b0;
    end
    else if (freeze) begin
      journal_select_q <= '0;
      held_select_q <= oret_active;
    end
    else begin
      for (int b = 0; b < 4; b++)
        journal_select_q[b] <= mem_access.bank[2:1] == 2'(b);
      held_select_q <= 1'b0;
    end
  end

  always_comb begin
    order_set = set_q & {128{select_q.held}};
    for (int b = 0; b < 8; b++)
      order_set = order_set | (order_returns[b] & {128{select_q.bank[b]}});
    for (int i = 0; i < FILL_LANES; i++) begin
      order_set = order_set | (order_waits[i].data & {128{select_q.waiting[i]}});
      for (int h = 0; h < 2; h++)
        order_set[64 * h +: 64] = order_set[64 * h +: 64]
                                  | (order_posteds[i].taken[64 * h +: 64] & {64{posted_taken_q[i][h]}})
                                  | (order_posteds[i].kept & {64{posted_kept_q[i][h]}});
    end

    journal_set = journal_set_q & {64{held_select_q}};
    for (int b = 0; b < 4; b++)
      journal_set = journal_set | (journal_returns[b] & {64{journal_select_q[b]}});
    for (int i = 0; i < FILL_LANES; i++)
      if (journal_writes[i].valid && journal_match_q[i])
        journal_set = journal_writes[i].data;
  end

  // ORET TAG COMPARE
  order_record_t  way_record [2];
  journal_entry_t journal_entry [2];
  logic [1:0]     hit;
  logic [1:0]     fill_fits;
  logic [1:0]     price_same;
  logic [1:0]     quantity_same;
  logic [1:0]     match;
  logic           timeout;
  logic [1:0]     slot_id;
  logic [6:0]     old_place [2];
  logic [6:0]     new_place [2];
  logic [1:0]     clash;

  assign way_record[0] = order_set[63:0];
  assign way_record[1] = order_set[127:64];
  assign journal_entry[0] = journal_set[31:0];
  assign journal_entry[1] = journal_set[63:32];
  assign timeout = oret_slot.op == OP_TIMEOUT;

  always_comb begin
    // The quantity and price compares are made for both ways, in parallel
    // with the tag compare, and the way selects their results.
    for (int i = 0; i < 2; i++) begin
      hit[i] = way_record[i].valid && way_record[i].tag == oret_access.tag;
      fill_fits[i] = oret_access.quantity != '0 && oret_access.quantity <= way_record[i].quantity;
      price_same[i] = oret_slot.price == way_record[i].price;
      quantity_same[i] = oret_slot.op == OP_MODIFY ? oret_slot.quantity == way_record[i].quantity
                                                   : way_record[i].quantity == '0;
    end

    result = '0;
    result.set_full = way_record[0].valid && way_record[1].valid;
    if (timeout) begin
      result.way = oret_slot.slot[0];
      result.found = way_record[oret_slot.slot[0]].valid;
    end
    else if (oret_slot.op == OP_ADD) begin
      result.way = way_record[0].valid;
      result.found = |hit;
    end
    else begin
      result.way = hit[1];
      result.found = |hit;
    end
    result.record = way_record[result.way];

    slot_id = {oret_access.bank[0], result.way};
    for (int i = 0; i < 2; i++)
      match[i] = journal_entry[i].valid && journal_entry[i].slot == slot_id;

    result.entry_free = !journal_entry[0].valid || !journal_entry[1].valid;
    if (timeout) begin
      result.entry = oret_slot.entry;
      result.pending = result.found && journal_entry[oret_slot.entry].valid
                       && journal_entry[oret_slot.entry].slot == oret_slot.slot
                       && journal_entry[oret_slot.entry].stamp == oret_slot.stamp;
    end
    else begin
      result.pending = result.found && |match;
      result.entry = |match ? match[1] : journal_entry[0].valid;
    end
    result.pending_quantity = journal_entry[result.entry].quantity;

    // LEVEL GEOMETRY, for both ways ahead of the tag compare
    for (int i = 0; i < 2; i++) begin
      old_place[i] = window_place(way_record[i].price, window_base[way_record[i].instrument]);
      new_place[i] = window_place(oret_slot.price, window_base[way_record[i].instrument]);
      clash[i] = old_place[i][3:1] == new_place[i][3:1] && old_place[i][5:4] != new_place[i][5:4];
    end
    result.old_in_window = old_place[result.way][6];
    result.old_tick = old_place[result.way][5:0];
    result.new_in_window = new_place[result.way][6];
    result.new_tick = new_place[result.way][5:0];
    result.ticks_clash = clash[result.way];
    for (int i = 0; i < 2; i++) begin
      result.way_key[i] = {way_record[i].instrument, way_record[i].side, way_record[i].price};
      result.way_tick[i] = old_place[i][5:0];
    end

    // QUANTITY CHECKS
    result.fill_ok = fill_fits[result.way];
    result.agree = quantity_same[result.way] && (oret_slot.op != OP_MODIFY || price_same[result.way]);
    result.moved = !price_same[result.way];
  end

  // JM REGISTERS
  logic          jm_active_q;
  lane_action_t  action_q;
  logic [2:0]    bank_q;
  logic [7:0]    row_q;
  logic          way_q;
  logic          entry_q;
  logic          pending_q;
  logic          entry_free_q;
  logic [19:0]   fill_quantity_q;
  logic [20:0]   tag_q;
  logic          stage_clk;

  sbr_clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (oret_active),
    .scan_en  (scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    action_q <= action;
    bank_q <= oret_access.bank;
    row_q <= oret_access.row;
    set_q <= order_set;
    journal_set_q <= journal_set;
    way_q <= result.way;
    entry_q <= result.entry;
    pending_q <= result.pending;
    entry_free_q <= result.entry_free;
    fill_quantity_q <= oret_access.quantity;
    tag_q <= oret_access.tag;
  end

  assign jm_target = {bank_q, row_q};

  always_ff @(posedge clk) begin
    if (reset)
      jm_active_q <= 1'b0;
    else
      jm_active_q <= !freeze && oret_active;
  end

  // JM JOURNAL MATCH
  order_record_t record;
  logic [19:0]   quantity_filled;
  logic [19:0]   quantity_restored;
  logic [19:0]   remainder;

  assign record = way_q ? set_q[127:64] : set_q[63:0];

  sbr_journal_match u_journal_match (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .active           (jm_active_q),
    .journal_bank     (bank_q[2:1]),
    .journal_row      (row_q),
    .journal_set      (journal_set_q),
    .entry            (entry_q),
    .slot_id          ({bank_q[0], way_q}),
    .pending          (pending_q),
    .entry_free       (entry_free_q),
    .fill             (action_q.fill),
    .clear            (action_q.confirm || action_q.rollback || action_q.restore),
    .fill_quantity    (fill_quantity_q),
    .order_quantity   (record.quantity),
    .new_quantity     (jm_slot.quantity),
    .now              (now),
    .quantity_filled  (quantity_filled),
    .quantity_restored(quantity_restored),
    .remainder        (remainder),
    .journal_write    (journal_write),
    .write_banks      (journal_banks)
  );

  // JM RECORD UPDATE
  // The record is formed for both outcomes of the bound check and both are
  // registered, so the check selects after the register and stays off the
  // set merge. A refused add or modify writes its set back unchanged, so
  // that every write is posted whatever the check decides, and the
  // forwarding selects need not wait for it.
  order_record_t record_taken;
  order_record_t record_kept;
  logic          write_taken;

  always_comb begin
    record_taken = record;
    record_kept = record;
    write_taken = 1'b0;
    if (action_q.write_add) begin
      record_taken = {1'b1, tag_q, jm_slot.instrument, jm_slot.side, jm_slot.price, jm_slot.quantity};
      write_taken = 1'b1;
    end
    else if (action_q.modify) begin
      if (action_q.rollback)
        record_kept.quantity = quantity_restored;
      record_taken.price = jm_slot.price;
      record_taken.quantity = jm_slot.quantity;
      write_taken = !action_q.confirm;
    end
    else if (action_q.remove) begin
      record_taken = '0;
      record_kept = '0;
      write_taken = 1'b1;
    end
    else if (action_q.fill) begin
      record_taken.quantity = quantity_filled;
      record_kept.quantity = quantity_filled;
      write_taken = 1'b1;
    end
    else if (action_q.restore) begin
      record_taken.quantity = quantity_restored;
      record_kept.quantity = quantity_restored;
      write_taken = 1'b1;
    end
  end

  // WAITING WRITE
  // The write waits one cycle at LCHK for the bound check of its event.
  logic          wait_taken_q;
  logic          wait_checked_q;
  logic [2:0]    wait_bank_q;
  logic [7:0]    wait_row_q;
  logic          wait_way_q;
  logic [127:0]  wait_data_q;
  order_record_t wait_kept_record_q;
  logic          wait_clk;

  sbr_clock_gate u_wait_gate (
    .clk      (clk),
    .enable   (jm_active_q && write_taken),
    .scan_en  (scan_en),
    .gated_clk(wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_bank_q <= bank_q;
    wait_row_q <= row_q;
    wait_way_q <= way_q;
    wait_data_q <= way_q ? {record_taken, set_q[63:0]} : {set_q[127:64], record_taken};
    wait_kept_record_q <= record_kept;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_taken_q <= 1'b0;
      wait_checked_q <= 1'b0;
    end
    else begin
      wait_taken_q <= jm_active_q && write_taken;
      wait_checked_q <= jm_active_q && jm_checked && write_taken;
    end
  end

  assign waiting_target = {wait_bank_q, wait_row_q};
  assign order_wait = {wait_taken_q, wait_checked_q, wait_way_q, wait_data_q};
  assign wait_next = jm_active_q && write_taken;

  // POSTED WRITE REGISTER
  logic          write_valid_q;
  logic [2:0]    write_bank_q;
  logic [7:0]    write_row_q;
  logic          write_way_q;
  logic [127:0]  write_taken_q;
  order_record_t write_kept_q;
  logic          write_clk;
  logic [127:0]  write_data;

  sbr_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (wait_taken_q),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank_q <= wait_bank_q;
    write_row_q <= wait_row_q;
    write_way_q <= wait_way_q;
    write_taken_q <= wait_data_q;
    write_kept_q <= wait_kept_record_q;
  end

  // The refusal is registered for each half, against the way that the
  // write takes, and the bank is decoded ahead of the bank ports' selects.
  logic [1:0] refused_q;
  logic [7:0] write_banks_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid_q <= 1'b0;
      refused_q <= '0;
      write_banks_q <= '0;
    end
    else begin
      write_valid_q <= wait_taken_q;
      for (int h = 0; h < 2; h++)
        refused_q[h] <= reject && wait_way_q == 1'(h);
      for (int b = 0; b < 8; b++)
        write_banks_q[b] <= wait_taken_q && wait_bank_q == 3'(b);
    end
  end

  assign write_banks = write_banks_q;

  always_comb begin
    for (int h = 0; h < 2; h++)
      write_data[64 * h +: 64] = refused_q[h] ? write_kept_q : write_taken_q[64 * h +: 64];
  end

  assign order_write = {write_valid_q, write_bank_q, write_row_q, write_data};
  assign order_posted = {write_taken_q, write_kept_q};

  // CHECKS
  logic [FILL_LANES-1:0] waits_checked;
  logic                  refused_forward;

  always_comb begin
    for (int i = 0; i < FILL_LANES; i++)
      waits_checked[i] = order_waits[i].checked;
    refused_forward = oret_active && (select_q.waiting & waits_checked) != '0 && reject;
  end

  always_ff @(posedge clk) begin
    if (!reset)
      forwarded_write_refused: assert (!refused_forward);
  end

endmodule
