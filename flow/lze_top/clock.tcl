# lze_top clock tree

# The layout tool's own settings, which the database keeps for the later stages
if {[flow_env PNR_SETTINGS ""] ne ""} {
  source [flow_env PNR_SETTINGS]
}

# A slice's registers are clocked later than its clock pin by its own tree.
# Its pin therefore comes off eng_clk before the tree is built and gets a
# trunk of our own, which reaches it that much earlier than the top's
# registers, so that channel registers and slice port registers meet.
set slice_clocks [detach_macro_clocks {eng_clk}]

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable

set taps [build_block_trunk eng_clk $slice_clocks $trunk_buffer $trunk_spacing_um]

# Trunk hops longer than this get a buffer at the riser's corner or halfway along the channel. Wire delay
# does not grow from FF to SS as the trees of the top and the slice do, so long hops part the boundary skew
# at the two corners, and delay buffers at the taps can then centre only one of them.
set trunk_hop_um 70

proc split_trunk_hops {hop_um master} {
  set block [ord::get_db_block]
  set hop [um $hop_um]
  set added 0
  set queue [lmap inst [$block getInsts] {expr {[string match clktrunk_* [$inst getName]] ? $inst : [continue]}}]
  while {[llength $queue] > 0} {
    set driver [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [[$driver findITerm Y] getNet]
    lassign [instance_center $driver] x y
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match clktrunk_* [$load getName]]} {
        continue
      }
      lassign [instance_center $load] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) <= $hop} {
        continue
      }
      if {abs($load_x - $x) > $hop / 4 && abs($load_y - $y) > $hop / 4} {
        set at [list $x $load_y]
      } else {
        set at [list [expr {($x + $load_x) / 2}] [expr {($y + $load_y) / 2}]]
      }
      set name "clktrunk_hop_$added"
      set out [clock_buffer $name $master {*}$at $net]
      $iterm disconnect
      $iterm connect $out
      lappend queue [$block findInst $name]
      incr added
    }
  }
  puts "clock: $added buffers on the trunk's long hops"
}
split_trunk_hops $trunk_hop_um $trunk_buffer

# The tap names keep the backslashes of the slices' escaped instance names,
# which SPEF readers refuse, so the taps and their nets are renamed
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match clktap_* $name] && [string first "\\" $name] >= 0} {
    set net [[$inst findITerm Y] getNet]
    $inst rename [string map {"\\" ""} $name]
    $net rename [string map {"\\" ""} [$net getName]]
  }
}
detailed_placement

# The slice's insertion delay as its own timing views were written, derated
# like the arrivals it is held against. The lead is set at FF, where the
# 4,400 inbound bits need it for hold, and logged at SS.
proc slice_latency {corner} {
  set in [open [file join [flow_env BLOCK_VIEWS] lze_slice_${corner}_eng_clk.latency]]
  set latency [string trim [read $in]]
  close $in
  return $latency
}
set fast_lead [expr {[slice_latency FF] * $early_derate}]
set slow_lead [expr {[slice_latency SS] * $late_derate}]
set added [lead_block_pins eng_clk eng_clk $taps $fast_lead $trunk_delay_buffer $trunk_step_ps 1]
puts "clock: $added delay buffers in the trunk and at the register root"
detailed_placement
report_block_leads eng_clk $taps $fast_lead 1 FF
report_block_leads eng_clk $taps $slow_lead 0 SS

# Chains along the tree, ahead of the hold repair
source [file join $flow_dir $design_name scan_leaves.tcl]
restitch_by_tree $scan_chains
