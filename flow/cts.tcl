source flow/load.tcl
source scripts/corners.tcl
load_corners
load_stage 4_place
load_constraints

set reports $build_dir/reports

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, but the tree is routed on M4 and M5 (about 20),
# so estimates take M5's own values to avoid an over-built tree.
set_wire_rc -clock -layer $setting(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# CLOCK TREE
# Both trees are built from their ports, clk from the south-east corner and ring_clk from the south
# edge. No clock gate is copied, so each gated group keeps its one gate, and the builder balances
# the gated branches against the free ones.
set gates_before [llength [get_cells -hierarchical -filter "ref_name =~ ICG*"]]
clock_tree_synthesis -max_skew $setting(CTS_MAX_SKEW) -buf_list $setting(CTS_BUFFERS) -no_gate_clones
set gates_after [llength [get_cells -hierarchical -filter "ref_name =~ ICG*"]]
if {$gates_after != $gates_before} {
  error "the tree changed the clock gates from $gates_before to $gates_after"
}

# PORT BUDGETS ON THE BUILT TREE
# With the tree in place the SDC is read again, so that port delays count from the registers'
# mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_setup $setting(SETUP_MARGIN)
repair_timing -hold -hold_margin $setting(HOLD_MARGIN)

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_clock_skew > $reports/5_cts_clocks.rpt
report_clock_skew -hold >> $reports/5_cts_clocks.rpt
report_clock_latency >> $reports/5_cts_clocks.rpt
set summary [open $reports/5_cts_timing.rpt w]
foreach corner {SS FF} {
  puts $summary [format "%s setup WNS %8.1f ps  TNS %8.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
  puts $summary [format "%s hold WNS  %8.1f ps  TNS %8.1f ps" $corner \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_cts_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $reports/5_cts_paths.rpt
report_design_area > $reports/5_cts_area.rpt
report_cell_usage >> $reports/5_cts_area.rpt

save_stage 5_cts
