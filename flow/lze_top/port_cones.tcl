# Logic between the west data ports and their registers, held near the pins

# On the routed top the placer left some of the registers behind the ports
# far from them: cmpl_'s port register drove its pins through 540 ps of wire
# and din_tready came through its logic from the middle of the spine
# (run record *Top: first detailed routes, the port paths and the hold buffers*).
# These cells are kept in a region of the spine beside the pins.

proc is_register {inst} {
  return [expr {[master_kind [[$inst getMaster] getName]] ne ""}]
}

# Cells from the given ports up to and including the first registers, at
# most the given number of levels deep; clock pins and blocks end a walk
proc port_cone_instances {ports depth} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach name $ports {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set frontier [list $net]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock] || [dict exists $found [$inst getName]]} {
            continue
          }
          if {$input && (![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK GCLK})} {
            continue
          }
          if {!$input && ![$iterm isOutputSignal]} {
            continue
          }
          dict set found [$inst getName] $inst
          if {[is_register $inst]} {
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other getNet] eq "NULL" || [$other getSigType] ne "SIGNAL"} {
              continue
            }
            if {($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal])} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set frontier $next
    }
  }
  return [dict values $found]
}

# An inclusive region of the given width along the west edge, centred on
# the pins and tall enough for the cells at the given density
proc port_cone_region {ports depth x0 width_um density} {
  set block [ord::get_db_block]
  set cells [port_cone_instances $ports $depth]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  set y_min 1e9
  set y_max -1e9
  foreach name $ports {
    set box [[$block findBTerm $name] getBBox]
    set y_min [expr {min($y_min, [to_um [$box yMin]])}]
    set y_max [expr {max($y_max, [to_um [$box yMax]])}]
  }
  set height [expr {max($y_max - $y_min, $area / $density / $width_um)}]
  set middle [expr {($y_min + $y_max) / 2}]
  set region [odb::dbRegion_create $block port_cones]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [um $x0] [um [expr {$middle - $height / 2}]] \
    [um [expr {$x0 + $width_um}]] [um [expr {$middle + $height / 2}]]
  set group [odb::dbGroup_create $region port_cones]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "floorplan: %d cells (%.0f um2) behind the west ports kept in %.1f x %.1f um" \
    [llength $cells] $area $width_um $height]
}
