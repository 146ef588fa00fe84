# A plain timer session on one level's hand-off files at one corner, with nothing of the project loaded

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

puts "handoff-check: check_setup begin"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "handoff-check: check_setup end"

# Registers whose clock pin misses an edge of its clock, and how many of them a clock gate feeds through
# buffers and inverters
proc behind_clock_gate {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || $net eq "NULL"} {
      return 0
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return 1
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $pin] != 1} {
      return 0
    }
  }
  return 0
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Arrivals are read once the timing is updated, since this timer stops otherwise
sta::worst_slack -max
set registers 0
set untimed 0
set gated 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  incr registers
  set missing {}
  foreach edge {rise fall} {
    if {![finite [get_property $pin arrival_max_$edge]]} {
      lappend missing $edge
    }
  }
  if {[llength $missing] > 0} {
    incr untimed
    incr gated [behind_clock_gate $pin]
    if {$untimed <= 20} {
      puts "handoff-check: untimed register [get_full_name [get_cells -of_objects $pin]], no [join $missing { or }] clock edge at its clock pin"
    }
  }
}
puts "handoff-check: $untimed of $registers registers untimed, $gated of them behind a clock gate"

# A driver without parasitics is a finding unless its net has no load at all
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set dangling 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || $net eq "NULL" || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
                                && [llength [get_ports -quiet -of_objects $net]] == 0)} {
      incr dangling
      continue
    }
  }
  puts "handoff-check: no parasitics on $name"
}
puts "handoff-check: $dangling drivers without parasitics drive nothing"
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  set partial unknown
}
puts "handoff-check: $partial drivers partly without parasitics"

# Port slacks, as port_timing.tcl writes them from the final database
proc slack_text {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.3f $value]
  }
  return -
}

set out [open $::env(HANDOFF_PORTS) w]
foreach port [concat [all_inputs] [all_outputs]] {
  puts $out [join [list port [get_full_name $port] [get_property $port direction] \
    [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]] "\t"]
}
close $out

report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
puts [format "handoff-check: setup %.3f hold %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]
puts "handoff-check: done"
