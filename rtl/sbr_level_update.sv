// Level slots from the read address at ORET to the write-back at LUPD.
module sbr_level_update
  import sbr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  // ORET
  input  logic                  oret_valid,
  input  decision_t             oret_decision,
  input  level_read_t           oret_read_a,
  input  level_read_t           oret_read_b,
  input  logic                  oret_read_b_first,
  input  logic                  oret_levels_clash,
  input  logic [2:0]            oret_bank_b,
  input  logic                  oret_merge,
  input  logic [7:0][2:0]       buffer_next,
  output logic                  freeze,
  output logic                  near,
  // JM
  output logic [7:0]            read_valid,
  output logic [7:0][7:0]       read_row,
  // LCHK
  input  logic [7:0][63:0]      read_data,
  output level_check_t          check_level,
  output logic [7:0]            check_here,
  input  logic [7:0]            check_fail,
  output logic                  reject,
  // LUPD
  output logic [7:0][1:0]       deposit_valid,
  output logic [7:0][1:0][7:0]  deposit_row,
  output logic [7:0][1:0][63:0] deposit_data,
  output logic                  saturated,
  output logic                  hold,
  // LUPD occupancy and report
  output level_t                value_a,
  output level_t                value_b,
  output logic [63:0]           own_mask,
  output logic [63:0]           own_data
);

  typedef struct packed {
    logic       valid;
    logic       writer;
    logic       late;       // read one cycle after the other slot, at LCHK, and updated one cycle later
    logic [2:0] bank;
    logic [7:0] row;
  } word_slot_t;

  // Level work ahead of the level word
  typedef struct packed {
    logic [25:0] change;
    logic        rises;           // change above 0
    logic [23:0] clipped;         // quantity after a saturated rollback and the change, at least 0
    logic        clipped_fails;   // that quantity passes the bound
  } level_plan_t;

  // JM READ STAGE
  // The read requests and the decision are registered at the end of ORET,
  // so the level macros are driven from registers in JM. The banks of the
  // candidates and the levels are registered too, which takes their XOR off
  // the freeze.
  logic        issue_valid_q;
  decision_t   issue_decision_q;
  logic        issue_merge_q;
  decision_t   issue_decision;       // with a fill pair merged
  level_read_t issue_read_a_q;
  level_read_t issue_read_b_q;
  logic        issue_read_b_first_q;
  logic [2:0]  issue_read_bank_a_q;
  logic [2:0]  issue_read_bank_b_q;
  logic [2:0]  issue_bank_a_q;
  logic [2:0]  issue_bank_b_q;
  logic        issue_clash_q;
  logic [7:0]  issue_hot_a_q;     // banks of the levels, for the freeze
  logic [7:0]  issue_hot_b_q;

  always_ff @(posedge clk) begin
    if (reset)
      issue_valid_q <= 1'b0;
    else
      issue_valid_q <= oret_valid && !freeze;
  end

  always_ff @(posedge clk) begin
    issue_decision_q <= oret_decision;
    issue_merge_q <= oret_merge;
    issue_read_a_q <= oret_read_a;
    issue_read_b_q <= oret_read_b;
    issue_read_b_first_q <= oret_read_b_first;
    issue_read_bank_a_q <= level_bank(oret_read_a.instrument, oret_read_a.tick);
    issue_read_bank_b_q <= level_bank(oret_read_b.instrument, oret_read_b.tick);
    issue_bank_a_q <= level_bank(oret_decision.level_a.instrument, oret_decision.level_a.tick);
    issue_bank_b_q <= oret_bank_b;
    for (int k = 0; k < 8; k++) begin
      issue_hot_a_q[k] <= level_bank(oret_decision.level_a.instrument, oret_decision.level_a.tick) == 3'(k);
      issue_hot_b_q[k] <= oret_bank_b == 3'(k);
    end
    issue_clash_q <= oret_levels_clash;
  end

  assign issue_decision = merged_levels(issue_decision_q, issue_merge_q);

  // JM LEVEL READS
  // Both candidate words are read. When they share a bank the one named
  // first is read now and the other, if the event uses it, one cycle late.
  level_read_t read_a;
  level_read_t read_b;
  logic [2:0]  read_bank_a;
  logic [2:0]  read_bank_b;
  logic [7:0]  read_row_a;
  logic [7:0]  read_row_b;
  logic        late_a;        // level A is read late if it is used
  logic        late_b;

  always_comb begin
    read_a = issue_read_a_q;
    read_b = issue_read_b_q;
    if (!issue_valid_q) begin
      read_a.valid = 1'b0;
      read_b.valid = 1'b0;
    end
    read_bank_a = issue_read_bank_a_q;
    read_bank_b = issue_read_bank_b_q;
    read_row_a = level_row(read_a.instrument, read_a.side, read_a.tick);
    read_row_b = level_row(read_b.instrument, read_b.side, read_b.tick);
    late_a = issue_read_a_q.valid && issue_read_b_q.valid && issue_clash_q && issue_read_b_first_q;
    late_b = issue_read_a_q.valid && issue_read_b_q.valid && issue_clash_q && !issue_read_b_first_q;
  end

  // JM WORD SLOTS
  logic       [2:0] bank_a;
  logic       [2:0] bank_b;
  logic       [7:0] row_a;
  logic       [7:0] row_b;
  logic             same_word;
  word_slot_t       slot_word [2];
  logic             b_in_slot;    // level B uses slot 1, else it shares slot 0

  always_comb begin
    bank_a = issue_bank_a_q;
    bank_b = issue_bank_b_q;
    row_a = level_row(issue_decision.level_a.instrument, issue_decision.level_a.side, issue_decision.level_a.tick);
    row_b = level_row(issue_decision.level_b.instrument, issue_decision.level_b.side, issue_decision.level_b.tick);
    same_word = issue_decision.level_a.valid && issue_decision.level_b.valid && bank_a == bank_b && row_a == row_b;
    b_in_slot = !same_word;

    slot_word[0] = {issue_decision.level_a.valid,
                    issue_decision.level_a.writer || (same_word && issue_decision.level_b.writer), 1'b0, bank_a, row_a};
    slot_word[1] = {issue_decision.level_b.valid && !same_word, issue_decision.level_b.writer, 1'b0, bank_b, row_b};
    // A used word that was not read now, because the other candidate took
    // its bank at another row, is read late.
    slot_word[0].late = late_a;
    slot_word[1].late = late_b;
    if (!issue_valid_q) begin
      slot_word[0].valid = 1'b0;
      slot_word[1].valid = 1'b0;
    end
  end

  // STAGE STATE
  logic       check_valid_q;
  logic       check_replay_q;   // the late slot of the LUPD event, in the idle LCHK cycle behind it
  decision_t  check_decision_q;
  logic       check_b_in_slot_q;
  word_slot_t check_slot_q [2];
  level_plan_t check_plan_q [2];     // of level A and B
  level_check_t check_level_q;
  logic [7:0]  check_here_q;
  logic        check_present_q;    // the event has a checked level
  logic        check_in_slot_q;    // slot of the checked level
  logic       lupd_valid_q;
  decision_t  lupd_decision_q;
  logic       lupd_b_in_slot_q;
  logic       lupd_reject_q;
  logic       lupd_saturated_q;
  word_slot_t lupd_slot_q [2];
  logic [63:0] lupd_taken_q [2];
  logic [63:0] lupd_kept_q [2];
  logic [63:0] lupd_word [2];
  logic [1:0]  lupd_deposit;
  logic [1:0]  lupd_old_near_q [2];
  logic        near_q;

  // ORET FREEZE
  // The freeze comes from registers only, so that it reaches the front
  // stages early. It is raised for a late read of the JM event, which the
  // next event would meet at JM, and for a level bank with four writes
  // outstanding (the ORET event adds at most two, and the buffer holds
  // five).
  // The buffer entries and the writes of the LCHK and LUPD events are summed
  // one cycle ahead and registered as thresholds, so the freeze cycle
  // compares no sum and only looks up the banks of the JM writes.
  localparam int LIMIT = LEVEL_BUFFER_DEPTH - 1;

  logic [7:0][3:0] ahead;
  logic [7:0][1:0] ahead_at_q;    // at least LIMIT - 1, LIMIT - 2 writes
  logic            ahead_full_q;  // some bank at LIMIT
  logic            issue_late;
  logic            crowded;
  logic [1:0]      check_writes;

  always_comb begin
    for (int s = 0; s < 2; s++)
      check_writes[s] = check_slot_q[s].valid && check_slot_q[s].writer
                        && (check_valid_q || (check_replay_q && check_slot_q[s].late));
    for (int k = 0; k < 8; k++)
      ahead[k] = {1'b0, buffer_next[k]}
                 + {3'b0, slot_word[0].valid && slot_word[0].writer && slot_word[0].bank == 3'(k)}
                 + {3'b0, slot_word[1].valid && slot_word[1].writer && slot_word[1].bank == 3'(k)}
                 + {3'b0, check_writes[0] && check_slot_q[0].bank == 3'(k)}
                 + {3'b0, check_writes[1] && check_slot_q[1].bank == 3'(k)};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ahead_at_q <= '0;
      ahead_full_q <= 1'b0;
    end
    else begin
      ahead_full_q <= 1'b0;
      for (int k = 0; k < 8; k++) begin
        ahead_at_q[k] <= {ahead[k] >= 4'(LIMIT - 1), ahead[k] >= 4'(LIMIT - 2)};
        if (ahead[k] >= 4'(LIMIT))
          ahead_full_q <= 1'b1;
      end
    end
  end

  // The freeze terms are formed straight from the JM registers, apart from
  // the slot words. The bank and row compares of the two levels are made at
  // ORET, and the thresholds are picked by banks decoded there, so the
  // freeze meets no compare.
  logic write_a;
  logic write_b;
  logic [1:0] at_a;
  logic [1:0] at_b;

  always_comb begin
    issue_late = issue_valid_q && ((late_a && issue_decision.level_a.valid)
                                   || (late_b && issue_decision.level_b.valid));

    at_a = '0;
    at_b = '0;
    for (int k = 0; k < 8; k++) begin
      at_a = at_a | (ahead_at_q[k] & {2{issue_hot_a_q[k]}});
      at_b = at_b | (ahead_at_q[k] & {2{issue_hot_b_q[k]}});
    end
    write_a = issue_valid_q && issue_decision.level_a.valid && issue_decision.level_a.writer;
    write_b = issue_valid_q && issue_decision.level_b.valid && issue_decision.level_b.writer;
    crowded = ahead_full_q || (write_a && at_a[1]) || (write_b && at_b[1]) || (write_a && write_b && issue_clash_q && at_a[0]);
  end

  assign freeze = oret_valid && (issue_late || crowded);
  assign near = near_q;

  // READ REQUESTS, at JM and for a late slot at LCHK
  // Decoded per bank, so that the candidate compare stays off the address.
  logic [7:0] a_to_bank;
  logic [7:0] b_to_bank;

  always_comb begin
    read_valid = '0;
    read_row = '0;
    for (int k = 0; k < 8; k++) begin
      a_to_bank[k] = read_a.valid && read_bank_a == 3'(k);
      b_to_bank[k] = read_b.valid && read_bank_b == 3'(k);
      read_valid[k] = a_to_bank[k] || b_to_bank[k];
      read_row[k] = (b_to_bank[k] && (issue_read_b_first_q || !a_to_bank[k])) ? read_row_b : read_row_a;
    end
    for (int s = 0; s < 2; s++) begin
      if (check_valid_q && check_slot_q[s].valid && check_slot_q[s].late) begin
        read_valid[check_slot_q[s].bank] = 1'b1;
        read_row[check_slot_q[s].bank] = check_slot_q[s].row;
      end
    end
  end

  // A late slot is updated by the LCHK logic in the cycle after its read,
  // which the ORET freeze leaves idle, so the check registers keep the
  // event for that cycle.
  logic check_replay_next;

  assign check_replay_next = check_valid_q && ((check_slot_q[0].valid && check_slot_q[0].late)
                                               || (check_slot_q[1].valid && check_slot_q[1].late));

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid_q <= 1'b0;
      check_replay_q <= 1'b0;
    end
    else begin
      check_valid_q <= issue_valid_q;
      check_replay_q <= check_replay_next;
    end
  end

  logic check_clk;

  sbr_clock_gate u_check_gate (
    .clk      (clk),
    .enable   (!check_replay_next),
    .scan_en  (scan_en),
    .gated_clk(check_clk)
  );

  // CHECKED LEVEL
  // An event checks at most one level, because a modify that moves checks
  // only its new level. Its limits are registered once and go to every
  // level bank, which compares its own word.
  level_plan_t  plan_a;
  level_plan_t  plan_b;
  logic         checked_a;
  logic         checked_b;
  level_check_t checked;
  logic [2:0]   checked_bank;

  always_comb begin
    plan_a = level_plan(issue_decision.level_a);
    plan_b = level_plan(issue_decision.level_b);
    checked_a = issue_decision.level_a.valid && issue_decision.level_a.checked;
    checked_b = issue_decision.level_b.valid && issue_decision.level_b.checked;
    if (checked_a)
      checked = {issue_decision.level_a.tick[0], plan_a.change[23:0], plan_a.rises,
                 issue_decision.level_a.restore, issue_decision.level_a.gain, plan_a.clipped_fails};
    else
      checked = {issue_decision.level_b.tick[0], plan_b.change[23:0], plan_b.rises,
                 issue_decision.level_b.restore, issue_decision.level_b.gain, plan_b.clipped_fails};
    checked_bank = checked_a ? bank_a : bank_b;
  end

  always_ff @(posedge check_clk) begin
    check_decision_q <= issue_decision;
    check_plan_q[0] <= plan_a;
    check_plan_q[1] <= plan_b;
    check_b_in_slot_q <= b_in_slot;
    check_slot_q <= slot_word;
    check_level_q <= checked;
    check_present_q <= checked_a || checked_b;
    check_in_slot_q <= !checked_a && b_in_slot;
    for (int k = 0; k < 8; k++)
      check_here_q[k] <= (checked_a || checked_b) && checked_bank == 3'(k);
  end

  assign check_level = check_level_q;

  // LEVEL ARITHMETIC
  function automatic level_t level_half(input logic [63:0] word, input logic half);
    return half ? word[63:32] : word[31:0];
  endfunction

  // Kogge-Stone sum, because the stock adder map gives a ripple carry here.
  function automatic logic [25:0] sum26(input logic [25:0] a, input logic [25:0] b);
    logic [25:0] generate_bits;
    logic [25:0] propagate_bits;
    logic [25:0] carry;
    logic [25:0] half_sum;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    for (int span = 1; span < 26; span = span * 2)
      for (int i = 25; i >= 0; i--)
        if (i >= span) begin
          generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
        end
    carry = {generate_bits[24:0], 1'b0};
    return half_sum ^ carry;
  endfunction

  // Carry-save step. The carries come back shifted, with bit 0 free for a +1.
  function automatic logic [51:0] save3(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c,
                                        input logic carry_in);
    logic [25:0] carries;
    carries = (a & b) | (a & c) | (b & c);
    return {a ^ b ^ c, carries[24:0], carry_in};
  endfunction

  // LEVEL PLANS
  // Whatever does not depend on the level word is worked out in JM from the
  // decision registers: the change after the rollback (restore + plus -
  // minus - extra) and the quantity after a saturated rollback. LCHK adds
  // the change and the rollback quantity to the level, and the carries of
  // those sums give the bounds. A level passes its quantity bound when a
  // rising change carries out of 24 bits, goes below 0 when a falling one
  // does not, and saturates when its rollback quantity carries out.

  function automatic level_plan_t level_plan(input level_op_t op);
    level_plan_t plan;
    logic [51:0] first;
    logic [51:0] second;
    logic [51:0] clip_first;
    logic [51:0] clip_second;
    logic [25:0] clipped;
    first = save3({6'b0, op.restore}, {6'b0, op.plus}, ~{6'b0, op.minus}, 1'b1);
    second = save3(first[51:26], first[25:0], ~{6'b0, op.extra}, 1'b1);
    plan.change = sum26(second[51:26], second[25:0]);
    plan.rises = !plan.change[25] && plan.change != '0;
    clip_first = save3({6'b0, op.plus}, ~{6'b0, op.minus}, ~{6'b0, op.extra}, 1'b1);
    clip_second = save3({2'b0, LEVEL_QUANTITY_MAX}, clip_first[51:26], clip_first[25:0], 1'b1);
    clipped = sum26(clip_second[51:26], clip_second[25:0]);
    plan.clipped = clipped[25] ? '0 : clipped[23:0];
    plan.clipped_fails = !clipped[25] && clipped[24];
    return plan;
  endfunction


  // A level counts as near at 240 orders or 2,097,152 contracts. An event
  // changes a level by at most one order and 2,097,150 contracts, and DEC
  // reads the count up to six events before the bound check that it
  // guards, so a level that the check can refuse was near when DEC read it.
  function automatic logic level_near(input level_t level);
    return level.count[7:4] == 4'hF || level.quantity[23:21] != '0;
  endfunction

  // LCHK LEVEL UPDATE LOOP
  // A word written by the event one cycle ahead is not in the bank yet, so
  // its result register replaces the read. Events further ahead are in the
  // bank's posted buffer, which corrects the read data.
  logic [63:0] check_word [2];
  logic        check_saturated;

  // WORD SELECTS, one cycle ahead
  // The slots that enter LCHK are compared with those that enter LUPD at the
  // same edge, and the selects are registered together with the bound check
  // outcome of the LUPD result, so that the word of a slot is one AND-OR
  // over the banks and the LUPD results with selects from registers.
  word_slot_t  lupd_slot_next [2];
  word_slot_t  check_slot_next [2];
  logic        check_in_slot_next;
  logic        lupd_valid_next;
  logic        reject_next;
  logic [1:0]  forward_next [2];
  logic [1:0]  check_forward_next;
  logic [1:0]  taken_select_q [2];    // slot, LUPD result
  logic [1:0]  kept_select_q [2];
  logic [7:0]  bank_select_q [2];
  logic [1:0]  check_taken_q;         // for the checked slot
  logic [1:0]  check_kept_q;
  logic        check_forward_q;

  function automatic logic [1:0] forward_pick(input logic [1:0] forward);
    return {forward[1], forward == 2'b01};
  endfunction

  always_comb begin
    lupd_valid_next = check_valid_q || check_replay_q;
    reject_next = check_replay_q ? lupd_reject_q : reject;
    for (int p = 0; p < 2; p++) begin
      lupd_slot_next[p] = (!check_replay_q || check_slot_q[p].late) ? check_slot_q[p] : lupd_slot_q[p];
      if (check_replay_q && !check_slot_q[p].late)
        lupd_slot_next[p].writer = 1'b0;
      if (check_replay_q)
        lupd_slot_next[p].late = 1'b0;
      check_slot_next[p] = check_replay_next ? check_slot_q[p] : slot_word[p];
    end
    check_in_slot_next = check_replay_next ? check_in_slot_q : !checked_a && b_in_slot;
    for (int s = 0; s < 2; s++)
      for (int p = 0; p < 2; p++)
        forward_next[s][p] = lupd_valid_next && lupd_slot_next[p].valid && lupd_slot_next[p].writer
                             && !lupd_slot_next[p].late && lupd_slot_next[p].bank == check_slot_next[s].bank
                             && lupd_slot_next[p].row == check_slot_next[s].row;
    check_forward_next = check_in_slot_next ? forward_next[1] : forward_next[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_select_q <= '{default: '0};
      kept_select_q <= '{default: '0};
      check_taken_q <= '0;
      check_kept_q <= '0;
      check_forward_q <= 1'b0;
    end
    else begin
      for (int s = 0; s < 2; s++) begin
        taken_select_q[s] <= forward_pick(forward_next[s]) & {2{!reject_next}};
        kept_select_q[s] <= forward_pick(forward_next[s]) & {2{reject_next}};
      end
      check_taken_q <= forward_pick(check_forward_next) & {2{!reject_next}};
      check_kept_q <= forward_pick(check_forward_next) & {2{reject_next}};
      check_forward_q <= check_forward_next != '0;
    end
    for (int s = 0; s < 2; s++)
      for (int k = 0; k < 8; k++)
        bank_select_q[s][k] <= forward_next[s] == '0 && check_slot_next[s].bank == 3'(k);
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      check_word[s] = '0;
      for (int p = 0; p < 2; p++)
        check_word[s] = check_word[s] | (lupd_taken_q[p] & {64{taken_select_q[s][p]}})
                        | (lupd_kept_q[p] & {64{kept_select_q[s][p]}});
      for (int k = 0; k < 8; k++)
        check_word[s] = check_word[s] | (read_data[k] & {64{bank_select_q[s][k]}});
    end
  end

  // BOUND CHECK
  // A checked word read from a bank is compared in that bank. A forwarded
  // word comes from the LUPD registers and is compared here.
  logic [63:0] forward_word;
  level_t      forward_level;
  logic        forward_beyond;
  logic        forward_saturates;
  logic        forward_fail;

  always_comb begin
    forward_word = '0;
    for (int p = 0; p < 2; p++)
      forward_word = forward_word | (lupd_taken_q[p] & {64{check_taken_q[p]}}) | (lupd_kept_q[p] & {64{check_kept_q[p]}});
    forward_level = level_half(forward_word, check_level_q.half);
  end

  sbr_level_carry u_forward_beyond (
    .a    (forward_level.quantity),
    .b    (check_level_q.change),
    .carry(forward_beyond)
  );

  sbr_level_carry u_forward_saturates (
    .a    (forward_level.quantity),
    .b    ({4'b0, check_level_q.restore}),
    .carry(forward_saturates)
  );

  assign forward_fail = check_present_q
                        && ((check_level_q.gain && forward_level.count == 8'hFF)
                            || (forward_saturates ? check_level_q.clipped_fails : check_level_q.rises && forward_beyond));
  assign check_here = check_here_q;
  assign reject = check_valid_q && check_decision_q.bound_check && (check_forward_q ? forward_fail : check_fail != '0);

  // SLOT RESULTS
  // Each half of a slot's word meets at most one level, so two levels in one
  // word do not chain two adders. Both outcomes of the bound check are
  // registered, and the check selects after the register.
  logic [63:0] kept_result [2];
  logic [63:0] taken_result [2];
  logic [1:0]  saturates [2];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic        use_a;
      logic        use_b;
      level_op_t   op;
      level_plan_t plan;
      level_t      level;
      logic [23:0] changed;
      logic        changed_carry;
      logic [23:0] restored;
      logic        restored_carry;
      level_t      taken;
      level_t      kept;

      always_comb begin
        use_a = s == 0 && check_decision_q.level_a.valid && check_decision_q.level_a.tick[0] == 1'(h);
        use_b = !use_a && (s == 0 ? !check_b_in_slot_q : check_b_in_slot_q) && check_decision_q.level_b.valid
                && check_decision_q.level_b.tick[0] == 1'(h);
        op = use_a ? check_decision_q.level_a : check_decision_q.level_b;
        plan = use_a ? check_plan_q[0] : check_plan_q[1];
        level = level_half(check_word[s], 1'(h));
      end

      sbr_level_adder u_change (
        .a    (level.quantity),
        .b    (plan.change[23:0]),
        .sum  (changed),
        .carry(changed_carry)
      );

      sbr_level_adder u_restore (
        .a    (level.quantity),
        .b    ({4'b0, op.restore}),
        .sum  (restored),
        .carry(restored_carry)
      );

      // A saturated rollback holds the level at 16,777,215 before the
      // change, and a level that would go below 0 is held at 0.
      always_comb begin
        taken = level;
        kept = level;
        if (use_a || use_b) begin
          kept.quantity = restored_carry ? LEVEL_QUANTITY_MAX : restored;
          if (restored_carry)
            taken.quantity = plan.clipped;
          else if (plan.change[25] && !changed_carry)
            taken.quantity = '0;
          else
            taken.quantity = changed;
          taken.count = level.count + {7'b0, op.gain} - {7'b0, op.lose};
        end
      end

      assign taken_result[s][32 * h +: 32] = taken;
      assign kept_result[s][32 * h +: 32] = kept;
      assign saturates[s][h] = restored_carry;
    end
  end

  assign check_saturated = check_decision_q.level_a.valid && check_decision_q.level_a.writer
                           && saturates[0][check_decision_q.level_a.tick[0]];

  // In the replay the other slot keeps the result that it wrote one cycle
  // earlier, for the report and the occupancy bits, and is not written again.
  // The check registers still hold the event, and only the bound check
  // outcome, which LCHK does not repeat, is held here.
  always_ff @(posedge clk) begin
    if (reset)
      lupd_valid_q <= 1'b0;
    else
      lupd_valid_q <= check_valid_q || check_replay_q;
  end

  always_ff @(posedge clk) begin
    lupd_decision_q <= check_decision_q;
    lupd_b_in_slot_q <= check_b_in_slot_q;
    if (!check_replay_q)
      lupd_reject_q <= reject;
    lupd_saturated_q <= check_saturated && check_slot_q[0].late == check_replay_q;
    lupd_slot_q <= lupd_slot_next;
    for (int s = 0; s < 2; s++) begin
      for (int h = 0; h < 2; h++)
        lupd_old_near_q[s][h] <= level_near(level_half(check_word[s], 1'(h)));
    end
  end

  // The results of a slot are held behind a clock gate, which keeps a hold
  // mux off the level update loop.
  for (genvar s = 0; s < 2; s++) begin : g_result
    logic result_clk;

    sbr_clock_gate u_result_gate (
      .clk      (clk),
      .enable   (!check_replay_q || check_slot_q[s].late),
      .scan_en  (scan_en),
      .gated_clk(result_clk)
    );

    logic [63:0] taken_q;
    logic [63:0] kept_q;

    always_ff @(posedge result_clk) begin
      taken_q <= taken_result[s];
      kept_q <= kept_result[s];
    end

    assign lupd_taken_q[s] = taken_q;
    assign lupd_kept_q[s] = kept_q;
  end

  // The outcome is registered once more for each slot, which splits the
  // select fan-out. A slot without a level holds one word in both results.
  logic [1:0] lupd_kept_select_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++)
      lupd_kept_select_q[s] <= reject_next && check_slot_q[s].valid;
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      lupd_word[s] = lupd_kept_select_q[s] ? lupd_kept_q[s] : lupd_taken_q[s];
      lupd_deposit[s] = lupd_valid_q && lupd_slot_q[s].valid && lupd_slot_q[s].writer && !lupd_slot_q[s].late;
    end
  end

  // LUPD WRITE-BACK
  logic [63:0] final_word [2];

  assign final_word = lupd_word;
  assign saturated = lupd_valid_q && lupd_saturated_q;
  assign hold = lupd_valid_q && ((lupd_slot_q[0].valid && lupd_slot_q[0].late)
                                 || (lupd_slot_q[1].valid && lupd_slot_q[1].late));

  // LEVELS NEAR A BOUND
  logic [12:0] near_count_q;
  logic [3:0]  near_rise_q;
  logic [3:0]  near_fall_q;
  logic [1:0]  old_near [2];
  logic [12:0] near_count_next;

  always_comb begin
    old_near = lupd_old_near_q;
    near_count_next = near_count_q;
    for (int e = 0; e < 4; e++)
      near_count_next = near_count_next + {12'b0, near_rise_q[e]} - {12'b0, near_fall_q[e]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      near_rise_q <= '0;
      near_fall_q <= '0;
      near_count_q <= '0;
      near_q <= 1'b0;
    end
    else begin
      for (int s = 0; s < 2; s++)
        for (int h = 0; h < 2; h++) begin
          near_rise_q[2 * s + h] <= lupd_deposit[s] && level_near(level_half(final_word[s], 1'(h)))
                                    && !old_near[s][h];
          near_fall_q[2 * s + h] <= lupd_deposit[s] && !level_near(level_half(final_word[s], 1'(h)))
                                    && old_near[s][h];
        end
      near_count_q <= near_count_next;
      near_q <= near_count_next != '0;
    end
  end

  // Data go to every bank. Each bank takes its valid and row from registers
  // of its own, which load only for a write to that bank, so that the row
  // compares of the eight buffers share no net.
  logic [7:0][1:0]      deposit_valid_q;
  logic [7:0][1:0][7:0] deposit_row_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++)
      for (int s = 0; s < 2; s++) begin
        deposit_valid_q[k][s] <= !reset && lupd_valid_next && lupd_slot_next[s].valid && lupd_slot_next[s].writer
                                 && !lupd_slot_next[s].late && lupd_slot_next[s].bank == 3'(k);
        if (lupd_slot_next[s].bank == 3'(k))
          deposit_row_q[k][s] <= lupd_slot_next[s].row;
      end
  end

  always_comb begin
    for (int k = 0; k < 8; k++)
      for (int s = 0; s < 2; s++) begin
        deposit_valid[k][s] = deposit_valid_q[k][s];
        deposit_row[k][s] = deposit_row_q[k][s];
        deposit_data[k][s] = final_word[s];
      end
  end

  // OCCUPANCY BITS AND LEVELS
  logic occupied_a;
  logic occupied_b;

  assign value_a = level_half(final_word[0], lupd_decision_q.level_a.tick[0]);
  assign value_b = level_half(lupd_b_in_slot_q ? final_word[1] : final_word[0], lupd_decision_q.level_b.tick[0]);

  always_comb begin
    occupied_a = value_a.count != '0;
    occupied_b = value_b.count != '0;
    own_mask = '0;
    own_data = '0;
    if (lupd_valid_q && lupd_decision_q.level_a.valid && lupd_decision_q.level_a.writer) begin
      own_mask[lupd_decision_q.level_a.tick] = 1'b1;
      own_data[lupd_decision_q.level_a.tick] = occupied_a;
    end
    if (lupd_valid_q && lupd_decision_q.level_b.valid && lupd_decision_q.level_b.writer) begin
      own_mask[lupd_decision_q.level_b.tick] = 1'b1;
      own_data[lupd_decision_q.level_b.tick] = occupied_b;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      late_read_held: assert (!(check_valid_q && issue_valid_q
                                && ((check_slot_q[0].valid && check_slot_q[0].late)
                                    || (check_slot_q[1].valid && check_slot_q[1].late))));
      late_never_checked: assert (!(check_valid_q && check_decision_q.bound_check
                                    && ((check_slot_q[0].late && check_decision_q.level_a.checked)
                                        || (check_slot_q[1].late && check_decision_q.level_b.checked))));
    end
  end

endmodule
