# Port slacks of a final database under one mode's constraints at one corner, timed as the final report times them

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source [file join $flow_dir lib common.tcl]
start_stage
set corner [flow_env HANDOFF_CORNER]
set sdc [flow_env HANDOFF_SDC]
set out_file [flow_env HANDOFF_OUT]

read_physical_libraries
read_corner_libraries $corner
read_db [file join $build_dir 6_final.odb]
read_spef [file join $build_dir 6_final.spef]
set clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set out [open $out_file.new w]

# Under the project's constraints: the register that at_mean_arrival names for each clock, the rising arrival
# at its clock pin, and the constraints as the timer holds them, one line a port
set held_sdc [flow_env HANDOFF_HELD_SDC {}]
if {$held_sdc ne ""} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[llength [all_registers -clock $name]] == 0} {
      continue
    }
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "handoff: at_mean_arrival named no register for $name: $words"
    }
    set pin [get_pins [lindex $words [expr {$at + 1}]]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set mean [mean_clock_arrival $name]
    puts $out [join [list clock $name [get_full_name $pin] [format %.3f $late] [format %.3f $early] [format %.3f $mean]] "\t"]
    puts [format "handoff: %s %s at %s: reference %s, late %.1f ps, early %.1f ps, mean %.1f ps" \
      $design_name $name $corner [get_full_name $pin] $late $early $mean]
  }
  write_sdc $held_sdc
}

proc slack_text {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.3f $value]
  }
  return -
}

# Clock ports are marked apart: their slack is the worst of every path that their clock launches
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set direction [expr {[get_full_name $port] in $clock_ports ? "clock" : [get_property $port direction]}]
  puts $out [join [list port [get_full_name $port] $direction \
    [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]] "\t"]
}

# Paths to and from the register files, whose timing view is typical only
set register_files [get_cells -quiet -hierarchical -filter "ref_name =~ fakeregfile*"]
if {[llength $register_files] > 0} {
  set inputs [get_pins -of_objects $register_files -filter "direction == input"]
  foreach side {max min} {
    set worst {}
    foreach path [concat [find_timing_paths -to $inputs -path_delay $side -group_path_count 1] \
                    [find_timing_paths -from $register_files -path_delay $side -group_path_count 1]] {
      lappend worst [get_property $path slack]
    }
    if {[llength $worst] > 0} {
      puts $out [join [list register_files [llength $register_files] $side [format %.3f [tcl::mathfunc::min {*}$worst]]] "\t"]
    }
  }
}

# Timing checks of the constraints. An input port that drives nothing is listed among the unconstrained
# endpoints once its delay refers to a register pin, so it is named apart.
utl::teeStringBegin
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks
set findings [utl::teeStringEnd]
foreach line [split $findings "\n"] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]} {
    continue
  }
  set port [get_ports -quiet $name]
  set unused 0
  if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
    set net [get_nets -quiet -of_objects $port]
    set unused [expr {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] == 0}]
  }
  puts $out [join [list [expr {$unused ? "unused" : "check"}] $name] "\t"]
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts $out [join [list slack [format %.3f $setup] [format %.3f $hold]] "\t"]
close $out
file rename -force $out_file.new $out_file
puts [format "handoff: %s %s at %s: setup WNS %.1f ps, hold WNS %.1f ps" $design_name [file tail $sdc] $corner $setup $hold]
