expose w:g_lane?0?.u_lane.u_journal_match.partial
expose w:jm_partial
expose w:g_lane?0?.u_lane.u_journal_match.entry
expose w:g_lane?0?.u_lane.way_q
expose w:g_lane?0?.u_lane.action_q
