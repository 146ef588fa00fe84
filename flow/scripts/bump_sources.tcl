# Supply feed points of the top for the IR-drop analysis: one bump of each rail on a square grid, each
# bump modelled as points on its rail's M9 strap under the pad

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir lib common.tcl]
start_stage
read_physical_libraries
read_db [file join $build_dir [flow_env BUMP_STAGE 6_final].odb]

set block [ord::get_db_block]
set pitch [um $bump_pitch_um]
set pad [um $bump_pad_um]
set die [$block getDieArea]

# Straps of a rail on the feed layer, as {x low high} with the segments of
# one strap joined
proc strap_centres {net_name layer_name} {
  set spans [dict create]
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[dict exists $spans $x]} {
        lassign [dict get $spans $x] low high
        dict set spans $x [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
      } else {
        dict set spans $x [list [$box yMin] [$box yMax]]
      }
    }
  }
  set centres {}
  foreach x [lsort -integer [dict keys $spans]] {
    lappend centres [concat $x [dict get $spans $x]]
  }
  return $centres
}

# A point lies on the die, which is an L, when one of its rectangles holds it
set die_parts [die_rectangles]
proc inside_die {x y} {
  foreach part $::die_parts {
    lassign $part x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# Bumps stand on every second strap of their rail, VDD on the even and VSS
# on the odd ones, so that the two rails alternate along x, and on rows a
# bump pitch apart
set out [open [file join $build_dir power_sources.toml] w]
puts $out "# Written by flow/scripts/bump_sources.tcl: bumps of each rail on a $bump_pitch_um um grid"
puts $out "\[power\]"
set counts {}
foreach {net parity} {VDD 0 VSS 1} {
  set straps [strap_centres $net $bump_layer]
  if {[llength $straps] == 0} {
    error "bumps: $net has no straps on $bump_layer"
  }
  set points {}
  set bumps 0
  set index 0
  foreach strap $straps {
    lassign $strap x strap_low strap_high
    if {$index % 2 == $parity} {
      for {set y [expr {[$die yMin] + $pitch / 2}]} {$y < [$die yMax]} {incr y $pitch} {
        if {$y - $pad / 2 < $strap_low || $y + $pad / 2 > $strap_high || ![inside_die $x $y]} {
          continue
        }
        incr bumps
        for {set step -2} {$step <= 2} {incr step} {
          lappend points [format {["%s", %.3f, %.3f]} $bump_layer [to_um $x] [to_um [expr {$y + $step * $pad / 4}]]]
        }
      }
    }
    incr index
  }
  puts $out "sources.$net = \[[join $points {, }]\]"
  lappend counts "$net $bumps"
}
close $out
puts "bumps: [join $counts {, }] bumps written to power_sources.toml"
