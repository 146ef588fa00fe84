# Scan chains stitched again once the clock tree stands

# The chains are first stitched by place, before the tree exists, so that
# neighbours in a chain often hang on differently gated branches, and the
# shift paths between them asked for some 16,000 hold buffers. Here each
# chain takes the same strip of flops as at the first stitch, but the flops
# go leaf by leaf of the tree (the buffer or clock gate that drives their
# clock pin), with the leaves in serpentine order of their centres, so that
# most shift paths start and end on one leaf.

proc clock_leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [$net getName]
  }
  return [[$driver getInst] getName]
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

proc restitch_by_leaf {chains band_um} {
  set band [um $band_um]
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

    # Leaves in serpentine order of their centres
    set leaves [dict create]
    foreach inst $strip {
      dict lappend leaves [clock_leaf_of $inst] $inst
    }
    set keyed {}
    dict for {leaf flops} $leaves {
      set sum_x 0
      set sum_y 0
      foreach inst $flops {
        lassign [instance_center $inst] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $flops]}]
      set row [expr {$sum_y / [llength $flops] / $band}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $leaf]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order {*}[serpentine_order [dict get $leaves [lindex $item 2]] $band]
    }

    set end [chain_end_term $index]
    $end disconnect
    set previous [chain_start_net $index]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $end connect $previous
    lappend lengths [llength $order]
    puts "scan: chain $index stitched again over [dict size $leaves] clock leaves"
  }
  puts "scan: [remove_dangling_buffers] buffers of the first stitch removed"
  return $lengths
}
