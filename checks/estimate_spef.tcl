source checks/check_result.tcl

# PLACEMENT ESTIMATES
# A placed stage has no extracted parasitics, so the estimates of its placement stand in for them
# and are written as SPEF for the sessions that link the levels.
foreach lib [input_files LIB_FILES] {
  read_liberty $lib
}
read_db [input_file DATABASE]
source [input_file RC_FILE]
estimate_parasitics -placement -spef_file $::env(SPEF)
if {![file exists $::env(SPEF)]} {
  error "no SPEF written to $::env(SPEF)"
}
