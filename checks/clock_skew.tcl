source checks/check_result.tcl

# DESIGN
# The top is timed with the tile as a macro under its timing view of each corner, and the tile on
# its own. Clocks are propagated.
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [input_files ${corner}_LIB_FILES] {
    read_liberty -corner $corner $lib
  }
}
read_db [input_file DATABASE]
set ::clock_tree_built 1
read_sdc [input_file SDC]
set_propagated_clock [all_clocks]
read_spef [input_file SPEF]

# TILE CLOCK PINS
# The arrival of clk at each tile's pin, the mean of early and late as for the port budgets.
if {$::env(LEVEL) eq "rxbf_top"} {
  foreach corner {SS FF} {
    set arrivals {}
    for {set patch 0} {$patch < 16} {incr patch} {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 u_tile_$patch/clk]
      if {![regexp {\(clk \^\) r ([0-9.eE+-]+):([0-9.eE+-]+)} $text -> early late]} {
        error "no rising clk arrival read at u_tile_$patch/clk: [string range $text 0 120]"
      }
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
    puts [format "SKEW pins %s %.2f %.2f %s" $corner [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] [join [lmap arrival $arrivals {format %.1f $arrival}] ,]]
  }
}

# REGISTER SKEW
# The largest skew between registers joined by a path, clock gates included: setup at SS and
# hold at FF.
foreach corner {SS FF} side {setup hold} {
  with_output_to_variable text [list report_clock_skew -$side -clock clk -corner $corner -digits 2]
  if {![regexp "(-?\[0-9.\]+) $side skew" $text -> skew]} {
    error "no $side skew of clk read at $corner: [string range $text 0 120]"
  }
  puts [format "SKEW registers %s %s %.2f" $corner $side $skew]
}
