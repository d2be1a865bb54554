source flow/load.tcl
source scripts/corners.tcl
load_corners
load_stage 4_place
load_constraints

set block [ord::get_db_block]
set reports $build_dir/reports

# CLOCK WIRES
# The platform prices clock wires at the average of all layers, but the tree runs on M4 to M7,
# so estimates take one of those layers to avoid an over-built tree.
set_wire_rc -clock -layer $setting(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# PORT BUFFERS
# Repairs may remove a port's buffer on a short path (the ring reset went straight to its
# synchroniser), and sign-off wants a buffer at every port, so the port buffers stay as placed.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk ring_clk}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers kept: [llength $port_buffers]"

# SCAN ENTRIES
# Each chain enters its first tile straight from its scan_in pin, as in the RTL, and some first
# tiles lie in the north rows. In mission mode these nets keep the clock's port budget, so they
# are collected here for the router to keep on the upper layers.
proc net_to_tile {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set instance [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$instance getMaster] getName]]} {
      foreach output [$instance getITerms] {
        if {[$output isOutputSignal]} {
          set nets [concat $nets [net_to_tile [$output getNet]]]
        }
      }
    }
  }
  return $nets
}

set ::scan_entry_nets {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*} [$bterm getName]]} {
    foreach net [net_to_tile [$bterm getNet]] {
      lappend ::scan_entry_nets [$net getName]
    }
  }
}

# TILE CLOCK SPINES
# Each tile's clock pin gets a spine of three buffers of its own: a driver beside the gates at
# the array centre, a repeater where the route turns from the centre channel into the quadrant's
# channel, and a repeater at the quadrant centre, where the four pins of the quadrant meet at the
# corners of the crossing. The sixteen spines are then alike by construction, and one buffer
# drives all sixteen gates. The tree builder keeps them and balances each gate's registers
# against its spine plus the tile's insertion delay.
proc spine_buffer {load_pins location name} {
  set instance [insert_buffer -buffer_cell $::setting(SPINE_BUFFER) -load_pins $load_pins \
    -location $location -buffer_name $name -net_name $name]
  return [get_full_name $instance]
}

set dbu [$block getDbUnitsPerMicron]
set gate_xs {}
set gate_ys {}
for {set patch 0} {$patch < 16} {incr patch} {
  set box [[$block findInst u_tile_gate_$patch.u_icg] getBBox]
  lappend gate_xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend gate_ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set centre_x [expr {[tcl::mathop::+ {*}$gate_xs] / 16.0}]
set centre_y [expr {[tcl::mathop::+ {*}$gate_ys] / 16.0}]

for {set patch 0} {$patch < 16} {incr patch} {
  lassign [[[$block findInst u_tile_$patch] findITerm clk] getAvgXY] found x y
  set quadrant [expr {$patch / 8 * 2 + $patch % 4 / 2}]
  dict lappend quadrant_pins $quadrant [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set spine {}
for {set patch 0} {$patch < 16} {incr patch} {
  set pins [dict get $quadrant_pins [expr {$patch / 8 * 2 + $patch % 4 / 2}]]
  set quadrant_x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / 4.0}]
  set quadrant_y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / 4.0}]
  set near [spine_buffer [get_pins u_tile_$patch/clk] [list $quadrant_x $quadrant_y] tile_${patch}_clock_near]
  set turn [spine_buffer [get_pins $near/A] [list $quadrant_x $centre_y] tile_${patch}_clock_turn]
  set drive [spine_buffer [get_pins $turn/A] [list $centre_x $centre_y] tile_${patch}_clock_drive]
  lappend spine $near $turn $drive
}

# Each gate then drives two equal inputs, its spine and the root of its registers, so that the
# gates' own delays match as well.
set roots {}
for {set patch 0} {$patch < 16} {incr patch} {
  set gated [get_nets -of_objects [get_pins u_tile_gate_$patch.u_icg/GCLK]]
  set registers [get_pins -of_objects $gated -filter "direction == input"]
  set registers [lsearch -all -inline -not -glob [lmap pin $registers {get_full_name $pin}] tile_${patch}_clock_drive*]
  set root [insert_buffer -buffer_cell $setting(SPINE_BUFFER) -load_pins [get_pins $registers] \
    -location [list $centre_x $centre_y] -buffer_name tile_${patch}_clock_registers \
    -net_name tile_${patch}_clock_registers]
  lappend roots [get_full_name $root]
}
set gate_pins [get_pins -of_objects [get_cells u_tile_gate_*.u_icg] -filter "name == CLK"]
set instance [insert_buffer -buffer_cell $setting(GATE_CLOCK_BUFFER) -load_pins $gate_pins \
  -location [list $centre_x [expr {$centre_y - 4 * 0.27}]] -buffer_name tile_gate_clock -net_name tile_gate_clock]
lappend spine [get_full_name $instance]

detailed_placement
foreach name [concat $spine $roots] {
  [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells [concat $spine $roots]]
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $spine] -filter "direction == output"]]

# The sixteen segments of each kind run side by side in the channels. Each gets double width and
# spacing, so that its resistance and its neighbours' coupling are alike in all spines.
create_ndr -name spine -width [list [string map {- :} $setting(SPINE_LAYERS)] *2] -spacing [list [string map {- :} $setting(SPINE_LAYERS)] *2]
foreach net [get_nets -of_objects [get_pins -of_objects [get_cells $spine] -filter "direction == output"]] {
  assign_ndr -ndr spine -net [get_full_name $net]
}

# Where the router can hold nets to layers and lengths, the hook keeps each kind of spine segment
# on the upper clock layers and at one length, so that detours do not undo the symmetry.
run_hook clock_spines
estimate_parasitics -placement

# CLOCK TREES
# clk enters at the middle of the south edge and its trunk runs up the centre channel to the
# gates' buffer at the array centre. The builder reads the tile's insertion delay from its timing
# view, so each gate's column, sequencing and gather registers are balanced to the tile's own
# flops and not to its pin. ring_clk is built from its own south pin. The gates stay as
# synthesized and placed, and -max_skew keeps the builder from spending skew on timing.
set gates_before [llength [get_cells -hierarchical -filter "ref_name =~ ICG*"]]
clock_tree_synthesis -max_skew $setting(CTS_MAX_SKEW) -buf_list $setting(CTS_BUFFERS) -no_gate_clones
set gates_after [llength [get_cells -hierarchical -filter "ref_name =~ ICG*"]]
if {$gates_after != $gates_before} {
  error "the tree changed the clock gates from $gates_before to $gates_after"
}
foreach name $spine {
  if {[$block findInst $name] eq "NULL"} {
    error "the tree removed the spine buffer $name"
  }
}

# TOP REGISTERS
# The builder balances each gate's registers to the tile's shortest clock path in its view, which
# leaves the top's registers about 40 ps ahead of the tiles' flops at SS. A grade can add buffers
# ahead of them, REGISTER_CLOCK_BUFFERS at each gate's register root and TRUNK_CLOCK_BUFFERS at the
# trunk of the ungated registers, whose big first buffers make each one slower, so that
# the top's own mean arrival, from which its port budgets count, is near the tiles' as well. They
# sit where their loads sit, so that each tile gate keeps the load it had, and the gates' delays
# match as before.
if {[info exists setting(REGISTER_CLOCK_BUFFERS)]} {
  set gate_buffer [lindex $spine end]
  set trunk [get_nets -of_objects [get_pins $gate_buffer/A]]
  set trunk_pins [lsearch -all -inline -not -exact \
    [lmap pin [get_pins -of_objects $trunk -filter "direction == input"] {get_full_name $pin}] $gate_buffer/A]
  set groups [list $setting(TRUNK_CLOCK_BUFFERS) $trunk_pins]
  foreach root $roots {
    lappend groups $setting(REGISTER_CLOCK_BUFFERS) [list $root/A]
  }
  set delay_buffers {}
  unset_dont_touch [get_cells $roots]
  foreach {count pins} $groups {
    lassign [[$block findInst [get_full_name [[lindex [get_pins $pins] 0] instance]]] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set name register_clock_[llength $delay_buffers]
      lappend delay_buffers [get_full_name [insert_buffer -buffer_cell $setting(REGISTER_CLOCK_BUFFER) \
        -load_pins [get_pins $pins] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name $name]]
    }
  }
  set_dont_touch [get_cells [concat $roots $delay_buffers]]
  detailed_placement
  puts "register clock buffers: [llength $delay_buffers]"
}

# NORTH INPUT REGISTERS
# A grade can clock the north input registers early by moving their clock pins, or their gate's,
# up the built tree until the late arrival at FF is NORTH_CLOCK_ADVANCE ps sooner. Their ports
# keep a zero minimum delay at the mean arrival, and with the clock paths they do not share with
# that register derated at both ends, a register clocked at the mean needs several hold buffers
# on each port path, which then cost the sample bus its setup. Only the ports feed input_data,
# and the reset that line and strobe also take has time to spare.
if {[info exists setting(NORTH_CLOCK_ADVANCE)]} {
  set ::clock_tree_built 1
  load_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set moves {}
  foreach pattern $setting(NORTH_CLOCK_SINKS) {
    foreach pin [get_pins $pattern] {
      set start [clock_late_arrival $pin FF]
      set net [get_nets -of_objects $pin]
      while {1} {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || ![string match BUF* [get_property [$driver instance] ref_name]]} {
          break
        }
        set input [get_pins [get_full_name [$driver instance]]/A]
        set net [get_nets -of_objects $input]
        if {$start - [clock_late_arrival $input FF] >= $setting(NORTH_CLOCK_ADVANCE)} {
          break
        }
      }
      lappend moves [list [get_full_name $pin] [get_full_name $net]]
    }
  }
  foreach move $moves {
    lassign $move pin_name net_name
    regexp {^(.*)/([^/]+)$} $pin_name -> instance_name terminal
    set iterm [[$block findInst $instance_name] findITerm $terminal]
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
    puts "north clock: $pin_name moved to $net_name"
  }
  estimate_parasitics -placement
}

# SMALL CLOCK NETS
# The builder can leave a net of a few registers behind a gate or a port with no tree at all,
# and sign-off counts such a net as unbuilt, so each gets one buffer of its own.
set small_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    } elseif {[$iterm isClocked]} {
      incr sinks
    }
  }
  if {$sinks == 0 || ($driver ne "" && [string match BUF* [$driver getName]])} {
    continue
  }
  set name [$net getName]
  insert_buffer -net $name -buffer_cell $setting(SMALL_NET_BUFFER) \
    -buffer_name clkbuf_small_$small_nets -net_name clknet_small_$small_nets
  incr small_nets
}
puts "clock nets given a buffer of their own: $small_nets"

# SCAN CHAINS ON THE BUILT TREE
# Where SCAN_RESTITCH is set, the top's own flops of each chain are ordered again by the tree, as
# in the tile (scripts/scan_stitch.tcl), and the stitching report is written anew.
if {[info exists setting(SCAN_RESTITCH)]} {
  source scripts/scan_stitch.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  lassign [restitch_top_tails $block $setting(SCAN_CHAIN_CLOCKS) $setting(SCAN_ARRIVAL_WINDOW) \
    [expr {$setting(HOLD_MARGIN) - $setting(SCAN_LOCKUP_DEFICIT)}] $reports/scan_chains.txt] lengths latches
  puts "top scan flops ordered again on the tree: lengths $lengths, $latches lockup latches"
}

# PORT NET NAMES
# The chain stitching moves each scan_out port off the net that the RTL gave it, and where no
# later step renames that net, it keeps the port's name while driving other pins. A netlist
# written from the layout would then join it to the port, so it takes a name of its own.
foreach bterm [$block getBTerms] {
  set namesake [$block findNet [$bterm getName]]
  if {$namesake ne "NULL" && $namesake ne [$bterm getNet]} {
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]_internal
    $namesake rename $name
    puts "net [$bterm getName] renamed $name, since its port lies on [[$bterm getNet] getName]"
  }
}

# PORT BUDGETS ON THE BUILT TREE
# With the tree in place the SDC is read again, so that port delays count from the registers'
# mean clock arrival.
set ::clock_tree_built 1
load_constraints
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
report_clock_latency -include_internal_latency >> $reports/5_cts_clocks.rpt
set summary [open $reports/5_cts.rpt w]
foreach corner {SS FF} {
  puts $summary [format "%s setup WNS %8.1f ps  TNS %9.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
  puts $summary [format "%s hold WNS  %8.1f ps  TNS %9.1f ps" $corner \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_cts.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $reports/5_cts_paths.rpt
report_design_area >> $reports/5_cts.rpt
report_cell_usage >> $reports/5_cts.rpt

save_stage 5_cts
