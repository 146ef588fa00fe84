# Supply feed points of the top for the IR-drop analysis, from its bumps

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir lib common.tcl]
start_stage
read_physical_libraries
read_db [file join $build_dir [flow_env BUMP_STAGE 6_final].odb]

set block [ord::get_db_block]
set die [$block getDieArea]
set pitch [um $bump_pitch_um]
set half_pad [expr {[um $bump_pad_um] / 2}]

# Straps of a rail on one layer, as {centre half_width low high} across the
# strap's direction, with the pieces of one strap joined
proc straps_of {net_name layer_name} {
  set vertical [expr {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "VERTICAL"}]
  set spans [dict create]
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {$vertical} {
        lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] across1 across2 along1 along2
      } else {
        lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] across1 across2 along1 along2
      }
      set centre [expr {($across1 + $across2) / 2}]
      set half [expr {($across2 - $across1) / 2}]
      if {[dict exists $spans $centre]} {
        lassign [dict get $spans $centre] half low high
        dict set spans $centre [list $half [expr {min($low, $along1)}] [expr {max($high, $along2)}]]
      } else {
        dict set spans $centre [list $half $along1 $along2]
      }
    }
  }
  set straps {}
  foreach centre [lsort -integer [dict keys $spans]] {
    lappend straps [concat $centre [dict get $spans $centre]]
  }
  return $straps
}

# A pad must lie wholly on the die, which is an L
set die_parts [die_rectangles]
proc pad_on_die {x y half} {
  foreach part $::die_parts {
    lassign $part x1 y1 x2 y2
    if {$x - $half >= $x1 && $x + $half <= $x2 && $y - $half >= $y1 && $y + $half <= $y2} {
      return 1
    }
  }
  return 0
}

# The rows are phased so that the middle lines of both slice rows lie under
# pads, each as near to a row as the pitch allows, because sign-off draws a
# slice's current from the middle of its straps
set middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set box [$inst getBBox]
    lappend middles [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set middles [lsort -integer -unique $middles]
if {[llength $middles] != 2} {
  error "bumps: expected the slices in two rows, found middle lines at [lmap middle $middles {to_um $middle}]"
}
set lower_phase [expr {[lindex $middles 0] % $pitch}]
set upper_phase [expr {[lindex $middles 1] % $pitch}]
set first_y [expr {($lower_phase + $upper_phase) / 2}]
if {abs($lower_phase - $upper_phase) > $pitch / 2} {
  set first_y [expr {($first_y + $pitch / 2) % $pitch}]
}
foreach middle $middles {
  set offset [expr {($middle - $first_y) % $pitch}]
  set offset [expr {min($offset, $pitch - $offset)}]
  if {$offset > $half_pad} {
    error "bumps: the slices' middle line at [to_um $middle] um lies [to_um $offset] um from the nearest row of pads"
  }
}
set first_x [expr {$pitch / 2}]

# Checkerboard: a site is VDD where its column and row numbers add up to an
# even number. The pad's V9 array covers the M9 straps of its rail under it,
# and the current leaves them through the V8 arrays where they cross the M8
# straps of the rail, so each such crossing under the pad is a feed point.
set layer_below [[[[ord::get_db_tech] findLayer $bump_layer] getLowerLayer] getLowerLayer]
foreach net {VDD VSS} {
  set straps($net) [straps_of $net $bump_layer]
  set crossing($net) [straps_of $net [$layer_below getName]]
  set points($net) {}
  set bumps($net) 0
}
for {set row 0} {$first_y + $row * $pitch < [$die yMax]} {incr row} {
  set y [expr {$first_y + $row * $pitch}]
  for {set column 0} {$first_x + $column * $pitch < [$die xMax]} {incr column} {
    set x [expr {$first_x + $column * $pitch}]
    if {![pad_on_die $x $y $half_pad]} {
      continue
    }
    set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set fed 0
    foreach strap $straps($net) {
      lassign $strap strap_x half low high
      if {$strap_x - $half < $x - $half_pad || $strap_x + $half > $x + $half_pad} {
        continue
      }
      foreach other $crossing($net) {
        lassign $other other_y other_half other_low other_high
        if {$other_y - $other_half < $y - $half_pad || $other_y + $other_half > $y + $half_pad
            || $other_y < $low || $other_y > $high || $strap_x < $other_low || $strap_x > $other_high} {
          continue
        }
        lappend points($net) [format {["%s", %.3f, %.3f]} $bump_layer [to_um $strap_x] [to_um $other_y]]
        set fed 1
      }
    }
    if {!$fed} {
      error "bumps: the $net bump at ([to_um $x], [to_um $y]) has no $net strap crossing under it"
    }
    incr bumps($net)
  }
}

set out [open [file join $build_dir power_sources.toml] w]
puts $out "# Written by flow/scripts/bump_sources.tcl: a checkerboard of VDD and VSS bumps on a $bump_pitch_um um pitch,\
  each pad of $bump_pad_um um fed at the crossings of its rail's $bump_layer and [$layer_below getName] straps under it"
puts $out "\[power\]"
foreach net {VDD VSS} {
  puts $out "sources.$net = \[[join $points($net) {, }]\]"
}
close $out
puts "bumps: VDD $bumps(VDD), VSS $bumps(VSS) bumps, [llength $points(VDD)] and [llength $points(VSS)] feed points written to power_sources.toml"
