# lze_top ECO edits on the routed database

# A register file output that the router could not reach without a
# violation gets a buffer beside its pin, so the pin keeps a short net
set buffered 0
foreach net [router_violation_nets [report_file 5_2_route.drc.rpt]] {
  incr buffered [buffer_macro_output $net $macro_output_buffer]
}
puts "eco: $buffered register file outputs buffered at the pin"

# The scan_en tree is built again below its branch buffers, on the placed
# flops. The scan stage binned the flops before the final placement moved
# them, and repairing those leaves here, on estimates of wires not yet
# drawn, left SE pins over the limit at sign-off. The new nets are read on
# the flow's estimate and the trunk nets that keep their wires on its
# extraction. Each is held to the limit divided by the worst ratio of
# sign-off's slew to that reading on such nets of the routed top: 1.28 for
# short new nets, 2.17 for long ones, 1.05 for the extraction.
set scan_slew_limit_ps 320
set short_net_budget_ps [expr {$scan_slew_limit_ps / 1.28}]
set long_net_budget_ps [expr {$scan_slew_limit_ps / 2.17}]
set routed_net_budget_ps [expr {$scan_slew_limit_ps / 1.05}]
set scan_buffer_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Buffers and sink pins below the given buffers, down to those named stop
proc scan_tree_below {tops {stop ""}} {
  set buffers {}
  set sinks {}
  set stopped {}
  set nets [lmap inst $tops {[$inst findITerm Y] getNet}]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$stop ne "" && [string match $stop [$inst getName]]} {
        lappend stopped $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^INV} $master]} {
        error "eco: inverter [$inst getName] in the scan_en tree"
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks $stopped]
}

# Median cuts of {x y object} points down to count points within span
proc split_points {points count span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $count && $width <= $span && $height <= $span} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 $half-1] $count $span] \
    [split_points [lrange $sorted $half end] $count $span]]
}

# A buffer at the centre of each group, on a net of its own
proc buffer_groups {iterms count span_um master prefix} {
  set block [ord::get_db_block]
  set points {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend points [list [$box xCenter] [$box yCenter] $iterm]
  }
  set buffers {}
  foreach group [split_points $points $count [um $span_um]] {
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_buf_[llength $buffers]]
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set net [new_net ${prefix}_[llength $buffers]]
    [$buffer findITerm Y] connect $net
    foreach point $group {
      [lindex $point 2] connect $net
    }
    lappend buffers $buffer
  }
  return $buffers
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
    }
  }
  return $worst
}

proc drive_strength {master} {
  set strength 0
  regexp {x(\d+)} $master -> strength
  return $strength
}

# Old leaves out
set block [ord::get_db_block]
set root [$block findInst scan_en_root]
set trunk [scan_tree_below [list $root] scan_en_branch_buf_*]
set trunk_buffers [lindex $trunk 0]
set branch_buffers [lindex $trunk 2]
lassign [scan_tree_below $branch_buffers] old_buffers sinks
foreach inst [concat $branch_buffers $old_buffers] {
  [[$inst findITerm Y] getNet] setDoNotTouch 0
}
foreach inst $old_buffers {
  odb::dbNet_destroy [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach branch_buffer $branch_buffers {
  set net [[$branch_buffer findITerm Y] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# New leaves and groups
set leaves [buffer_groups $sinks 24 8.0 [find_master $scan_leaf_pattern] scan_en_leaf]
set groups [buffer_groups [lmap inst $leaves {$inst findITerm A}] 8 20.0 [find_master $scan_branch_pattern] \
  scan_en_group]
foreach group $groups {
  lassign [instance_center $group] x y
  set nearest ""
  foreach branch_buffer $branch_buffers {
    lassign [instance_center $branch_buffer] branch_x branch_y
    set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $branch_buffer
      set nearest_distance $distance
    }
  }
  [$group findITerm A] connect [[$nearest findITerm Y] getNet]
}

# Idle branch and trunk buffers out
set upper [concat $trunk_buffers $branch_buffers]
set removed 0
while {1} {
  set idle {}
  foreach inst $upper {
    set loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads == 0} {
      lappend idle $inst
    }
  }
  if {[llength $idle] == 0} {
    break
  }
  foreach inst $idle {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    if {[$input getWire] ne "NULL"} {
      odb::dbWire_destroy [$input getWire]
    }
    set upper [lsearch -all -inline -not -exact $upper $inst]
    incr removed
  }
}
puts "eco: scan_en leaves rebuilt: [llength $old_buffers] buffers out, [llength $sinks] pins on\
  [llength $leaves] leaves and [llength $groups] groups; $removed branch and trunk buffers left idle are out"

# Drivers grown to their budgets. The tree is then held, so that no later
# repair resizes or rebuffers it.
set budgets {}
foreach inst [concat [list $root] $upper] {
  set net [[$inst findITerm Y] getNet]
  lappend budgets $inst [expr {[$net getWire] ne "NULL" ? $routed_net_budget_ps : $long_net_budget_ps}]
}
foreach inst [concat $groups $leaves] {
  lappend budgets $inst $short_net_budget_ps
}
proc grow_to_budgets {budgets sizes} {
  for {set round 0} {$round < 8} {incr round} {
    set grown 0
    foreach {inst budget} $budgets {
      if {[worst_load_slew [[$inst findITerm Y] getNet]] <= $budget} {
        continue
      }
      set strength [drive_strength [[$inst getMaster] getName]]
      foreach size $sizes {
        if {[drive_strength $size] > $strength} {
          $inst swapMaster [find_master $size]
          incr grown
          break
        }
      }
    }
    if {$grown == 0} {
      break
    }
  }
}

# A net still over its budget with its driver at the largest size carries
# too much wire for one buffer: its loads are split in two at their median
# along the longer side, each half behind a buffer at its centre, and the
# driver then drives the two. The new nets are held to the long-net budget.
# Nets that keep their routed wires are not split.
set largest [lindex $scan_buffer_sizes end]
grow_to_budgets $budgets $scan_buffer_sizes
for {set split 0} {$split < 4} {incr split} {
  set added {}
  foreach {inst budget} $budgets {
    set net [[$inst findITerm Y] getNet]
    if {[worst_load_slew $net] <= $budget || [[$inst getMaster] getName] ne $largest || [$net getWire] ne "NULL"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] < 2} {
      continue
    }
    foreach iterm $loads {
      $iterm disconnect
    }
    set halves [buffer_groups $loads [expr {([llength $loads] + 1) / 2}] 1.0e6 [find_master $scan_branch_pattern] \
      scan_en_split${split}_[$inst getName]]
    foreach half $halves {
      [$half findITerm A] connect $net
      lappend added $half $long_net_budget_ps
    }
    puts [format "eco: %s split: %d loads behind %d buffers" [$net getName] [llength $loads] [llength $halves]]
  }
  if {[llength $added] == 0} {
    break
  }
  lappend budgets {*}$added
  grow_to_budgets $budgets $scan_buffer_sizes
}
set worst {0.0 0.0 ""}
set over {}
foreach {inst budget} $budgets {
  set net [[$inst findITerm Y] getNet]
  set slew [worst_load_slew $net]
  if {$slew / $budget > [lindex $worst 0] / max([lindex $worst 1], 1.0)} {
    set worst [list $slew $budget [$net getName]]
  }
  if {$slew > $budget} {
    lappend over [format "%s (%s, %.1f ps against %.1f)" [$inst getName] [[$inst getMaster] getName] $slew $budget]
  }
  $net setDoNotTouch 1
  $inst setDoNotTouch 1
}
puts [format "eco: scan_en tree of %d buffers; nearest its budget %.1f ps against %.1f ps on %s" \
  [expr {[llength $budgets] / 2}] {*}$worst]
if {[llength $over] > 0} {
  error "eco: scan_en tree nets over their slew budget, driven by [join $over {, }]"
}

# A port path that misses setup here crosses the channels on a chain of
# one-load buffers that the placement's repair laid at every 5 to 40 um,
# where a buffer's own delay outweighs the wire it drives. On the kit's
# layer RC (M4 and M5, about 20 ohm and 0.19 fF a micron) a large buffer
# takes the least delay a micron when it drives 80 to 120 um, so a chain
# buffer is taken out wherever the cell before it can drive on to the cell
# after it within 80 um. The cells that stay keep their places and sizes.
# A layout whose port paths all meet setup at this point is left as it is.
set chain_reach_um 80.0
proc pin_point {pin_name} {
  set block [ord::get_db_block]
  set slash [string last / $pin_name]
  if {$slash < 0} {
    set box [[[$block findBTerm $pin_name] getBPins] getBBox]
  } else {
    set inst [$block findInst [string range $pin_name 0 $slash-1]]
    set box [[$inst findITerm [string range $pin_name $slash+1 end]] getBBox]
  }
  return [list [to_um [$box xCenter]] [to_um [$box yCenter]]]
}
proc one_load_buffer {pin_name} {
  set slash [string last / $pin_name]
  if {$slash < 0 || [string range $pin_name $slash+1 end] ne "Y"} {
    return ""
  }
  set inst [[ord::get_db_block] findInst [string range $pin_name 0 $slash-1]]
  if {$inst eq "NULL" || ![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]
      || [regexp {^(input|output)} [$inst getName]]} {
    return ""
  }
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    incr loads [$iterm isInputSignal]
  }
  return [expr {$loads == 1 && [llength [[[$inst findITerm Y] getNet] getBTerms]] == 0 ? $inst : ""}]
}
set thinned {}
set thinned_ends 0
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  set end_name [get_full_name [get_property $path_end endpoint]]
  if {[string first / $end_name] >= 0} {
    continue
  }
  # The data pins of the path after its launch: driver outputs and their loads in turn
  set drivers {}
  foreach point [get_property $path_end points] {
    set pin_name [get_full_name [get_property $point pin]]
    if {[get_property [get_property $point pin] direction] eq "output" || $pin_name eq $end_name} {
      lappend drivers $pin_name
    }
  }
  set last [pin_point [lindex $drivers 0]]
  for {set index 1} {$index < [llength $drivers] - 1} {incr index} {
    set inst [one_load_buffer [lindex $drivers $index]]
    set here [pin_point [lindex $drivers $index]]
    if {$inst eq ""} {
      set last $here
      continue
    }
    set next [pin_point [lindex $drivers $index+1]]
    set reach [expr {abs([lindex $next 0] - [lindex $last 0]) + abs([lindex $next 1] - [lindex $last 1])}]
    if {$reach <= $chain_reach_um} {
      lappend thinned [$inst getName]
    } else {
      set last $here
    }
  }
  incr thinned_ends
}
set thinned [lsort -unique $thinned]
if {[llength $thinned] > 0} {
  remove_buffers [get_cells $thinned]
}
puts "eco: $thinned_ends port paths short of setup; [llength $thinned] of their chain buffers taken out"

# Slew, then setup and hold on extracted wires. At the top the route ends a
# few endpoints short of setup (the din_ port's paths into the credit
# counters), which sizing mends without many new cells. The slew margin
# covers the estimates of the nets that the repair itself makes.
repair_design -slew_margin 15
repair_timing -setup -setup_margin 5 -repair_tns 100

# Hold on the routed wires, after the route (flow/scripts/eco.tcl calls this
# once it has extracted them). The hold repair above reads estimated wires,
# which lead round the spots where every layer is closed, and the
# constraints as read before any parasitics, so that the ports' budgets
# count from a register picked on a clock tree without wires. On the
# released top of 11.934 um channels the route then left din_tdata[494]
# 5.0 ps short of hold at FF in this session, and 1.6 ps short with the
# constraints read again on the extracted wires, as sign-off reads them.
# Where an end misses hold here, the constraints are read again so, the
# repair runs on the extracted wires, and its nets are routed again. A
# layout whose ends all meet hold in this session is left as it is.
proc routed_repair {} {
  global build_dir signal_layers fill_cells eco_hold_margin_ps router_violations
  set hold [sta::worst_slack -min]
  puts [format "eco: routed hold %.1f ps" $hold]
  if {$hold >= 0} {
    return
  }
  read_constraints [flow_files SDC]
  free_scan_enable
  set_propagated_clock [all_clocks]
  puts [format "eco: routed hold %.1f ps with the constraints read again on the extracted wires" \
    [sta::worst_slack -min]]
  remove_fillers
  set before [net_pin_places]
  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin 20
  detailed_placement
  destroy_changed_wires $before
  route_globally [report_file 5_3_eco_hold.congestion.rpt] -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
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
    error "eco: the router leaves $router_violations violations after the routed hold repair"
  }
  extract_for_timing [file join $build_dir 5_3_eco.spef]
  puts [format "eco: routed hold %.1f ps after its repair" [sta::worst_slack -min]]
}

# Hold buffers leave 40 ps of setup in hand. This two-corner session reads
# the port budgets some 18 ps looser than sign-off's SS session, and the
# route took about 13 ps more from dout_tready's path to its clock gate,
# which with two hold buffers on it then missed setup at sign-off by 1.4 ps.
repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin 40
