source flow/load.tcl
source scripts/scan_stitch.tcl
load_stage 3_global_place
load_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $setting(PORT_BUFFER)
repair_design

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SCAN CHAIN CHECK
# Every chain must still run from its scan_in to its scan_out through the flops in the order of
# the stitching report, with only repair buffers and inverters between them. Where the clock tree
# stage stitches the chains again, it keeps the chains of global placement in a report of their
# own, which global placement deletes when it stitches anew.
set stitched {}
set order_file $build_dir/reports/scan_chains.txt
set first_order $build_dir/reports/scan_chains_global_place.txt
if {[info exists setting(SCAN_RESTITCH)] && [file exists $first_order]} {
  set order_file $first_order
}
set order_channel [open $order_file]
foreach line [split [read $order_channel] "\n"] {
  if {[regexp {^(\d+) \S+ \d+ (.+)$} $line -> index name]} {
    dict lappend stitched $index $name
  }
}
close $order_channel
dict for {index names} $stitched {
  if {[walk_scan_chain $block $index] ne $names} {
    error "scan chain $index differs from its stitching report"
  }
}

# REPORTS
# An unconstrained endpoint or an input without a delay stops the flow here. The clock pins of
# spare flops are held low until a fix uses them, and they are the only unclocked pins let pass.
set reports $build_dir/reports
set spare_clocks {}
if {[info exists setting(SPARE_PREFIX)]} {
  source scripts/spare_cells.tcl
  set spare_clocks [lmap flop [spare_flops $block $setting(SPARE_PREFIX)] {string cat $flop /CLK}]
}
with_output_to_variable setup_text {check_setup -verbose}
set checks {}
set unclocked {}
set in_unclocked 0
foreach line [split $setup_text "\n"] {
  if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} {
    set in_unclocked 1
  } elseif {$in_unclocked && [regexp {^\s+(\S+)$} $line -> pin]} {
    if {$pin ni $spare_clocks} {
      lappend unclocked $line
    }
  } elseif {$line ne ""} {
    set in_unclocked 0
    lappend checks $line
  }
}
if {[llength $unclocked]} {
  set checks [concat [list "Warning: There are [llength $unclocked] unclocked register/latch pins."] $unclocked $checks]
}
set checks_channel [open $reports/4_place_checks.rpt w]
puts -nonewline $checks_channel [join [lmap line $checks {string cat $line "\n"}] ""]
close $checks_channel
if {[llength $spare_clocks]} {
  puts "unclocked spare flop clock pins let pass: [llength $spare_clocks]"
}
if {[file size $reports/4_place_checks.rpt] > 0} {
  error "check_setup is not clean, see $reports/4_place_checks.rpt"
}
report_worst_slack -max -digits 1 > $reports/4_place_timing.rpt
report_tns -digits 1 >> $reports/4_place_timing.rpt
report_worst_slack -min -digits 1 >> $reports/4_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/4_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/4_place_paths.rpt
report_design_area > $reports/4_place_area.rpt
report_cell_usage >> $reports/4_place_area.rpt
run_hook post_place

save_stage 4_place
