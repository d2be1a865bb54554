# CLOCKS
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

source constraints/rxbf_top.common.sdc

# SAMPLE BUS
set_input_delay {*}$core_edge -max 360 [get_ports {smp_data[*] smp_strobe smp_line}]
set_input_delay {*}$core_edge -min 0 [get_ports {smp_data[*] smp_strobe smp_line}]

# BEAM-SUM STREAM
set_output_delay {*}$core_edge -max 400 [get_ports {bsum_data[*] bsum_valid bsum_first}]
set_output_delay {*}$core_edge -min 0 [get_ports {bsum_data[*] bsum_valid bsum_first}]

# REGISTER RING
set_input_delay {*}$ring_edge -max 9000 [get_ports {ring_in[*] ring_in_valid}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in[*] ring_in_valid}]
set_output_delay {*}$ring_edge -max 9000 [get_ports {ring_out[*] ring_out_valid}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out[*] ring_out_valid}]

# SCAN PORTS
# Outside shift the chains carry no data, but their paths stay timed with the budgets of the
# other ports on the same clock: the tile's 40% of the period on clk, to 0.1 ps, and 9 ns on
# ring_clk.
set core_scan_budget [expr {round(4.0 * $mission_period) / 10.0}]
set_input_delay {*}$core_edge -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$ring_edge -max 9000 $ring_scan_inputs
set_input_delay {*}$ring_edge -min 0 $ring_scan_inputs
set_output_delay {*}$ring_edge -max 9000 $ring_scan_outputs
set_output_delay {*}$ring_edge -min 0 $ring_scan_outputs
