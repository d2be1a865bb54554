source flow/load.tcl
source scripts/corners.tcl
source scripts/route_checks.tcl
source scripts/scan_stitch.tcl
load_corners
read_db $::env(START_DATABASE)
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
set log [open $reports/eco.rpt w]

# RELEASE 1.0 CELLS
# Fillers come out to make room. Every other cell of release 1.0 is locked while the new cells
# are legalised, and gets its own status back afterwards, so that only the new cells move.
remove_fillers
global_route -start_incremental

set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# EDIT PROCEDURES
set added {}
set touched_nets {}

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the release 1.0 tile"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name already exists"
  }
  return $net
}

proc touch {net} {
  if {[lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

# A new cell starts at the mean of the pins that it will connect to, and legalisation takes it
# to the nearest free site.
proc add_cell {name master connections} {
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create $::block $master_object $name]
  if {$inst eq "NULL"} {
    error "instance $name already exists"
  }
  set xs {}
  set ys {}
  foreach {pin net} $connections {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst && [[$iterm getInst] isPlaced]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    [$inst findITerm $pin] connect $net
    touch $net
  }
  if {[llength $xs]} {
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  }
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

# FLAG COMPARE
# The fine delay flops hold the delay inverted on QN. The delay is clamped when it is negative,
# below 8 eighths (bits 11 to 3 zero) or above 8 (LINE_DEPTH - 4) + 7, which for LINE_DEPTH 24
# is bits 11 to 8 not all zero or bits 7 to 3 at 21 or more.
foreach bit {3 4 5 6 7 8 9 10 11 12} {
  set delay_n($bit) [pin_net [find_instance "u_interpolator.fine_delay\\\[$bit\\\]\$_DFF_P_"] QN]
}
set high_bits_zero [new_net eco_high_bits_zero]
set low_bits_zero [new_net eco_low_bits_zero]
set twenty_one_n1 [new_net eco_low_bits_below_21_a]
set below_twenty_one [new_net eco_low_bits_below_21]
set in_range [new_net eco_in_range]
set in_range_n [new_net eco_in_range_n]
set clamped_4_d [new_net eco_clamped_4_d]

add_cell eco_gate_high_bits_zero AND4x1_ASAP7_75t_R [list A $delay_n(8) B $delay_n(9) C $delay_n(10) \
  D $delay_n(11) Y $high_bits_zero]
add_cell eco_gate_low_bits_zero AND5x1_ASAP7_75t_R [list A $delay_n(3) B $delay_n(4) C $delay_n(5) \
  D $delay_n(6) E $delay_n(7) Y $low_bits_zero]
add_cell eco_gate_below_21_a AO21x1_ASAP7_75t_R [list A1 $delay_n(4) A2 $delay_n(3) B $delay_n(5) \
  Y $twenty_one_n1]
add_cell eco_gate_below_21 AO21x1_ASAP7_75t_R [list A1 $delay_n(6) A2 $twenty_one_n1 B $delay_n(7) \
  Y $below_twenty_one]
add_cell eco_gate_in_range AND3x1_ASAP7_75t_R [list A $delay_n(12) B $high_bits_zero C $below_twenty_one \
  Y $in_range]
add_cell eco_gate_in_range_n INVx1_ASAP7_75t_R [list A $in_range Y $in_range_n]
add_cell eco_gate_clamped OR2x2_ASAP7_75t_R [list A $in_range_n B $low_bits_zero Y $clamped_4_d]

# CLOCK LEAVES
# An added sink delays its leaf net by up to a picosecond, and with it every path launched from
# that leaf. Each flag flop therefore joins the leaf of clk, among those with a register within
# ECO_LEAF_RADIUS of its place, whose registers launch with the most setup slack at the release 1.0
# parasitics, provided their captures keep the hold margin with the estimate's room. Its scan
# enable comes from the nearest register on that leaf.
foreach corner {SS FF} {
  read_spef -corner $corner $::env(START_SPEF)
}

proc register_pin_slack {inst pin kind} {
  set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
  if {$sta_pin eq ""} {
    return 1e9
  }
  return [get_property $sta_pin $kind]
}

proc choose_clock_leaf {reference} {
  lassign [$reference getLocation] reference_x reference_y
  set radius [expr {$::setting(ECO_LEAF_RADIUS) * $::dbu}]
  set candidates {}
  foreach inst [$::block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [$clock_pin getNet]
    if {$net eq "NULL" || ![regexp {^clknet_leaf_\d+_clk$} [$net getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $reference_x) + abs($y - $reference_y)}]
    if {$distance <= $radius && (![dict exists $candidates $net] || $distance < [lindex [dict get $candidates $net] 1])} {
      dict set candidates $net [list $inst $distance]
    }
  }
  set best ""
  foreach net [dict keys $candidates] {
    set launch 1e9
    set capture 1e9
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set launch [expr {min($launch, [register_pin_slack $inst QN slack_max])}]
      set capture [expr {min($capture, [register_pin_slack $inst D slack_min], [register_pin_slack $inst SI slack_min])}]
    }
    puts $::log [format "leaf %-20s launch setup %7.1f ps, capture hold %6.1f ps" [$net getName] $launch $capture]
    if {$capture >= $::setting(HOLD_MARGIN) + $::setting(ECO_HOLD_ESTIMATE_ROOM) && ($best eq "" || $launch > $best_launch)} {
      set best $net
      set best_launch $launch
    }
  }
  if {$best eq ""} {
    error "no leaf of clk near [$reference getName] keeps the hold margin"
  }
  set nearest [lindex [dict get $candidates $best] 0]
  puts $::log "chosen for a flop near [$reference getName]: [$best getName]"
  return [list $best [pin_net $nearest SE]]
}

# FLAG FLOPS
# The flag is registered with the phase at the end of stage 3 and again at the ends of stages 4
# and 5, so that it reaches the weight register with its own element-beam.
set phase_flop [find_instance "u_tap_select.phase\\\[0\\\]\$_DFF_P_"]
set weight_flop [find_instance "u_accumulator.weight\\\[0\\\]\$_DFF_P_"]
lassign [choose_clock_leaf $phase_flop] stage_3_clock stage_3_scan_enable
lassign [choose_clock_leaf $weight_flop] stage_5_clock stage_5_scan_enable
set clamped_4_n [new_net eco_clamped_4_n]
set clamped_5_d [new_net eco_clamped_5_d]
set clamped_5_n [new_net eco_clamped_5_n]
set clamped_6_d [new_net eco_clamped_6_d]
set clamped_6_n [new_net eco_clamped_6_n]

set flag_4 [add_cell "u_tap_select.clamped\$_DFF_P_" SDFHx1_ASAP7_75t_R [list \
  CLK $stage_3_clock SE $stage_3_scan_enable D $clamped_4_d QN $clamped_4_n]]
add_cell eco_gate_clamped_5_d INVx1_ASAP7_75t_R [list A $clamped_4_n Y $clamped_5_d]
set flag_5 [add_cell "clamped_5\$_DFF_P_" SDFHx1_ASAP7_75t_R [list \
  CLK $stage_5_clock SE $stage_5_scan_enable D $clamped_5_d QN $clamped_5_n]]
add_cell eco_gate_clamped_6_d INVx1_ASAP7_75t_R [list A $clamped_5_n Y $clamped_6_d]
set flag_6 [add_cell "clamped_6\$_DFF_P_" SDFHx1_ASAP7_75t_R [list \
  CLK $stage_5_clock SE $stage_5_scan_enable D $clamped_6_d QN $clamped_6_n]]

# WEIGHT MUTE
# QN of the last flag flop is high while the delay is in range, so each weight D input becomes
# the 1.0 select ANDed with it.
for {set bit 0} {$bit < 8} {incr bit} {
  set weight [find_instance "u_accumulator.weight\\\[$bit\\\]\$_DFF_P_"]
  set select [pin_net $weight D]
  set muted [new_net "eco_weight_d_$bit"]
  [$weight findITerm D] disconnect
  [$weight findITerm D] connect $muted
  touch $select
  add_cell "eco_gate_weight_mute_$bit" AND2x2_ASAP7_75t_R [list A $select B $clamped_6_n Y $muted]
}

# SCAN
# The three flops join chain 0 between the two neighbouring chain flops nearest to them, in
# shift order 4, 5, 6.
set chain_clocks {}
set chain_channel [open $::env(START_CHAINS)]
foreach line [split [read $chain_channel] "\n"] {
  if {[regexp {^(\d+) (\S+) \d+ } $line -> index clock]} {
    dict set chain_clocks $index $clock
  }
}
close $chain_channel
set chain_0 [walk_scan_chain $block 0]

lassign [$flag_5 getLocation] flag_x flag_y
set best ""
for {set position 1} {$position < [llength $chain_0]} {incr position} {
  set flop [find_instance [lindex $chain_0 $position]]
  lassign [$flop getLocation] x y
  set distance [expr {abs($x - $flag_x) + abs($y - $flag_y)}]
  if {$best eq "" || $distance < $best} {
    set best $distance
    set after_flop $flop
  }
}
set link [pin_net $after_flop SI]
[$after_flop findITerm SI] disconnect
[$flag_4 findITerm SI] connect $link
[$flag_5 findITerm SI] connect $clamped_4_n
[$flag_6 findITerm SI] connect $clamped_5_n
[$after_flop findITerm SI] connect $clamped_6_n
touch $link
puts $log "scan: flops added to chain 0 ahead of [$after_flop getName]"

# PLACEMENT OF THE NEW CELLS
proc legalise_new_cells {} {
  foreach name [dict keys $::start_status] {
    set inst [$::block findInst $name]
    if {[$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach name [dict keys $::start_status] {
    [$::block findInst $name] setPlacementStatus [dict get $::start_status $name]
  }
  check_placement -verbose
}

legalise_new_cells

# HOLD MARGIN ON THE NEW PATHS
# Only the endpoints that the change created or rewired are padded: a buffer goes in front of an
# endpoint until its estimated hold slack at either corner clears the flow's margin with some
# room for the routed wires. The rest of the tile keeps its release 1.0 repair.
set hold_target [expr {$setting(HOLD_MARGIN) + $setting(ECO_HOLD_ESTIMATE_ROOM)}]
set new_endpoints {}
foreach flop [list $flag_4 $flag_5 $flag_6] {
  lappend new_endpoints "[$flop getName]/D" "[$flop getName]/SI"
}
lappend new_endpoints "[$after_flop getName]/SI"
for {set bit 0} {$bit < 8} {incr bit} {
  lappend new_endpoints "u_accumulator.weight\[$bit\]\$_DFF_P_/D"
}

proc hold_slack {endpoint} {
  return [get_property [get_pins $endpoint] slack_min]
}

estimate_parasitics -placement
set hold_buffers 0
foreach endpoint $new_endpoints {
  set before [hold_slack $endpoint]
  set count 0
  while {[hold_slack $endpoint] < $hold_target && $count < $setting(ECO_HOLD_BUFFERS_MAX)} {
    set buffer [insert_buffer -buffer_cell $setting(ECO_HOLD_BUFFER) -load_pins [get_pins $endpoint] \
      -buffer_name eco_hold_buffer -net_name eco_hold_net]
    if {[catch {$buffer getName}]} {
      set buffer [$block findInst [get_full_name $buffer]]
    }
    lappend added $buffer
    incr count
    incr hold_buffers
    legalise_new_cells
    estimate_parasitics -placement
  }
  puts $log [format "hold at %-44s %6.1f ps estimated, %d buffers, %6.1f ps after" $endpoint $before \
    $count [hold_slack $endpoint]]
}

puts $log "cells added: [llength $added], of which $hold_buffers hold buffers"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $log [format "  %-36s %-22s at (%.3f, %.3f) um" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ROUTING
# Every net whose pins changed loses its wires and is routed again, the new nets with it.
# Other nets keep theirs, though the router may still move a neighbour's wire.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      touch $net
    }
  }
}
set rerouted {}
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
puts $log "nets routed again: [llength $rerouted]"
foreach name [lsort $rerouted] {
  puts $log "  $name"
}
global_route -end_incremental

filler_placement $setting(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
lassign [split $setting(ROUTING_LAYERS) -] bottom_layer top_layer
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set violations [router_violations $reports/eco_drc.rpt]
set antenna_nets [check_antennas -report_file $reports/eco_antenna.rpt]
puts $log "router violations $violations, antenna violations $antenna_nets"

# EXTRACTED TIMING
# The new endpoints must hold the flow's margin at both corners, and the tile must keep the
# release 1.0 sign-off slack.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/6_4_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_4_eco.spef
}
set misses {}
foreach endpoint $new_endpoints {
  set slack [hold_slack $endpoint]
  puts $log [format "hold at %-44s %6.1f ps extracted" $endpoint $slack]
  if {$slack < $setting(HOLD_MARGIN)} {
    lappend misses [format "%s hold %.1f ps" $endpoint $slack]
  }
}
foreach corner {SS FF} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  puts $log [format "%s setup WNS %.1f ps, hold WNS %.1f ps" $corner $setup $hold]
  if {$setup < $setting(ECO_SETUP_MARGIN)} {
    lappend misses [format "%s setup %.1f ps" $corner $setup]
  }
  if {$hold < $setting(ECO_HOLD_MARGIN)} {
    lappend misses [format "%s hold %.1f ps" $corner $hold]
  }
}
if {$violations > 0 || $antenna_nets > 0} {
  lappend misses "$violations router and $antenna_nets antenna violations"
}
puts $log "misses: [expr {[llength $misses] ? [join $misses {, }] : {none}}]"
close $log
if {[llength $misses]} {
  error "the ECO misses: [join $misses {, }]"
}

# SCAN CHAIN REPORT
set report [open $reports/scan_chains.txt w]
puts $report "# chain clock position instance (netlist names; every scan flop inverts from SI to QN)"
foreach index [lsort -integer [dict keys $chain_clocks]] {
  set position 0
  foreach flop [walk_scan_chain $block $index] {
    puts $report "$index [dict get $chain_clocks $index] $position $flop"
    incr position
  }
}
close $report

save_stage 6_4_eco
