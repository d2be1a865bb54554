source flow/load.tcl
load_stage $::env(STAGE)
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set corner $::env(CORNER)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# TILE INSERTION DELAY
# The tile's view gives the delay from its clock pin to its own flops as a table over the slew
# at the pin. It is read from the view that this session loaded for the corner.
proc view_insertion {view_file pin_name kind} {
  set channel [open $view_file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  set group [string range $text $start [string first "pin(" $text [expr {$start + 1}]]]
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"} $kind]
  if {![regexp $pattern $group -> template values]} {
    error "$view_file has no $kind clock tree path at $pin_name"
  }
  regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"} $template] $text -> slews
  return [list [split $slews ,] [split $values ,]]
}

proc interpolate {table x} {
  lassign $table xs ys
  for {set index 1} {$index < [llength $xs] - 1} {incr index} {
    if {$x <= [lindex $xs $index]} {
      break
    }
  }
  set x0 [lindex $xs [expr {$index - 1}]]
  set x1 [lindex $xs $index]
  set y0 [lindex $ys [expr {$index - 1}]]
  set y1 [lindex $ys $index]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# REGISTERS BEHIND A GATE
# The clock pins that a gate's output reaches through the tree's buffers and inverters.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set instance [$iterm getInst]
    set master [$instance getMaster]
    if {[regexp {^(BUF|INV)} [$master getName]]} {
      foreach output [$instance getITerms] {
        if {[$output isOutputSignal]} {
          set sinks [concat $sinks [clock_sinks [$output getNet]]]
        }
      }
    } elseif {![$master isBlock] && [$iterm isClocked]} {
      lappend sinks "[$instance getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc early_arrival {pin} {
  return [get_property [get_pins $pin] arrival_min_rise]
}

# GATED NETS AT THE TILE CLOCK PINS
# For each tile: the late arrival at its gate and at its clock pin, the slew there, the view's
# shortest and longest insertion delay behind the pin, and the mean late arrival of the top's
# registers on the same gated net. These should match the middle of the tile's own flops, which
# lies halfway between the two insertion delays.
set view [lindex [lsearch -all -inline $::env(LIB_FILES) *rxbf_tile_*] 0]
set max_table [view_insertion $view clk max]
set min_table [view_insertion $view clk min]
set report [open $build_dir/reports/$::env(STAGE)_clocks_$corner.rpt w]
puts $report "corner $corner, late rising arrivals in ps from the clk port"
puts $report [format "%-10s %7s %7s %7s %6s %15s %7s %5s %7s %7s" tile gate pin early slew inside flops regs mean offset]
set pins {}
set offsets {}
for {set patch 0} {$patch < 16} {incr patch} {
  set gate u_tile_gate_$patch.u_icg
  set pin u_tile_$patch/clk
  set slew [get_property [get_pins $pin] slew_max_rise]
  set shortest [interpolate $min_table $slew]
  set longest [interpolate $max_table $slew]
  set flops [expr {[late_arrival $pin] + ($shortest + $longest) / 2}]
  set registers [clock_sinks [[[$block findInst $gate] findITerm GCLK] getNet]]
  set mean [expr {[tcl::mathop::+ {*}[lmap register $registers {late_arrival $register}]] / [llength $registers]}]
  lappend pins [late_arrival $pin]
  lappend offsets [expr {$mean - $flops}]
  puts $report [format "u_tile_%-3d %7.1f %7.1f %7.1f %6.1f %7.1f to %5.1f %7.1f %5d %7.1f %7.1f" $patch \
    [late_arrival $gate/CLK] [late_arrival $pin] [early_arrival $pin] $slew $shortest $longest $flops \
    [llength $registers] $mean [lindex $offsets end]]
}
set spread [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
puts $report [format "tile clock pins: late arrival %.1f to %.1f ps, spread %.1f ps" \
  [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $spread]
puts $report [format "top registers against the tile flops on their gated net: %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# RING CLOCK PINS
set ring_pins {}
for {set patch 0} {$patch < 16} {incr patch} {
  lappend ring_pins [late_arrival u_tile_$patch/ring_clk]
}
puts $report [format "tile ring_clk pins: late arrival %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$ring_pins] [tcl::mathfunc::max {*}$ring_pins]]

# SKEW AND INSERTION DELAY
puts $report ""
puts $report [format "mean register arrival: clk %.1f ps, ring_clk %.1f ps" \
  [mean_clock_arrival clk] [mean_clock_arrival ring_clk]]
close $report
report_clock_latency -digits 1 >> $build_dir/reports/$::env(STAGE)_clocks_$corner.rpt
report_clock_latency -include_internal_latency -digits 1 >> $build_dir/reports/$::env(STAGE)_clocks_$corner.rpt
report_clock_skew -digits 1 >> $build_dir/reports/$::env(STAGE)_clocks_$corner.rpt
report_clock_skew -hold -digits 1 >> $build_dir/reports/$::env(STAGE)_clocks_$corner.rpt
report_clock_skew -hold -include_internal_latency -digits 1 >> $build_dir/reports/$::env(STAGE)_clocks_$corner.rpt
