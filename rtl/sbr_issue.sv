// DEC stage of the event pipeline.
module sbr_issue
  import sbr_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         init_done,
  input  logic         freeze,
  input  logic         config_busy,
  input  logic         req_busy,         // a slot two cycles ahead
  input  logic         check_ahead,      // that slot has a bound check that can fail
  input  logic [10:0]  check_set,
  input  logic [3:0]   sweep_block,
  input  logic [7:0]   order_full,
  input  logic [3:0]   journal_full,
  input  logic         head_valid,
  input  logic [127:0] head_data,
  input  logic [31:0]  head_first_key,
  input  logic [31:0]  head_second_key,
  output logic         head_pop_early,   // the head leaves unless the ORET freeze holds it
  output logic         head_offer,       // the head is offered or held, and the freeze holds it
  output logic         head_blocked,     // the head waits for a bank, the split's bubble or pacing
  input  logic         insert_credit,
  input  logic         timeout_valid,
  input  logic [1:0]   timeout_bank,
  input  logic [7:0]   timeout_set,
  input  logic         timeout_entry,
  input  logic [1:0]   timeout_slot,
  input  logic [8:0]   timeout_stamp,
  input  logic         timeout_more,
  input  logic         timeout_other,
  output logic         timeout_early,    // a TIMEOUT beat enters unless the freeze holds it
  output logic         insert_wait,      // a TIMEOUT beat waits after this cycle
  output logic         insert_next,      // and can follow in the next cycle
  output logic         insert_chain,     // and another can follow it straight after
  output slot_t        dec_slot
);

  localparam logic [1:0] PHASE_NONE = 2'd0;
  localparam logic [1:0] PHASE_BUBBLE = 2'd1;
  localparam logic [1:0] PHASE_SECOND = 2'd2;

  logic [2:0] op;
  access_t    first;
  access_t    second;
  slot_t      fields;

  logic [1:0] phase_q;
  logic       pace_q;
  logic       pair_q;
  slot_t      slot_q;
  logic       slot_valid_q;
  logic [$bits(slot_t)-2:0] slot_body_q;

  sbr_decode u_decode (
    .beat      (head_data),
    .first_key (head_first_key),
    .second_key(head_second_key),
    .op        (op),
    .first     (first),
    .second    (second),
    .fields    (fields)
  );

  // BANK USE
  function automatic logic [7:0] order_banks(input access_t a0, input access_t a1);
    logic [7:0] banks;
    banks = '0;
    if (a0.valid)
      banks[a0.bank] = 1'b1;
    if (a1.valid)
      banks[a1.bank] = 1'b1;
    return banks;
  endfunction

  function automatic logic [3:0] journal_banks(input access_t a0, input access_t a1);
    logic [3:0] banks;
    banks = '0;
    if (a0.valid && a0.journal)
      banks[a0.bank[2:1]] = 1'b1;
    if (a1.valid && a1.journal)
      banks[a1.bank[2:1]] = 1'b1;
    return banks;
  endfunction

  function automatic logic adjacent(input access_t a0, input access_t a1, input slot_t previous);
    adjacent = previous.valid
               && ((order_banks(a0, a1) & order_banks(previous.access0, previous.access1)) != '0
                   || (journal_banks(a0, a1) & journal_banks(previous.access0, previous.access1)) != '0);
  endfunction

  // An order set whose write two cycles ahead still waits for a bound check
  // at the ORET of this event is read one cycle later, when that check is
  // decided. This is needed only while a level is near a bound.
  function automatic logic waits_check(input access_t a0, input access_t a1);
    return check_ahead && ((a0.valid && {a0.bank, a0.row} == check_set) || (a1.valid && {a1.bank, a1.row} == check_set));
  endfunction

  // A bank whose posted buffer is full takes no new read until it drains,
  // and a journal bank waiting for a guaranteed sweep none until the sweep.
  function automatic logic collides(input access_t a0, input access_t a1, input slot_t previous);
    collides = (order_banks(a0, a1) & order_full) != '0 || (journal_banks(a0, a1) & (journal_full | sweep_block)) != '0
               || waits_check(a0, a1)
               || adjacent(a0, a1, previous);
  endfunction

  // CANDIDATES
  logic    split;
  slot_t   beat_slot;
  slot_t   timeout_slot_fields;
  logic    beat_final;

  assign split = op == OP_FILL && second.valid && first.bank[2:1] == second.bank[2:1];

  always_comb begin
    beat_slot = fields;
    beat_slot.valid = 1'b1;
    beat_slot.pair = LANE_PAIRS > 1 ? pair_q : 1'b0;
    beat_slot.access0 = first;
    beat_slot.access1 = second;
    if (phase_q == PHASE_SECOND) begin
      beat_slot.split_second = 1'b1;
      beat_slot.access0 = '0;
    end
    else if (split) begin
      beat_slot.split_first = 1'b1;
      beat_slot.access1 = '0;
    end
  end

  assign beat_final = phase_q == PHASE_SECOND || !split;

  always_comb begin
    timeout_slot_fields = '0;
    timeout_slot_fields.valid = 1'b1;
    timeout_slot_fields.op = OP_TIMEOUT;
    timeout_slot_fields.pair = LANE_PAIRS > 1 ? pair_q : 1'b0;
    timeout_slot_fields.access0.valid = 1'b1;
    timeout_slot_fields.access0.journal = 1'b1;
    timeout_slot_fields.access0.bank = {timeout_bank, timeout_slot[1]};
    timeout_slot_fields.access0.row = timeout_set;
    timeout_slot_fields.entry = timeout_entry;
    timeout_slot_fields.slot = timeout_slot;
    timeout_slot_fields.stamp = timeout_stamp;
  end

  // ISSUE
  logic open;
  logic insert_early;
  logic beat_early;

  // A TIMEOUT beat takes DEC only while the skid is empty, so no beat that
  // has been taken waits for it. The ingress lowers ev_ready to make that
  // cycle when the traffic leaves none.
  assign open = init_done && !config_busy;
  assign insert_early = open && !head_valid && phase_q == PHASE_NONE && timeout_valid && insert_credit
                        && !collides(timeout_slot_fields.access0, timeout_slot_fields.access1, slot_q);
  // A configuration beat follows the event before it by three cycles, so the
  // counters that the event updates after JM and LUPD are settled when it
  // reads them.
  assign beat_early = open && !insert_early && head_valid && !pace_q && phase_q != PHASE_BUBBLE
                      && !collides(beat_slot.access0, beat_slot.access1, slot_q)
                      && !(op == OP_CONFIG && (slot_q.valid || req_busy));

  // The head waiting in a split fill's bubble or in a pacing cycle counts as
  // held, so the ingress empties the skid behind it as it does after a bank
  // hold.
  assign head_offer = open && !insert_early && head_valid;
  assign head_blocked = head_offer && (pace_q || phase_q == PHASE_BUBBLE
                                       || collides(beat_slot.access0, beat_slot.access1, slot_q));
  assign timeout_early = insert_early;
  assign head_pop_early = beat_early && beat_final;

  // GAP REQUEST
  // Taken from the early issue decisions, without the freeze, like ev_ready.
  // A beat issued now that shares a bank with the waiting TIMEOUT beat, or
  // a split fill, keeps it out of the next cycle.
  slot_t issued;

  always_comb begin
    issued = beat_slot;
    issued.valid = beat_early;
  end

  assign insert_wait = insert_early ? timeout_more : timeout_valid;
  assign insert_next = insert_early ? timeout_other
                                    : !(beat_early && (!beat_final
                                                       || adjacent(timeout_slot_fields.access0, timeout_slot_fields.access1, issued)));
  assign insert_chain = !insert_early && timeout_other;

  // The slot body sits behind a clock gate on the freeze. Only the valid
  // bit and the state below see the freeze as an enable.
  logic slot_clk;

  sbr_clock_gate u_slot_gate (
    .clk      (clk),
    .enable   (!freeze),
    .scan_en  (scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_body_q <= insert_early ? timeout_slot_fields[$bits(slot_t)-2:0] : beat_slot[$bits(slot_t)-2:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid_q <= 1'b0;
      phase_q <= PHASE_NONE;
      pace_q <= 1'b0;
      pair_q <= 1'b0;
    end
    else if (!freeze) begin
      slot_valid_q <= insert_early || beat_early;

      if (phase_q == PHASE_BUBBLE)
        phase_q <= PHASE_SECOND;
      else if (beat_early && phase_q == PHASE_SECOND)
        phase_q <= PHASE_NONE;
      else if (beat_early && split)
        phase_q <= PHASE_BUBBLE;

      pace_q <= LANE_PAIRS == 1 && beat_early && beat_final && op == OP_FILL;

      if (insert_early || (beat_early && beat_final))
        pair_q <= !pair_q;
    end
  end

  assign slot_q = {slot_valid_q, slot_body_q};
  assign dec_slot = slot_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset)
      timeout_behind_beat: assert (!(insert_early && !freeze && head_valid));
  end

endmodule
