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
  input  logic         head_pop,
  input  logic         head_pop_early,   // head_pop before the ORET freeze
  input  logic         head_held,
  input  logic         insert_take,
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

  logic         accept;
  logic [1:0]   count_after_pop;
  logic [1:0]   count_next;
  logic [2:0]   count_early;
  logic [5:0]   credits_next;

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
  // The ORET freeze reaches head_pop late, so ready is taken from the pop
  // without it and the third entry absorbs the difference.
  assign count_after_pop = count_q - {1'b0, head_pop};
  assign count_next = count_after_pop + {1'b0, accept};
  assign count_early = {1'b0, count_q} + {2'b0, accept} - {2'b0, head_pop_early};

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
      if (head_pop)
        read_q <= read_q == 2'd2 ? 2'd0 : read_q + 2'd1;
    end
  end

  assign head_valid = count_q != 2'd0;
  assign head_data = entry_q[read_q][127:0];
  assign head_first_key = entry_q[read_q][159:128];
  assign head_second_key = entry_q[read_q][191:160];

  // CREDITS
  assign credits_next = {1'b0, credits_q} - {5'b0, accept} - {5'b0, insert_take} + {4'b0, credit_return};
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
  logic held_q;
  logic draining_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_q <= 1'b0;
      draining_q <= 1'b0;
    end
    else begin
      held_q <= head_held;
      draining_q <= (draining_q || held_q) && count_next != 2'd0;
    end
  end

  // A waiting TIMEOUT beat lowers ready for one cycle, unless the skid
  // empties by itself and DEC can take the beat in the next cycle. TIMEOUT
  // beats of different banks keep ready low for one cycle each, so that
  // they enter DEC back to back.
  logic gap;

  assign gap = insert_wait && (insert_chain || !(count_early == 3'd0 && credits_next >= 6'd2 && insert_next));

  always_ff @(posedge clk) begin
    if (reset)
      ready_q <= 1'b0;
    else
      ready_q <= rst_n && init_done && count_early <= 3'd1 && credits_next >= 6'd1 && !held_q && !draining_q && !gap
                 && !(LANE_PAIRS == 1 && accept && ev_data[127:125] == KIND_FILL);
  end

  assign ev_ready = ready_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(count_q == 2'd3 && accept && !head_pop));
      assert (!credits_next[5]);
      assert (credits_next <= 6'(FIFO_DEPTH));
    end
  end

endmodule
