lassign $argv top out_dir sdc file_list
set blackboxes [lrange $argv 4 end]
file mkdir $out_dir/reports

# LIBRARIES
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

# Scan twins come from the layout's swap, so no scan flop is mapped here, and the x4 flops with Q
# have no scan twin. Clock gates come only from the RTL's own wrapper, and no latch is intended.
# The smallest drive strengths are barred as the platform does, for pin access.
set dont_use {
  SDF*_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_*
  DFFLQx4_ASAP7_75t_*
  ICG*_ASAP7_75t_*
  DHL*_ASAP7_75t_*
  DLL*_ASAP7_75t_*
  *x1p*_ASAP7_75t_*
  *xp*_ASAP7_75t_*
}
if {[info exists ::env(SYNTH_DONT_USE)]} {
  set dont_use $::env(SYNTH_DONT_USE)
}
set_dont_use $dont_use
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port
set_layout_estimate -port_buffer BUFx2_ASAP7_75t_R
set_thread_count $::env(SYNTH_THREADS)

# SOURCES
set files {}
set list_channel [open $file_list]
foreach line [split [read $list_channel] "\n"] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
close $list_channel
set read_options [list -top $top]
foreach module $blackboxes {
  lappend read_options -blackbox $module
}
read_rtl -unit_per_file {*}$read_options {*}$files

# REGISTERS
# Registers keep their names and stored polarity, so that the sign-off comparison against the RTL
# pairs them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# BUILD
set build_options {-effort medium}
if {[info exists ::env(SYNTH_BUILD_OPTIONS)]} {
  set build_options $::env(SYNTH_BUILD_OPTIONS)
}
synthesize {*}$build_options -stages $out_dir/stages

# NETLIST
write_netlist $out_dir/$top.v
write_register_record $out_dir/reports/registers.tsv

# REPORTS
report_results > $out_dir/reports/results.rpt
report_cell_usage -flat > $out_dir/reports/cells.rpt
report_design_area > $out_dir/reports/area.rpt
report_checks -path_count 20 > $out_dir/reports/paths.rpt
report_wns -max > $out_dir/reports/wns.rpt
report_tns -max >> $out_dir/reports/wns.rpt
