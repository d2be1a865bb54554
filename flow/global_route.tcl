source flow/load.tcl
source scripts/corners.tcl
load_corners
load_stage 5_cts
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set reports $build_dir/reports
run_hook pre_global_route

# GLOBAL ROUTE
# global_route stops with an error on overflow, so a congested tile never reaches the router.
set_global_routing_layer_adjustment $setting(ROUTING_LAYERS) $setting(GLOBAL_ROUTE_ADJUSTMENT)
global_route -congestion_report_file $reports/6_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_setup $setting(SETUP_MARGIN)
repair_hold $setting(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/6_1_congestion.rpt
estimate_parasitics -global_routing

# ANTENNAS
set antenna_nets [check_antennas -report_file $reports/6_1_antenna.rpt]

# REPORTS
set report [open $reports/6_1_global_route.rpt w]
foreach corner {SS FF} {
  set setup($corner) [worst_slack -max -corner $corner]
  set hold($corner) [worst_slack -min -corner $corner]
  puts $report [format "%s setup WNS %8.1f ps" $corner $setup($corner)]
  puts $report [format "%s hold WNS  %8.1f ps" $corner $hold($corner)]
}
puts $report "antenna violations $antenna_nets"
close $report
report_tns -digits 1 >> $reports/6_1_global_route.rpt
report_tns -min -digits 1 >> $reports/6_1_global_route.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/6_1_global_route.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_1_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $reports/6_1_paths.rpt
report_wire_length -summary -global_route >> $reports/6_1_global_route.rpt
report_design_area >> $reports/6_1_global_route.rpt
report_cell_usage >> $reports/6_1_global_route.rpt

# ROUTER GATE
# Detailed routing takes most of the run, so it starts only from a global route whose timing is
# within the floor at both corners and that has no antenna violation.
set floor $setting(ROUTE_SLACK_FLOOR)
foreach corner {SS FF} {
  if {$setup($corner) < $floor || $hold($corner) < $floor} {
    error "timing at global route misses the floor of $floor ps at $corner, see $reports/6_1_global_route.rpt"
  }
}
if {$antenna_nets > 0} {
  error "$antenna_nets antenna violations at global route, see $reports/6_1_antenna.rpt"
}

save_stage 6_1_global_route
