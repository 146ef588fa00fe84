# lze_top floorplan: an L with two rows of slices around one channel

# Sizes from the slice abstract. The fixed width holds the west spine, five
# slices and four channels, and the height leaves the south strip.
set site_width 0.054
set row_height 0.270
set slice [[ord::get_db] findMaster $slice_master]
set slice_width [to_um [$slice getWidth]]
set slice_height [to_um [$slice getHeight]]
# The slices' pins sit on the M3 tracks of the slice (0.036 um pitch), so each
# slice's x must be a multiple of that pitch as well as of the site: 0.108 um.
# The step from slice to slice is the largest multiple of it that keeps the
# channel, the step less the slice, at most channel_um wide.
set slice_pitch 0.108
set slice_step [expr {floor(($slice_width + $channel_um) / $slice_pitch + 1e-6) * $slice_pitch}]
set channel [expr {$slice_step - $slice_width}]
set margin $core_margin_um
if {$channel > $channel_um + 1e-6} {
  error "floorplan: the channel of [format %.3f $channel] um is wider than $channel_um um"
}

# The outline is fixed; the west spine takes what the slices and channels
# leave of its width, and must be on the slice pitch and at least spine_um
set die_width $die_width_um
set die_height $die_height_um
set spine [expr {round(($die_width - $margin - 5 * $slice_width - 4 * $channel) * 1000) / 1000.0}]
set spine_pitches [expr {$spine / $slice_pitch}]
if {abs($spine_pitches - round($spine_pitches)) > 1e-6 || $spine < $spine_um} {
  error "floorplan: the spine of $spine um left by five slices and four channels in the fixed width\
    $die_width um is not a multiple of $slice_pitch um of at least $spine_um um"
}
if {abs($die_width / $die_height - $die_ratio) > 0.01} {
  error "floorplan: the outline's ratio [expr {$die_width / $die_height}] is not $die_ratio"
}
set south [expr {$die_height - $margin - 2 * $slice_height - $channel}]
set south [expr {$margin + floor(($south - $margin) / $row_height) * $row_height}]
set notch_x [expr {$margin + floor(($die_width * (1.0 - [lindex $notch_fraction 0]) - $margin) / $site_width) * $site_width}]
set notch_y [expr {$margin + floor(($die_height * (1.0 - [lindex $notch_fraction 1]) - $margin) / $row_height) * $row_height}]
set lower_top [expr {$south + $slice_height}]
set upper_bottom [expr {$lower_top + $channel}]
set upper_end [expr {$spine + 3 * $slice_width + 2 * $channel}]
puts [format "floorplan: die %.3f x %.3f um, south strip %.2f um, notch from (%.2f, %.2f)" \
  $die_width $die_height $south $notch_x $notch_y]
if {$south < $south_strip_min_um} {
  error "floorplan: the south strip is only $south um"
}
if {$upper_end > $notch_x - $margin || $upper_bottom > $notch_y - $margin} {
  error "floorplan: the slices reach into the notch"
}

set x0 0.0
set y0 0.0
set x1 $die_width
set y1 $die_height
set die_outline [list $x0 $y0 $x1 $y0 $x1 $notch_y $notch_x $notch_y $notch_x $y1 $x0 $y1]
set core_outline [list [expr {$x0 + $margin}] [expr {$y0 + $margin}] [expr {$x1 - $margin}] [expr {$y0 + $margin}] \
  [expr {$x1 - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$y1 - $margin}] [expr {$x0 + $margin}] [expr {$y1 - $margin}]]
initialize_floorplan -site $site_name -die_area $die_outline -core_area $core_outline
source [flow_files KIT_TRACKS_TCL]

# Slices: five in the lower row with their pins up, three in the upper row
# mirrored so that their pins face down. Instances are taken in name order.
set slices [instances_of_master $slice_master]
if {[llength $slices] != 8} {
  error "floorplan: expected 8 slices, found [llength $slices]"
}
set index 0
foreach name $slices {
  if {$index < 5} {
    set x [expr {$spine + $index * ($slice_width + $channel)}]
    place_macro -macro_name $name -location [list $x $south] -orientation R0 -exact
  } else {
    set x [expr {$spine + ($index - 5) * ($slice_width + $channel)}]
    place_macro -macro_name $name -location [list $x $upper_bottom] -orientation MX -exact
  }
  incr index
}

# Top cells stay in the channels, the spine and the south strip. East of
# the upper row and under the notch nothing of ours is placed.
placement_blockage $upper_end $upper_bottom [expr {$notch_x - $margin}] [expr {$y1 - $margin}]
placement_blockage $upper_end $upper_bottom [expr {$x1 - $margin}] [expr {$notch_y - $margin}]

# Pins: streams, descriptors and completions on the west edge around the
# channel, the register port, clocks, resets and scan on the south edge,
# with eng_clk under the vertical channel nearest the middle. They stay at
# the fixed places of the block's interface: the west run from
# west_pin_start_um, whose middle must lie in the channel, and eng_clk at
# clock_pin_x_um, which must lie under that vertical channel.
set west [ports_in_order {din_* desc_* cmpl_ready dout_tready cmpl_* dout_* din_tready desc_ready}]
lassign [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $west_pin_layer]] west_grid
lassign [$west_grid getGridPatternY 0] west_origin west_count west_step
set west_middle [expr {$west_pin_start_um + ([llength $west] - 1) / 2.0 * $pin_pitch_tracks * [to_um $west_step]}]
if {$west_middle < $lower_top || $west_middle > $upper_bottom} {
  error "floorplan: the west pins' middle at $west_middle um is outside the channel from $lower_top to $upper_bottom um"
}
place_pins_on_edge $west west [lindex $west 0] $west_pin_start_um $west_pin_layer $pin_pitch_tracks
source [file join $flow_dir $design_name port_cones.tcl]
port_cone_region [ports_in_order $port_cone_ports] $port_cone_depth $margin [expr {$spine - $margin}] $port_cone_density

set south_pins [ports_in_order {csr_* reg_clk reg_rst_n scan_* eng_rst_n eng_clk}]
set best_gap 1e9
for {set gap 1} {$gap <= 4} {incr gap} {
  set gap_x [expr {$spine + $gap * $slice_width + ($gap - 0.5) * $channel}]
  if {abs($gap_x - $die_width / 2) < $best_gap} {
    set best_gap [expr {abs($gap_x - $die_width / 2)}]
    set clock_gap $gap
  }
}
set gap_west [expr {$spine + $clock_gap * $slice_width + ($clock_gap - 1) * $channel}]
if {$clock_pin_x_um < $gap_west || $clock_pin_x_um > $gap_west + $channel} {
  error "floorplan: eng_clk at $clock_pin_x_um um is not under the channel from $gap_west um"
}
check_all_ports_listed [concat $west $south_pins]
place_pins_on_edge $south_pins south eng_clk $clock_pin_x_um $south_pin_layer $pin_pitch_tracks

# Taps in every row segment, channels included
insert_taps $tap_master_pattern $tap_distance_um $tap_reach_um $macro_halo_um
clear_blocked_rows

# Power grid: rails on M1 and M2, M5 straps in the channels, M6 and M7
# straps, and wide M8 and M9 straps that carry supply only. The cut pitches
# above M6 keep the vias apart as the kit's rules ask.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width_um -spacing $m8_spacing_um -pitch $m8_pitch_um -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width_um -spacing $m9_spacing_um -pitch $m9_pitch_um -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Over the slices the grid has M6 pairs landing on the slices' M5 straps and
# M7 at a quarter of the channels' pitch. Sign-off hangs a slice's whole
# current on the middle of its M5 straps, so a band of M6 pairs lies across
# that line, with one VSS and one VDD strap 0.18 um from it.
set middle [expr {$slice_height / 2}]
set pair_width [expr {2 * 0.288 + 2 * 0.072}]
set band_offset [expr {round(1000 * ($middle - 0.18 - ($slice_band_pairs - 1) / 2 * $pair_width)) / 1000.0}]
set slice_m6_offset [expr {round(1000 * fmod($middle - 0.18 + $slice_m6_pitch_um / 2, $slice_m6_pitch_um)) / 1000.0}]
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master \
  -halo [list $macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um]
add_pdn_stripe -grid slices -layer M6 -width 0.288 -spacing 0.072 -pitch $slice_m6_pitch_um -offset $slice_m6_offset
add_pdn_stripe -grid slices -layer M6 -width 0.288 -spacing 0.072 -pitch $pair_width -offset $band_offset \
  -number_of_straps $slice_band_pairs
add_pdn_stripe -grid slices -layer M7 -width $slice_m7_width_um -spacing 0.128 -pitch $slice_m7_pitch_um -offset 1.0
add_pdn_connect -grid slices -layers {M5 M6}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}
pdngen
