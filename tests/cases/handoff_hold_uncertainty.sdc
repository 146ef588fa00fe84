# Appended to the hand-off constraints of lze_top at SS by make handoff-selftest: 48 ps of hold uncertainty on
# eng_clk in place of 8, which takes the worst hold slack below 0 (about 31 ps at SS), so that the timer check
# must fail on the slack itself
set_clock_uncertainty -hold 48 [get_clocks eng_clk]
