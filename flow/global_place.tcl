source flow/load.tcl
source scripts/scan_stitch.tcl
load_stage 2_power_grid
load_constraints

set block [ord::get_db_block]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $setting(PLACE_DENSITY)

# SCAN CHAINS
set lengths [stitch_scan_chains $block $setting(SCAN_CHAIN_CLOCKS) $setting(SCAN_BIN_HEIGHT) \
  $build_dir/reports/scan_chains.txt]
puts "scan chain lengths: $lengths"

save_stage 3_global_place
