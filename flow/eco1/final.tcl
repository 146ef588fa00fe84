# ECO 1's final database: the DEF, netlist and parasitics that sign-off, the views and the own checks read

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir lib common.tcl]
start_stage
set clock_tree_built 1
open_stage eco1 $timing_corners
set_propagated_clock [all_clocks]

check_placement -verbose
global_connect
check_supplies
check_macros

report_design_figures eco1_final
save_stage eco1_final
write_verilog [file join $build_dir eco1_final.v]

# Timing as sign-off reads it: the constraints again on the extracted wires, so that the port budgets count from
# the register that sign-off picks
extract_for_timing [file join $build_dir eco1_final.spef]
read_constraints [flow_files SDC]
free_scan_enable
set_propagated_clock [all_clocks]
read_spef [file join $build_dir eco1_final.spef]
report_stage_timing eco1_final
report_clock_skew > [report_file eco1_final.skew]
