// Speculative order-book reconciler of one market-data channel.
module sbr
  import sbr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic [127:0] ev_data,
  output logic         upd_valid,
  input  logic         upd_ready,
  output logic [127:0] upd_data,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // RESET AND INIT SWEEP
  logic       reset;
  logic       init_active;
  logic       init_done;
  logic [7:0] init_row;

  sbr_reset_reg u_reset (
    .clk  (clk),
    .rst_n(rst_n),
    .reset(reset)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
      init_done <= 1'b0;
      init_row <= '0;
    end
    else if (init_active) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'hFF) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // SHARED SIGNALS
  logic                       freeze;
  logic [31:0][15:0]          window_base;
  logic [31:0]                window_enable;
  logic [8:0]                 timeout;
  logic [8:0]                 now;
  order_write_t [FILL_LANES-1:0]   order_writes;
  logic [FILL_LANES-1:0][7:0]      order_write_banks;
  order_posted_t [FILL_LANES-1:0]  order_posteds;
  order_waiting_t [FILL_LANES-1:0] order_waits;
  logic [FILL_LANES-1:0]           wait_nexts;
  journal_write_t [FILL_LANES-1:0] journal_writes;
  logic [FILL_LANES-1:0][3:0]      journal_write_banks;

  // INGRESS
  logic         head_valid;
  logic [127:0] head_data;
  logic [31:0]  head_first_key;
  logic [31:0]  head_second_key;
  logic         head_pop_early;
  logic         head_offer;
  logic         head_blocked;
  logic         insert_credit;
  logic         timeout_early;
  logic         insert_wait;
  logic         insert_next;
  logic         insert_chain;
  logic [1:0]   credit_return;
  logic         config_ahead;
  logic         config_last;

  sbr_ingress u_ingress (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .rst_n         (rst_n),
    .init_done     (init_done),
    .ev_valid      (ev_valid),
    .ev_ready      (ev_ready),
    .ev_data       (ev_data),
    .freeze        (freeze),
    .head_pop_early(head_pop_early),
    .head_offer    (head_offer),
    .head_blocked  (head_blocked),
    .config_ahead  (config_ahead),
    .config_last   (config_last),
    .insert_early  (timeout_early),
    .insert_wait   (insert_wait),
    .insert_next   (insert_next),
    .insert_chain  (insert_chain),
    .credit_return (credit_return),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_first_key(head_first_key),
    .head_second_key(head_second_key),
    .insert_credit (insert_credit)
  );

  // DEC
  slot_t      dec_slot;
  slot_t      req_slot;
  slot_t      mem_slot;
  slot_t      oret_slot;
  slot_t      jm_slot;
  logic       config_busy;
  logic [7:0] order_full;
  logic [3:0] journal_full;
  logic [3:0] sweep_block;
  logic       check_ahead;
  logic       near;
  logic       expired_valid;
  logic [1:0] expired_bank;
  logic [7:0] expired_set;
  logic       expired_entry;
  logic [1:0] expired_slot;
  logic [8:0] expired_stamp;
  logic       expired_more;
  logic       expired_other;

  assign config_ahead = (dec_slot.valid && dec_slot.op == OP_CONFIG) || (req_slot.valid && req_slot.op == OP_CONFIG)
                        || (mem_slot.valid && mem_slot.op == OP_CONFIG);
  assign config_last = oret_slot.valid && oret_slot.op == OP_CONFIG;
  assign config_busy = config_ahead || config_last;

  sbr_issue u_issue (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .init_done     (init_done),
    .freeze        (freeze),
    .config_busy   (config_busy),
    .req_busy      (req_slot.valid),
    .check_ahead   (check_ahead),
    .check_set     ({req_slot.access0.bank, req_slot.access0.row}),
    .sweep_block   (sweep_block),
    .order_full    (order_full),
    .journal_full  (journal_full),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_first_key(head_first_key),
    .head_second_key(head_second_key),
    .head_pop_early(head_pop_early),
    .head_offer    (head_offer),
    .head_blocked  (head_blocked),
    .insert_credit (insert_credit),
    .timeout_valid (expired_valid),
    .timeout_bank  (expired_bank),
    .timeout_set   (expired_set),
    .timeout_entry (expired_entry),
    .timeout_slot  (expired_slot),
    .timeout_stamp (expired_stamp),
    .timeout_more  (expired_more),
    .timeout_other (expired_other),
    .timeout_early (timeout_early),
    .insert_wait   (insert_wait),
    .insert_next   (insert_next),
    .insert_chain  (insert_chain),
    .dec_slot      (dec_slot)
  );

  // FRONT STAGES, held together by the ORET freeze
  // The slot data sit behind one clock gate, so the freeze drives a gate
  // enable instead of some six hundred register enables.
  logic front_clk;

  sbr_clock_gate u_front_gate (
    .clk      (clk),
    .enable   (!freeze),
    .scan_en  (scan_en),
    .gated_clk(front_clk)
  );

  logic [$bits(slot_t)-2:0] req_body_q;
  logic [$bits(slot_t)-2:0] mem_body_q;
  logic [$bits(slot_t)-2:0] oret_body_q;
  logic                     req_valid_q;
  logic                     mem_valid_q;
  logic                     oret_valid_q;

  always_ff @(posedge front_clk) begin
    req_body_q <= dec_slot[$bits(slot_t)-2:0];
    mem_body_q <= req_body_q;
    oret_body_q <= mem_body_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid_q <= 1'b0;
      mem_valid_q <= 1'b0;
      oret_valid_q <= 1'b0;
    end
    else if (!freeze) begin
      req_valid_q <= dec_slot.valid;
      mem_valid_q <= req_valid_q;
      oret_valid_q <= mem_valid_q;
    end
  end

  assign req_slot = {req_valid_q, req_body_q};

  // The bound check of an add or modify two cycles ahead of DEC can fail
  // only while a level is near a bound.
  assign check_ahead = near && req_slot.valid && (req_slot.op == OP_ADD || req_slot.op == OP_MODIFY);
  assign mem_slot = {mem_valid_q, mem_body_q};
  assign oret_slot = {oret_valid_q, oret_body_q};

  // ORDER AND JOURNAL BANKS
  logic [7:0][127:0] order_return;
  logic [3:0][63:0]  journal_return;
  logic [3:0]        sweep_request;
  logic [3:0][7:0]   sweep_row;
  logic [3:0]        sweep_force;
  logic [3:0]        sweep_accept;
  logic [3:0]        sweep_data_valid;
  logic [3:0][63:0]  sweep_data;
  logic [3:0][1:0]   sweep_expired;

  for (genvar i = 0; i < 8; i++) begin : g_order_bank
    logic         read_valid;
    logic [7:0]   read_row;
    logic         deposit_valid;
    logic [7:0]   deposit_row;
    logic [127:0] deposit_data;

    always_comb begin
      read_valid = 1'b0;
      read_row = '0;
      if (dec_slot.valid && dec_slot.access0.valid && dec_slot.access0.bank == 3'(i)) begin
        read_valid = 1'b1;
        read_row = dec_slot.access0.row;
      end
      if (dec_slot.valid && dec_slot.access1.valid && dec_slot.access1.bank == 3'(i)) begin
        read_valid = 1'b1;
        read_row = dec_slot.access1.row;
      end
      // The port reads the row and data only with the valid, so lane 0's
      // write stands in when no lane writes the bank, and no zero mux is built.
      deposit_valid = 1'b0;
      deposit_row = order_writes[0].row;
      deposit_data = order_writes[0].data;
      for (int l = 0; l < FILL_LANES; l++)
        if (order_write_banks[l][i]) begin
          deposit_valid = 1'b1;
          deposit_row = order_writes[l].row;
          deposit_data = order_writes[l].data;
        end
    end

    sbr_order_bank u_bank (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .freeze       (freeze),
      .init_active  (init_active),
      .init_row     (init_row),
      .read_valid   (read_valid),
      .read_row     (read_row),
      .deposit_valid(deposit_valid),
      .deposit_row  (deposit_row),
      .deposit_data (deposit_data),
      .return_data  (order_return[i]),
      .buffer_full  (order_full[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_journal_bank
    logic        read_valid;
    logic [7:0]  read_row;
    logic        deposit_valid;
    logic [7:0]  deposit_row;
    logic [63:0] deposit_data;

    always_comb begin
      read_valid = 1'b0;
      read_row = '0;
      if (dec_slot.valid && dec_slot.access0.valid && dec_slot.access0.journal && dec_slot.access0.bank[2:1] == 2'(i)) begin
        read_valid = 1'b1;
        read_row = dec_slot.access0.row;
      end
      if (dec_slot.valid && dec_slot.access1.valid && dec_slot.access1.journal && dec_slot.access1.bank[2:1] == 2'(i)) begin
        read_valid = 1'b1;
        read_row = dec_slot.access1.row;
      end
      deposit_valid = 1'b0;
      deposit_row = journal_writes[0].row;
      deposit_data = journal_writes[0].data;
      for (int l = 0; l < FILL_LANES; l++)
        if (journal_write_banks[l][i]) begin
          deposit_valid = 1'b1;
          deposit_row = journal_writes[l].row;
          deposit_data = journal_writes[l].data;
        end
    end

    sbr_journal_bank u_bank (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .freeze          (freeze),
      .init_active     (init_active),
      .init_row        (init_row),
      .read_valid      (read_valid),
      .read_row        (read_row),
      .deposit_valid   (deposit_valid),
      .deposit_row     (deposit_row),
      .deposit_data    (deposit_data),
      .sweep_request   (sweep_request[i]),
      .sweep_force     (sweep_force[i]),
      .sweep_row       (sweep_row[i]),
      .sweep_accept    (sweep_accept[i]),
      .sweep_data_valid(sweep_data_valid[i]),
      .sweep_data      (sweep_data[i]),
      .now             (now),
      .timeout         (timeout),
      .sweep_expired   (sweep_expired[i]),
      .return_data     (journal_return[i]),
      .buffer_full     (journal_full[i])
    );
  end

  // FILL LANES
  lane_result_t [FILL_LANES-1:0] lane_result;
  lane_action_t [FILL_LANES-1:0] lane_action;
  lane_action_t                  first_action;
  lane_action_t                  second_action;
  logic                          reject;
  logic [FILL_LANES-1:0][10:0]   jm_targets;
  logic [FILL_LANES-1:0][10:0]   waiting_targets;
  decision_t                     jm_decision;
  logic                          jm_merge;

  for (genvar l = 0; l < FILL_LANES; l++) begin : g_lane
    access_t access;
    access_t mem_access;
    logic    active;

    assign access = (l % 2 == 0) ? oret_slot.access0 : oret_slot.access1;
    assign mem_access = (l % 2 == 0) ? mem_slot.access0 : mem_slot.access1;
    assign active = oret_slot.valid && access.valid && (LANE_PAIRS == 1 || oret_slot.pair == 1'(l / 2));
    assign lane_action[l] = !(LANE_PAIRS == 1 || oret_slot.pair == 1'(l / 2)) ? '0
                            : (l % 2 == 0) ? first_action : second_action;

    sbr_fill_lane u_lane (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .freeze        (freeze),
      .oret_active   (active),
      .oret_slot     (oret_slot),
      .oret_access   (access),
      .mem_access    (mem_access),
      .jm_targets    (jm_targets),
      .jm_target     (jm_targets[l]),
      .waiting_targets(waiting_targets),
      .waiting_target(waiting_targets[l]),
      .order_returns (order_return),
      .journal_returns(journal_return),
      .order_waits   (order_waits),
      .wait_nexts    (wait_nexts),
      .order_posteds (order_posteds),
      .journal_writes(journal_writes),
      .window_base   (window_base),
      .result        (lane_result[l]),
      .action        (lane_action[l]),
      .jm_slot       (jm_slot),
      .jm_checked    (jm_decision.bound_check),
      .now           (now),
      .order_wait    (order_waits[l]),
      .wait_next     (wait_nexts[l]),
      .journal_write (journal_writes[l]),
      .journal_banks (journal_write_banks[l]),
      .reject        (reject),
      .order_write   (order_writes[l]),
      .write_banks   (order_write_banks[l]),
      .order_posted  (order_posteds[l])
    );
  end

  // ORET EVENT DECISION
  decision_t    oret_decision;
  level_read_t  oret_read_a;
  level_read_t  oret_read_b;
  logic         oret_read_b_first;
  logic         oret_levels_clash;
  logic [2:0]   oret_bank_b;
  logic         oret_merge;
  lane_result_t first_result;
  lane_result_t second_result;

  assign first_result = lane_result[LANE_PAIRS == 1 ? 0 : 2 * oret_slot.pair];
  assign second_result = lane_result[LANE_PAIRS == 1 ? 1 : 2 * oret_slot.pair + 1];

  sbr_resolve u_resolve (
    .clk          (clk),
    .reset        (reset),
    .freeze       (freeze),
    .slot         (oret_slot),
    .first        (first_result),
    .second       (second_result),
    .window_base  (window_base),
    .window_enable(window_enable),
    .first_action (first_action),
    .second_action(second_action),
    .decision     (oret_decision),
    .read_a       (oret_read_a),
    .read_b       (oret_read_b),
    .read_b_first (oret_read_b_first),
    .levels_clash (oret_levels_clash),
    .bank_b       (oret_bank_b),
    .merge        (oret_merge)
  );

  // LEVEL BANKS AND SLOTS
  logic [7:0]       level_read_valid;
  logic [7:0][7:0]  level_read_row;
  logic [7:0][63:0] level_read_data;
  logic [7:0][2:0]  level_buffer_next;
  level_check_t     level_check;
  logic [7:0]       level_check_here;
  logic [7:0]       level_check_fail;
  logic [7:0][1:0]       level_deposit_valid;
  logic [7:0][1:0][7:0]  level_deposit_row;
  logic [7:0][1:0][63:0] level_deposit_data;
  logic             saturated;
  logic             level_hold;        // LUPD event waits one cycle for its late level
  level_t           value_a;
  level_t           value_b;
  logic [63:0]      own_mask;
  logic [63:0]      own_data;

  sbr_level_update u_level_update (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .oret_valid   (oret_slot.valid),
    .oret_decision(oret_decision),
    .oret_read_a  (oret_read_a),
    .oret_read_b  (oret_read_b),
    .oret_read_b_first(oret_read_b_first),
    .oret_levels_clash(oret_levels_clash),
    .oret_bank_b  (oret_bank_b),
    .oret_merge   (oret_merge),
    .buffer_next  (level_buffer_next),
    .freeze       (freeze),
    .near         (near),
    .read_valid   (level_read_valid),
    .read_row     (level_read_row),
    .read_data    (level_read_data),
    .check_level  (level_check),
    .check_here   (level_check_here),
    .check_fail   (level_check_fail),
    .reject       (reject),
    .deposit_valid(level_deposit_valid),
    .deposit_row  (level_deposit_row),
    .deposit_data (level_deposit_data),
    .saturated    (saturated),
    .hold         (level_hold),
    .value_a      (value_a),
    .value_b      (value_b),
    .own_mask     (own_mask),
    .own_data     (own_data)
  );

  for (genvar i = 0; i < 8; i++) begin : g_level_bank
    sbr_level_bank u_bank (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .init_active  (init_active),
      .init_row     (init_row),
      .read_valid   (level_read_valid[i]),
      .read_row     (level_read_row[i]),
      .deposit_valid(level_deposit_valid[i]),
      .deposit_row  (level_deposit_row[i]),
      .deposit_data (level_deposit_data[i]),
      .check_here   (level_check_here[i]),
      .check        (level_check),
      .read_data    (level_read_data[i]),
      .check_fail   (level_check_fail[i]),
      .buffer_next  (level_buffer_next[i])
    );
  end

  // JM
  report_t jm_report;

  always_ff @(posedge clk) begin
    if (reset)
      jm_slot.valid <= 1'b0;
    else
      jm_slot.valid <= oret_slot.valid && !freeze;
    jm_slot[$bits(slot_t)-2:0] <= oret_slot[$bits(slot_t)-2:0];
    jm_decision <= oret_decision;
    jm_merge <= oret_merge;
  end

  always_comb begin
    jm_report = '0;
    jm_report.valid = jm_slot.valid;
    jm_report.op = jm_slot.op;
    jm_report.split_first = jm_slot.split_first;
    jm_report.split_second = jm_slot.split_second;
    jm_report.drop = jm_slot.op == OP_TIMEOUT && jm_decision.drop;
    jm_report.status = jm_decision.status;
    jm_report.fill2 = jm_decision.fill2;
    jm_report.names_book = jm_decision.names_book;
    jm_report.instrument = jm_decision.instrument;
    jm_report.side = jm_decision.side;
    jm_report.a_valid = jm_decision.level_a.valid;
    jm_report.a_price = jm_decision.level_a.price;
    jm_report.b_valid = jm_decision.level_b.valid && !jm_merge;
    jm_report.b_price = jm_merge ? '0 : jm_decision.level_b.price;
    jm_report.same_level = jm_decision.same_level;
    jm_report.order_id = order_id({jm_decision.tag, jm_slot.access0.row, jm_slot.access0.bank});
    jm_report.cfg_address = jm_slot.cfg_address;
  end

  // LCHK
  report_t     check_report;
  logic [1:0]  check_unjournaled;
  logic        check_added;
  logic        check_removed;
  logic        check_cfg_write;
  logic [31:0] check_cfg_data;
  logic [3:0]  check_status;
  logic        check_rejected;
  logic        check_counted;
  logic [3:0]  config_status;
  logic [31:0] config_data;
  report_t     lchk_report;

  always_ff @(posedge clk) begin
    if (reset)
      check_report.valid <= 1'b0;
    else
      check_report.valid <= jm_report.valid;
    check_report[$bits(report_t)-2:0] <= jm_report[$bits(report_t)-2:0];
    check_unjournaled <= jm_decision.unjournaled;
    check_added <= jm_decision.order_added;
    check_removed <= jm_decision.order_removed;
    check_cfg_write <= jm_slot.cfg_write;
    check_cfg_data <= jm_slot.cfg_data;
  end

  assign check_status = check_report.op == OP_CONFIG ? config_status : (reject ? ST_REJ_BOUND : check_report.status);
  assign check_rejected = check_status >= ST_REJ_NOT_FOUND && check_status <= ST_REJ_FORMAT;
  assign check_counted = check_report.valid && !check_report.split_first;

  // COUNTING, one cycle after LCHK (saturation at LUPD)
  // A configuration beat follows the event before it by three cycles, so
  // it still sees every count of the events ahead of it. Saturation is
  // counted without a register, because an event with a late level reports
  // it one cycle later, in its second LUPD cycle.
  logic       count_reject_q;
  logic       count_rollback_q;
  logic       count_timeout_q;
  logic [1:0] count_unjournaled_q;
  logic       order_added_q;
  logic       order_removed_q;
  logic [4:0] order_instrument_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_reject_q <= 1'b0;
      count_rollback_q <= 1'b0;
      count_timeout_q <= 1'b0;
      count_unjournaled_q <= '0;
      order_added_q <= 1'b0;
      order_removed_q <= 1'b0;
    end
    else begin
      count_reject_q <= check_counted && check_rejected;
      count_rollback_q <= check_counted && check_status == ST_ROLLED_BACK;
      count_timeout_q <= check_report.valid && check_report.op == OP_TIMEOUT && !check_report.drop;
      count_unjournaled_q <= check_report.valid ? check_unjournaled : 2'd0;
      order_added_q <= check_report.valid && check_added && !reject;
      order_removed_q <= check_report.valid && check_removed;
    end
    order_instrument_q <= check_report.instrument;
  end

  sbr_config u_config (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .access_valid     (check_report.valid && check_report.op == OP_CONFIG),
    .access_address   (check_report.cfg_address),
    .access_write     (check_cfg_write),
    .access_data      (check_cfg_data),
    .response_status  (config_status),
    .response_data    (config_data),
    .count_reject     (count_reject_q),
    .count_rollback   (count_rollback_q),
    .count_timeout    (count_timeout_q),
    .count_unjournaled(count_unjournaled_q),
    .count_saturate   (saturated),
    .order_added      (order_added_q),
    .order_removed    (order_removed_q),
    .order_instrument (order_instrument_q),
    .window_base      (window_base),
    .window_enable    (window_enable),
    .timeout          (timeout)
  );

  always_comb begin
    lchk_report = check_report;
    lchk_report.status = check_status;
    lchk_report.cfg_data = config_data;
  end

  // LUPD, OUT
  // An event with a late level stays in LUPD for one more cycle, which the
  // ORET freeze has left empty behind it. Its occupancy row is read again in
  // that cycle, since LCHK is idle and the register file gives no data
  // without a read.
  report_t     lupd_report;
  report_t     out_report;
  logic [15:0] out_window_base;     // looked up in LUPD, off the path to the output FIFO
  logic        out_shown;           // decoded in LUPD, for the same reason
  logic        best_valid;
  logic [5:0]  best_tick;
  logic        occ_read_valid;
  logic [4:0]  occ_read_instrument;
  logic        occ_read_side;

  always_ff @(posedge clk) begin
    if (reset) begin
      lupd_report.valid <= 1'b0;
      out_report.valid <= 1'b0;
    end
    else begin
      lupd_report.valid <= level_hold || lchk_report.valid;
      out_report.valid <= lupd_report.valid && !level_hold;
    end
    if (!level_hold)
      lupd_report[$bits(report_t)-2:0] <= lchk_report[$bits(report_t)-2:0];
    out_report[$bits(report_t)-2:0] <= lupd_report[$bits(report_t)-2:0];
    out_report.a_level <= value_a;
    out_report.b_level <= value_b;
    out_window_base <= window_base[lupd_report.instrument];
    // Fill levels follow each fill's own outcome, so a rejected first fill
    // still lets the second fill's level through.
    out_shown <= !(lupd_report.status >= ST_REJ_NOT_FOUND && lupd_report.status <= ST_REJ_FORMAT)
                 || lupd_report.op == OP_FILL;
  end

  always_comb begin
    occ_read_valid = lchk_report.valid && lchk_report.names_book;
    occ_read_instrument = lchk_report.instrument;
    occ_read_side = lchk_report.side;
    if (level_hold) begin
      occ_read_valid = lupd_report.names_book;
      occ_read_instrument = lupd_report.instrument;
      occ_read_side = lupd_report.side;
    end
  end

  sbr_occupancy u_occupancy (
    .clk            (clk),
    .reset          (reset),
    .init_active    (init_active),
    .init_row       (init_row),
    .read_valid     (occ_read_valid),
    .read_instrument(occ_read_instrument),
    .read_side      (occ_read_side),
    .occ_valid      (lupd_report.valid && lupd_report.names_book && !level_hold),
    .occ_instrument (lupd_report.instrument),
    .occ_side       (lupd_report.side),
    .own_mask       (own_mask),
    .own_data       (own_data),
    .best_valid     (best_valid),
    .best_tick      (best_tick)
  );

  sbr_egress u_egress (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .report       (out_report),
    .best_valid   (best_valid),
    .best_tick    (best_tick),
    .window_base  (out_window_base),
    .shown        (out_shown),
    .upd_valid    (upd_valid),
    .upd_ready    (upd_ready),
    .upd_data     (upd_data),
    .credit_return(credit_return)
  );

  // CHECKS
  logic order_write_clash;
  logic journal_write_clash;

  always_comb begin
    order_write_clash = 1'b0;
    journal_write_clash = 1'b0;
    for (int l = 0; l < FILL_LANES; l++)
      for (int m = l + 1; m < FILL_LANES; m++) begin
        if (order_writes[l].valid && order_writes[m].valid && order_writes[l].bank == order_writes[m].bank)
          order_write_clash = 1'b1;
        if (journal_writes[l].valid && journal_writes[m].valid && journal_writes[l].bank == journal_writes[m].bank)
          journal_write_clash = 1'b1;
      end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      one_read_per_order_bank: assert (!(dec_slot.valid && dec_slot.access0.valid && dec_slot.access1.valid
                                         && dec_slot.access0.bank == dec_slot.access1.bank));
      one_read_per_journal_bank: assert (!(dec_slot.valid && dec_slot.access0.valid && dec_slot.access1.valid
                                           && dec_slot.access0.bank[2:1] == dec_slot.access1.bank[2:1]));
      one_write_per_order_bank: assert (!order_write_clash);
      one_write_per_journal_bank: assert (!journal_write_clash);
      late_level_behind_bubble: assert (!(level_hold && lchk_report.valid));
    end
  end

  // ROLLBACK SEQUENCER
  sbr_rollback_seq u_rollback_seq (
    .clk             (clk),
    .reset           (reset),
    .init_done       (init_done),
    .now             (now),
    .sweep_request   (sweep_request),
    .sweep_row       (sweep_row),
    .sweep_force     (sweep_force),
    .sweep_accept    (sweep_accept),
    .sweep_data_valid(sweep_data_valid),
    .sweep_data      (sweep_data),
    .sweep_expired   (sweep_expired),
    .sweep_block     (sweep_block),
    .expired_valid   (expired_valid),
    .expired_bank    (expired_bank),
    .expired_set     (expired_set),
    .expired_entry   (expired_entry),
    .expired_slot    (expired_slot),
    .expired_stamp   (expired_stamp),
    .expired_more    (expired_more),
    .expired_other   (expired_other),
    .expired_early   (timeout_early),
    .freeze          (freeze)
  );

endmodule
