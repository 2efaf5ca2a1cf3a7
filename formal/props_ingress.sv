module props_ingress
  import sbr_pkg::*;
(
  input logic         clk,
  input logic         reset,
  input logic         scan_en,
  input logic         rst_n,
  input logic         init_done,
  input logic         ev_valid,
  input logic [127:0] ev_data,
  input logic         freeze,
  input logic         head_pop_early,
  input logic         head_offer,
  input logic         head_blocked,
  input logic         insert_early,
  input logic         insert_wait,
  input logic         insert_next,
  input logic         insert_chain,
  input logic [1:0]   credit_return
);

  logic ev_ready;
  logic head_valid;
  logic insert_credit;

  sbr_ingress u_ingress (
    .clk(clk), .reset(reset), .scan_en(scan_en), .rst_n(rst_n), .init_done(init_done), .ev_valid(ev_valid),
    .ev_ready(ev_ready), .ev_data(ev_data), .freeze(freeze), .head_pop_early(head_pop_early),
    .head_offer(head_offer), .head_blocked(head_blocked), .insert_early(insert_early), .insert_wait(insert_wait),
    .insert_next(insert_next), .insert_chain(insert_chain), .credit_return(credit_return), .head_valid(head_valid),
    .head_data(), .head_first_key(), .head_second_key(), .insert_credit(insert_credit)
  );

  // START
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always @* begin
    if (!started)
      assume (reset);
    assume (!scan_en);
  end

  // ISSUE STAGE AND EGRESS
  always @* begin
    if (head_pop_early || head_blocked)
      assume (head_offer);
    if (head_offer)
      assume (head_valid);
    if (head_blocked)
      assume (!head_pop_early);
    if (insert_early)
      assume (!head_valid && !head_offer && insert_credit);
    assume ({1'b0, u_ingress.credits_q} + {4'b0, credit_return} <= 6'(FIFO_DEPTH));
  end

  // TIMEOUT GAP
  // The skid's emptying is judged from the early pop, without the ORET
  // freeze, as the rest of the ready logic is. The credits are those left
  // after the edge, which is the count of the next cycle.
  logic accepted;
  logic skid_empties;
  logic wait_q;
  logic chain_q;
  logic next_q;
  logic empties_q;

  assign accepted = ev_valid && ev_ready && rst_n;
  assign skid_empties = {1'b0, u_ingress.count_q} + {2'b0, accepted} - {2'b0, head_pop_early} == 3'd0;

  always_ff @(posedge clk) begin
    wait_q <= insert_wait;
    chain_q <= insert_chain;
    next_q <= insert_next;
    empties_q <= skid_empties;
  end

  always @* begin
    if (started && wait_q && (chain_q || !(empties_q && u_ingress.credits_q >= 5'd2 && next_q)))
      timeout_gap: assert (!ev_ready);
  end

endmodule
