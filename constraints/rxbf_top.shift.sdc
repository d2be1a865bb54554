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

source constraints/rxbf_top.common.sdc

# CORE PORTS
set core_inputs [get_ports {smp_data[*] smp_strobe smp_line}]
set core_outputs [get_ports {bsum_data[*] bsum_valid bsum_first}]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# RING PORTS
set ring_inputs [get_ports {ring_in[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out[*] ring_out_valid}]
set_input_delay {*}$ring_edge -max 4000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# SCAN PORTS
set_input_delay {*}$core_edge -max 4000 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 4000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$ring_edge -max 4000 $ring_scan_inputs
set_input_delay {*}$ring_edge -min 0 $ring_scan_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_scan_outputs
set_output_delay {*}$ring_edge -min 0 $ring_scan_outputs
