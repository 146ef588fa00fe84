# Options of the layout tool's repair_timing for a functional ECO, which OpenROAD's command does not have: ends that
# already meet the hold margin get no padding, and placed cells are neither moved nor placed again
set eco_setup_options {-skip_cell_moves -skip_placing_again}
set eco_hold_options {-hold_missed_only -skip_cell_moves -skip_placing_again}

# The ECO's new cells are a few hundred square microns on a block of 15,000, so setup repair may spend area for
# slack. At the tool's default trade, repair stops with endpoints short of setup while tens of thousands of square
# microns are free (RSZ-9933, which names this setting).
set_opt_config -area_per_period 30 -effort high
