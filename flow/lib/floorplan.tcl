# Floorplan procedures shared by the levels

proc um {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc master_area_um2 {master} {
  return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# Cell and macro area of the linked netlist, in um2
proc netlist_areas {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area_um2 $master]}]
    } else {
      set cells [expr {$cells + [master_area_um2 $master]}]
    }
  }
  return [list $cells $macros]
}

# Instances of block masters whose names match a pattern, sorted by name
proc macros_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Instances of one master, sorted by name
proc instances_of_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size_um {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

# Ports in the order of the patterns, bus bits in index order
proc ports_in_order {patterns} {
  set block [ord::get_db_block]
  set taken [dict create]
  set ordered {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![dict exists $taken $name] && [$bterm getSigType] ni {POWER GROUND} && [string match $pattern $name]} {
        lappend group $name
        dict set taken $name 1
      }
    }
    lappend ordered {*}[lsort -dictionary $group]
  }
  return $ordered
}

proc check_all_ports_listed {names} {
  set listed [dict create]
  foreach name $names {
    if {[dict exists $listed $name]} {
      error "floorplan: port $name is listed twice"
    }
    dict set listed $name 1
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
      error "floorplan: port [$bterm getName] has no place in the pin order"
    }
  }
}

# Pins in one row along a die edge, on the layer's tracks at a pitch of
# some tracks, with the anchor pin at the given position along the edge.
# North and south edges take a vertical layer, west and east a horizontal one.
proc place_pins_on_edge {names edge anchor anchor_at layer_name pitch_tracks} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set along_x [expr {$edge in {north south}}]
  if {$along_x} {
    lassign [$grid getGridPatternX 0] origin count step
    set low [$die xMin]
    set high [$die xMax]
  } else {
    lassign [$grid getGridPatternY 0] origin count step
    set low [$die yMin]
    set high [$die yMax]
  }
  set pitch [expr {$step * $pitch_tracks}]
  set anchor_dbu [expr {$origin + (([um $anchor_at] - $origin) / $step) * $step}]
  set first [expr {$anchor_dbu - [lsearch -exact $names $anchor] * $pitch}]
  set last [expr {$first + ([llength $names] - 1) * $pitch}]
  if {$first < $low + 10 * $pitch || $last > $high - 10 * $pitch} {
    error "floorplan: [llength $names] pins at $pitch_tracks tracks do not fit the $edge edge"
  }
  set width [to_um [$layer getWidth]]
  set length [expr {4 * $width}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      north { set location [list [to_um $along] [to_um [$die yMax]]] }
      south { set location [list [to_um $along] [to_um [$die yMin]]] }
      west { set location [list [to_um [$die xMin]] [to_um $along]] }
      east { set location [list [to_um [$die xMax]] [to_um $along]] }
    }
    set size [expr {$along_x ? [list $width $length] : [list $length $width]}]
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Placement blockage in microns; a density below 1 leaves it partly open
proc placement_blockage {x1 y1 x2 y2 {density 0}} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [um $x1] [um $y1] [um $x2] [um $y2]]
  if {$density > 0} {
    $blockage setMaxDensity [expr {$density * 100.0}]
  }
  return $blockage
}

# Room for hold buffers in front of a macro's pin edge. The strip starts
# behind the row's end cap, which must not lie under a blockage.
proc keep_hold_room {name depth density offset} {
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  set x1 [to_um [$box xMin]]
  set x2 [to_um [$box xMax]]
  set y1 [to_um [$box yMin]]
  set y2 [to_um [$box yMax]]
  if {abs($mean - [$box xMin]) < abs($mean - [$box xMax])} {
    placement_blockage [expr {$x1 - $offset - $depth}] $y1 [expr {$x1 - $offset}] $y2 $density
    return west
  }
  placement_blockage [expr {$x2 + $offset}] $y1 [expr {$x2 + $offset + $depth}] $y2 $density
  return east
}

# Rectangles of a rectilinear die, in horizontal bands, as {x1 y1 x2 y2}
# in database units
proc die_rectangles {} {
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  set count [llength $points]
  set rectangles {}
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set xs {}
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $points $i] x1 y1
      lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
      if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
        lappend xs $x1
      }
    }
    foreach {left right} [lsort -integer $xs] {
      lappend rectangles [list $left $low $right $high]
    }
  }
  return $rectangles
}

# An abstract of a die that is no rectangle: each obstruction over the whole
# bounding box is cut to the die's own rectangles, so the notch stays free
proc abstract_outline {lef} {
  set rectangles [die_rectangles]
  if {[llength $rectangles] <= 1} {
    return
  }
  set die [[ord::get_db_block] getDieArea]
  set box [list [to_um [$die xMin]] [to_um [$die yMin]] [to_um [$die xMax]] [to_um [$die yMax]]]
  set in [open $lef]
  set lines [split [read $in] "\n"]
  close $in
  set out [open $lef w]
  set cut 0
  foreach line $lines {
    if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      set same 1
      foreach value [list $x1 $y1 $x2 $y2] edge $box {
        if {abs($value - $edge) > 0.001} {
          set same 0
        }
      }
      if {$same} {
        foreach rectangle $rectangles {
          puts $out "${indent}RECT [join [lmap value $rectangle {format %.3f [to_um $value]}] { }] ;"
        }
        incr cut
        continue
      }
    }
    puts $out $line
  }
  close $out
  puts "views: $cut obstructions cut to the [llength $rectangles] rectangles of the die"
}
