# Timing of the final database at one corner, in a session of its own as sign-off times it

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir lib common.tcl]
start_stage
set corner [flow_env REPORT_CORNER]

read_physical_libraries
read_corner_libraries $corner
read_db [file join $build_dir 6_final.odb]
read_spef [file join $build_dir 6_final.spef]
set clock_tree_built 1
read_constraints [flow_files SDC]
set_propagated_clock [all_clocks]

report_stage_timing 6_final_$corner
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[llength [all_registers -clock $name]] > 0} {
    puts [format "flow: 6_final_%s insertion delay of %s %.1f ps" $corner $name [mean_clock_arrival $name]]
  }
}
# Registers behind the data ports, reached through buffers, inverters and
# the data pins of other cells up to a few levels; sign-off holds their
# clock arrival near the mean that the port budgets count from
proc port_registers {direction depth} {
  set block [ord::get_db_block]
  set found [dict create]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq $direction && [$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL"
        && ![regexp {clk|rst_n|^scan_} [$bterm getName]]} {
      lappend nets [$bterm getNet]
    }
  }
  for {set level 0} {$level < $depth && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[master_kind [$master getName]] ni {"" ICG}} {
          if {($direction eq "INPUT" && [$iterm isInputSignal]) || ($direction eq "OUTPUT" && [$iterm isOutputSignal])} {
            dict set found [$inst getName] 1
          }
          continue
        }
        if {$direction eq "INPUT" && [$iterm isInputSignal]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
          foreach in [$inst getITerms] {
            if {[$in isInputSignal] && [$in getNet] ne "NULL" && [$in getSigType] eq "SIGNAL"} {
              lappend next [$in getNet]
            }
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return [dict keys $found]
}

set mean [mean_clock_arrival eng_clk]
foreach direction {INPUT OUTPUT} {
  set offsets {}
  foreach name [port_registers $direction 8] {
    set inst [[ord::get_db_block] findInst $name]
    if {[catch {clock_port_of $inst} clock] || $clock ne "eng_clk"} {
      continue
    }
    set pin [get_pins -quiet "$name/CLK"]
    if {[llength $pin] == 1} {
      set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
      lappend offsets [expr {$arrival - $mean}]
    }
  }
  if {[llength $offsets] > 0} {
    puts [format "flow: 6_final_%s %d registers behind %s ports clocked %.1f to %.1f ps from the mean" $corner \
      [llength $offsets] [string tolower $direction] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
}

# Slowest clock edge at a register or macro clock pin
set slowest 0.0
set slowest_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew > $slowest} {
    set slowest $slew
    set slowest_pin [get_full_name $pin]
  }
}
puts [format "flow: 6_final_%s clock pin slew at most %.1f ps (%s)" $corner $slowest $slowest_pin]

# Repair buffers by kind
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts "flow: 6_final_$corner hold buffers $hold_buffers"
report_clock_skew > [report_file 6_final_$corner.skew]
# Held at 0, the scan_en tree has no slew to report, so it is freed for the
# electrical report alone
free_scan_enable
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 6_final_$corner.electrical]
