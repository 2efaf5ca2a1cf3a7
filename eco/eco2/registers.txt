u_config.journal_overflow_q
lupd_report[182]
lupd_report[181]
lupd_report[0]
