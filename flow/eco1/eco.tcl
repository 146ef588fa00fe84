# ECO 1 stage on the released four-lane top's final database: the netlist change from the resynthesis, the new
# registers as scan flops on the clock tree's leaves and in the top's chains, the new cells placed beside their
# connections with every released cell held, repair of what changed, and a route of the touched nets

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir lib common.tcl]
source [file join $flow_dir eco1 edits.tcl]
start_stage
set clock_tree_built 1

# The cell of the flow's port buffers (buffer_ports), and the buffer that carries a released net's new loads
set eco_port_buffer BUFx2_ASAP7_75t_R
set eco_isolation_buffer BUFx2_ASAP7_75t_L
# A released net is near its limit below this setup slack: two repair buffers in series
set eco_isolation_slack_ps 40

# The released extraction is read before the constraints, and again once the clocks are propagated, as sign-off
# does. The port budgets count from the register nearest the mean clock arrival, which the constraints pick as they
# are read: on pins without wires they would pick a register some 25 ps late at FF, and read every input port's
# hold that much looser than sign-off.
read_physical_libraries
read_corners $timing_corners
read_db [flow_files START_DB]
set_layer_parasitics
read_spef [flow_files START_SPEF]
read_constraints [flow_files SDC]
free_scan_enable
set_propagated_clock [all_clocks]
read_spef [flow_files START_SPEF]

# Sign-off holds scan_en constant in both modes (0 in func, 1 in shift), so no path from its port is timed there.
# The flow frees it only to repair its tree's slew and the shift paths. Counted from sign-off's reference register,
# its own port paths to the SE pins read up to 18 ps short of hold at FF on the four-lane top, on nets that the
# released tree holds against repair, so the ECO leaves them out of its hold repair.
set_false_path -hold -from [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [flow_env FLOW_DONT_USE]
set_dont_use $placement_dont_use
if {[flow_env PNR_SETTINGS ""] ne ""} {
  source [flow_env PNR_SETTINGS]
}
report_stage_timing eco1_start

# Released nets on paths near their limit: repair may split a released net to reach new loads and put the released
# loads behind its buffers, some 25 ps each on a released path. These nets give their new loads a buffer at the
# driver instead, and repair holds them as it holds the released cells.
set tight_nets [released_tight_nets $eco_isolation_slack_ps]
puts "eco1: [dict size $tight_nets] released nets with less than $eco_isolation_slack_ps ps of setup slack"

set block [ord::get_db_block]
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
}
set start_count [dict size $start_insts]

remove_fillers
set before [net_pin_places]
global_route -start_incremental

# Netlist change
source [flow_files ECO_PATCH]
set eco_nets [dict create]
foreach name $eco_new_nets {
  dict set eco_nets $name [odb::dbNet_create $block $name]
}
set new_insts {}
foreach gate $eco_gates {
  lassign $gate name master_name pins
  set inst [odb::dbInst_create $block [find_master $master_name] $name]
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [eco_net $net_name]
  }
  lappend new_insts $inst
}
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master_name d_net qn_net clock_source
  set inst [odb::dbInst_create $block [find_master [string map {DFFHQN SDFH} $master_name]] [db_name $name]]
  [$inst findITerm D] connect [eco_net $d_net]
  [$inst findITerm QN] connect [eco_net $qn_net]
  lappend new_insts $inst
  lappend new_flops [list $inst $clock_source]
}
set old_drivers {}
set endpoint_pull 8.0
set endpoint_weights [dict create]
foreach rewire $eco_rewires {
  lassign $rewire inst_name pin net_name
  set inst [eco_inst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: the database has no instance $inst_name"
  }
  dict set endpoint_weights [[eco_net $net_name] getName] $endpoint_pull
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL" && [$old_net getFirstOutput] ne "NULL"} {
    lappend old_drivers [[$old_net getFirstOutput] getInst]
  }
  $iterm disconnect
  $iterm connect [eco_net $net_name]
}
set removed [sweep_dead_cells $old_drivers]
puts "eco1: [llength $eco_gates] gates and [llength $eco_flops] registers added, [llength $eco_rewires] pins\
  rewired, [llength $removed] cells left without loads removed"

# Places of the new cells from their data connections. Clock, scan and reset-like nets of many pins do not pull.
# The net into a rewired released pin pulls as hard as endpoint_pull connections, so the last gate of a changed
# cone stands by its register, where the mean of its inputs can lie some hundreds of um away.
set skip_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [string match scan_en* [$net getName]]} {
    dict set skip_nets [$net getName] 1
  }
}
set targets [connection_targets $new_insts $skip_nets 24 $endpoint_weights]

# A gate whose every net is new or wide, such as an inverter from a released net of many loads to 26 new gates,
# takes its place from all its nets
set unplaced [lmap inst $new_insts {expr {[dict exists $targets [$inst getName]] ? [continue] : $inst}}]
foreach inst $new_insts {
  if {[dict exists $targets [$inst getName]]} {
    lassign [dict get $targets [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
if {[llength $unplaced] > 0} {
  set targets [connection_targets $unplaced $skip_nets 1000000]
  foreach inst $unplaced {
    if {![dict exists $targets [$inst getName]]} {
      error "eco: [$inst getName] has no placed connection"
    }
    lassign [dict get $targets [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "eco1: [llength $unplaced] new cells placed by nets of any fanout"
}

# Each new register takes the clock leaf and the scan-enable leaf of the released flop on the same clock source
# (the eng_clk port, or the same clock gate) nearest its data connections, follows that flop in its chain and is
# placed beside it, so that its clock and shift wires stay as short as the leaf's own. The gates are then placed
# again against the registers' places.
set scan_flops_placed {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && [dict exists $start_insts [$inst getName]]} {
    lassign [instance_center $inst] x y
    lappend scan_flops_placed [list $x $y $inst]
  }
}
# New registers near each other follow the same released flop, up to four on one clock leaf, so that few released
# nets of the chains and the trees change.
set inserted 0
set new_flop_insts {}
set members_used [dict create]
set leaf_loads [dict create]
set leaf_limit 4
foreach item $new_flops {
  lassign $item flop source
  lassign [instance_center $flop] x y
  set candidates {}
  foreach member [nearest_flops $scan_flops_placed $x $y 4000] {
    if {[plain_name [clock_source_of $member]] ne [plain_name $source]} {
      continue
    }
    set leaf [[[$member findITerm CLK] getNet] getName]
    if {[dict exists $leaf_loads $leaf] && [dict get $leaf_loads $leaf] >= $leaf_limit} {
      continue
    }
    lappend candidates $member
    if {[llength $candidates] >= 12} {
      break
    }
  }
  set ordered {}
  foreach member $candidates {
    if {[dict exists $members_used [$member getName]]} {
      lappend ordered $member
    }
  }
  lappend ordered {*}$candidates
  set done 0
  foreach member $ordered {
    if {[insert_after $flop $member]} {
      set done 1
      dict set members_used [$member getName] 1
      dict incr leaf_loads [[[$member findITerm CLK] getNet] getName]
      break
    }
  }
  if {!$done} {
    set seen {}
    foreach member [lrange [nearest_flops $scan_flops_placed $x $y 40] 0 4] {
      lappend seen "[$member getName] ([clock_source_of $member], successor [chain_successor $member])"
    }
    error "eco: no flop on $source near [$flop getName] at ($x, $y) to share its leaf and chain; nearest: [join $seen {; }]"
  }
  set location [$member getLocation]
  $flop setLocation [lindex $location 0] [lindex $location 1]
  lappend new_flop_insts $flop
  incr inserted
}
puts "eco1: $inserted new registers on clock leaves and in the chains"

set new_gates [lmap inst $new_insts {expr {[lsearch -exact $new_flop_insts $inst] < 0 ? $inst : [continue]}}]
set targets [connection_targets $new_gates $skip_nets 24 $endpoint_weights]
foreach inst $new_gates {
  if {[dict exists $targets [$inst getName]]} {
    lassign [dict get $targets [$inst getName]] x y
    $inst setLocation $x $y
  }
}
set joined [join_nearest_copies $new_insts]
puts "eco1: $joined inputs of new cells joined the nearest buffered copy of their released net"

# Every port meets only a buffer, as in the released top: a port that the release left unread (the CTRL limit
# enable on csr_wdata[1], the descriptor's limit on desc_data[23:16]) gets one for its new loads, of the cell that
# the flow's port buffers have
set port_buffers [buffer_new_port_pins $new_insts $eco_port_buffer]
lappend new_insts {*}$port_buffers
set bare [new_cells_at_ports $new_insts]
if {[llength $bare] > 0} {
  error "eco1: ports meet new cells with no buffer between: [join $bare {, }]"
}
puts "eco1: [llength $port_buffers] new port buffers"

# New loads of the released nets near their limit hang behind a buffer at the driver
set isolation_buffers [isolate_new_loads $new_insts $tight_nets $skip_nets $eco_isolation_buffer]
lappend new_insts {*}$isolation_buffers
puts "eco1: [llength $isolation_buffers] released nets near their limit give their new loads a buffer at the driver"

# Released cells hold their places while the new ones are legalized
proc hold_start_cells {statuses lock} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $statuses $name]} {
      continue
    }
    set status [dict get $statuses $name]
    if {$status ne "PLACED"} {
      continue
    }
    $inst setPlacementStatus [expr {$lock ? "LOCKED" : "PLACED"}]
  }
}
set wanted [dict create]
foreach inst $new_insts {
  dict set wanted [$inst getName] [$inst getLocation]
}
hold_start_cells $start_insts 1
detailed_placement
hold_start_cells $start_insts 0
check_placement -verbose
set shifts {}
foreach inst $new_insts {
  lassign [dict get $wanted [$inst getName]] x y
  lassign [$inst getLocation] legal_x legal_y
  lappend shifts [to_um [expr {abs($legal_x - $x) + abs($legal_y - $y)}]]
}
set shifts [lsort -real $shifts]
puts [format "eco1: legalization moved the new cells by %.1f um at the median, %.1f um at the 90th percentile, %.1f um at most" \
  [lindex $shifts [expr {[llength $shifts] / 2}]] [lindex $shifts [expr {[llength $shifts] * 9 / 10}]] [lindex $shifts end]]
save_stage eco1_placed
report_stage_timing eco1_placed

# Repair on what changed: the released cells keep their sizes and places, locked from repair to legalization, so
# repair buffers and sizes only the new cells, and leaves the released nets near their limit alone. The layout
# tool's own options for an ECO, if it has any, come from its settings.
set eco_setup_options {}
set eco_hold_options {}
if {[flow_env ECO_REPAIR_SETTINGS ""] ne ""} {
  source [flow_env ECO_REPAIR_SETTINGS]
}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
hold_start_cells $start_insts 1
hold_start_nets $tight_nets 1
repair_design -slew_margin 15
repair_timing -setup -setup_margin 5 -repair_tns 100 {*}$eco_setup_options
repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin 40 {*}$eco_hold_options
report_stage_timing eco1_repaired
detailed_placement
hold_start_cells $start_insts 0
hold_start_nets $tight_nets 0
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# Route of the touched nets
set touched [destroy_changed_wires $before]
route_globally [report_file eco1.congestion.rpt] -end_incremental
report_route_overflow eco1
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc [report_file eco1.drc.rpt] -verbose 1
reroute_violations [report_file eco1.drc.rpt] 3 $bottom_layer $top_layer
check_antennas -report_file [report_file eco1.antenna.rpt]
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
report_router_violations eco1 [report_file eco1.drc.rpt]
if {$router_violations > 0} {
  save_stage eco1
  error "eco1: the router leaves $router_violations violations"
}

# Repair on the extracted wires: slew, setup and hold of what the route left, the changed nets routed again, up to
# two rounds, each followed by a new extraction. Repair still touches only the new cells.
proc route_touched {before report} {
  global signal_layers fill_cells
  set touched [destroy_changed_wires $before]
  route_globally [file rootname $report].congestion.rpt -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $report -verbose 1
  reroute_violations $report 3 $bottom_layer $top_layer
  check_antennas -report_file [file rootname $report].antenna.rpt
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  check_supplies
  return $touched
}

for {set round 1} {$round <= 3} {incr round} {
  extract_for_timing [file join $build_dir eco1.spef]
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slews [sta::max_slew_violation_count]
  puts [format "eco1: extracted, setup %.1f ps, hold %.1f ps, %d pins over their slew limit" $setup $hold $slews]
  if {($setup >= 0 && $hold >= 0 && $slews == 0) || $round == 3} {
    break
  }
  remove_fillers
  set before [net_pin_places]
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  hold_start_cells $start_insts 1
  hold_start_nets $tight_nets 1
  repair_design -slew_margin 10
  repair_timing -setup -setup_margin 5 {*}$eco_setup_options
  repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin 20 {*}$eco_hold_options
  detailed_placement
  hold_start_cells $start_insts 0
  hold_start_nets $tight_nets 0
  foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
  incr touched [route_touched $before [report_file eco1_round$round.drc.rpt]]
  report_router_violations eco1_round$round [report_file eco1_round$round.drc.rpt]
  if {$router_violations > 0} {
    save_stage eco1
    error "eco1: the router leaves $router_violations violations after repair round $round"
  }
}

# Figures of the change against the released database
set added 0
set hold_buffers 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $start_insts $name]} {
    incr added
    if {[string match hold* $name]} {
      incr hold_buffers
    }
  }
}
set out [open [report_file eco1.change] w]
puts $out "cells_added $added"
puts $out "cells_removed [llength $removed]"
puts $out "hold_buffers_added $hold_buffers"
puts $out "nets_rerouted $touched"
puts $out "registers_added [llength $eco_flops]"
puts $out "gates_copied [llength $eco_gates]"
puts $out "pins_rewired [llength $eco_rewires]"
close $out
set out [open [report_file eco1.removed] w]
foreach name [lsort $removed] {
  puts $out $name
}
close $out
puts "eco1: $added cells added, [llength $removed] removed, $hold_buffers hold buffers, $touched nets routed again"

report_design_figures eco1
report_stage_timing eco1
save_stage eco1
