// Level slots from the read at ORET to the write-back at LUPD.
module sbr_level_update
  import sbr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  // ORET
  input  logic                  oret_valid,
  input  decision_t             oret_decision,
  input  level_read_t           oret_read_a,
  input  level_read_t           oret_read_b,
  input  logic                  oret_read_b_first,
  input  logic [7:0][2:0]       buffer_count,
  output logic                  freeze,
  output logic [7:0]            read_valid,
  output logic [7:0][7:0]       read_row,
  // JM
  input  logic [7:0][63:0]      read_data,
  output logic                  reject,
  // LUPD
  output logic [7:0][1:0]       deposit_valid,
  output logic [7:0][1:0][7:0]  deposit_row,
  output logic [7:0][1:0][63:0] deposit_data,
  output logic                  saturated,
  // OCC
  output level_t                value_a,
  output level_t                value_b,
  output logic [63:0]           own_mask,
  output logic [63:0]           own_data
);

  typedef struct packed {
    logic       valid;
    logic       writer;
    logic       late;       // read one cycle after the other slot, at JM
    logic [2:0] bank;
    logic [7:0] row;
  } word_slot_t;

  // ORET LEVEL READS
  // Both candidate words are read. When they share a bank the one named
  // first is read now and the other, if the event uses it, one cycle late.
  logic [2:0] read_bank_a;
  logic [2:0] read_bank_b;
  logic [7:0] read_row_a;
  logic [7:0] read_row_b;
  logic       read_collide;

  always_comb begin
    read_bank_a = level_bank(oret_read_a.instrument, oret_read_a.tick);
    read_bank_b = level_bank(oret_read_b.instrument, oret_read_b.tick);
    read_row_a = level_row(oret_read_a.instrument, oret_read_a.side, oret_read_a.tick);
    read_row_b = level_row(oret_read_b.instrument, oret_read_b.side, oret_read_b.tick);
    read_collide = oret_read_a.valid && oret_read_b.valid && read_bank_a == read_bank_b;
  end

  // ORET WORD SLOTS
  logic       [2:0] bank_a;
  logic       [2:0] bank_b;
  logic       [7:0] row_a;
  logic       [7:0] row_b;
  logic             same_word;
  word_slot_t       slot_word [2];
  logic             b_in_slot;    // level B uses slot 1, else it shares slot 0

  always_comb begin
    bank_a = level_bank(oret_decision.level_a.instrument, oret_decision.level_a.tick);
    bank_b = level_bank(oret_decision.level_b.instrument, oret_decision.level_b.tick);
    row_a = level_row(oret_decision.level_a.instrument, oret_decision.level_a.side, oret_decision.level_a.tick);
    row_b = level_row(oret_decision.level_b.instrument, oret_decision.level_b.side, oret_decision.level_b.tick);
    same_word = oret_decision.level_a.valid && oret_decision.level_b.valid && bank_a == bank_b && row_a == row_b;
    b_in_slot = !same_word;

    slot_word[0] = {oret_decision.level_a.valid, oret_decision.level_a.writer || (same_word && oret_decision.level_b.writer),
                    1'b0, bank_a, row_a};
    slot_word[1] = {oret_decision.level_b.valid && !same_word, oret_decision.level_b.writer, 1'b0, bank_b, row_b};
    // A used word that was not read now, because the other candidate took
    // its bank at another row, is read late.
    if (read_collide && oret_read_b_first && read_row_a != read_row_b)
      slot_word[0].late = 1'b1;
    if (read_collide && !oret_read_b_first && read_row_a != read_row_b)
      slot_word[1].late = 1'b1;
    if (!oret_valid) begin
      slot_word[0].valid = 1'b0;
      slot_word[1].valid = 1'b0;
    end
  end

  // STAGE STATE
  logic       jm_valid_q;
  decision_t  jm_decision_q;
  logic       jm_b_in_slot_q;
  word_slot_t jm_slot_q [2];
  logic       lupd_valid_q;
  decision_t  lupd_decision_q;
  logic       lupd_b_in_slot_q;
  logic       lupd_reject_q;
  logic       lupd_saturated_q;
  word_slot_t lupd_slot_q [2];
  logic [63:0] lupd_word_q [2];

  // ORET FREEZE
  // The freeze comes from registers only, so that it reaches the front
  // stages early: a late read at JM, or a level bank with three writes
  // outstanding (the ORET event adds at most two, and the buffer holds four).
  logic [7:0][3:0] outstanding;
  logic            jm_late;
  logic            crowded;

  always_comb begin
    crowded = 1'b0;
    for (int k = 0; k < 8; k++) begin
      outstanding[k] = {1'b0, buffer_count[k]}
                       + {3'b0, jm_valid_q && jm_slot_q[0].valid && jm_slot_q[0].writer && jm_slot_q[0].bank == 3'(k)}
                       + {3'b0, jm_valid_q && jm_slot_q[1].valid && jm_slot_q[1].writer && jm_slot_q[1].bank == 3'(k)}
                       + {3'b0, lupd_valid_q && lupd_slot_q[0].valid && lupd_slot_q[0].writer && lupd_slot_q[0].bank == 3'(k)}
                       + {3'b0, lupd_valid_q && lupd_slot_q[1].valid && lupd_slot_q[1].writer && lupd_slot_q[1].bank == 3'(k)};
      if (outstanding[k] >= 4'(LEVEL_BUFFER_DEPTH - 1))
        crowded = 1'b1;
    end
    jm_late = jm_valid_q && ((jm_slot_q[0].valid && jm_slot_q[0].late) || (jm_slot_q[1].valid && jm_slot_q[1].late));
  end

  assign freeze = oret_valid && (jm_late || crowded);

  // READ REQUESTS, at ORET and for a late slot at JM
  // Decoded per bank, so that the candidate compare stays off the address.
  logic [7:0] a_to_bank;
  logic [7:0] b_to_bank;

  always_comb begin
    read_valid = '0;
    read_row = '0;
    for (int k = 0; k < 8; k++) begin
      a_to_bank[k] = oret_read_a.valid && read_bank_a == 3'(k);
      b_to_bank[k] = oret_read_b.valid && read_bank_b == 3'(k);
      read_valid[k] = !freeze && (a_to_bank[k] || b_to_bank[k]);
      read_row[k] = (b_to_bank[k] && (oret_read_b_first || !a_to_bank[k])) ? read_row_b : read_row_a;
    end
    for (int s = 0; s < 2; s++) begin
      if (jm_valid_q && jm_slot_q[s].valid && jm_slot_q[s].late) begin
        read_valid[jm_slot_q[s].bank] = 1'b1;
        read_row[jm_slot_q[s].bank] = jm_slot_q[s].row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      jm_valid_q <= 1'b0;
    else
      jm_valid_q <= oret_valid && !freeze;
  end

  // JM data loads in every cycle and only the valid bit sees the freeze.
  always_ff @(posedge clk) begin
    jm_decision_q <= oret_decision;
    jm_b_in_slot_q <= b_in_slot;
    jm_slot_q <= slot_word;
  end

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

  // Level quantity after the rollback and the change. The operands are
  // reduced in carry-save form before the level arrives, so the level sees
  // one carry-save step and one adder. The clipped case has its own sum.
  function automatic logic [25:0] level_sum(input level_t level, input level_op_t op);
    logic [51:0] first;
    logic [51:0] second;
    logic [51:0] third;
    logic [51:0] clip_first;
    logic [51:0] clip_second;
    logic [25:0] restored;
    first = save3({6'b0, op.restore}, {6'b0, op.plus}, ~{6'b0, op.minus}, 1'b1);
    second = save3(first[51:26], first[25:0], ~{6'b0, op.extra}, 1'b1);
    third = save3({2'b0, level.quantity}, second[51:26], second[25:0], 1'b0);
    clip_first = save3({6'b0, op.plus}, ~{6'b0, op.minus}, ~{6'b0, op.extra}, 1'b1);
    clip_second = save3({2'b0, LEVEL_QUANTITY_MAX}, clip_first[51:26], clip_first[25:0], 1'b1);
    restored = sum26({2'b0, level.quantity}, {6'b0, op.restore});
    if (restored[24])
      return sum26(clip_second[51:26], clip_second[25:0]);
    return sum26(third[51:26], third[25:0]);
  endfunction

  function automatic level_t level_result(input level_t level, input level_op_t op, input logic [25:0] sum,
                                          input logic rejected);
    level_t result;
    logic [25:0] restored;
    restored = sum26({2'b0, level.quantity}, {6'b0, op.restore});
    result = level;
    if (rejected) begin
      result.quantity = restored[24] ? LEVEL_QUANTITY_MAX : restored[23:0];
    end
    else begin
      result.quantity = sum[25] ? '0 : sum[23:0];
      result.count = level.count + {7'b0, op.gain} - {7'b0, op.lose};
    end
    return result;
  endfunction

  function automatic logic [63:0] word_update(input logic [63:0] word, input level_op_t op, input logic rejected);
    logic [63:0] result;
    level_t      level;
    level = level_half(word, op.tick[0]);
    result = word;
    if (op.valid) begin
      if (op.tick[0])
        result[63:32] = level_result(level, op, level_sum(level, op), rejected);
      else
        result[31:0] = level_result(level, op, level_sum(level, op), rejected);
    end
    return result;
  endfunction

  function automatic logic level_fails(input level_t level, input level_op_t op);
    logic [25:0] sum;
    sum = level_sum(level, op);
    return op.valid && op.checked && ((op.gain && level.count == 8'hFF) || (!sum[25] && sum[24]));
  endfunction

  // JM LEVEL UPDATE LOOP
  // A word written by the event one cycle ahead is not in the bank yet, so
  // its result register replaces the read. Events further ahead are in the
  // bank's posted buffer, which corrects the read data.
  logic [63:0] jm_word [2];
  logic [63:0] jm_word_a;
  logic [63:0] jm_word_b;
  logic        fail_a;
  logic        fail_b;
  logic [63:0] jm_result [2];
  logic        jm_saturated;
  level_t      jm_level_a;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      jm_word[s] = read_data[jm_slot_q[s].bank];
      for (int p = 0; p < 2; p++)
        if (lupd_valid_q && lupd_slot_q[p].valid && lupd_slot_q[p].writer && !lupd_slot_q[p].late
            && lupd_slot_q[p].bank == jm_slot_q[s].bank && lupd_slot_q[p].row == jm_slot_q[s].row)
          jm_word[s] = lupd_word_q[p];
    end
    jm_word_a = jm_word[0];
    jm_word_b = jm_b_in_slot_q ? jm_word[1] : jm_word[0];
    fail_a = level_fails(level_half(jm_word_a, jm_decision_q.level_a.tick[0]), jm_decision_q.level_a);
    fail_b = level_fails(level_half(jm_word_b, jm_decision_q.level_b.tick[0]), jm_decision_q.level_b);
  end

  assign reject = jm_valid_q && jm_decision_q.bound_check && (fail_a || fail_b);

  // Both outcomes are formed and the bound check only selects.
  logic [63:0] kept_result [2];
  logic [63:0] taken_result [2];

  always_comb begin
    kept_result[0] = word_update(jm_word[0], jm_decision_q.level_a, 1'b1);
    taken_result[0] = word_update(jm_word[0], jm_decision_q.level_a, 1'b0);
    kept_result[1] = jm_word[1];
    taken_result[1] = jm_word[1];
    if (jm_b_in_slot_q) begin
      kept_result[1] = word_update(jm_word[1], jm_decision_q.level_b, 1'b1);
      taken_result[1] = word_update(jm_word[1], jm_decision_q.level_b, 1'b0);
    end
    else begin
      kept_result[0] = word_update(kept_result[0], jm_decision_q.level_b, 1'b1);
      taken_result[0] = word_update(taken_result[0], jm_decision_q.level_b, 1'b0);
    end
    for (int s = 0; s < 2; s++)
      jm_result[s] = reject ? kept_result[s] : taken_result[s];
    jm_level_a = level_half(jm_word_a, jm_decision_q.level_a.tick[0]);
    jm_saturated = jm_decision_q.level_a.valid && jm_decision_q.level_a.writer
                   && sum26({2'b0, jm_level_a.quantity}, {6'b0, jm_decision_q.level_a.restore}) > 26'(LEVEL_QUANTITY_MAX);
  end

  always_ff @(posedge clk) begin
    if (reset)
      lupd_valid_q <= 1'b0;
    else
      lupd_valid_q <= jm_valid_q;
  end

  always_ff @(posedge clk) begin
    lupd_decision_q <= jm_decision_q;
    lupd_b_in_slot_q <= jm_b_in_slot_q;
    lupd_slot_q <= jm_slot_q;
    lupd_reject_q <= reject;
    lupd_saturated_q <= jm_saturated && !jm_slot_q[0].late;
    lupd_word_q <= jm_result;
  end

  // LUPD LATE LEVEL AND WRITE-BACK
  logic [63:0] final_word [2];
  logic        late_saturated;
  level_t      late_level_a;

  always_comb begin
    final_word = lupd_word_q;
    if (lupd_slot_q[0].late)
      final_word[0] = word_update(read_data[lupd_slot_q[0].bank], lupd_decision_q.level_a, lupd_reject_q);
    if (lupd_slot_q[1].late)
      final_word[1] = word_update(read_data[lupd_slot_q[1].bank], lupd_decision_q.level_b, lupd_reject_q);
    late_level_a = level_half(read_data[lupd_slot_q[0].bank], lupd_decision_q.level_a.tick[0]);
    late_saturated = lupd_slot_q[0].late && lupd_decision_q.level_a.valid && lupd_decision_q.level_a.writer
                     && sum26({2'b0, late_level_a.quantity}, {6'b0, lupd_decision_q.level_a.restore})
                        > 26'(LEVEL_QUANTITY_MAX);
  end

  assign saturated = lupd_valid_q && (lupd_saturated_q || late_saturated);

  always_comb begin
    deposit_valid = '0;
    deposit_row = '0;
    deposit_data = '0;
    for (int s = 0; s < 2; s++) begin
      if (lupd_valid_q && lupd_slot_q[s].valid && lupd_slot_q[s].writer) begin
        deposit_valid[lupd_slot_q[s].bank][s] = 1'b1;
        deposit_row[lupd_slot_q[s].bank][s] = lupd_slot_q[s].row;
        deposit_data[lupd_slot_q[s].bank][s] = final_word[s];
      end
    end
  end

  // OCC OUTPUTS
  level_t new_a;
  level_t new_b;

  assign new_a = level_half(final_word[0], lupd_decision_q.level_a.tick[0]);
  assign new_b = level_half(lupd_b_in_slot_q ? final_word[1] : final_word[0], lupd_decision_q.level_b.tick[0]);

  always_ff @(posedge clk) begin
    value_a <= new_a;
    value_b <= new_b;
    own_mask <= '0;
    own_data <= '0;
    if (lupd_valid_q && lupd_decision_q.level_a.valid && lupd_decision_q.level_a.writer) begin
      own_mask[lupd_decision_q.level_a.tick] <= 1'b1;
      own_data[lupd_decision_q.level_a.tick] <= new_a.count != '0;
    end
    if (lupd_valid_q && lupd_decision_q.level_b.valid && lupd_decision_q.level_b.writer) begin
      own_mask[lupd_decision_q.level_b.tick] <= 1'b1;
      own_data[lupd_decision_q.level_b.tick] <= new_b.count != '0;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      late_read_held: assert (!(jm_late && oret_valid && !freeze));
      late_never_checked: assert (!(jm_valid_q && jm_decision_q.bound_check
                                    && ((jm_slot_q[0].late && jm_decision_q.level_a.checked)
                                        || (jm_slot_q[1].late && jm_decision_q.level_b.checked))));
    end
  end

endmodule
