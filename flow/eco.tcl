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
# A grade can lift the case analysis of its scan ports (DESIGN_RULE_PORTS) for the design-rule
# count and repair, because the mission mode holds them constant and the timer then gives the
# scan enable tree no slew, which sign-off still judges.
proc design_rule_scope {lifted} {
  if {![info exists ::setting(DESIGN_RULE_PORTS)]} {
    return
  }
  if {$lifted} {
    unset_case_analysis [get_ports $::setting(DESIGN_RULE_PORTS)]
  } else {
    set_case_analysis 0 [get_ports $::setting(DESIGN_RULE_PORTS)]
  }
}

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
  design_rule_scope 1
  set limits [list slew [sta::max_slew_violation_count] capacitance \
    [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]]
  design_rule_scope 0
  foreach {kind count} $limits {
    if {$count > 0} {
      lappend misses "$count $kind violations"
    }
  }
  return $misses
}

set misses [extracted_misses]
set report [open $reports/6_3_eco.rpt w]

# TILE CLOCK PINS
# A top can narrow the spread of its tile clock pins at FF, which the spines' routes leave, by
# swapping the spine buffers of the latest pin to LVT, from the pin back, until the spread is
# within TILE_CLOCK_SPREAD. A swap keeps the footprint, so nothing is routed again.
if {[info exists setting(TILE_CLOCK_SPREAD)]} {
  set trimmed {}
  while {1} {
    set arrivals [lsort -real -index 1 [lmap pin [get_pins u_tile_*/clk] {
      list [get_full_name [$pin instance]] [clock_late_arrival $pin FF]}]]
    set spread [expr {[lindex $arrivals end 1] - [lindex $arrivals 0 1]}]
    regexp {u_tile_(\d+)} [lindex $arrivals end 0] -> patch
    set candidates {}
    foreach kind {near turn drive} {
      set cell [get_cells tile_${patch}_clock_${kind}*]
      if {[string match *_ASAP7_75t_R [get_property $cell ref_name]]} {
        lappend candidates [get_full_name $cell]
      }
    }
    if {$spread <= $setting(TILE_CLOCK_SPREAD) || ![llength $candidates]} {
      break
    }
    set cell [lindex $candidates 0]
    set master [get_property [get_cells $cell] ref_name]
    unset_dont_touch [get_cells $cell]
    replace_cell $cell [string range $master 0 end-1]L
    set_dont_touch [get_cells $cell]
    lappend trimmed $cell
  }
  puts $report [format "tile clock pins at FF: spread %.1f ps after %d spine buffers to LVT: %s" \
    $spread [llength $trimmed] $trimmed]
  set misses [extracted_misses]
}
puts $report "misses on the routed layout: [expr {[llength $misses] ? [join $misses {, }] : {none}}]"

# ECO ROUND
# Fillers come out so that repairs can place cells, and the router then finishes only the nets
# that the repairs touched.
# A build may keep every cell's footprint in the round (ECO_SAME_FOOTPRINT), so that setup is
# mended by threshold-voltage swaps alone and only hold buffers are added.
set footprint {}
if {[info exists setting(ECO_SAME_FOOTPRINT)]} {
  set footprint {-match_cell_footprint -skip_buffering}
}
if {[llength $misses]} {
  remove_fillers
  global_route -start_incremental
  design_rule_scope 1
  repair_design {*}[lrange $footprint 0 0]
  design_rule_scope 0
  # The round repairs 2 ps beyond the margins, so that the check after it, on a new extraction,
  # does not land just under them.
  repair_setup [expr {$setting(ECO_SETUP_MARGIN) + 2}] {*}$footprint
  repair_hold [expr {$setting(ECO_HOLD_MARGIN) + 2}] {*}[lrange $footprint 0 0]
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
# where every path through the cell keeps LEAKAGE_SETUP_MARGIN of setup, the worst path loses
# nothing below that, and hold keeps the ECO margin. The threshold voltages share footprints and
# pins, so nothing is routed again. Clock cells keep theirs, to leave the skew as built, and so do
# cells on nets that the mission mode holds constant (the scan enable tree), whose slew no path of
# this mode would show.
if {[info exists setting(LEAKAGE_SETUP_MARGIN)] && ![llength $misses]} {
  set block [ord::get_db_block]
  set margin $setting(LEAKAGE_SETUP_MARGIN)
  set floor [expr {min($margin, [worst_slack -max])}]
  set swapped 0
  set tried 0
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    foreach instance [$block getInsts] {
      set master [$instance getMaster]
      set name [$master getName]
      if {![string match *$from $name] || [$instance isDoNotTouch]} {
        continue
      }
      set outputs {}
      set clock_cell 0
      foreach iterm [$instance getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend outputs [get_pins [$instance getName]/[[$iterm getMTerm] getName]]
          if {[[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock_cell 1
          }
        }
      }
      set other [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if {$clock_cell || ![llength $outputs] || $other eq "NULL" || [$other getWidth] != [$master getWidth]} {
        continue
      }
      set before [lmap pin $outputs {get_property $pin slack_max}]
      if {[llength [lsearch -all -not -regexp $before {^-?[0-9.]+(e[-+]?[0-9]+)?$}]] || \
          [tcl::mathfunc::max {*}$before] > 1e6} {
        continue
      }
      incr tried
      replace_cell [$instance getName] [$other getName]
      set path_slack [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]
      if {$path_slack < $margin || [worst_slack -max] < $floor || [worst_slack -min] < $setting(ECO_HOLD_MARGIN)} {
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
