# lze_top settings

set design_name lze_top

# Floorplan: an L of 1.6 to 1, the northeast notch left to the PHY control macro.
# The outline was fixed at RTL freeze around eight slices at 52%.
set die_width_um 665.226
set die_height_um 415.800
set die_ratio 1.6
set notch_fraction {0.35 0.4}
set spine_um 25.0
set channel_um 12.0
set south_strip_min_um 40.0
set site_name asap7sc7p5t
set core_margin_um 0.54
set slice_master lze_slice
set macro_halo_um 1.0
set west_pin_layer M4
set south_pin_layer M5
set pin_pitch_tracks 2
# The pins are the block's interface and stay where the chip routes to them:
# the west run starts at y = 168.780 um and eng_clk is at x = 279.612 um
set west_pin_start_um 168.780
set clock_pin_x_um 279.612

# Layers: signals M2-M7, supply up to M9
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7

# Cells behind the west ports, in a region of the spine beside the pins. The
# 512-bit data ports stay out: with their registers in the region too, 1,894
# nets crowded the channel's mouth and global routing overflowed.
set port_cone_ports {desc_* cmpl_* din_tvalid din_tlast din_tready dout_tvalid dout_tready dout_tlast dout_tid}
set port_cone_depth 16
set port_cone_density 0.5

# Taps
set tap_master_pattern TAPCELL_ASAP7_75t_*
set tap_distance_um 25
set tap_reach_um 30

# Supply grid. M8 and M9 carry no signals, so their straps are wide and close.
# Over the slices, M6 pairs follow the slice pitch with a band of pairs on the
# slices' middle line, and M7 is four times as dense as in the channels.
set m8_width_um 2.0
set m8_spacing_um 1.0
set m8_pitch_um 6.0
set m9_width_um 1.6
set m9_spacing_um 1.0
set m9_pitch_um 5.4
set slice_m6_pitch_um 5.4
set slice_band_pairs 5
set slice_m7_width_um 0.288
set slice_m7_pitch_um 2.7

# Scan: the top's own chains, one of them for reg_clk
set scan_chains {{32 eng_clk} {33 eng_clk} {34 eng_clk} {35 reg_clk}}
set scan_band_um 5.4
# The top's flops stand far denser than the slice's: bins of 12 um gave leaves of up to 240 SE pins and 4 ns of
# slew on the route (run record *Top: first detailed routes, the port paths and the hold buffers*)
set scan_bin_um 6.0
set sync_modules {lze_sync lze_reset_sync}
set sync_name_patterns {*sync?stage?*}
set scan_inverter_pattern INVx2_ASAP7_75t_L
set scan_leaf_pattern BUFx4f_ASAP7_75t_L
set scan_branch_pattern BUFx8_ASAP7_75t_L
set shift_period_ps 10000

# Placement
set place_density 0.70
set placement_dont_use {*_ASAP7_75t_SL}

# Floorplan check
set macro_count 8
set hard_block_pattern {}
set placed_utilization_limit 0.75
set pin_edges {din_* west dout_* west desc_* west cmpl_* west * south}
set top_signal_level 7
set top_supply_layer M9
set hold_room_um 0
set hold_room_density 1.0

# Clock tree and the slices' trunk
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set timing_corners {SS FF}
set hold_margin_ps 5
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_spacing_um 60
set trunk_delay_buffer BUFx4f_ASAP7_75t_L
set trunk_step_ps 14
set late_derate 1.05
set early_derate 0.95

# Routing. Slew and load are repaired on extracted wires in the ECO stage:
# on the global route, repair_design buffered some 24,000 nets over the
# slices and the route overflowed.
set routing_adjustment 0.0
set repair_design_on_routes 0
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ECO
set eco_hold_margin_ps 5
set macro_output_buffer BUFx4f_ASAP7_75t_L

# Bumps: a checkerboard of VDD and VSS on a 50 um pitch with pads of 25 um,
# the rows phased to the slices' middle lines. Each pad feeds its rail's M9
# straps under it where they cross the rail's M8 straps.
set bump_pitch_um 50.0
set bump_pad_um 25.0
set bump_layer M9
