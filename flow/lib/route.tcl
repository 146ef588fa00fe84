# Routing procedures

# Overflow of a global route, summed over the congestion report's gcell
# edges. Without -allow_congestion the router stops on any overflow, so a
# route that ends without a report has none.
proc route_globally {report args} {
  file delete -force $report
  set failed [catch {global_route -congestion_report_file $report {*}$args} message]
  set ::route_overflow 0
  if {[file exists $report]} {
    set in [open $report]
    foreach line [split [read $in] "\n"] {
      if {[regexp {congestion:(\d+)} $line -> extra]} {
        incr ::route_overflow $extra
      }
    }
    close $in
  }
  if {$failed} {
    puts "route: global route stopped with an overflow of $::route_overflow: $message"
    if {$::route_overflow == 0} {
      error "route: global route stopped: $message"
    }
  }
  return $::route_overflow
}

proc report_route_overflow {stage} {
  set out [open [report_file $stage.overflow] w]
  puts $out "overflow $::route_overflow"
  close $out
  puts "flow: $stage overflow $::route_overflow"
}

# Violations in the router's report, one a "violation type" entry
proc report_router_violations {stage report} {
  if {![file exists $report]} {
    error "route: the router wrote no violation report $report"
  }
  set ::router_violations 0
  set in [open $report]
  foreach line [split [read $in] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr ::router_violations
    }
  }
  close $in
  set out [open [report_file $stage.violations] w]
  puts $out "router_violations $::router_violations"
  close $out
  puts "flow: $stage router violations $::router_violations"
}

# Each signal net's pins with their cell, master and place, to find the
# nets that an edit touched
proc net_pin_places {} {
  set places [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}

# Wires of the nets whose pins changed since the snapshot go, so that the
# router draws them again; returns their count
proc destroy_changed_wires {before} {
  set after [net_pin_places]
  set block [ord::get_db_block]
  set count 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  puts "eco: $count nets touched"
  return $count
}

# Extracted parasitics for timing: the timer sees them only once read back
proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file [flow_files KIT_RCX_RULES]
  write_spef $spef
  read_spef $spef
}

# Signal nets named in a router violation report
proc router_violation_nets {report} {
  set nets {}
  set in [open $report]
  foreach line [split [read $in] "\n"] {
    foreach item [regexp -all -inline {net:[^ ]+} $line] {
      set name [string range $item 4 end]
      if {$name ni {VDD VSS}} {
        lappend nets $name
      }
    }
  }
  close $in
  return [lsort -unique $nets]
}

# A buffer beside the macro pin that drives the net, which then reaches
# its loads from the buffer; the pin keeps a short net of its own
proc buffer_macro_output {net_name master_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
    return 0
  }
  set box [$driver getBBox]
  set macro [[$driver getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set x [expr {$x < ([$macro xMin] + [$macro xMax]) / 2 ? [$macro xMin] - [um 1.0] : [$macro xMax] + [um 1.0]}]
  set master [find_master $master_name]
  set name "macro_out_buffer_[$net getId]"
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block "${name}_out"]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus PLACED
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $out
    }
  }
  return 1
}

# A buffer beside a macro's input pins on the net, which then drive them
# alone; the net reaches the buffer instead of a row of pins in between
# the macro's supply pins
proc buffer_macro_inputs {net_name master_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    return 0
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    return 0
  }
  set macro [[[lindex $pins 0] getInst] getBBox]
  set low [[[lindex $pins 0] getBBox] yMin]
  set high $low
  foreach iterm $pins {
    set low [expr {min($low, [[$iterm getBBox] yMin])}]
    set high [expr {max($high, [[$iterm getBBox] yMax])}]
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set x [expr {$x < ([$macro xMin] + [$macro xMax]) / 2 ? [$macro xMin] - [um 1.0] : [$macro xMax] + [um 1.0]}]
  set master [find_master $master_name]
  set name "macro_in_buffer_[$net getId]"
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block "${name}_out"]
  $inst setLocation $x [expr {($low + $high) / 2}]
  $inst setPlacementStatus PLACED
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $out
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $out
    }
  }
  return 1
}

# Parasitics for timing a routed stage. The extractor refuses a layout with
# shorts, which the router may leave for the ECO stage to close, so such a
# stage is timed on placement estimates and says so.
proc parasitics_for_routed {spef violations} {
  if {$violations == 0} {
    extract_for_timing $spef
  } else {
    puts "route: $violations router violations, so timing uses placement estimates"
    estimate_parasitics -placement
  }
}

# Nets that the detailed router left with violations get their wires
# destroyed and are routed again with another seed, up to the given rounds,
# together with the nets of the macro pins within a micron of theirs, whose
# wires often hold the only way out; returns the violations left
proc reroute_violations {report rounds bottom_layer top_layer {reach_um 1.0}} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set nets [router_violation_nets $report]
    if {[llength $nets] == 0} {
      return 0
    }
    set ripped [dict create]
    foreach name $nets {
      set net [$block findNet $name]
      dict set ripped $name $net
      foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
          continue
        }
        set box [$iterm getBBox]
        foreach other [[$iterm getInst] getITerms] {
          set near [$other getBBox]
          set neighbour [$other getNet]
          if {$neighbour eq "NULL" || [$neighbour getSigType] in {POWER GROUND}} {
            continue
          }
          if {abs([$near yMin] - [$box yMin]) <= [um $reach_um] && abs([$near xMin] - [$box xMin]) <= [um $reach_um]} {
            dict set ripped [$neighbour getName] $neighbour
          }
        }
      }
    }
    puts "route: round $round routes [dict size $ripped] nets again around the violations of [lrange $nets 0 9]"
    global_route -start_incremental
    dict for {name net} $ripped {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    route_globally [file rootname $report].congestion.rpt -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $report -verbose 1 -or_seed [expr {7 * $round}]
  }
  return [llength [router_violation_nets $report]]
}
