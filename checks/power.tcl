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

# INSTANCE TABLE
# Each leaf cell's power under the window's activity, for the breakdown by class
# (checks/power_breakdown.py). Instances of a tile copy carry the copy's name as a prefix.
set table [open $::env(INSTANCES) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [sta::network_leaf_instances] {
  set figures [sta::instance_power $instance [sta::cmd_scene]]
  puts $table [join [list [get_full_name $instance] [get_property $instance ref_name] {*}$figures] \t]
}
close $table
