source flow/load.tcl
source scripts/scan_stitch.tcl
source flow/top/scan_chains.tcl
load_stage 2_power_grid
load_constraints

set block [ord::get_db_block]

# GLOBAL PLACEMENT
# The tiles and their clock gates are fixed, so the top's cells spread over the bands and
# channels alone.
# A build may keep fewer of the buffers that timing-driven placement adds on its way
# (PLACE_KEEP_REPAIRS, the overflow share up to which they stay; 0 keeps none), so that the
# repairs after it add only what the placed netlist needs.
set place_options {}
if {[info exists setting(PLACE_KEEP_REPAIRS)]} {
  lappend place_options -keep_resize_below_overflow $setting(PLACE_KEEP_REPAIRS)
}
global_placement -timing_driven -density $setting(PLACE_DENSITY) {*}$place_options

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
