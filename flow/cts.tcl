source flow/load.tcl
source scripts/corners.tcl
load_corners
load_stage 4_place
load_constraints

set reports $build_dir/reports

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, but the tree is routed on M4 and M5 (about 20),
# so estimates take M5's own values to avoid an over-built tree.
set_wire_rc -clock -layer $setting(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# CLOCK GATES AT THEIR GROUPS
# Where CLOCK_GATES_AT_GROUPS is set, each clock gate moves to the centre of the registers that it
# drives, so that its own net and the tree behind it stay short, and the placement is legalised.
set block [ord::get_db_block]
if {[info exists setting(CLOCK_GATES_AT_GROUPS)]} {
  set moved 0
  foreach instance [$block getInsts] {
    if {![string match ICG* [[$instance getMaster] getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$instance findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {[$iterm getInst] ne $instance} {
          lassign [$iterm getAvgXY] found x y
          if {$found} {
            lappend xs $x
            lappend ys $y
          }
        }
      }
    }
    if {[llength $xs]} {
      set box [$instance getBBox]
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$box getDX] / 2.0)}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$box getDY] / 2.0)}]
      $instance setLocation $x $y
      $instance setPlacementStatus PLACED
      incr moved
    }
  }
  puts "clock gates: $moved moved to their groups"
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

# CLOCK TREE
# Both trees are built from their ports, clk from the south-east corner and ring_clk from the south
# edge. No clock gate is copied, so each gated group keeps its one gate, and the builder balances
# the gated branches against the free ones. A build for power may set the slew that the leaves aim
# at (CTS_MAX_SLEW, ps at SS) and the size and span of the sink clusters.
set gates_before [llength [get_cells -hierarchical -filter "ref_name =~ ICG*"]]
set tree_options {}
foreach {name option} {CTS_MAX_SLEW -max_slew CTS_SINK_CLUSTER_SIZE -sink_clustering_size
                       CTS_SINK_CLUSTER_DIAMETER -sink_clustering_max_diameter} {
  if {[info exists setting($name)]} {
    lappend tree_options $option $setting($name)
  }
}
clock_tree_synthesis -max_skew $setting(CTS_MAX_SKEW) -buf_list $setting(CTS_BUFFERS) -no_gate_clones {*}$tree_options
set gates_after [llength [get_cells -hierarchical -filter "ref_name =~ ICG*"]]
if {$gates_after != $gates_before} {
  error "the tree changed the clock gates from $gates_before to $gates_after"
}

# SCAN CHAINS ON THE BUILT TREE
# Where SCAN_RESTITCH is set, the chains are stitched again in the order of the tree, from the
# propagated arrivals at FF (scripts/scan_stitch.tcl), and the stitching report is written anew. A
# link gets a lockup latch where it would still need more than SCAN_LOCKUP_DEFICIT ps of hold
# padding beyond the repair margin.
if {[info exists setting(SCAN_RESTITCH)]} {
  source scripts/scan_stitch.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  lassign [restitch_scan_chains $block $setting(SCAN_CHAIN_CLOCKS) $setting(SCAN_ARRIVAL_WINDOW) \
    [expr {$setting(HOLD_MARGIN) - $setting(SCAN_LOCKUP_DEFICIT)}] $reports/scan_chains.txt \
    $reports/scan_chains_global_place.txt] lengths latches
  puts "scan chains stitched again on the tree: lengths $lengths, $latches lockup latches"
}

# PORT BUDGETS ON THE BUILT TREE
# With the tree in place the SDC is read again, so that port delays count from the registers'
# mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_setup $setting(SETUP_MARGIN)
repair_hold $setting(HOLD_MARGIN)

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_clock_skew > $reports/5_cts_clocks.rpt
report_clock_skew -hold >> $reports/5_cts_clocks.rpt
report_clock_latency >> $reports/5_cts_clocks.rpt
set summary [open $reports/5_cts_timing.rpt w]
foreach corner {SS FF} {
  puts $summary [format "%s setup WNS %8.1f ps  TNS %8.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
  puts $summary [format "%s hold WNS  %8.1f ps  TNS %8.1f ps" $corner \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_cts_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $reports/5_cts_paths.rpt
report_design_area > $reports/5_cts_area.rpt
report_cell_usage >> $reports/5_cts_area.rpt

save_stage 5_cts
