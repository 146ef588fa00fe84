# lze_slice settings

set design_name lze_slice

# Floorplan: the outline fixed at RTL freeze, 52% full on the frozen netlist
set die_width_um 118.314
set die_height_um 174.960
set core_utilization 0.52
set aspect_limit 1.5
set site_name asap7sc7p5t
set core_margin_um 0.54
set pin_layer M3
set pin_pitch_tracks 3
set hold_room_um 4.0
set hold_room_density 0.5
set macro_halo_um 2.0
set macro_lift_um 0.54

# Layers: signals M2-M5, the grid M1-M5 with M5 straps as the supply pins
set signal_layers M2-M5
set clock_layers M4-M5
set top_layer M5

# Taps
set tap_master_pattern TAPCELL_ASAP7_75t_*
set tap_distance_um 25
set tap_reach_um 30

# Scan
set scan_chains {{0 eng_clk} {1 eng_clk} {2 eng_clk} {3 eng_clk}}
set scan_band_um 5.4
set scan_bin_um 10.0
set sync_modules {lze_sync lze_reset_sync}
set sync_name_patterns {*sync?stage?*}
set scan_inverter_pattern INVx2_ASAP7_75t_L
set scan_leaf_pattern BUFx4f_ASAP7_75t_L
set scan_branch_pattern BUFx8_ASAP7_75t_L
set shift_period_ps 10000

# Placement
set place_density 0.60
set placement_dont_use {*_ASAP7_75t_SL}

# Floorplan check
set macro_count 9
set hard_block_pattern {}
set placed_utilization_limit 0.65
set pin_edges {* north}
set clock_pin eng_clk
set top_signal_level 5
set top_supply_layer M5

# Clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_macro_buffer BUFx8_ASAP7_75t_L
set timing_corners {SS FF}
set hold_margin_ps 10

# Routing. No capacity is held back at global route: with 10% held back,
# three gcell edges at the pin corner of the middle dictionary pair count
# as overflow, while the detailed router closes them without a violation.
set routing_adjustment 0.0
set repair_design_on_routes 1
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ECO
set eco_hold_margin_ps 5
set macro_output_buffer BUFx4f_ASAP7_75t_L
