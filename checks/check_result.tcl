# CHECK RESULT
# A check prints one line, CHECK NAME PASS|FAIL FIGURE, and exits 1 unless it passed. An error, a
# missing input or an unread report ends it as failed, with the first line of the message.
proc run_check {name body} {
  if {[catch {uplevel #0 $body} result]} {
    puts "CHECK $name FAIL [lindex [split $result "\n"] 0]"
    exit 1
  }
  lassign $result ok figure
  puts "CHECK $name [expr {$ok ? "PASS" : "FAIL"}] $figure"
  exit [expr {$ok ? 0 : 1}]
}

proc input_file {variable} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    error "$variable is not set"
  }
  set path $::env($variable)
  if {![file readable $path]} {
    error "$variable names no readable file: $path"
  }
  return $path
}

proc input_files {variable} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    error "$variable is not set"
  }
  foreach path $::env($variable) {
    if {![file readable $path]} {
      error "$variable names no readable file: $path"
    }
  }
  return $::env($variable)
}

proc read_cell_lefs {} {
  read_lef [input_file TECH_LEF]
  foreach lef [input_files CELL_LEFS] {
    read_lef $lef
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
