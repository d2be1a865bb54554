# CLOCKS
# Both clocks shift the chains at 100 MHz. The bounds on the crossings and resets keep the mission
# clock's period, the 35 MS/s grade's unless a grade's own file has set another.
if {![info exists mission_period]} {
  set mission_period 892.8
}
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: test mode on.
set_case_analysis 1 [get_ports scan_mode]

source constraints/rxbf_tile.common.sdc
