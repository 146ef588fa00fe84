# Trunk stage: the blocks' clock pins led again on the routed and extracted wires, and spare hold buffers
# taken out, ahead of the ECO round

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir lib common.tcl]
start_stage
source [file join $flow_dir lib clock.tcl]
set clock_tree_built 1
open_stage 5_2_route $timing_corners
set_propagated_clock [all_clocks]
set_dont_use $placement_dont_use
lassign [split $signal_layers -] bottom_layer top_layer

# Boundary skew limits of the project's clock report (ps)
set skew_limits {FF 20.0 SS 50.0}
set trunk_rounds 4
set trim_passes 3

foreach corner [dict keys $skew_limits] {
  if {$corner ni $timing_corners} {
    error "trunk: corner $corner is not among the timing corners $timing_corners"
  }
}

# Block pins on taps, with each tap's delay buffers
proc trunk_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set tap [$driver getInst]
      if {![string match clktap_* [$tap getName]] || [string match clktap_delay_* [$tap getName]]} {
        continue
      }
      set chain {}
      set current $tap
      while 1 {
        set feed [[$current findITerm A] getNet]
        set upstream [$feed getFirstOutput]
        if {$upstream eq "NULL" || ![string match clktap_delay_* [[$upstream getInst] getName]]} {
          break
        }
        set current [$upstream getInst]
        set chain [linsert $chain 0 $current]
      }
      lappend taps [dict create block $inst pin $iterm tap $tap delays $chain]
    }
  }
  if {[llength $taps] == 0} {
    error "trunk: no block clock pin hangs on a tap of the trunk"
  }
  return $taps
}

# Clock port of the trunk
proc trunk_port {tap} {
  set inst $tap
  while 1 {
    set net [[$inst findITerm A] getNet]
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [lindex $bterms 0]
    }
    set inst [[$net getFirstOutput] getInst]
  }
}

# Delay buffers at the root of the level's own tree
proc root_delays {port} {
  set chain {}
  set net [$port getNet]
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clkroot_delay_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return [list $chain $net]
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
}

# Register side of the root net
proc register_side {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clktrunk_* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Flops facing a block. Scan pins are left out, because scan_en and the chains reach flops everywhere.
proc facing_clock_pins {block_inst clock_pin} {
  set cells {}
  foreach pin [get_pins "[$block_inst getName]/*"] {
    set name [get_name $pin]
    if {$name eq $clock_pin || [string match scan_* $name]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend cells {*}[get_fanin -to $pin -startpoints_only -only_cells]
    } else {
      lappend cells {*}[get_fanout -from $pin -endpoints_only -only_cells]
    }
  }
  set pins [dict create]
  foreach cell $cells {
    if {[regexp {^(SDFH|DFF)} [get_property $cell ref_name]]} {
      dict set pins [get_full_name $cell] [get_pins -of_objects $cell -filter "direction == input && name == CLK"]
    }
  }
  set pins [dict values $pins]
  if {[llength $pins] == 0} {
    error "trunk: no flop faces [$block_inst getName]"
  }
  return $pins
}

proc block_latency {block_inst clock corner} {
  set file [file join [flow_env BLOCK_VIEWS] "[[$block_inst getMaster] getName]_${corner}_$clock.latency"]
  set in [open $file]
  set latency [string trim [read $in]]
  close $in
  return $latency
}

# Rising arrival at one corner, midway between early and late as the clock report takes it. A pin's
# arrival properties give the earliest and latest over both corners, which the derates cannot split again,
# because early and late edges differ in slew.
proc corner_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "trunk: no rising clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [corner_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc cell_delay {inst corner} {
  set name [$inst getName]
  return [expr {[corner_arrival [get_pins $name/Y] $corner] - [corner_arrival [get_pins $name/A] $corner]}]
}

# Port registers (pin plus the view's insertion delay) less facing flops
proc boundary_skews {taps facing clock} {
  set skews {}
  foreach tap $taps {
    set block [dict get $tap block]
    set pin [get_pins "[$block getName]/[[[dict get $tap pin] getMTerm] getName]"]
    foreach corner [dict keys $::skew_limits] {
      dict set skews [$block getName] $corner [expr {[corner_arrival $pin $corner] \
        + [block_latency $block $clock $corner] - [mean_arrival [dict get $facing [$block getName]] $corner]}]
    }
  }
  return $skews
}

proc log_skews {label skews} {
  dict for {block corners} $skews {
    puts -nonewline [format "trunk: %-24s %s" $block $label]
    dict for {corner skew} $corners {
      puts -nonewline [format "  %s %+6.1f ps" $corner $skew]
    }
    puts ""
  }
}

# Worst share of a limit after some buffer steps
proc skew_cost {corners steps delays} {
  set cost 0.0
  dict for {corner skew} $corners {
    set moved [expr {$skew + $steps * [dict get $delays $corner]}]
    set cost [expr {max($cost, abs($moved) / [dict get $::skew_limits $corner])}]
  }
  return $cost
}

# Buffers to add at the root and at each tap, negative to take away. The root count that leaves the worst
# block furthest inside its limits wins, then the one with fewer buffers.
proc plan_changes {taps skews delays root_count} {
  set best ""
  for {set root [expr {-$root_count}]} {$root <= 16} {incr root} {
    set worst 0.0
    set changes {}
    set buffers [expr {abs($root)}]
    foreach tap $taps {
      set name [[dict get $tap block] getName]
      set corners [dict map {corner skew} [dict get $skews $name] {
        expr {$skew - $root * [dict get $delays $corner]}
      }]
      set chosen 0
      set chosen_cost [skew_cost $corners 0 $delays]
      for {set steps [expr {-[llength [dict get $tap delays]]}]} {$steps <= 12} {incr steps} {
        set cost [skew_cost $corners $steps $delays]
        if {$cost < $chosen_cost - 0.01 || (abs($cost - $chosen_cost) <= 0.01 && abs($steps) < abs($chosen))} {
          set chosen $steps
          set chosen_cost $cost
        }
      }
      dict set changes $name $chosen
      set worst [expr {max($worst, $chosen_cost)}]
      incr buffers [expr {abs($chosen)}]
    }
    if {$best eq "" || $worst < [lindex $best 0] - 0.01 \
        || (abs($worst - [lindex $best 0]) <= 0.01 && $buffers < [lindex $best 1])} {
      set best [list $worst $buffers $root $changes]
    }
  }
  return $best
}

proc free_name {prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst "$prefix$index"] ne "NULL"} {
    incr index
  }
  return "$prefix$index"
}

# Buffer taken out of a chain
proc bypass_buffer {inst} {
  set feed [[$inst findITerm A] getNet]
  set net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

proc apply_changes {taps port root changes master} {
  lassign [root_delays $port] chain net
  if {$root > 0} {
    for {set step 0} {$step < $root} {incr step} {
      buffer_in_front [register_side $net] [free_name clkroot_delay_] $master
      lassign [root_delays $port] chain net
    }
  }
  for {set step 0} {$step < -$root} {incr step} {
    bypass_buffer [lindex $chain end]
    lassign [root_delays $port] chain net
  }
  foreach tap $taps {
    set steps [dict get $changes [[dict get $tap block] getName]]
    set delays [dict get $tap delays]
    for {set step 0} {$step < $steps} {incr step} {
      buffer_in_front [list [[dict get $tap tap] findITerm A]] [free_name clktap_delay_] $master
    }
    for {set step 0} {$step < -$steps} {incr step} {
      bypass_buffer [lindex $delays end-$step]
    }
  }
}

# Mean step of the delay buffers
proc step_delays {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clktap_delay_|clkroot_delay_)} [$inst getName]]} {
      lappend insts $inst
    }
  }
  if {[llength $insts] == 0} {
    error "trunk: no delay buffer to take the step from"
  }
  set delays {}
  foreach corner [dict keys $::skew_limits] {
    set sum 0.0
    foreach inst $insts {
      set sum [expr {$sum + [cell_delay $inst $corner]}]
    }
    dict set delays $corner [expr {$sum / [llength $insts]}]
  }
  return $delays
}

proc write_skews {out label skews} {
  dict for {block corners} $skews {
    puts -nonewline $out "$label $block"
    dict for {corner skew} $corners {
      puts -nonewline $out [format " %s %.1f" $corner $skew]
    }
    puts $out ""
  }
}

# Edits of a round: a snapshot of the nets and an open incremental route
proc begin_edits {} {
  set before [net_pin_places]
  set_global_routing_layer_adjustment $::signal_layers $::routing_adjustment
  global_route -start_incremental
  return $before
}

# The touched nets routed again and the whole layout extracted
proc finish_edits {before} {
  destroy_changed_wires $before
  route_globally [report_file 5_2_trunk.congestion.rpt] -end_incremental
  if {$::route_overflow > 0} {
    error "trunk: the incremental route ends with an overflow of $::route_overflow"
  }
  detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
    -output_drc [report_file 5_2_trunk.drc.rpt] -verbose 1
  reroute_violations [report_file 5_2_trunk.drc.rpt] 3 $::bottom_layer $::top_layer
  report_router_violations 5_2_trunk [report_file 5_2_trunk.drc.rpt]
  if {$::router_violations > 0} {
    error "trunk: the router leaves $::router_violations violations"
  }
  extract_for_timing [file join $::build_dir 5_2_trunk.spef]
}

proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# The hold buffer that is the only load of another's output, if any
proc next_in_chain {inst} {
  set net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 && [is_hold_buffer [lindex $loads 0]]} {
    return [lindex $loads 0]
  }
  return ""
}

# Hold buffers in chains, each buffer but the last feeding only the next
proc hold_chains {} {
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_hold_buffer $inst]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_hold_buffer [$driver getInst]] && [next_in_chain [$driver getInst]] eq $inst} {
      continue
    }
    set chain [list $inst]
    while {[set next [next_in_chain [lindex $chain end]]] ne ""} {
      lappend chain $next
    }
    lappend chains $chain
  }
  return $chains
}

# Early delay of a buffer, the slower edge
proc early_delay {inst} {
  set name [$inst getName]
  set delays {}
  foreach edge {rise fall} {
    lappend delays [expr {[get_property [get_pins $name/Y] arrival_min_$edge] \
      - [get_property [get_pins $name/A] arrival_min_$edge]}]
  }
  return [tcl::mathfunc::max {*}$delays]
}

# Hold buffers that the extracted wires leave spare. Each chain gives up buffers worth half of its hold
# slack above the margin, because a chain at the other end of the same paths may give up the other half.
proc spare_hold_buffers {margin} {
  set spare {}
  foreach chain [hold_chains] {
    set slack [get_property [get_pins "[[lindex $chain end] getName]/Y"] slack_min]
    if {![string is double -strict $slack] || $slack > 1e6} {
      continue
    }
    set budget [expr {($slack - $margin) / 2.0}]
    foreach item [lsort -real -index 0 [lmap inst $chain {list [early_delay $inst] $inst}]] {
      lassign $item delay inst
      if {$delay > $budget} {
        break
      }
      if {[llength [[[$inst findITerm Y] getNet] getBTerms]] > 0} {
        continue
      }
      lappend spare $inst
      set budget [expr {$budget - $delay}]
    }
  }
  return $spare
}

# Trunk cells are locked, so that legalizing here and in the ECO round leaves the wires they were timed on
proc lock_trunk {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clktrunk_|clktap_|clkroot_delay_)} [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

# Violations left by the route are closed first, because extraction refuses a layout with shorts
file delete -force [report_file 5_2_trunk.drc.rpt]
report_router_violations 5_2_route [report_file 5_2_route.drc.rpt]
if {$router_violations > 0} {
  file copy -force [report_file 5_2_route.drc.rpt] [report_file 5_2_trunk.drc.rpt]
  set router_violations [reroute_violations [report_file 5_2_trunk.drc.rpt] 3 $bottom_layer $top_layer]
  if {$router_violations > 0} {
    error "trunk: the route leaves $router_violations violations, so the trunk cannot be timed on extracted wires"
  }
}
remove_fillers
lock_trunk
extract_for_timing [file join $build_dir 5_2_trunk_before.spef]

# Skews on the routed trunk
set taps [trunk_taps]
set port [trunk_port [dict get [lindex $taps 0] tap]]
set clock [$port getName]
set facing [dict create]
foreach tap $taps {
  set block [dict get $tap block]
  dict set facing [$block getName] [facing_clock_pins $block [[[dict get $tap pin] getMTerm] getName]]
}
set skews [boundary_skews $taps $facing $clock]
log_skews "routed" $skews
set report [open [report_file 5_2_trunk.skews] w]
write_skews $report routed $skews

# Rounds of edits, each routed and extracted again
for {set round 1} {$round <= $trunk_rounds} {incr round} {
  set delays [step_delays]
  lassign [root_delays $port] root_chain
  lassign [plan_changes $taps $skews $delays [llength $root_chain]] worst buffers root changes
  puts [format "trunk: round %d, root %+d, taps %s, worst block at %.0f%% of its limit" $round $root \
    [join [dict values $changes] " "] [expr {100 * $worst}]]
  if {$root == 0 && [llength [lsearch -all -not -exact [dict values $changes] 0]] == 0} {
    break
  }

  set before [begin_edits]
  apply_changes $taps $port $root $changes $trunk_delay_buffer
  detailed_placement
  lock_trunk
  finish_edits $before

  set taps [trunk_taps]
  set skews [boundary_skews $taps $facing $clock]
  log_skews "round $round" $skews
  write_skews $report "round_$round" $skews
}
close $report

# Hold buffers that the clock tree and global route stages put in on estimates, whose wires are lighter
# than the extracted ones, so data came early there and many of them are spare now. The ECO round pads
# again where the extracted wires ask for it.
for {set pass 1} {$pass <= $trim_passes} {incr pass} {
  set spare [spare_hold_buffers [expr {$eco_hold_margin_ps + 5.0}]]
  puts "trunk: pass $pass takes out [llength $spare] hold buffers"
  if {[llength $spare] == 0} {
    break
  }
  set before [begin_edits]
  foreach inst $spare {
    bypass_buffer $inst
  }
  finish_edits $before
}

# Setup on the extracted wires once more, now that the top's tree starts later. The ECO round's repair
# works on estimates for the nets it touches, and alone it left the slow corner's port paths a few ps short.
set before [begin_edits]
repair_timing -setup -setup_margin 5 -repair_tns 100
detailed_placement
lock_trunk
finish_edits $before

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
if {![file exists [report_file 5_2_trunk.drc.rpt]]} {
  file copy -force [report_file 5_2_route.drc.rpt] [report_file 5_2_trunk.drc.rpt]
}
report_router_violations 5_2_trunk [report_file 5_2_trunk.drc.rpt]
extract_for_timing [file join $build_dir 5_2_trunk.spef]
report_design_figures 5_2_trunk
report_stage_timing 5_2_trunk
save_stage 5_2_trunk
