# Appended to the hand-off shift constraints of lze_top at SS by make handoff-selftest: scan_en held at 1 on
# the port, as the shift constraints had it before, which sets the clock gates' test enables as well and
# leaves the registers behind them without a rising clock edge
set_case_analysis 1 [get_ports scan_en]
