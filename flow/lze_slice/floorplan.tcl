# lze_slice floorplan: macros on three edges, pins on the north edge

# The outline was fixed at RTL freeze (specification, Floorplan); the
# netlist only shows how full it is
set site_width 0.054
set row_height 0.270
set margin $core_margin_um
set core_width [expr {$die_width_um - 2 * $margin}]
set core_height [expr {$die_height_um - 2 * $margin}]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "floorplan: the core $core_width x $core_height um is not a whole number of sites and rows"
}
if {$core_height / $core_width > $aspect_limit} {
  error "floorplan: aspect [expr {$core_height / $core_width}] is over $aspect_limit"
}
lassign [netlist_areas] cell_area macro_area
set scan_area [scan_area_increase $sync_modules $sync_name_patterns]
puts [format "floorplan: cells %.0f um2 (scan %.0f), macros %.0f um2, core %.3f x %.3f um, %.1f%% full" \
  $cell_area $scan_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]

# A margin keeps the outer rails inside the die, where they get their vias
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source [flow_files KIT_TRACKS_TCL]

# Macros. The west and east columns face their pins inward, the two
# dictionary banks on the south edge stand back to back in the middle.
# A column of four banks is taller than the core, so each group of four
# spreads over the west, south and east edges.
set page [macros_matching *u_page*]
set dict [macros_matching *u_dict*]
set staging [macros_matching *u_stag*]
if {[llength $page] != 4 || [llength $dict] != 4 || [llength $staging] != 1} {
  error "floorplan: expected 4 page, 4 dictionary and 1 staging macro, found\
    [llength $page], [llength $dict], [llength $staging]"
}
lassign [macro_size_um [lindex $page 0]] bank_width bank_height

# The macros on the south edge stand two rows up, and the lowest bank of
# each side column is turned over, so that its first pins lie at its top.
# The router left violations at the lowest pins of page bank 0, beside the
# die's south corner, in five runs without these two changes.
set bottom_y [expr {$margin + $macro_lift_um}]

set y $bottom_y
set orientation R180
foreach name [list [lindex $page 0] [lindex $dict 0] [lindex $page 1] [lindex $staging 0]] {
  place_macro -macro_name $name -location [list $margin $y] -orientation $orientation
  set orientation MY
  set y [expr {$y + [lindex [macro_size_um $name] 1]}]
}

set y $bottom_y
set east_x [expr {$margin + $core_width - $bank_width}]
set orientation MX
foreach name [list [lindex $page 2] [lindex $dict 3] [lindex $page 3]] {
  place_macro -macro_name $name -location [list $east_x $y] -orientation $orientation
  set orientation R0
  set y [expr {$y + $bank_height}]
}

set middle_x [expr {$margin + round($core_width / 2 / $site_width) * $site_width}]
place_macro -macro_name [lindex $dict 1] -location [list [expr {$middle_x - $bank_width}] $bottom_y] -orientation R0
place_macro -macro_name [lindex $dict 2] -location [list $middle_x $bottom_y] -orientation MY

set cap_offset [expr {$macro_halo_um + 2 * $site_width}]
foreach name [concat $page $dict $staging] {
  keep_hold_room $name $hold_room_um $hold_room_density $cap_offset
}

# Pins along the north edge, which faces the top's channel. The clock and
# reset sit in the middle, control and the low half of in_data west of
# them, the high half and the outputs east.
set in_data [ports_in_order {in_data*}]
set half [expr {[llength $in_data] / 2}]
set pins [concat \
  [ports_in_order {scan_* cmd_* in_valid in_last in_count* in_credit}] \
  [lrange $in_data 0 [expr {$half - 1}]] \
  eng_clk eng_rst_n \
  [lrange $in_data $half end] \
  [ports_in_order {out_* done_*}]]
check_all_ports_listed $pins
place_pins_on_edge $pins north eng_clk [expr {$margin + $core_width / 2}] $pin_layer $pin_pitch_tracks

# Taps
insert_taps $tap_master_pattern $tap_distance_um $tap_reach_um $macro_halo_um

# Power grid: rails on M1 and M2, M5 straps that are the block's supply
# pins, the macros' M4 rails joined to the straps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo [list $macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen
