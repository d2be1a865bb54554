# INPUT HOLD BUDGET
# Data from the top's registers arrives at least a tenth of the period after the tile's mean clock
# arrival, a launching register's clock to output with its wire across the channel. The tile then
# adds no hold buffers on its clk inputs, and the top pads what its own paths lack, which flat hold
# at FF checks. The wires are the same in shift, so the bound is the mission period's in both
# modes. Releases 1.0 and 1.1 keep a zero minimum.
set_input_delay {*}$core_edge -min [expr {0.10 * $mission_period}] $core_inputs
set_input_delay {*}$core_edge -min [expr {0.10 * $mission_period}] $core_scan_inputs
