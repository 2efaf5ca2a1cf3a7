g_lane[0].u_lane.action_q[7]
g_lane[0].u_lane.action_q[4]
g_lane[0].u_lane.action_q[3]
g_lane[0].u_lane.u_journal_match.write_data_q[0]
g_lane[0].u_lane.u_journal_match.write_data_q[1]
g_lane[0].u_lane.u_journal_match.write_data_q[2]
g_lane[0].u_lane.u_journal_match.write_data_q[3]
g_lane[0].u_lane.u_journal_match.write_data_q[4]
g_lane[0].u_lane.u_journal_match.write_data_q[5]
g_lane[0].u_lane.u_journal_match.write_data_q[6]
g_lane[0].u_lane.u_journal_match.write_data_q[7]
g_lane[0].u_lane.u_journal_match.write_data_q[8]
g_lane[0].u_lane.u_journal_match.write_data_q[9]
g_lane[0].u_lane.u_journal_match.write_data_q[10]
g_lane[0].u_lane.u_journal_match.write_data_q[11]
g_lane[0].u_lane.u_journal_match.write_data_q[12]
g_lane[0].u_lane.u_journal_match.write_data_q[13]
g_lane[0].u_lane.u_journal_match.write_data_q[14]
g_lane[0].u_lane.u_journal_match.write_data_q[15]
g_lane[0].u_lane.u_journal_match.write_data_q[16]
g_lane[0].u_lane.u_journal_match.write_data_q[17]
g_lane[0].u_lane.u_journal_match.write_data_q[18]
g_lane[0].u_lane.u_journal_match.write_data_q[19]
g_lane[0].u_lane.u_journal_match.write_data_q[20]
g_lane[0].u_lane.u_journal_match.write_data_q[21]
g_lane[0].u_lane.u_journal_match.write_data_q[22]
g_lane[0].u_lane.u_journal_match.write_data_q[23]
g_lane[0].u_lane.u_journal_match.write_data_q[24]
g_lane[0].u_lane.u_journal_match.write_data_q[25]
g_lane[0].u_lane.u_journal_match.write_data_q[26]
g_lane[0].u_lane.u_journal_match.write_data_q[27]
g_lane[0].u_lane.u_journal_match.write_data_q[28]
g_lane[0].u_lane.u_journal_match.write_data_q[29]
g_lane[0].u_lane.u_journal_match.write_data_q[30]
g_lane[0].u_lane.u_journal_match.write_data_q[31]
g_lane[0].u_lane.u_journal_match.write_data_q[32]
g_lane[0].u_lane.u_journal_match.write_data_q[33]
g_lane[0].u_lane.u_journal_match.write_data_q[34]
g_lane[0].u_lane.u_journal_match.write_data_q[35]
g_lane[0].u_lane.u_journal_match.write_data_q[36]
g_lane[0].u_lane.u_journal_match.write_data_q[37]
g_lane[0].u_lane.u_journal_match.write_data_q[38]
g_lane[0].u_lane.u_journal_match.write_data_q[39]
g_lane[0].u_lane.u_journal_match.write_data_q[40]
g_lane[0].u_lane.u_journal_match.write_data_q[41]
g_lane[0].u_lane.u_journal_match.write_data_q[42]
g_lane[0].u_lane.u_journal_match.write_data_q[43]
g_lane[0].u_lane.u_journal_match.write_data_q[44]
g_lane[0].u_lane.u_journal_match.write_data_q[45]
g_lane[0].u_lane.u_journal_match.write_data_q[46]
g_lane[0].u_lane.u_journal_match.write_data_q[47]
g_lane[0].u_lane.u_journal_match.write_data_q[48]
g_lane[0].u_lane.u_journal_match.write_data_q[49]
g_lane[0].u_lane.u_journal_match.write_data_q[50]
g_lane[0].u_lane.u_journal_match.write_data_q[51]
g_lane[0].u_lane.u_journal_match.write_data_q[52]
g_lane[0].u_lane.u_journal_match.write_data_q[53]
g_lane[0].u_lane.u_journal_match.write_data_q[54]
g_lane[0].u_lane.u_journal_match.write_data_q[55]
g_lane[0].u_lane.u_journal_match.write_data_q[56]
g_lane[0].u_lane.u_journal_match.write_data_q[57]
g_lane[0].u_lane.u_journal_match.write_data_q[58]
g_lane[0].u_lane.u_journal_match.write_data_q[59]
g_lane[0].u_lane.u_journal_match.write_data_q[60]
g_lane[0].u_lane.u_journal_match.write_data_q[61]
g_lane[0].u_lane.u_journal_match.write_data_q[62]
g_lane[0].u_lane.u_journal_match.write_data_q[63]
jm_decision[265]
jm_decision[264]
jm_decision[260]
jm_decision[251]
jm_decision[247]
jm_decision[246]
jm_decision[245]
jm_decision[244]
jm_decision[243]
jm_decision[242]
jm_decision[241]
jm_decision[240]
jm_decision[239]
jm_decision[238]
jm_decision[237]
jm_decision[236]
jm_decision[235]
jm_decision[234]
jm_decision[233]
jm_decision[232]
jm_decision[231]
jm_decision[230]
jm_decision[229]
jm_decision[228]
jm_decision[207]
jm_decision[206]
jm_decision[205]
jm_decision[204]
jm_decision[203]
jm_decision[202]
jm_decision[201]
jm_decision[200]
jm_decision[199]
jm_decision[198]
jm_decision[197]
jm_decision[196]
jm_decision[195]
jm_decision[194]
jm_decision[193]
jm_decision[192]
jm_decision[191]
jm_decision[190]
jm_decision[189]
jm_decision[188]
jm_decision[187]
jm_decision[186]
jm_decision[185]
jm_decision[184]
jm_decision[183]
jm_decision[182]
jm_decision[181]
jm_decision[180]
jm_decision[179]
jm_decision[178]
jm_decision[177]
jm_decision[176]
jm_decision[175]
jm_decision[174]
jm_decision[173]
jm_decision[172]
jm_decision[171]
jm_decision[170]
jm_decision[169]
jm_decision[168]
u_level_update.issue_decision_q[265]
u_level_update.issue_decision_q[264]
u_level_update.issue_decision_q[260]
u_level_update.issue_decision_q[251]
u_level_update.issue_decision_q[247]
u_level_update.issue_decision_q[246]
u_level_update.issue_decision_q[245]
u_level_update.issue_decision_q[244]
u_level_update.issue_decision_q[243]
u_level_update.issue_decision_q[242]
u_level_update.issue_decision_q[241]
u_level_update.issue_decision_q[240]
u_level_update.issue_decision_q[239]
u_level_update.issue_decision_q[238]
u_level_update.issue_decision_q[237]
u_level_update.issue_decision_q[236]
u_level_update.issue_decision_q[235]
u_level_update.issue_decision_q[234]
u_level_update.issue_decision_q[233]
u_level_update.issue_decision_q[232]
u_level_update.issue_decision_q[231]
u_level_update.issue_decision_q[230]
u_level_update.issue_decision_q[229]
u_level_update.issue_decision_q[228]
u_level_update.issue_decision_q[207]
u_level_update.issue_decision_q[206]
u_level_update.issue_decision_q[205]
u_level_update.issue_decision_q[204]
u_level_update.issue_decision_q[203]
u_level_update.issue_decision_q[202]
u_level_update.issue_decision_q[201]
u_level_update.issue_decision_q[200]
u_level_update.issue_decision_q[199]
u_level_update.issue_decision_q[198]
u_level_update.issue_decision_q[197]
u_level_update.issue_decision_q[196]
u_level_update.issue_decision_q[195]
u_level_update.issue_decision_q[194]
u_level_update.issue_decision_q[193]
u_level_update.issue_decision_q[192]
u_level_update.issue_decision_q[191]
u_level_update.issue_decision_q[190]
u_level_update.issue_decision_q[189]
u_level_update.issue_decision_q[188]
u_level_update.issue_decision_q[187]
u_level_update.issue_decision_q[186]
u_level_update.issue_decision_q[185]
u_level_update.issue_decision_q[184]
u_level_update.issue_decision_q[183]
u_level_update.issue_decision_q[182]
u_level_update.issue_decision_q[181]
u_level_update.issue_decision_q[180]
u_level_update.issue_decision_q[179]
u_level_update.issue_decision_q[178]
u_level_update.issue_decision_q[177]
u_level_update.issue_decision_q[176]
u_level_update.issue_decision_q[175]
u_level_update.issue_decision_q[174]
u_level_update.issue_decision_q[173]
u_level_update.issue_decision_q[172]
u_level_update.issue_decision_q[171]
u_level_update.issue_decision_q[170]
u_level_update.issue_decision_q[169]
u_level_update.issue_decision_q[168]
