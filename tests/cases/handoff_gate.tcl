# The clock gate case in the plain timer, with scan_en at 1 on the port or only on the flops' SE pins

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog [file join [file dirname [info script]] handoff_gate.v]
link_design handoff_gate

create_clock -name clk -period 10000 [get_ports clk]
set_input_delay -clock clk 100 [get_ports {d si enable_in}]
set_output_delay -clock clk 100 [get_ports q]
set_propagated_clock [all_clocks]

# Shift mode in the two forms. In the second the gate's SE is left free, with an arrival and a false path as
# in the hand-off constraints, since a constant 1 there disables its rising CLK to GCLK arc.
if {$::env(HANDOFF_GATE_FORM) eq "port"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_pins {enable_reg/SE gated_reg/SE}]
  set_input_delay -clock clk 0 [get_ports scan_en]
  set_false_path -to [get_pins gate/SE]
}

report_edges -from gate/CLK -to gate/GCLK
sta::worst_slack -max
set clock_pin [get_pins gated_reg/CLK]
puts [format "gate-case: %s rise %s fall %s" $::env(HANDOFF_GATE_FORM) \
  [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_max_fall]]
check_setup -verbose -unconstrained_endpoints
