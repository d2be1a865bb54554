# The router writes one "violation type:" entry for each marker that it left, and an empty file
# when the route is clean.
proc router_violations {report_file} {
  if {![file exists $report_file]} {
    error "the router wrote no report to $report_file"
  }
  set channel [open $report_file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
