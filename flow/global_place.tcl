source flow/load.tcl
source scripts/scan_stitch.tcl
load_stage 2_power_grid
load_constraints

set block [ord::get_db_block]

# GLOBAL PLACEMENT
# A build may keep fewer of the buffers that timing-driven placement adds on its way
# (PLACE_KEEP_REPAIRS, the overflow share up to which they stay; 0 keeps none), so that the
# repairs after it add only what the placed netlist needs.
set place_options {}
if {[info exists setting(PLACE_KEEP_REPAIRS)]} {
  lappend place_options -keep_resize_below_overflow $setting(PLACE_KEEP_REPAIRS)
}
global_placement -timing_driven -routability_driven -density $setting(PLACE_DENSITY) {*}$place_options

# SCAN CHAINS
file delete -force $build_dir/reports/scan_chains_global_place.txt
set lengths [stitch_scan_chains $block $setting(SCAN_CHAIN_CLOCKS) $setting(SCAN_BIN_HEIGHT) \
  $build_dir/reports/scan_chains.txt]
puts "scan chain lengths: $lengths"

save_stage 3_global_place
