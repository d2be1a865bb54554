source flow/load.tcl
source scripts/scan_stitch.tcl
source flow/top/scan_chains.tcl
load_stage 2_power_grid
load_constraints

set block [ord::get_db_block]

# GLOBAL PLACEMENT
# The tiles and their clock gates are fixed, so the top's cells spread over the bands and
# channels alone.
global_placement -timing_driven -density $setting(PLACE_DENSITY)

# SCAN CHAINS
set lengths [stitch_top_chains $block $setting(SCAN_CHAIN_CLOCKS) $build_dir/reports/scan_chains.txt]
puts "top flops per scan chain: $lengths"

# TIMING AT SS
# The tiles are timed by their SS view, so paths inside a tile are not in these figures.
estimate_parasitics -placement
set reports $build_dir/reports
report_worst_slack -max -digits 1 > $reports/3_global_place_timing.rpt
report_tns -digits 1 >> $reports/3_global_place_timing.rpt
report_worst_slack -min -digits 1 >> $reports/3_global_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/3_global_place_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $reports/3_global_place_paths.rpt
report_design_area > $reports/3_global_place_area.rpt

save_stage 3_global_place
