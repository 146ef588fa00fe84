# Procedures of ECO 1's stage: the netlist change, its registers on the clock tree and in the scan chains, and the
# placement of the new cells

# An instance name of the synthesized netlist as the database holds it, with the brackets of its hierarchy escaped
proc db_name {name} {
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

# The same name with the escapes taken off, to compare names of either form
proc plain_name {name} {
  return [string map {"\\" ""} $name]
}

# An instance of the database by its synthesized name
proc eco_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

# A net by name; a port without a net gets one
proc eco_net {name} {
  set block [ord::get_db_block]
  if {[dict exists $::eco_nets $name]} {
    return [dict get $::eco_nets $name]
  }
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
    return $net
  }
  error "eco: no net $name in the database"
}

proc is_sequential {inst} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

# Gates left driving nothing go, and then the gates that only fed them
proc sweep_dead_cells {candidates} {
  set removed {}
  while {[llength $candidates] > 0} {
    set next {}
    foreach inst [lsort -unique $candidates] {
      if {[catch {$inst getName} name] || [$inst getMaster] eq "NULL"} {
        continue
      }
      if {[[$inst getMaster] isBlock] || [is_sequential $inst] || [$inst getPlacementStatus] in {FIXED COVER}} {
        continue
      }
      set used 0
      set inputs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          if {[llength [$net getBTerms]] > 0} {
            set used 1
          }
          foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
              set used 1
            }
          }
        } elseif {[$iterm isInputSignal]} {
          lappend inputs $net
        }
      }
      if {$used} {
        continue
      }
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend outputs [$iterm getNet]
        }
      }
      lappend removed $name
      odb::dbInst_destroy $inst
      foreach net $outputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      foreach net $inputs {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
          lappend next [$driver getInst]
        }
      }
    }
    set candidates $next
  }
  return $removed
}

# Clock source behind a flop: "gate NAME" for a clock gate, "port NAME" for a clock port
proc clock_source_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {[regexp {^ICG} [[$source getMaster] getName]]} {
      return "gate [$source getName]"
    }
    set input [$source findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Centre of an instance, or of its pin's box for a placed instance
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Places of the new cells: each at the mean of the pins that it connects to, taking placed cells' pins as they
# stand and new cells at their last estimate, over a few rounds. Clock, scan and supply nets and nets of more than
# the given fanout do not pull, and each connection of a net named in weights counts as its weight.
proc connection_targets {new_insts skip_nets fanout {weights {}}} {
  set targets [dict create]
  set is_new [dict create]
  foreach inst $new_insts {
    dict set is_new [$inst getName] 1
  }
  for {set round 0} {$round < 6} {incr round} {
    set moved [dict create]
    foreach inst $new_insts {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [dict exists $skip_nets [$net getName]]} {
          continue
        }
        set others [$net getITerms]
        if {[llength $others] > $fanout} {
          continue
        }
        set weight 1.0
        if {[dict exists $weights [$net getName]]} {
          set weight [dict get $weights [$net getName]]
        }
        foreach other $others {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          set other_name [$other_inst getName]
          if {[dict exists $is_new $other_name]} {
            if {![dict exists $targets $other_name]} {
              continue
            }
            lassign [dict get $targets $other_name] x y
          } else {
            lassign [pin_point $other] x y
          }
          set sum_x [expr {$sum_x + $weight * $x}]
          set sum_y [expr {$sum_y + $weight * $y}]
          set count [expr {$count + $weight}]
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set sum_x [expr {$sum_x + $weight * ([$box xMin] + [$box xMax]) / 2}]
          set sum_y [expr {$sum_y + $weight * ([$box yMin] + [$box yMax]) / 2}]
          set count [expr {$count + $weight}]
        }
      }
      if {$count > 0} {
        dict set moved [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      }
    }
    set targets [dict merge $targets $moved]
  }
  return $targets
}

# Scan flops near a point, nearest first, from a list of {x y inst}
proc nearest_flops {flops x y count} {
  set keyed {}
  foreach item $flops {
    lassign $item flop_x flop_y inst
    lappend keyed [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $inst]
  }
  set found {}
  foreach item [lrange [lsort -integer -index 0 $keyed] 0 [expr {$count - 1}]] {
    lappend found [lindex $item 1]
  }
  return $found
}

# The pin on the flop's output net that leads to the next scan input of its chain: that scan input itself, or the
# first of the hold buffers that serve only the shift path to it
proc chain_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    set pin $iterm
    for {set depth 0} {$depth < 32} {incr depth} {
      set buffer [$pin getInst]
      if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
        break
      }
      set loads {}
      foreach load [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set pin [lindex $loads 0]
      if {[[$pin getMTerm] getName] eq "SI"} {
        return $iterm
      }
    }
  }
  return NULL
}

# A new scan flop behind the given chain member: it takes the member's clock leaf and scan-enable leaf, and its
# output goes on to the member's old successor
proc insert_after {flop member} {
  set successor [chain_successor $member]
  if {$successor eq "NULL"} {
    return 0
  }
  connect_held [$flop findITerm CLK] [[$member findITerm CLK] getNet]
  connect_held [$flop findITerm SE] [[$member findITerm SE] getNet]
  connect_held [$flop findITerm SI] [[$member findITerm QN] getNet]
  $successor disconnect
  connect_held $successor [[$flop findITerm QN] getNet]
  return 1
}

# The scan_en tree's nets are held against repair; a new pin joins one with the hold lifted for that moment
proc connect_held {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# Nets that carry the same value as the given one through the buffers that repair put on it, the given one first
proc buffered_copies {net} {
  set copies [list $net]
  set queue [list $net]
  while {[llength $queue] > 0 && [llength $copies] < 400} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]] || ![dict exists $::start_insts [$inst getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [lsearch -exact $copies $out] < 0} {
        lappend copies $out
        lappend queue $out
      }
    }
  }
  return $copies
}

# A place that stands for a net: its driver's pin
proc net_point {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  return [pin_point $driver]
}

# Each data input of a new cell that joins a released net is moved to the copy of that net, behind the repair
# buffers that already carry it, whose driver is nearest the cell, so that a far new load does not hang on the root
# of a net that repair spread over the die. Returns the count of inputs moved.
proc join_nearest_copies {new_insts} {
  set moved 0
  set cache [dict create]
  foreach inst $new_insts {
    lassign [instance_center $inst] x y
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $::eco_nets [$net getName]]} {
        continue
      }
      set name [$net getName]
      if {![dict exists $cache $name]} {
        dict set cache $name [buffered_copies $net]
      }
      set copies [dict get $cache $name]
      if {[llength $copies] < 2} {
        continue
      }
      set best $net
      set best_distance 1e18
      foreach copy $copies {
        set point [net_point $copy]
        if {$point eq {}} {
          continue
        }
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $best_distance} {
          set best $copy
          set best_distance $distance
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        connect_held $iterm $best
        incr moved
      }
    }
  }
  return $moved
}

# Ports whose nets the netlist change gives new cells: each port meets only a buffer, as the flow's buffer_ports
# leaves every released port. A new load of an input port joins the output of the port's released buffer, or of a
# new buffer of the same cell at the port where the released top had none (an input that the release left unread);
# a new cell that drives an output port drives it through a new buffer. Returns the new buffers, placed at their
# ports.
proc buffer_new_port_pins {new_insts buffer_master_name} {
  set block [ord::get_db_block]
  set buffer_master [find_master $buffer_master_name]
  set is_new [dict create]
  foreach inst $new_insts {
    dict set is_new [$inst getName] 1
  }
  set buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set direction [$bterm getIoType]
    set port [$bterm getName]
    set base [string map {"\[" _ "\]" ""} $port]
    set box [$bterm getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$direction eq "INPUT"} {
      set loads {}
      set released_buffer NULL
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $is_new [$inst getName]]} {
          lappend loads $iterm
        } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
          set released_buffer $inst
        }
      }
      if {[llength $loads] == 0} {
        continue
      }
      if {$released_buffer ne "NULL"} {
        set buffered [[$released_buffer findITerm Y] getNet]
      } else {
        set buffer [odb::dbInst_create $block $buffer_master eco1_input_$base]
        set buffered [odb::dbNet_create $block eco1_input_${base}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        $buffer setLocation $port_x $port_y
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
      }
      foreach iterm $loads {
        $iterm disconnect
        connect_held $iterm $buffered
      }
      puts "eco1: [llength $loads] new loads of input $port behind [expr {$released_buffer ne "NULL" ? "its released buffer [$released_buffer getName]" : "a new buffer"}]"
    } elseif {$direction eq "OUTPUT"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {![dict exists $is_new [$inst getName]] || [regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set inner [odb::dbNet_create $block eco1_output_${base}_net]
      set buffer [odb::dbInst_create $block $buffer_master eco1_output_$base]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
      $buffer setLocation $port_x $port_y
      $buffer setPlacementStatus PLACED
      lappend buffers $buffer
      puts "eco1: output $port driven by the new cell [$inst getName] through a new buffer"
    }
  }
  return $buffers
}

# Ports that still meet a new cell other than a buffer, as "PORT (INSTANCE/PIN)"
proc new_cells_at_ports {new_insts} {
  set is_new [dict create]
  foreach inst $new_insts {
    dict set is_new [$inst getName] 1
  }
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $is_new [$inst getName]] && ![regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend bare "[$bterm getName] ([$inst getName]/[[$iterm getMTerm] getName])"
      }
    }
  }
  return $bare
}

# Released nets whose driver has less setup slack than the given one, in ps, in the session's timing: a dict of
# their names and whether each is already held against repair
proc released_tight_nets {slack_ps} {
  set tight [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$pin eq "" || $pin eq "NULL"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $slack_ps} {
      dict set tight [$net getName] [$net isDoNotTouch]
    }
  }
  return $tight
}

# New loads of the given released nets go behind one new buffer for each net, placed at its driver, so that the
# released loads keep their driver and their wires, and a released path sees only the buffer's input. Left alone:
# clock and scan-enable nets (skip_nets), nets of tie cells, and nets without a released load. Returns the new
# buffers.
proc isolate_new_loads {new_insts start_nets skip_nets buffer_master_name} {
  set block [ord::get_db_block]
  set master [find_master $buffer_master_name]
  set is_new [dict create]
  foreach inst $new_insts {
    dict set is_new [$inst getName] 1
  }
  set new_loads [dict create]
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
      }
      set name [$net getName]
      if {![dict exists $start_nets $name] || [dict exists $skip_nets $name]} {
        continue
      }
      dict lappend new_loads $name $iterm
    }
  }
  set buffers {}
  set index 0
  dict for {name loads} $new_loads {
    set net [$block findNet $name]
    set released_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $is_new [[$iterm getInst] getName]]} {
        incr released_loads
      }
    }
    incr released_loads [llength [$net getBTerms]]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      if {[regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lassign [pin_point $driver] x y
    } else {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 0} {
        continue
      }
      set box [[lindex $bterms 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr released_loads -1
    }
    if {$released_loads == 0} {
      continue
    }
    set buffer [odb::dbInst_create $block $master eco1_isolate_$index]
    set isolated [odb::dbNet_create $block eco1_isolate_${index}_net]
    incr index
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $isolated
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $isolated
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
  return $buffers
}

# Holds the given released nets against repair (on 1) and frees them again (on 0); nets that were already held,
# such as the scan-enable tree's, stay held
proc hold_start_nets {start_nets lock} {
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name]} {
      continue
    }
    $net setDoNotTouch $lock
  }
}
