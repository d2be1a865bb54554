source flow/load.tcl
source scripts/corners.tcl
source scripts/route_checks.tcl
load_corners
load_stage 6_2_route
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set reports $build_dir/reports

# EXTRACTED TIMING
# Both corners read the one SPEF that the platform's rules give. A miss is slack under the ECO
# margins at either corner, or any slew, capacitance or fanout violation.
proc extracted_misses {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::build_dir/6_3_eco.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $::build_dir/6_3_eco.spef
  }
  set misses {}
  foreach corner {SS FF} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    if {$setup < $::setting(ECO_SETUP_MARGIN)} {
      lappend misses [format "%s setup %.1f ps" $corner $setup]
    }
    if {$hold < $::setting(ECO_HOLD_MARGIN)} {
      lappend misses [format "%s hold %.1f ps" $corner $hold]
    }
  }
  set limits [list slew [sta::max_slew_violation_count] capacitance \
    [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]]
  foreach {kind count} $limits {
    if {$count > 0} {
      lappend misses "$count $kind violations"
    }
  }
  return $misses
}

set misses [extracted_misses]
set report [open $reports/6_3_eco.rpt w]
puts $report "misses on the routed layout: [expr {[llength $misses] ? [join $misses {, }] : {none}}]"

# ECO ROUND
# Fillers come out so that repairs can place cells, and the router then finishes only the nets
# that the repairs touched.
if {[llength $misses]} {
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_setup $setting(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $setting(ECO_HOLD_MARGIN)
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  filler_placement $setting(FILL_CELLS)
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  lassign [split $setting(ROUTING_LAYERS) -] bottom_layer top_layer
  detailed_route -output_drc $reports/6_3_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set violations [router_violations $reports/6_3_eco_drc.rpt]
  set antenna_nets [check_antennas -report_file $reports/6_3_eco_antenna.rpt]
  puts $report "router violations $violations"
  puts $report "antenna violations $antenna_nets"
  set misses [extracted_misses]
  if {$violations > 0 || $antenna_nets > 0} {
    lappend misses "$violations router and $antenna_nets antenna violations"
  }
  puts $report "misses after the round: [expr {[llength $misses] ? [join $misses {, }] : {none}}]"
}

# LEAKAGE RECOVERY
# A grade can swap cells back to the next higher threshold voltage, SLVT to LVT and LVT to RVT,
# wherever setup keeps LEAKAGE_SETUP_MARGIN and hold the ECO margin. The threshold voltages share
# footprints and pins, so nothing is routed again. Clock cells keep theirs, to leave the skew as
# built.
if {[info exists setting(LEAKAGE_SETUP_MARGIN)] && ![llength $misses]} {
  set block [ord::get_db_block]
  set swapped 0
  set tried 0
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    foreach instance [$block getInsts] {
      set master [$instance getMaster]
      set name [$master getName]
      if {![string match *$from $name] || [$instance isDoNotTouch]} {
        continue
      }
      set clock_cell 0
      foreach iterm [$instance getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_cell 1
        }
      }
      set other [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if {$clock_cell || $other eq "NULL" || [$other getWidth] != [$master getWidth]} {
        continue
      }
      incr tried
      replace_cell [$instance getName] [$other getName]
      if {[worst_slack -max] < $setting(LEAKAGE_SETUP_MARGIN) || [worst_slack -min] < $setting(ECO_HOLD_MARGIN)} {
        replace_cell [$instance getName] $name
      } else {
        incr swapped
      }
    }
  }
  puts $report "threshold voltage swaps for leakage: $swapped of $tried tried"
}

close $report
if {[llength $misses]} {
  error "the routed tile still misses: [join $misses {, }]"
}

save_stage 6_3_eco
