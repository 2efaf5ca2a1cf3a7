# The partial flag of lane 0 is taken with price_kept tied, which it implies, so that its adder loses the
# operand mux. The selects then name price_kept's own terms beside it.
connect -set \g_lane[0].u_lane.u_journal_match.price_kept 1'b1
expose w:g_lane?0?.u_lane.u_journal_match.partial
expose w:g_lane?0?.u_lane.u_journal_match.entry
expose w:g_lane?0?.u_lane.way_q
expose w:g_lane?0?.u_lane.action_q
expose w:g_lane?0?.u_lane.jm_moved
