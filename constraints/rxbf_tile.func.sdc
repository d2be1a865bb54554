# CLOCKS
# The tile's clk is the top's gated tile clock, entering at the port like any other clock.
# The period is the 35 MS/s grade's, unless a grade's own file has set another.
if {![info exists mission_period]} {
  set mission_period 892.8
}
create_clock -name clk -period $mission_period [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Mission mode: scan shift off and every clock gate under its functional enable.
set_case_analysis 0 [get_ports scan_en]
# Mission mode: test mode off.
set_case_analysis 0 [get_ports scan_mode]

source constraints/rxbf_tile.common.sdc
