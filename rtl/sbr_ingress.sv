// Event skid register, ready register and output credit count at the west edge.
module sbr_ingress
  import sbr_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         init_done,
  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic [127:0] ev_data,
  input  logic         freeze,
  input  logic         head_pop_early,   // the head leaves the skid unless the ORET freeze holds it
  input  logic         head_offer,       // DEC offers the head, which the freeze holds
  input  logic         head_blocked,     // DEC holds the head for a bank, a split's bubble or pacing
  input  logic         config_ahead,     // a configuration beat is at DEC, REQ or MEM
  input  logic         config_last,      // a configuration beat is at ORET
  input  logic         insert_early,     // a TIMEOUT beat enters DEC unless the freeze holds it
  input  logic         insert_wait,
  input  logic         insert_next,
  input  logic         insert_chain,
  input  logic [1:0]   credit_return,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [31:0]  head_first_key,   // order keys of the two IDs, hashed on arrival
  output logic [31:0]  head_second_key,
  output logic         insert_credit
);

  logic [191:0] entry_q [3];
  logic [1:0]   count_q;
  logic [1:0]   write_q;
  logic [1:0]   read_q;
  logic [4:0]   credits_q;
  logic         ready_q;
  logic         held_q;
  logic         draining_q;
  logic         accept;

  assign accept = ev_valid && ready_q && rst_n;

  // ORDER KEYS
  // The IDs are hashed on the way into the skid, which keeps the Feistel
  // rounds out of the DEC contention check.
  logic [2:0]  first_bank;
  logic [7:0]  first_row;
  logic [20:0] first_tag;
  logic [2:0]  second_bank;
  logic [7:0]  second_row;
  logic [20:0] second_tag;

  sbr_order_hash u_first_hash (
    .id  (ev_data[31:0]),
    .bank(first_bank),
    .row (first_row),
    .tag (first_tag)
  );

  sbr_order_hash u_second_hash (
    .id  (ev_data[83:52]),
    .bank(second_bank),
    .row (second_row),
    .tag (second_tag)
  );

  // SKID
  // A ring of three entries, so that a pop moves only the read pointer.
  // Ready is taken from the pop without the ORET freeze, and the third entry
  // absorbs the difference.
  // The accept, which comes from the pins, and the freeze, which comes from
  // the middle of the block, both arrive late. Each register below is formed
  // for every value of the two, and they select last, in an AND-OR so that
  // synthesis does not move them in front of the adders.
  function automatic logic [5:0] late_pick(input logic taken, input logic frozen, input logic [5:0] free_value,
                                           input logic [5:0] frozen_value, input logic [5:0] taken_free_value,
                                           input logic [5:0] taken_frozen_value);
    return (free_value & {6{!taken && !frozen}}) | (frozen_value & {6{!taken && frozen}})
           | (taken_free_value & {6{taken && !frozen}}) | (taken_frozen_value & {6{taken && frozen}});
  endfunction

  function automatic logic late_bit(input logic taken, input logic frozen, input logic free_value,
                                    input logic frozen_value, input logic taken_free_value,
                                    input logic taken_frozen_value);
    return late_pick(taken, frozen, {5'b0, free_value}, {5'b0, frozen_value}, {5'b0, taken_free_value},
                     {5'b0, taken_frozen_value}) != '0;
  endfunction

  function automatic logic [1:0] count_after(input logic taken, input logic frozen);
    return count_q + {1'b0, taken} - {1'b0, head_pop_early && !frozen};
  endfunction

  function automatic logic [2:0] count_early(input logic taken);
    return {1'b0, count_q} + {2'b0, taken} - {2'b0, head_pop_early};
  endfunction

  function automatic logic [5:0] credits_after(input logic taken, input logic frozen);
    return {1'b0, credits_q} - {5'b0, taken} - {5'b0, insert_early && !frozen} + {4'b0, credit_return};
  endfunction

  logic [2:0] entry_clk;

  for (genvar i = 0; i < 3; i++) begin : g_entry
    sbr_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (accept && write_q == 2'(i)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [191:0] entry_value_q;

    always_ff @(posedge entry_clk[i]) begin
      entry_value_q <= {second_tag, second_row, second_bank, first_tag, first_row, first_bank, ev_data};
    end

    assign entry_q[i] = entry_value_q;
  end

  logic [1:0] read_popped;
  logic [1:0] count_next;

  assign read_popped = !head_pop_early ? read_q : read_q == 2'd2 ? 2'd0 : read_q + 2'd1;
  assign count_next = 2'(late_pick(accept, freeze, 6'(count_after(1'b0, 1'b0)), 6'(count_after(1'b0, 1'b1)),
                                   6'(count_after(1'b1, 1'b0)), 6'(count_after(1'b1, 1'b1))));

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= '0;
      write_q <= '0;
      read_q <= '0;
    end
    else begin
      count_q <= count_next;
      if (accept)
        write_q <= write_q == 2'd2 ? 2'd0 : write_q + 2'd1;
      read_q <= freeze ? read_q : read_popped;
    end
  end

  assign head_valid = count_q != 2'd0;
  assign head_data = entry_q[read_q][127:0];
  assign head_first_key = entry_q[read_q][159:128];
  assign head_second_key = entry_q[read_q][191:160];

  // CREDITS
  logic [5:0] credits_next;

  assign credits_next = late_pick(accept, freeze, credits_after(1'b0, 1'b0), credits_after(1'b0, 1'b1),
                                  credits_after(1'b1, 1'b0), credits_after(1'b1, 1'b1));
  assign insert_credit = credits_q >= 5'd2;

  always_ff @(posedge clk) begin
    if (reset)
      credits_q <= 5'(FIFO_DEPTH);
    else
      credits_q <= credits_next[4:0];
  end

  // READY
  // With one lane pair a fill beat is followed by a cycle without a beat,
  // the same cycle that DEC holds, so no beat waits behind it.
  // After a hold the skid is emptied before new beats are taken. Beats
  // waiting behind a held one would otherwise issue back to back although
  // they were taken apart, meet holds of their own, and keep the backlog.
  function automatic logic drain_after(input logic taken, input logic frozen);
    return (draining_q || held_q) && count_after(taken, frozen) != 2'd0;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      held_q <= 1'b0;
      draining_q <= 1'b0;
    end
    else begin
      held_q <= freeze ? head_offer : head_blocked;
      draining_q <= late_bit(accept, freeze, drain_after(1'b0, 1'b0), drain_after(1'b0, 1'b1),
                             drain_after(1'b1, 1'b0), drain_after(1'b1, 1'b1));
    end
  end

  // A waiting TIMEOUT beat lowers ready for one cycle, unless the skid
  // empties by itself and DEC can take the beat in the next cycle. TIMEOUT
  // beats of different banks keep ready low for one cycle each, so that
  // they enter DEC back to back.
  function automatic logic ready_after(input logic taken, input logic frozen);
    logic [5:0] credits;
    logic       gap;
    credits = credits_after(taken, frozen);
    gap = insert_wait && (insert_chain || !(count_early(taken) == 3'd0 && credits >= 6'd2 && insert_next));
    return init_done && count_early(taken) <= 3'd1 && credits >= 6'd1 && !held_q && !draining_q && !gap;
  endfunction

  logic fill_taken;

  assign fill_taken = LANE_PAIRS == 1 && ev_data[127:125] == KIND_FILL;

  // A configuration beat holds DEC until it has left ORET, so ready stays
  // low from the cycle after one is taken until it leaves ORET, and no beat
  // waits in the skid behind it. config_skid_q marks one in the skid; it is
  // the last beat there, since none is taken behind it.
  logic config_taken;
  logic config_popped;
  logic config_skid_q;
  logic config_wait_free;
  logic config_wait_frozen;

  assign config_taken = ev_data[127:125] == KIND_CONFIG;
  assign config_popped = head_pop_early && !freeze && head_data[127:125] == KIND_CONFIG;
  assign config_wait_free = config_skid_q || config_ahead;
  assign config_wait_frozen = config_wait_free || config_last;

  always_ff @(posedge clk) begin
    if (reset)
      config_skid_q <= 1'b0;
    else
      config_skid_q <= (config_skid_q && !config_popped) || (accept && config_taken);
  end

  always_ff @(posedge clk) begin
    if (reset)
      ready_q <= 1'b0;
    else
      ready_q <= rst_n && late_bit(accept, freeze, ready_after(1'b0, 1'b0) && !config_wait_free,
                                   ready_after(1'b0, 1'b1) && !config_wait_frozen,
                                   ready_after(1'b1, 1'b0) && !fill_taken && !config_taken && !config_wait_free,
                                   ready_after(1'b1, 1'b1) && !fill_taken && !config_taken && !config_wait_frozen);
  end

  assign ev_ready = ready_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(count_q == 2'd3 && accept && !(head_pop_early && !freeze)));
      assert (!credits_next[5]);
      assert (credits_next <= 6'(FIFO_DEPTH));
      assert (!(accept && (config_skid_q || config_ahead || config_last)));
    end
  end

endmodule
