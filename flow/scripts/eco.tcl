# ECO stage: the level's own edits on the routed database, timed on extracted parasitics, then only the
# touched nets routed again

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir lib common.tcl]
start_stage
set clock_tree_built 1
set routed_stage [flow_env ECO_INPUT 5_2_route]
open_stage $routed_stage $timing_corners
set_propagated_clock [all_clocks]
set_dont_use $placement_dont_use

report_router_violations $routed_stage [report_file $routed_stage.drc.rpt]
parasitics_for_routed [file join $build_dir 5_3_eco_before.spef] $router_violations
report_stage_timing 5_3_eco_before

remove_fillers
set before [net_pin_places]
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental
source [file join $flow_dir $design_name eco.tcl]
detailed_placement
set touched [destroy_changed_wires $before]
route_globally [report_file 5_3_eco.congestion.rpt] -end_incremental
report_route_overflow 5_3_eco

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc [report_file 5_3_eco.drc.rpt] -verbose 1

# A knot that the router could not open usually opens when its nets start
# from scratch with another seed
reroute_violations [report_file 5_3_eco.drc.rpt] 3 $bottom_layer $top_layer
check_antennas -report_file [report_file 5_3_eco.antenna.rpt]
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

report_router_violations 5_3_eco [report_file 5_3_eco.drc.rpt]
if {$router_violations > 0} {
  save_stage 5_3_eco
  error "eco: the router leaves $router_violations violations"
}
extract_for_timing [file join $build_dir 5_3_eco.spef]

# A level's own repair on the extracted wires, where its edits define one
if {[llength [info procs routed_repair]] > 0} {
  routed_repair
}

# Slew on the extracted wires. A net that the router leads round a crowded
# spot can come out three times its estimate, so drivers still over the
# limit are repaired on the extraction and their nets routed again.
set slew_violations [sta::max_slew_violation_count]
puts "eco: $slew_violations pins over their slew limit on the extracted wires"
if {$slew_violations > 0} {
  remove_fillers
  set before [net_pin_places]
  global_route -start_incremental
  repair_design -slew_margin 10
  detailed_placement
  destroy_changed_wires $before
  route_globally [report_file 5_3_eco_slew.congestion.rpt] -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [report_file 5_3_eco.drc.rpt] -verbose 1
  reroute_violations [report_file 5_3_eco.drc.rpt] 3 $bottom_layer $top_layer
  check_antennas -report_file [report_file 5_3_eco.antenna.rpt]
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  check_supplies
  report_router_violations 5_3_eco [report_file 5_3_eco.drc.rpt]
  if {$router_violations > 0} {
    save_stage 5_3_eco
    error "eco: the router leaves $router_violations violations after the slew repair"
  }
  extract_for_timing [file join $build_dir 5_3_eco.spef]
  set slew_violations [sta::max_slew_violation_count]
  puts "eco: $slew_violations pins over their slew limit after the repair"
  if {$slew_violations > 0} {
    save_stage 5_3_eco
    error "eco: $slew_violations pins stay over their slew limit on the extracted wires"
  }
}
report_design_figures 5_3_eco
report_stage_timing 5_3_eco
save_stage 5_3_eco
