source flow/load.tcl
source scripts/corners.tcl
source scripts/route_checks.tcl
load_corners
load_stage 6_1_global_route
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set reports $build_dir/reports

# FILL
# Fillers and decaps go in before the router, so that their metal is routed around and every
# row is filled for the DRC deck.
filler_placement $setting(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# DETAILED ROUTE
lassign [split $setting(ROUTING_LAYERS) -] bottom_layer top_layer
detailed_route -output_drc $reports/6_2_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# CHECKS
# The router's report holds one entry for each violation that it could not mend.
set violations [router_violations $reports/6_2_route_drc.rpt]
set antenna_nets [check_antennas -report_file $reports/6_2_antenna.rpt]
set report [open $reports/6_2_route.rpt w]
puts $report "router violations $violations"
puts $report "antenna violations $antenna_nets"
close $report
report_wire_length -summary -detailed_route >> $reports/6_2_route.rpt
if {$violations > 0 || $antenna_nets > 0} {
  error "the route ends with $violations router and $antenna_nets antenna violations, see $reports"
}

save_stage 6_2_route
