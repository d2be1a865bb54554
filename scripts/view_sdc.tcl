source checks/check_result.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
run_check view_sdc_${level}_${mode}_$corner {
  foreach lib [input_files LIB_FILES] {
    read_liberty $lib
  }
  read_verilog [input_file NETLIST]
  link_design $level
  read_sdc [input_file VIEW_SDC]
  read_spef [input_file SPEF]

  # SLACK
  # The written SDC must stand alone, without the sign-off command's SDC procedures, and still
  # reach the registers.
  if {[llength [all_clocks]] == 0 || [llength [all_registers -clock_pins]] == 0} {
    error "no clock reaches a register"
  }

  set setup [worst_slack -max]
  set hold [worst_slack -min]
  list [expr {$setup >= 0 && $hold >= 0}] [format "setup %.1f ps, hold %.1f ps" $setup $hold]
}
