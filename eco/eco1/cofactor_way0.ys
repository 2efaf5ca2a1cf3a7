# select g_lane[0].u_lane.u_journal_match.partial g_lane[0].u_lane.action_q[5] g_lane[0].u_lane.action_q[3] !g_lane[0].u_lane.jm_moved !g_lane[0].u_lane.way_q !g_lane[0].u_lane.action_q[6]
connect -set \g_lane[0].u_lane.u_journal_match.partial 1'b1
connect -set \g_lane[0].u_lane.u_journal_match.price_kept 1'b1
connect -set \g_lane[0].u_lane.way_q 1'b0
connect -set \g_lane[0].u_lane.action_q[6] 1'b0
connect -set \g_lane[0].u_lane.action_q[5] 1'b1
connect -set \g_lane[0].u_lane.action_q[3] 1'b1
