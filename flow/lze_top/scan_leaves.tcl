# Scan chains stitched again once the clock tree stands

# Each chain keeps its strip of flops from the first stitch but walks the
# clock tree depth first, so that a shift path from one leaf to the next
# starts and ends under their nearest common branch. The two clock paths
# then part late and the derates cost little hold. In serpentine order of
# the leaves, neighbours often hung on different clock gates, and those
# shift paths took hold buffers.

# Clock tree nodes from the root to the flop's leaf
proc clock_ancestry {inst} {
  set path {}
  set pin [$inst findITerm CLK]
  while {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set node [$driver getInst]
    set path [linsert $path 0 [$node getName]]
    set pin [$node findITerm CLK]
    if {$pin eq "NULL"} {
      set pin [$node findITerm A]
    }
  }
  return $path
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# Net that feeds the chain: past the port buffer, if the port has one
proc chain_start_net {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# Pin that the chain's last flop drives: the port buffer's input, or the port
proc chain_end_term {index} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    return [[$driver getInst] findITerm A]
  }
  return $bterm
}

# Buffers and inverters left driving nothing, removed until none is left
proc remove_dangling_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set found 1
      }
    }
  }
  return $removed
}

# Flops in depth-first order of the tree, from (x, y). The nearest child
# comes next at each branch, and the nearest flop within a leaf.
proc tree_order {flops x y} {
  set children [dict create]
  set leaf_flops [dict create]
  set sums [dict create]
  set root ""
  foreach inst $flops {
    set path [clock_ancestry $inst]
    if {$root eq ""} {
      set root [lindex $path 0]
    } elseif {[lindex $path 0] ne $root} {
      error "scan: [$inst getName] hangs on another clock root than $root"
    }
    foreach parent [lrange $path 0 end-1] child [lrange $path 1 end] {
      dict set children $parent $child 1
    }
    lassign [instance_center $inst] flop_x flop_y
    foreach node $path {
      if {[dict exists $sums $node]} {
        lassign [dict get $sums $node] sum_x sum_y count
        dict set sums $node [list [expr {$sum_x + $flop_x}] [expr {$sum_y + $flop_y}] [expr {$count + 1}]]
      } else {
        dict set sums $node [list $flop_x $flop_y 1]
      }
    }
    dict lappend leaf_flops [lindex $path end] [list $flop_x $flop_y $inst]
  }
  set ::tree_at [list $x $y]
  set ::tree_walked {}
  walk_tree $root $children $leaf_flops $sums
  return $::tree_walked
}

proc walk_tree {node children leaf_flops sums} {
  if {[dict exists $leaf_flops $node]} {
    set rest [dict get $leaf_flops $node]
    while {[llength $rest] > 0} {
      set index [nearest_item $rest]
      lassign [lindex $rest $index] x y inst
      set rest [lreplace $rest $index $index]
      set ::tree_at [list $x $y]
      lappend ::tree_walked $inst
    }
  }
  if {![dict exists $children $node]} {
    return
  }
  set rest {}
  foreach child [dict keys [dict get $children $node]] {
    lassign [dict get $sums $child] sum_x sum_y count
    lappend rest [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $child]
  }
  while {[llength $rest] > 0} {
    set index [nearest_item $rest]
    set child [lindex $rest $index 2]
    set rest [lreplace $rest $index $index]
    walk_tree $child $children $leaf_flops $sums
  }
}

# Item nearest to where the walk stands
proc nearest_item {items} {
  lassign $::tree_at x y
  set best 0
  set best_distance -1
  set index 0
  foreach item $items {
    set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc restitch_by_tree {chains} {
  set by_clock [dict create]
  foreach inst [scan_flops] {
    dict lappend by_clock [clock_port_of $inst] $inst
  }
  set chains_of [dict create]
  foreach chain $chains {
    dict lappend chains_of [lindex $chain 1] [lindex $chain 0]
  }

  set lengths {}
  foreach chain $chains {
    lassign $chain index clock

    # The clock's flops split by x into strips, as at the first stitch
    set members [dict get $chains_of $clock]
    set position [lsearch -exact $members $index]
    set keyed {}
    foreach inst [dict get $by_clock $clock] {
      lappend keyed [list [lindex [instance_center $inst] 0] $inst]
    }
    set by_x [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set total [llength $by_x]
    set strip [lrange $by_x [expr {$position * $total / [llength $members]}] \
      [expr {($position + 1) * $total / [llength $members] - 1}]]
    set start [chain_start_net $index]
    set driver [$start getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [instance_center [$driver getInst]] x y
    } else {
      set box [[lindex [$start getBTerms] 0] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    set order [tree_order $strip $x $y]

    set end [chain_end_term $index]
    $end disconnect
    set previous $start
    set leaves 0
    set last_leaf ""
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$leaf ne $last_leaf} {
        incr leaves
        set last_leaf $leaf
      }
    }
    $end connect $previous
    lappend lengths [llength $order]
    puts "scan: chain $index stitched again along the clock tree, $leaves runs of one leaf"
  }
  puts "scan: [remove_dangling_buffers] buffers of the first stitch removed"
  return $lengths
}
