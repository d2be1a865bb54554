# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Ports that face the top's registers in the channel beside the tile (smp_, seq_, bsum_, rst_n)
# leave 40% of the period outside. The top's side of such a path is a register's clock to output
# (80 ps at SS), a buffer driving up to 100 um of M4 or M5 from the channel to the pin (85 ps with
# the wire), 5% derate and the skew between the top's register and the tile's mean clock arrival
# (30 ps): about 200 ps, against 357 ps at 892.8 ps and 312 ps at 781.25 ps. The tile keeps the
# other 60%, less uncertainty, for its input or output register and its wire.
# Ports that pass straight from tile to tile (ring_, scan_) share one period between the sending
# and the receiving tile, so the input and output delays must add up to more than the period.
# Each is 55%, which leaves each tile 45% and the channel 10% for its wire and the skew between
# tiles.
source /opt/signoff/sdc.tcl
set core_period [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

set core_inputs [get_ports {smp_data[*] smp_we smp_row[*] seq_frame seq_swap seq_run rst_n}]
set_input_delay {*}$core_edge -max [expr {0.40 * $core_period}] $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set core_outputs [get_ports {bsum_data[*] bsum_valid}]
set_output_delay {*}$core_edge -max [expr {0.40 * $core_period}] $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_edge -max [expr {0.55 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_edge -max [expr {0.55 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs

set ring_inputs [get_ports {ring_in[*] ring_in_valid ring_rst_n scan_in[3]}]
set_input_delay {*}$ring_edge -max [expr {0.55 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out[*] ring_out_valid scan_out[3]}]
set_output_delay {*}$ring_edge -max [expr {0.55 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# STATIC INPUTS
# ring_node is tied at the top to the patch index and never changes while the ring runs. It is
# given a zero delay on ring_clk only so that every input is constrained.
set_input_delay {*}$ring_edge 0 [get_ports {ring_node[*]}]
# ring_node is static, so its paths into the ring decoder are held only to a bound well inside
# the ring_clk period of either mode.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {ring_node[*]}]
# ring_node is static: no hold check.
set_false_path -hold -from [get_ports {ring_node[*]}]

# CLOCK CROSSINGS
# The shadow registers on ring_clk reach the active copies and tracker seeds on clk only through
# seq_swap, which the top raises after the synchronised armed level, and the ring writes no shadow
# while armed. The data is stable whenever it is sampled, so it is held to one clk period.
set_max_delay $mission_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Same crossing: the shadows are stable at the swap, so there is no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
