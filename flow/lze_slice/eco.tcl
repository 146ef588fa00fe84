# lze_slice ECO edits on the routed database

# A register file pin that the router could not reach without a
# violation gets a buffer beside it, so the pin keeps a short net
set buffered 0
foreach net [router_violation_nets [report_file 5_2_route.drc.rpt]] {
  incr buffered [buffer_macro_output $net $macro_output_buffer]
  incr buffered [buffer_macro_inputs $net $macro_output_buffer]
}
puts "eco: $buffered register file pins buffered"

# The scan_en tree was kept from repair while placement and the clock tree
# were timed. Its long branches now get their slew repaired with the rest.
foreach net [get_nets scan_en_*] {
  unset_dont_touch $net
}

# Hold and slew on extracted wires. Setup is left to the stages before,
# whose repair this round would only disturb.
repair_design
repair_timing -hold -hold_margin $eco_hold_margin_ps
