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
g_lane[0].u_lane.wait_data_q[0]
g_lane[0].u_lane.wait_data_q[1]
g_lane[0].u_lane.wait_data_q[2]
g_lane[0].u_lane.wait_data_q[3]
g_lane[0].u_lane.wait_data_q[4]
g_lane[0].u_lane.wait_data_q[5]
g_lane[0].u_lane.wait_data_q[6]
g_lane[0].u_lane.wait_data_q[7]
g_lane[0].u_lane.wait_data_q[8]
g_lane[0].u_lane.wait_data_q[9]
g_lane[0].u_lane.wait_data_q[10]
g_lane[0].u_lane.wait_data_q[11]
g_lane[0].u_lane.wait_data_q[12]
g_lane[0].u_lane.wait_data_q[13]
g_lane[0].u_lane.wait_data_q[14]
g_lane[0].u_lane.wait_data_q[15]
g_lane[0].u_lane.wait_data_q[16]
g_lane[0].u_lane.wait_data_q[17]
g_lane[0].u_lane.wait_data_q[18]
g_lane[0].u_lane.wait_data_q[19]
g_lane[0].u_lane.wait_data_q[64]
g_lane[0].u_lane.wait_data_q[65]
g_lane[0].u_lane.wait_data_q[66]
g_lane[0].u_lane.wait_data_q[67]
g_lane[0].u_lane.wait_data_q[68]
g_lane[0].u_lane.wait_data_q[69]
g_lane[0].u_lane.wait_data_q[70]
g_lane[0].u_lane.wait_data_q[71]
g_lane[0].u_lane.wait_data_q[72]
g_lane[0].u_lane.wait_data_q[73]
g_lane[0].u_lane.wait_data_q[74]
g_lane[0].u_lane.wait_data_q[75]
g_lane[0].u_lane.wait_data_q[76]
g_lane[0].u_lane.wait_data_q[77]
g_lane[0].u_lane.wait_data_q[78]
g_lane[0].u_lane.wait_data_q[79]
g_lane[0].u_lane.wait_data_q[80]
g_lane[0].u_lane.wait_data_q[81]
g_lane[0].u_lane.wait_data_q[82]
g_lane[0].u_lane.wait_data_q[83]
u_level_update.check_decision_q[252]
u_level_update.check_decision_q[260]
check_report[181]
check_report[182]
check_report[183]
check_report[184]
