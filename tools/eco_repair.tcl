# Options of the layout tool's repair_timing for a functional ECO, which OpenROAD's command does not have: ends that
# already meet the hold margin get no padding, and placed cells are neither moved nor placed again
set eco_setup_options {-skip_cell_moves -skip_placing_again}
set eco_hold_options {-hold_missed_only -skip_cell_moves -skip_placing_again}
