# INPUT HOLD BUDGET
# Data from the top's registers arrives at least a tenth of the period after the tile's mean clock
# arrival, a launching register's clock to output with its wire across the channel. The tile then
# adds no hold buffers on its clk inputs, whose setup the grade's period needs, and the top pads
# what its own paths lack. The wires are the same in shift, so the bound is the mission period's
# in both modes. The 35 MS/s grade keeps a zero minimum.
set_input_delay {*}$core_edge -min [expr {0.10 * $mission_period}] $core_inputs
set_input_delay {*}$core_edge -min [expr {0.10 * $mission_period}] $core_scan_inputs
