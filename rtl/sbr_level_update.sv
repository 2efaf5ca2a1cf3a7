// Level slots: read requests and the ORET freeze, bound check at JM, level update at LUPD.
module sbr_level_update
  import sbr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  // ORET
  input  logic                  oret_valid,
  input  decision_t             oret_decision,
  input  logic [7:0][1:0]       buffer_count,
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

  // ORET: WORD SLOTS
  logic [2:0]   bank_a;
  logic [2:0]   bank_b;
  logic [7:0]   row_a;
  logic [7:0]   row_b;
  logic         same_word;
  logic         double;
  word_slot_t   slot_word [2];
  logic         b_in_slot;    // level B uses slot 1, else it shares slot 0

  always_comb begin
    bank_a = level_bank(oret_decision.level_a.instrument, oret_decision.level_a.tick);
    bank_b = level_bank(oret_decision.level_b.instrument, oret_decision.level_b.tick);
    row_a = level_row(oret_decision.level_a.instrument, oret_decision.level_a.side, oret_decision.level_a.tick);
    row_b = level_row(oret_decision.level_b.instrument, oret_decision.level_b.side, oret_decision.level_b.tick);
    same_word = oret_decision.level_a.valid && oret_decision.level_b.valid && bank_a == bank_b && row_a == row_b;
    double = oret_decision.level_a.valid && oret_decision.level_b.valid && bank_a == bank_b && row_a != row_b;
    b_in_slot = !same_word;

    slot_word[0] = '{valid: oret_decision.level_a.valid,
                     writer: oret_decision.level_a.writer || (same_word && oret_decision.level_b.writer),
                     late: 1'b0, bank: bank_a, row: row_a};
    slot_word[1] = '{valid: oret_decision.level_b.valid && !same_word, writer: oret_decision.level_b.writer,
                     late: 1'b0, bank: bank_b, row: row_b};
    // The gaining level of a price move must be read on time for the bound check.
    if (double) begin
      if (oret_decision.level_b.checked)
        slot_word[0].late = 1'b1;
      else
        slot_word[1].late = 1'b1;
    end
    if (!oret_valid) begin
      slot_word[0].valid = 1'b0;
      slot_word[1].valid = 1'b0;
    end
  end

  // JM, LUPD STAGE STATE
  logic       jm_valid_q;
  decision_t  jm_decision_q;
  logic       jm_b_in_slot_q;
  word_slot_t jm_slot_q [2];
  logic       lupd_valid_q;
  decision_t  lupd_decision_q;
  logic       lupd_b_in_slot_q;
  logic       lupd_reject_q;
  word_slot_t lupd_slot_q [2];
  level_t     lupd_word_q [2][2];

  // ORET: FREEZE
  logic [7:0] jm_writer_banks;
  logic [7:0] jm_late_banks;
  logic [7:0][1:0] jm_deposits;
  logic [7:0][1:0] lupd_deposits;
  logic [1:0] contention;
  logic [7:0] crowded;

  always_comb begin
    jm_writer_banks = '0;
    jm_late_banks = '0;
    jm_deposits = '0;
    lupd_deposits = '0;
    for (int s = 0; s < 2; s++) begin
      if (jm_valid_q && jm_slot_q[s].valid && jm_slot_q[s].writer) begin
        jm_writer_banks[jm_slot_q[s].bank] = 1'b1;
        jm_deposits[jm_slot_q[s].bank] = jm_deposits[jm_slot_q[s].bank] + 2'd1;
      end
      if (jm_valid_q && jm_slot_q[s].valid && jm_slot_q[s].late)
        jm_late_banks[jm_slot_q[s].bank] = 1'b1;
      if (lupd_valid_q && lupd_slot_q[s].valid && lupd_slot_q[s].writer)
        lupd_deposits[lupd_slot_q[s].bank] = lupd_deposits[lupd_slot_q[s].bank] + 2'd1;
    end
    contention = '0;
    for (int s = 0; s < 2; s++) begin
      if (slot_word[s].valid && slot_word[s].writer && jm_writer_banks[slot_word[s].bank])
        contention[s] = 1'b1;
      if (slot_word[s].valid && !slot_word[s].late && jm_late_banks[slot_word[s].bank])
        contention[s] = 1'b1;
    end
    // A bank with two writes outstanding takes no new read, so that its
    // buffer drains and the reader's own writes (at most two) still fit.
    for (int k = 0; k < 8; k++)
      crowded[k] = {1'b0, buffer_count[k]} + {1'b0, jm_deposits[k]} + {1'b0, lupd_deposits[k]} >= 3'd2;
    for (int s = 0; s < 2; s++)
      if (slot_word[s].valid && crowded[slot_word[s].bank])
        contention[s] = 1'b1;
  end

  assign freeze = contention != '0;

  // READ REQUESTS, at ORET and for a late slot at JM
  // A read of a frozen event is repeated in the next cycle, so only a
  // crowded bank gates it. The late read of the JM event takes priority.
  always_comb begin
    read_valid = '0;
    read_row = '0;
    for (int s = 0; s < 2; s++) begin
      if (slot_word[s].valid && !slot_word[s].late && !crowded[slot_word[s].bank]) begin
        read_valid[slot_word[s].bank] = 1'b1;
        read_row[slot_word[s].bank] = slot_word[s].row;
      end
    end
    for (int s = 0; s < 2; s++) begin
      if (jm_valid_q && jm_slot_q[s].valid && jm_slot_q[s].late) begin
        read_valid[jm_slot_q[s].bank] = 1'b1;
        read_row[jm_slot_q[s].bank] = jm_slot_q[s].row;
      end
    end
  end

  logic late_read_clash;

  always_comb begin
    late_read_clash = 1'b0;
    for (int s = 0; s < 2; s++)
      for (int t = 0; t < 2; t++)
        if (slot_word[s].valid && !slot_word[s].late && jm_valid_q && jm_slot_q[t].valid && jm_slot_q[t].late
            && slot_word[s].bank == jm_slot_q[t].bank)
          late_read_clash = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset)
      late_read_held: assert (!late_read_clash || freeze);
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

  function automatic logic [25:0] level_sum(input level_t level, input level_op_t op);
    logic [24:0] restored;
    restored = {1'b0, level.quantity} + {5'b0, op.restore};
    if (restored[24])
      restored = {1'b0, LEVEL_QUANTITY_MAX};
    return {1'b0, restored} + {{4{op.delta[21]}}, op.delta};
  endfunction

  function automatic logic level_fails(input level_t level, input level_op_t op);
    logic [25:0] sum;
    sum = level_sum(level, op);
    return op.valid && op.checked && ((op.gain && level.count == 8'hFF) || (!sum[25] && sum[24]));
  endfunction

  function automatic level_t level_apply(input level_t level, input level_op_t op, input logic rejected);
    level_t result;
    logic [24:0] restored;
    logic [25:0] sum;
    restored = {1'b0, level.quantity} + {5'b0, op.restore};
    if (restored[24])
      restored = {1'b0, LEVEL_QUANTITY_MAX};
    sum = level_sum(level, op);
    result = level;
    if (rejected) begin
      result.quantity = restored[23:0];
    end
    else begin
      result.quantity = sum[25] ? '0 : sum[23:0];
      result.count = level.count + {7'b0, op.gain} - {7'b0, op.lose};
    end
    return result;
  endfunction

  // JM: BOUND CHECK
  logic [63:0] jm_word [2];
  level_t      jm_level_a;
  level_t      jm_level_b;

  always_comb begin
    for (int s = 0; s < 2; s++)
      jm_word[s] = read_data[jm_slot_q[s].bank];
    jm_level_a = level_half(jm_word[0], jm_decision_q.level_a.tick[0]);
    jm_level_b = level_half(jm_b_in_slot_q ? jm_word[1] : jm_word[0], jm_decision_q.level_b.tick[0]);
  end

  assign reject = jm_valid_q && jm_decision_q.bound_check
                  && (level_fails(jm_level_a, jm_decision_q.level_a) || level_fails(jm_level_b, jm_decision_q.level_b));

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
    for (int s = 0; s < 2; s++) begin
      lupd_word_q[s][0] <= jm_word[s][31:0];
      lupd_word_q[s][1] <= jm_word[s][63:32];
    end
  end

  // LUPD: FORWARDING AND UPDATE
  // A level read one cycle after another event wrote the same word misses
  // that write, so the previous cycle's written words replace the read.
  logic         previous_valid_q [2];
  logic [2:0]   previous_bank_q [2];
  logic [7:0]   previous_row_q [2];
  logic [63:0]  previous_data_q [2];
  logic [63:0]  word_in [2];
  logic [63:0]  word_out [2];
  level_t       new_a;
  level_t       new_b;
  logic         a_slot_one;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      word_in[s] = lupd_slot_q[s].late ? read_data[lupd_slot_q[s].bank] : {lupd_word_q[s][1], lupd_word_q[s][0]};
      for (int p = 0; p < 2; p++)
        if (previous_valid_q[p] && previous_bank_q[p] == lupd_slot_q[s].bank && previous_row_q[p] == lupd_slot_q[s].row)
          word_in[s] = previous_data_q[p];
      word_out[s] = word_in[s];
    end

    new_a = level_apply(level_half(word_in[0], lupd_decision_q.level_a.tick[0]), lupd_decision_q.level_a, lupd_reject_q);
    if (lupd_decision_q.level_a.valid) begin
      if (lupd_decision_q.level_a.tick[0])
        word_out[0][63:32] = new_a;
      else
        word_out[0][31:0] = new_a;
    end

    a_slot_one = lupd_b_in_slot_q;
    new_b = level_apply(level_half(a_slot_one ? word_out[1] : word_out[0], lupd_decision_q.level_b.tick[0]),
                        lupd_decision_q.level_b, lupd_reject_q);
    if (lupd_decision_q.level_b.valid) begin
      if (lupd_b_in_slot_q) begin
        if (lupd_decision_q.level_b.tick[0])
          word_out[1][63:32] = new_b;
        else
          word_out[1][31:0] = new_b;
      end
      else begin
        if (lupd_decision_q.level_b.tick[0])
          word_out[0][63:32] = new_b;
        else
          word_out[0][31:0] = new_b;
      end
    end
  end

  always_comb begin
    deposit_valid = '0;
    deposit_row = '0;
    deposit_data = '0;
    for (int s = 0; s < 2; s++) begin
      if (lupd_valid_q && lupd_slot_q[s].valid && lupd_slot_q[s].writer) begin
        deposit_valid[lupd_slot_q[s].bank][s] = 1'b1;
        deposit_row[lupd_slot_q[s].bank][s] = lupd_slot_q[s].row;
        deposit_data[lupd_slot_q[s].bank][s] = word_out[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (reset)
        previous_valid_q[s] <= 1'b0;
      else
        previous_valid_q[s] <= lupd_valid_q && lupd_slot_q[s].valid && lupd_slot_q[s].writer;
      previous_bank_q[s] <= lupd_slot_q[s].bank;
      previous_row_q[s] <= lupd_slot_q[s].row;
      previous_data_q[s] <= word_out[s];
    end
  end

  // A rollback that clips the level is counted once per event.
  logic [24:0] restored_a;

  assign restored_a = {1'b0, level_half(word_in[0], lupd_decision_q.level_a.tick[0]).quantity}
                      + {5'b0, lupd_decision_q.level_a.restore};
  assign saturated = lupd_valid_q && lupd_decision_q.level_a.valid && lupd_decision_q.level_a.writer
                     && restored_a[24];

  // OCC OUTPUTS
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

endmodule
