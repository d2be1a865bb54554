source flow/load.tcl
source scripts/corners.tcl
source scripts/route_checks.tcl
load_corners
read_db $::env(START_DATABASE)
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
set log [open $reports/metal.rpt w]

# FIND BY NAME
proc find_register {prefix} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances named $prefix*, wanted one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# STAGE 9 BEFORE
# The start's own parasitics give the paths into the low output bit as sign-off saw them: the
# worst one, from rst_n, and the worst from the sum registers, which the fix lengthens.
foreach corner {SS FF} {
  read_spef -corner $corner $::env(START_SPEF)
}
set data_flop [find_register "u_accumulator.bsum_data\\\[0\\\]\$"]
set data_pin "[$data_flop getName]/D"
proc stage_paths {title} {
  puts $::log "STAGE 9 $title"
  foreach {corner kind} {SS max FF min} {
    puts $::log [format "  %s %s slack into %s: %.1f ps" $corner [expr {$kind eq "max" ? "setup" : "hold"}] \
      $::data_pin [get_property [get_pins $::data_pin] [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]]
  }
  foreach corner {SS FF} {
    puts $::log [format "  %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}
stage_paths "before the fix"
proc stage_reports {} {
  set sums [get_cells -filter "ref_name =~ SDF*" {u_accumulator.sum*}]
  report_checks -corner SS -path_delay max -to [get_pins $::data_pin] -fields {cap slew} -digits 1
  report_checks -corner SS -path_delay max -from $sums -to [get_pins $::data_pin] -fields {cap slew} -digits 1
  report_checks -corner FF -path_delay min -to [get_pins $::data_pin] -fields {cap slew} -digits 1
  report_checks -corner FF -path_delay min -from $sums -to [get_pins $::data_pin] -fields {cap slew} -digits 1
}
with_output_to_variable before_paths {stage_reports}

# SPARE CELLS
# A spare is free while every input sits on its group's tie-low net. Each cell of the fix takes
# the free spare of its kind nearest the cells that drive it.
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first $setting(SPARE_PREFIX) $name] != 0 || [string match *_tie $name]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![string match $setting(SPARE_PREFIX)*_low [[$iterm getNet] getName]]} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}

proc take_spare {master anchor} {
  if {![dict exists $::spares $master]} {
    error "no free spare $master"
  }
  lassign $anchor x y
  set best ""
  foreach inst [dict get $::spares $master] {
    lassign [centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $master left"
  }
  dict set ::spares $master [lsearch -all -inline -not -exact [dict get $::spares $master] $best]
  return $best
}

# NETS OF THE FIX
# The sum and beam registers are scan flops with only QN, so the selects take the inverted sums
# and give the true bits of the selected beam.
set output_beam [find_register "u_accumulator.output_beam\$"]
set nets [dict create beam_n [pin_net $output_beam QN] data [pin_net $data_flop D]]
set sum_bits {0 1 2 3 4 5 21 22}
foreach beam {0 1} {
  foreach bit $sum_bits {
    set flop [find_register "u_accumulator.sum\\\[$beam\\\]\\\[$bit\\\]\$"]
    dict set nets sum_n_${beam}_$bit [pin_net $flop QN]
  }
}

# LOGIC
# {net master {pin net ...}}, in order, for the fix:
#   tie      = selected sum bits 5:0 all zero
#   overflow = selected sum bit 22 xor bit 21
#   D        = data and not (tie and not overflow)
set cells [list [list round_beam INVx1_ASAP7_75t_R {A beam_n}]]
foreach bit $sum_bits {
  if {$bit % 2 == 0} {
    lappend cells [list round_sum_$bit AOI22x1_ASAP7_75t_R \
      [list A1 sum_n_0_$bit A2 beam_n B1 sum_n_1_$bit B2 round_beam]]
  } else {
    lappend cells [list round_sum_$bit OAI22x1_ASAP7_75t_R \
      [list A1 sum_n_0_$bit A2 round_beam B1 sum_n_1_$bit B2 beam_n]]
  }
}
lappend cells \
  {round_zero_01 NOR2x1_ASAP7_75t_R {A round_sum_0 B round_sum_1}} \
  {round_zero_23 NOR2x1_ASAP7_75t_R {A round_sum_2 B round_sum_3}} \
  {round_zero_45 NOR2x1_ASAP7_75t_R {A round_sum_4 B round_sum_5}} \
  {round_zero_low_n NAND2x1_ASAP7_75t_R {A round_zero_01 B round_zero_23}} \
  {round_zero_low INVx1_ASAP7_75t_R {A round_zero_low_n}} \
  {round_tie_n NAND2x1_ASAP7_75t_R {A round_zero_low B round_zero_45}} \
  {round_overflow XOR2x1_ASAP7_75t_R {A round_sum_22 B round_sum_21}} \
  {round_clear NOR2x1_ASAP7_75t_R {A round_tie_n B round_overflow}} \
  {round_data_n INVx1_ASAP7_75t_R {A data}} \
  {round_data NOR2x1_ASAP7_75t_R {A round_data_n B round_clear}}

# CHOICE OF SPARES
# The two gates in front of the output register lie on its data path from rst_n, the tightest
# path into it, so they take the spares nearest the register first. Every other cell takes the
# free spare nearest the cells that drive it.
proc driver_point {name} {
  if {[dict exists $::chosen $name]} {
    return [centre [dict get $::chosen $name]]
  }
  foreach iterm [[dict get $::nets $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  error "net of $name has no driver"
}

set chosen {}
set near_register {round_data round_data_n}
foreach pass {register rest} {
  foreach cell $cells {
    lassign $cell output master connections
    if {($output in $near_register) != ($pass eq "register")} {
      continue
    }
    if {$pass eq "register"} {
      set points [list [centre $data_flop]]
    } else {
      set points [lmap {pin name} $connections {driver_point $name}]
    }
    set anchor [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    dict set chosen $output [take_spare $master $anchor]
  }
}

# CONNECT
# Each spare leaves its tie-low net pin by pin, and its group keeps the tie cell for the rest.
# Spares are kept from repair and sizing, so the hold is lifted only while a spare is wired.
set touched {}
proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

set used {}
foreach cell $cells {
  lassign $cell output master connections
  set net [odb::dbNet_create $block $output]
  if {$net eq "NULL"} {
    error "net $output already exists"
  }
  dict set nets $output $net
}
foreach cell $cells {
  lassign $cell output master connections
  set spare [dict get $chosen $output]
  $spare setDoNotTouch 0
  foreach {pin name} $connections {
    set iterm [$spare findITerm $pin]
    set tie_net [$iterm getNet]
    touch $tie_net
    $tie_net setDoNotTouch 0
    $iterm disconnect
    $tie_net setDoNotTouch 1
    $iterm connect [dict get $nets $name]
    touch [dict get $nets $name]
  }
  [$spare findITerm Y] connect [dict get $nets $output]
  touch [dict get $nets $output]
  $spare setDoNotTouch 1
  lappend used [list $spare $output]
}

# The output register takes the fixed bit in place of the old one.
set data_iterm [$data_flop findITerm D]
$data_iterm disconnect
$data_iterm connect [dict get $nets round_data]

puts $log "SPARE CELLS USED [llength $used]"
set groups {}
foreach entry $used {
  lassign $entry spare output
  lassign [centre $spare] x y
  regexp "^($setting(SPARE_PREFIX)\\d+_\\d+)_" [$spare getName] -> group
  dict incr groups $group
  puts $log [format "  %-28s %-20s drives %-18s at (%.3f, %.3f) um" [$spare getName] \
    [[$spare getMaster] getName] $output [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $log "GROUPS USED [dict size $groups]: [join [lmap {group count} $groups {string cat $group " (" $count ")"}] {, }]"

# ROUTING
# Cells, fill and the clock tree stay as they are. Every net whose pins changed loses its wires
# and is routed again on the tile's routing layers.
global_route -start_incremental
set rerouted {}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
puts $log "NETS ROUTED AGAIN [llength $rerouted]"
foreach name [lsort $rerouted] {
  puts $log "  $name"
}
global_route -end_incremental
lassign [split $setting(ROUTING_LAYERS) -] bottom_layer top_layer
detailed_route -output_drc $reports/metal_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set violations [router_violations $reports/metal_drc.rpt]
set antenna_nets [check_antennas -report_file $reports/metal_antenna.rpt]
puts $log "router violations $violations, antenna violations $antenna_nets"

# STAGE 9 AFTER
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/6_4_metal.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_4_metal.spef
}
stage_paths "after the fix"
set misses {}
foreach corner {SS FF} {
  if {[worst_slack -max -corner $corner] < $setting(METAL_SETUP_MARGIN)} {
    lappend misses [format "%s setup %.1f ps" $corner [worst_slack -max -corner $corner]]
  }
  if {[worst_slack -min -corner $corner] < $setting(METAL_HOLD_MARGIN)} {
    lappend misses [format "%s hold %.1f ps" $corner [worst_slack -min -corner $corner]]
  }
}
if {$violations > 0 || $antenna_nets > 0} {
  lappend misses "$violations router and $antenna_nets antenna violations"
}
puts $log "misses: [expr {[llength $misses] ? [join $misses {, }] : {none}}]"
puts $log "\nPATHS BEFORE\n$before_paths"
with_output_to_variable after_paths {
  stage_reports
  report_checks -corner SS -path_delay max -through [get_nets round_clear] -fields {cap slew} -digits 1
}
puts $log "PATHS AFTER\n$after_paths"
close $log
if {[llength $misses]} {
  error "the fix misses: [join $misses {, }]"
}

file copy -force $::env(START_CHAINS) $reports/scan_chains.txt
save_stage 6_4_metal
