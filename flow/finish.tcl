source flow/load.tcl
source scripts/corners.tcl
load_corners
load_stage $::env(ROUTED_STAGE)
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set reports $build_dir/reports

# FINAL DATABASE AND NETLIST
# Extraction can drop the router's patches from the database, so the layout is written first.
save_stage 6_final
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
write_sdc $build_dir/6_final.sdc

# PARASITICS
# The platform has one set of extraction rules, so both corners read the same SPEF, each under its
# own name as sign-off reads it.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_final.spef
}

# REPORTS AT EACH CORNER
set summary [open $reports/6_final.rpt w]
foreach corner {SS FF} {
  puts $summary [format "%s setup WNS %8.1f ps  TNS %8.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
  puts $summary [format "%s hold WNS  %8.1f ps  TNS %8.1f ps" $corner \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $summary
file delete $reports/6_final_clocks.rpt
foreach corner {SS FF} {
  set paths $reports/6_final_$corner.rpt
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $paths
  report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $paths
  report_check_types -corner $corner -max_slew -max_capacitance -max_fanout -violators >> $paths
  report_check_types -corner $corner -max_slew -max_capacitance -max_fanout -max_count 3 >> $paths
  report_clock_skew -corner $corner >> $reports/6_final_clocks.rpt
  report_clock_skew -hold -corner $corner >> $reports/6_final_clocks.rpt
  report_clock_latency -corner $corner >> $reports/6_final_clocks.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/6_final.rpt
report_design_area >> $reports/6_final.rpt
report_cell_usage -verbose >> $reports/6_final.rpt
report_wire_length -summary -detailed_route >> $reports/6_final.rpt
