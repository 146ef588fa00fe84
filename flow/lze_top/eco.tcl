# lze_top ECO edits on the routed database

# A register file output that the router could not reach without a
# violation gets a buffer beside its pin, so the pin keeps a short net
set buffered 0
foreach net [router_violation_nets [report_file 5_2_route.drc.rpt]] {
  incr buffered [buffer_macro_output $net $macro_output_buffer]
}
puts "eco: $buffered register file outputs buffered at the pin"

# The scan_en tree was kept from repair while placement and the clock tree
# were timed. Its long branches now get their slew repaired with the rest.
foreach net [get_nets scan_en_*] {
  unset_dont_touch $net
}

# Slew, then setup and hold on extracted wires. At the top the route ends a
# few endpoints short of setup (the din_ port's paths into the credit
# counters), which sizing mends without many new cells. Sign-off's own
# extraction read five scan_en branch nets up to 13% over the slew limit
# that the flow's extraction held, hence the margin.
repair_design -slew_margin 15
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin_ps
