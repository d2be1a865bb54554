source checks/check_result.tcl
source checks/flat_design.tcl

# One window a session, at SS. The activity is the gate-level simulation's, so nearly every pin
# of both levels carries its own.
load_flat_design SS
constrain_flat_design [input_file SDC]
read_saif -scope $::env(SAIF_SCOPE) [input_file SAIF]

report_activity_annotation
report_power -corner SS -digits 6 -format json > $::env(REPORT)
report_power -corner SS -digits 4
