# Floorplan and scan check of a level's DEF against the flow's settings

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow lib common.tcl]
foreach lib {floorplan taps scan} {
  source [file join $script_dir .. flow lib $lib.tcl]
}

set failures 0
proc verdict {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# A check that cannot run is a failure, never a pass
if {[catch {
  source [flow_files CHECK_SETTINGS]
  read_physical_libraries
  read_def [flow_files CHECK_DEF]
} message]} {
  puts "FAIL setup: $message"
  exit 2
}
set stage [flow_env CHECK_STAGE]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: [flow_env CHECK_DEF] as $stage, settings [flow_env CHECK_SETTINGS]"

proc area_of {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::dbu / $::dbu}]
}

# Corners of an outline as {x y} pairs. OpenROAD hands the point list over
# as a vector object, the router's own session as a list of points.
proc outline_points {polygon} {
  set points [$polygon getPoints]
  if {![catch {$points size} count]} {
    set items {}
    for {set i 0} {$i < $count} {incr i} {
      lappend items [$points get $i]
    }
    set points $items
  }
  set pairs {}
  foreach point $points {
    if {[llength $point] != 2} {
      set point [list [$point x] [$point y]]
    }
    if {$point ne [lindex $pairs end] && $point ne [lindex $pairs 0]} {
      lappend pairs $point
    }
  }
  return $pairs
}

# Aspect
set width [to_um [$core dx]]
set height [to_um [$core dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
if {[info exists aspect_limit]} {
  verdict [expr {$aspect <= $aspect_limit}] aspect [format "%.3f x %.3f um, %.3f against at most %.2f" $width $height $aspect $aspect_limit]
}
if {[info exists notch_fraction]} {
  set ratio [expr {[to_um [$die dx]] / [to_um [$die dy]]}]
  verdict [expr {abs($ratio - $die_ratio) <= 0.02}] outline_ratio [format "bounding box %.2f : 1 against %.2f" $ratio $die_ratio]
  set points [outline_points [$block getDieAreaPolygon]]
  set notch_x [$die xMax]
  set notch_y [$die yMax]
  foreach point $points {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax]} {
      set notch_x $x
    }
    if {$y > [$die yMin] && $y < [$die yMax]} {
      set notch_y $y
    }
  }
  set notch_width [expr {double([$die xMax] - $notch_x) / [$die dx]}]
  set notch_height [expr {double([$die yMax] - $notch_y) / [$die dy]}]
  set is_l [expr {[llength $points] == 6 && [lsearch -exact $points [list [$die xMax] [$die yMax]]] < 0}]
  verdict [expr {$is_l && $notch_width >= [lindex $notch_fraction 0] - 0.005 && $notch_height >= [lindex $notch_fraction 1] - 0.005}] \
    outline_notch [format "die of %d corners, northeast notch %.3f of the width by %.3f of the height, against %s" \
    [llength $points] $notch_width $notch_height $notch_fraction]
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box xMax] > $notch_x && [$box yMax] > $notch_y} {
      lappend inside [$inst getName]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
      lappend inside [$row getName]
    }
  }
  verdict [expr {[llength $inside] == 0}] notch_empty "[llength $inside] cells or rows in the notch [lrange $inside 0 3]"
}

# Utilization: cells and macros over the core. At the floorplan the cells are
# the netlist's own, so the figure is the starting one. At the top the rows
# are the area that cells can take.
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area_um2 $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_um2 [area_of $core]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_um2}]
if {$stage eq "floorplan" && [info exists core_utilization]} {
  set target [expr {100.0 * $core_utilization}]
  verdict [expr {abs($utilization - $target) <= 1.0}] utilization \
    [format "%.2f%% of %.0f um2 against %.1f%% +- 1" $utilization $core_um2 $target]
}
if {$stage eq "placed"} {
  # At the top the hard blocks and blocked corners hold no cells, so the
  # figure is taken over the area that is left
  set free_um2 $core_um2
  set counted $macro_area
  if {[info exists notch_fraction]} {
    set counted 0.0
    set free_um2 0.0
    foreach row [$block getRows] {
      set free_um2 [expr {$free_um2 + [area_of [$row getBBox]]}]
    }
  }
  set placed [expr {100.0 * ($cell_area + $counted + $tap_area) / $free_um2}]
  verdict [expr {$placed <= 100.0 * $placed_utilization_limit}] placed_utilization \
    [format "%.2f%% of %.0f um2 with taps, against at most %.0f%%" $placed $free_um2 [expr {100.0 * $placed_utilization_limit}]]
}

# Macros: count, orientation, pins facing inward with room in front
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match $hard_block_pattern [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == $macro_count}] macro_count "[llength $macros] against $macro_count"

proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      incr sum_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      incr sum_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      incr count
    }
  }
  set x [expr {$sum_x / max($count, 1)}]
  set y [expr {$sum_y / max($count, 1)}]
  set distances [list \
    [list west [expr {abs($x - [$box xMin])}]] [list east [expr {abs($x - [$box xMax])}]] \
    [list south [expr {abs($y - [$box yMin])}]] [list north [expr {abs($y - [$box yMax])}]]]
  return [lindex [lsort -real -index 1 $distances] 0 0]
}

# Macros with pins on their west or east edge keep hold room in front
set room [um $hold_room_um]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  verdict [expr {$orient in {R0 MY MX R180}}] macro_orientation "$name $orient"
  if {$hold_room_um <= 0} {
    continue
  }
  set side [pin_side $inst]
  if {$side eq "west"} {
    set strip [list [expr {[$box xMin] - $room}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $room}] [$box yMax]]
  }
  lassign $strip x1 y1 x2 y2
  set clear [expr {$side in {west east} && $x1 >= [$core xMin] && $x2 <= [$core xMax]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < $x2 && $x1 < [$other_box xMax] && [$other_box yMin] < $y2 && $y1 < [$other_box yMax]} {
      set clear 0
    }
  }
  verdict $clear macro_pin_room "$name pins face $side with $hold_room_um um free in front"
  if {$stage eq "floorplan"} {
    set kept 0
    foreach blockage [$block getBlockages] {
      set blockage_box [$blockage getBBox]
      set near [expr {$side eq "west" ? $x2 - [$blockage_box xMax] : [$blockage_box xMin] - $x1}]
      if {$near >= 0 && $near <= [um [expr {$macro_halo_um + 0.5}]] && [$blockage_box xMax] - [$blockage_box xMin] >= $room - [um 0.5]
          && [$blockage_box yMin] <= $y1 && [$blockage_box yMax] >= $y2
          && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= 100.0 * $hold_room_density} {
        set kept 1
      }
    }
    verdict $kept macro_keepout "$name has a partial blockage of at most [expr {int(100 * $hold_room_density)}]% in front of its pins"
  } else {
    set used 0.0
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[[$other getMaster] isBlock] || [$other_box xMax] <= $x1 || [$other_box xMin] >= $x2 || [$other_box yMax] <= $y1 || [$other_box yMin] >= $y2} {
        continue
      }
      set dx [expr {min($x2, [$other_box xMax]) - max($x1, [$other_box xMin])}]
      set dy [expr {min($y2, [$other_box yMax]) - max($y1, [$other_box yMin])}]
      set used [expr {$used + double($dx) * $dy}]
    }
    set density [expr {$used / (double($x2 - $x1) * ($y2 - $y1))}]
    verdict [expr {$density <= $hold_room_density + 0.1}] macro_keepout \
      [format "%s: cells cover %.0f%% of the %.1f um in front of its pins, at most %.0f%%" $name [expr {100 * $density}] $hold_room_um [expr {100 * ($hold_room_density + 0.1)}]]
  }
}

# At the top, the slices' pin edges face the one channel between the rows,
# and top cells sit only in the channels, the spine and the south strip
if {[info exists notch_fraction]} {
  set lower_edges {}
  set upper_edges {}
  set faults {}
  foreach inst $macros {
    set side [pin_side $inst]
    set box [$inst getBBox]
    if {$side eq "north"} {
      lappend lower_edges [$box yMax]
    } elseif {$side eq "south"} {
      lappend upper_edges [$box yMin]
    } else {
      lappend faults "[$inst getName] faces $side"
    }
  }
  set lower_edges [lsort -unique $lower_edges]
  set upper_edges [lsort -unique $upper_edges]
  if {[llength $lower_edges] != 1 || [llength $upper_edges] != 1} {
    lappend faults "pin edges at [llength $lower_edges] lower and [llength $upper_edges] upper heights"
  } else {
    set channel_bottom [lindex $lower_edges 0]
    set channel_top [lindex $upper_edges 0]
    set width [to_um [expr {$channel_top - $channel_bottom}]]
  }
  verdict [expr {[llength $faults] == 0}] slices_face_channel \
    "[llength $macros] slices, [llength $lower_edges] lower and [llength $upper_edges] upper pin-edge heights [lrange $faults 0 3]"

  # Every channel, the one between the rows and those between the slices of
  # each row, is wider than nothing and at most channel_um
  set widths {}
  if {[info exists channel_top]} {
    lappend widths [list horizontal $width]
  }
  foreach side {north south} {
    set spans {}
    foreach inst $macros {
      if {[pin_side $inst] eq $side} {
        lappend spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
      }
    }
    set spans [lsort -integer -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      lappend widths [list "vertical $side-facing $i" \
        [to_um [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]]]
    }
  }
  set wide {}
  foreach item $widths {
    lassign $item name channel_width
    if {$channel_width <= 0 || $channel_width > $channel_um + 1e-6} {
      lappend wide [format "%s %.3f um" $name $channel_width]
    }
  }
  set measured [lsort -real -unique [lmap item $widths {format %.3f [lindex $item 1]}]]
  verdict [expr {[llength $widths] > 0 && [llength $wide] == 0}] channel_width \
    "[llength $widths] channels of $measured um against at most $channel_um um, [llength $wide] over [lrange $wide 0 3]"

  set upper_end 0
  foreach inst $macros {
    if {[pin_side $inst] eq "south"} {
      set upper_end [expr {max($upper_end, [[$inst getBBox] xMax])}]
    }
  }
  set outside {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [instance_center $inst] x y
    if {[info exists channel_top] && $y > $channel_top && $x > $upper_end} {
      lappend outside [$inst getName]
    }
  }
  verdict [expr {[llength $outside] == 0}] top_cells_in_channels \
    "[llength $outside] cells east of the upper row, beyond the channel [lrange $outside 0 3]"

  set channel_segments 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $macros {
      set macro_box [$inst getBBox]
      if {[$box yMin] >= [$macro_box yMin] && [$box yMax] <= [$macro_box yMax] && [$box xMax] <= [$macro_box xMin] + [um 1] && [$box xMax] >= [$macro_box xMin] - [um [expr {$channel_um + 1}]]
          && [$box xMin] > [$core xMin] + [um 1]} {
        incr channel_segments
        break
      }
    }
  }
  puts "check: $channel_segments row segments in the vertical channels"
}

# Pins on their edges, none elsewhere, and the clock near the middle of its edge
proc pin_edge {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set expected ""
  foreach {pattern edge} $pin_edges {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  set actual [pin_edge $bterm]
  if {$expected eq "" || $actual ne $expected} {
    lappend misplaced "$name on $actual"
  }
  if {[info exists notch_fraction]} {
    set box [$bterm getBBox]
    if {[$box xMax] >= $notch_x && [$box yMax] >= $notch_y} {
      lappend misplaced "$name on the notch"
    }
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getRoutingLevel]
      if {$layer > $top_signal_level} {
        lappend misplaced "$name on routing level $layer"
      }
    }
  }
}
verdict [expr {[llength $misplaced] == 0}] pin_sides "$pin_count pins, [llength $misplaced] off their edge or layer [lrange $misplaced 0 5]"

if {[info exists clock_pin]} {
  set box [[$block findBTerm $clock_pin] getBBox]
  set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set middle [to_um [expr {([$die xMin] + [$die xMax]) / 2}]]
  verdict [expr {abs($x - $middle) <= 1.0}] clock_pin [format "%s at x %.2f, the edge's middle at %.2f" $clock_pin $x $middle]
}

# Taps: every row segment covered, and every placed cell within reach
set uncovered [uncovered_rows $tap_reach_um]
verdict [expr {[llength $uncovered] == 0}] tap_rows "[llength [$block getRows]] row segments, [llength $uncovered] with a stretch beyond $tap_reach_um um [lrange $uncovered 0 4]"
if {$stage eq "placed"} {
  set taps [taps_by_row]
  set far 0
  set reach [um $tap_reach_um]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set near 0
    if {[dict exists $taps [$box yMin]]} {
      foreach tap_x [dict get $taps [$box yMin]] {
        if {abs($tap_x - $x) <= $reach} {
          set near 1
          break
        }
      }
    }
    if {!$near} {
      incr far
    }
  }
  verdict [expr {$far == 0}] tap_reach "$far cells farther than $tap_reach_um um from a tap in their row"
}

# Layers of the supply grid and of any signal wire
set top_supply_level [[[ord::get_db_tech] findLayer $top_supply_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          continue
        }
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_supply_level} {
          lappend high "[$net getName] on [$layer getName]"
        }
      }
    }
  }
}

# Signal wires, from the DEF's routed nets, since the database's Tcl interface has no shape iterator
set def_file [open [flow_files CHECK_DEF]]
set in_nets 0
set net_name ""
while {[gets $def_file line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS\s} $line]
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  regexp {^\s*-\s+(\S+)} $line -> net_name
  foreach {match layer_name} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      lappend high "$net_name on unknown layer $layer_name"
    } elseif {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_signal_level} {
      lappend high "$net_name on $layer_name"
    }
  }
}
close $def_file
verdict [expr {[llength $high] == 0}] layers "supply up to $top_supply_layer, signals up to level $top_signal_level, [llength $high] shapes above [lrange [lsort -unique $high] 0 4]"

# Scan chains, traced from each scan_in through buffers to its scan_out.
# Chains are stitched after the first placement, so the floorplan stage
# only has its flops checked.
proc passes_through {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc chain_step {net visited} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[master_kind [[$inst getMaster] getName]] eq "SDFH" && $pin eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {[passes_through $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $visited [[$out getNet] getName]]} {
          dict set visited [[$out getNet] getName] 1
          lappend loads {*}[chain_step [$out getNet] $visited]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName]]
    }
  }
  return $loads
}

# Follow one chain from its scan_in; returns the flops in order, or a fault
proc trace_chain {index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list {} "scan_in\[$index\] is missing or open"]
  }
  set net [$bterm getNet]
  set flops {}
  set seen [dict create]
  while {[llength $flops] <= 1000000} {
    set next [chain_step $net [dict create]]
    set to_flops [lsearch -all -inline -index 0 $next flop]
    set to_ports [lsearch -all -inline -index 0 $next port]
    if {[llength $to_flops] + [llength $to_ports] != 1} {
      return [list $flops "chain $index splits or stops after [llength $flops] flops at [$net getName]"]
    }
    if {[llength $to_ports] == 1} {
      set port [lindex $to_ports 0 1]
      if {$port ne "scan_out\[$index\]"} {
        return [list $flops "chain $index ends at $port"]
      }
      return [list $flops ""]
    }
    set flop [lindex $to_flops 0 1]
    if {[dict exists $seen [$flop getName]]} {
      return [list $flops "chain $index loops at [$flop getName]"]
    }
    dict set seen [$flop getName] 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return [list $flops "chain $index does not end"]
}

set on_chain [dict create]
if {$stage eq "placed"} {
  set lengths [dict create]
  set faults {}
  foreach chain $scan_chains {
    lassign $chain index clock
    lassign [trace_chain $index] flops fault
    if {$fault ne ""} {
      lappend faults $fault
    }
    foreach flop $flops {
      if {[dict exists $on_chain [$flop getName]]} {
        lappend faults "[$flop getName] is on chains [dict get $on_chain [$flop getName]] and $index"
      }
      dict set on_chain [$flop getName] $index
      if {[clock_port_of $flop] ne $clock} {
        lappend faults "[$flop getName] on chain $index is clocked by [clock_port_of $flop]"
      }
    }
    dict lappend lengths $clock [llength $flops]
  }
  verdict [expr {[llength $faults] == 0}] scan_chains \
    "[llength $scan_chains] chains, lengths by clock $lengths [lrange $faults 0 3]"
  dict for {clock same} $lengths {
    set shortest [tcl::mathfunc::min {*}$same]
    set longest [tcl::mathfunc::max {*}$same]
    verdict [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] scan_balance \
      "$clock chains of $shortest to $longest flops, at most 10% apart"
  }
}

set unchained {}
set plain {}
set sync [synchronizer_instances $sync_modules $sync_name_patterns]
foreach inst [$block getInsts] {
  set kind [master_kind [[$inst getMaster] getName]]
  if {$kind eq "SDFH" && ![dict exists $on_chain [$inst getName]]} {
    lappend unchained [$inst getName]
  } elseif {$kind ni {"" SDFH ICG} && ![dict exists $sync [$inst getName]]} {
    lappend plain "[$inst getName] ([[$inst getMaster] getName])"
  }
}
verdict [expr {[llength $plain] == 0}] scan_flops "[llength $plain] flops outside synchronizers are not scan flops [lrange $plain 0 3]"
if {$stage eq "placed"} {
  verdict [expr {[llength $unchained] == 0}] scan_coverage \
    "[dict size $on_chain] scan flops on chains, [llength $unchained] off [lrange $unchained 0 3]"
}

# scan_en: a tree of buffers from the port to every SE pin, clock gates included.
# Repair may string some twenty repeaters along the top's trunk.
proc enable_loads {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[passes_through $inst] && $depth < 64} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend loads {*}[enable_loads [$out getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend loads [list [$inst getName] [[$iterm getMTerm] getName] $depth]
    }
  }
  return $loads
}

if {$stage eq "placed"} {
  set enable_loads [enable_loads [[$block findBTerm scan_en] getNet] 0]
  set reached [dict create]
  set direct 0
  foreach load $enable_loads {
    dict set reached [lindex $load 0]/[lindex $load 1] 1
    if {[lindex $load 2] == 0} {
      incr direct
    }
  }
  set missing {}
  foreach inst [$block getInsts] {
    if {[master_kind [[$inst getMaster] getName]] in {SDFH ICG} && ![dict exists $reached [$inst getName]/SE]} {
      lappend missing [$inst getName]/SE
    }
  }
  verdict [expr {[llength $missing] == 0 && $direct == 0}] scan_enable \
    "[llength $enable_loads] pins behind buffers, $direct on the port itself, [llength $missing] SE pins not reached [lrange $missing 0 3]"
}

puts "check: $failures failed"
exit [expr {$failures > 0 ? 1 : 0}]
