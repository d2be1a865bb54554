source checks/check_result.tcl
source checks/flat_design.tcl

# One mode a session, both corners. Each corner gives one line for the wrapper to judge, and its
# worst paths go to the report.
set mode $::env(MODE)
load_flat_design {SS FF}
constrain_flat_design [input_file SDC]

set report $::env(REPORT)
file delete $report
foreach corner {SS FF} {
  set figures {}
  foreach side {max min} {
    lappend figures [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]
  }
  puts [format "FLAT %s %s setup %.1f %.1f hold %.1f %.1f" $mode $corner {*}$figures]
  report_checks -corner $corner -path_delay max -group_path_count 3 -digits 1 >> $report
  report_checks -corner $corner -path_delay min -group_path_count 3 -digits 1 >> $report
}
