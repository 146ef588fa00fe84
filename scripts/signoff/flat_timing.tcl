# Flat timing of a level with its hardened blocks, one mode and one corner a session

proc setting {name} {
  if {![info exists ::env($name)]} {
    error "flat: $name is not set"
  }
  return $::env($name)
}

proc existing {files} {
  foreach file $files {
    if {![file readable $file]} {
      error "flat: $file is missing"
    }
  }
  return $files
}

set top [setting FLAT_TOP]
set block [setting FLAT_BLOCK]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out [open [setting FLAT_REPORT].new w]
# The plain timer takes its threads on the command line
if {[info commands set_thread_count] ne ""} {
  set_thread_count [setting FLAT_THREADS]
}

# Design: the level's netlist and parasitics, and each block instance by its own
foreach lib [existing [setting FLAT_LIBS]] {
  read_liberty $lib
}
foreach netlist [existing [setting FLAT_NETLISTS]] {
  read_verilog $netlist
}
link_design $top
read_spef [existing [setting FLAT_TOP_SPEF]]
set instances {}
if {$block ne ""} {
  set instances [lsort [lmap cell [get_cells -filter "ref_name == $block"] {get_full_name $cell}]]
  if {[llength $instances] == 0} {
    error "flat: $top has no instance of $block"
  }
  foreach instance $instances {
    read_spef -path $instance [existing [setting FLAT_BLOCK_SPEF]]
  }
}
set clock_tree_built 1
read_sdc [existing [setting FLAT_SDC]]
set_propagated_clock [all_clocks]
puts $out "flat $top $mode $corner, [llength $instances] instances of [expr {$block eq {} ? {no block} : $block}]"

# A pin belongs to the block instance its name starts with, or to the level itself
proc region {pin} {
  set name [get_full_name $pin]
  foreach instance $::instances {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return $::top
}

# A path from or to a port of the top is classed apart. The constraints time ports against the mean clock
# arrival of all registers, which flat includes the slices' own, so these figures are shown but not judged;
# sign-off times the ports at each level against that level's registers.
proc is_port {object} {
  set name [get_full_name $object]
  return [expr {[string first / $name] < 0 && [llength [get_ports -quiet $name]] > 0}]
}

# Worst slack and violations by region, each endpoint classed by its worst path
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 \
              -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    error "flat: no $check path to time"
  }
  foreach class {inside across top ports} {
    set worst($class) ""
    set count($class) 0
  }
  foreach path_end $ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set from [region $start]
    set to [region $end]
    set class [expr {$from ne $to ? "across" : ($from eq $top ? "top" : "inside")}]
    if {[is_port $start] || [is_port $end]} {
      set class ports
    }
    set slack [get_property $path_end slack]
    if {$slack < 0} {
      incr count($class)
    }
    if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} {
      set worst($class) [list $slack $path_end]
    }
  }
  foreach class {inside across top ports} {
    if {$worst($class) eq ""} {
      puts $out [format "%s %s worst none violations 0" $check $class]
      continue
    }
    lassign $worst($class) slack path_end
    set from [get_full_name [get_property $path_end startpoint]]
    set to [get_full_name [get_property $path_end endpoint]]
    puts $out [format "%s %s worst %.1f violations %d from %s to %s" $check $class $slack $count($class) $from $to]
    report_checks -path_delay $delay -from [get_property $path_end startpoint] \
      -to [get_property $path_end endpoint] -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
      > [setting FLAT_REPORT].$check.$class.path
  }
  puts $out "$check endpoints [llength $ends]"
}

# Hold buffers of each routed level, counted in its netlist
foreach netlist [setting FLAT_NETLISTS] {
  set in [open $netlist]
  set text [read $in]
  close $in
  foreach {match module} [regexp -all -inline -line {^module\s+(\S+)} $text] {
    puts $out "hold_buffers $module [regexp -all -line {^\s*\S+\s+hold[0-9]+\s*\(} $text]"
  }
}

# Clock arrival, midway between early and late
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6} {
    error "flat: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# A flop's clock pin: scan flops and plain flops, not macros or clock gates
proc flop_clock {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  return [regexp {^(SDFH|DFF)} $master]
}

proc flop_clocks {cells} {
  set pins {}
  foreach cell $cells {
    if {[get_full_name $cell] eq ""} continue
    if {![regexp {^(SDFH|DFF)} [get_property $cell ref_name]]} continue
    lappend pins [get_pins -of_objects $cell -filter "direction == input && name == CLK"]
  }
  return $pins
}

# Clocks at the block boundaries, in the main mode only
if {$block ne "" && $mode eq "func"} {
  set clock [setting FLAT_CLOCK]
  set top_flops {}
  foreach pin [all_registers -clock_pins] {
    if {[region $pin] eq $top && [flop_clock $pin]} {
      lappend top_flops [arrival $pin]
    }
  }
  puts $out [format "clock %s top_registers %d mean %.1f" $clock [llength $top_flops] [mean $top_flops]]
  set in [open [lindex [existing [setting FLAT_BLOCK_LATENCY]] 0]]
  puts $out [format "clock %s view_insertion %.1f" $clock [string trim [read $in]]]
  close $in
  foreach instance $instances {
    set leaves {}
    foreach pin [get_pins -of_objects [get_nets $instance/$clock]] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
      if {[string first "$instance/" [get_full_name $pin]] == 0} {
        lappend leaves [arrival $pin]
      }
    }
    if {[llength $leaves] == 0} {
      error "flat: $instance/$clock reaches no cell inside"
    }
    set pin_arrival [mean $leaves]

    set inside {}
    foreach pin [all_registers -clock_pins] {
      if {[string first "$instance/" [get_full_name $pin]] == 0 && [flop_clock $pin]} {
        lappend inside [arrival $pin]
      }
    }

    # Registers on either side of the boundary: what drives the block's inputs and what its outputs reach
    set outer {}
    set inner {}
    # Scan ports are left out, since scan_en reaches every flop of the block
    foreach port [get_pins $instance/* -filter "direction == input"] {
      if {[get_name $port] eq $clock || [string match scan_* [get_name $port]]} continue
      set outer [concat $outer [get_fanin -to $port -startpoints_only -only_cells]]
      set inner [concat $inner [get_fanout -from $port -endpoints_only -only_cells]]
    }
    foreach port [get_pins $instance/* -filter "direction == output"] {
      if {[string match scan_* [get_name $port]]} continue
      set inner [concat $inner [get_fanin -to $port -startpoints_only -only_cells]]
      set outer [concat $outer [get_fanout -from $port -endpoints_only -only_cells]]
    }
    set outer_times {}
    foreach pin [flop_clocks [lsort -unique $outer]] {
      if {[region $pin] eq $top} {
        lappend outer_times [arrival $pin]
      }
    }
    set inner_times {}
    foreach pin [flop_clocks [lsort -unique $inner]] {
      if {[region $pin] eq $instance} {
        lappend inner_times [arrival $pin]
      }
    }
    if {[llength $outer_times] == 0 || [llength $inner_times] == 0} {
      error "flat: no registers found on both sides of $instance"
    }
    set both [concat $outer_times $inner_times]
    puts $out [format "clock %s block %s pin %.1f insertion %.1f lead %.1f outer %d %.1f inner %d %.1f skew %.1f spread %.1f" \
      $clock $instance $pin_arrival [expr {[mean $inside] - $pin_arrival}] \
      [expr {[mean $outer_times] - $pin_arrival}] \
      [llength $outer_times] [mean $outer_times] [llength $inner_times] [mean $inner_times] \
      [expr {[mean $inner_times] - [mean $outer_times]}] \
      [expr {[tcl::mathfunc::max {*}$both] - [tcl::mathfunc::min {*}$both]}]]
  }
}

puts $out "flat done"
close $out
file rename -force [setting FLAT_REPORT].new [setting FLAT_REPORT]
