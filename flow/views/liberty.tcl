source flow/load.tcl
load_stage $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)
set block [ord::get_db_block]

# ROUTED OR PLACED
# A routed level has its clock tree, so its clocks are propagated and its wires extracted. A placed
# one is timed with ideal clocks and wires estimated from the placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built $routed

# CONSTRAINTS WITHOUT PORT DRIVERS
# write_timing_model folds an input's driving cell into every arc from that input, the clock
# port's too, so the view would count the top's own drivers twice. The SDC's set_driving_cell
# lines are skipped here and nowhere else.
rename set_driving_cell {}
proc set_driving_cell {args} {}
load_constraints

if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# VIEW
set level $::env(LEVEL)
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(VIEW_LIB)
report_checks -path_delay min_max > $::env(VIEW_LIB).paths.rpt
