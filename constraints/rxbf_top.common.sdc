# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# CLOCK EDGES FOR PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set ring_scan_inputs [get_ports {scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set ring_scan_outputs [get_ports {scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

# RESETS
# Each raw reset reaches only its own synchroniser, which asserts at once and releases two clocks
# later. The zero input delay only makes the port constrained.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]
# Asynchronous resets into their synchronisers: the synchronisers sit by the south pins, and one
# core clock period bounds their wire in either mode.
set_max_delay $mission_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Asynchronous resets: release is synchronised, so there is no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# From the ring into the core: armed passes a two-flop synchroniser, and the shadow registers it
# qualifies (window start and length, tile seeds) are written only while armed is low and sampled
# only at the swap that follows it. Both are held to one clk period.
set_max_delay $mission_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# From the ring into the core, as above: no hold check between the two clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# From the core into the ring: taken passes a two-flop synchroniser and the status counters cross
# as Gray code. One clk period keeps the bits of one change far inside a ring_clk cycle, so only one
# sample can mix two counts (a core reset clears many bits at once), and the bridge takes a count
# only when two consecutive samples agree.
set_max_delay $mission_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# From the core into the ring, as above: no hold check between the two clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
