# Appended to the hand-off constraints of lze_top at SS by make handoff-selftest: an output delay on a
# misspelt port (dout_tvalid), which the timer check must refuse
set_output_delay -clock eng_clk -max -35.2 [get_ports dout_tvaild]
