# Dakar-RXBF D16 patch tile (LINE_DEPTH 16): the specification's limits at 1.12 GHz, with area, power and margin goals
kind = "block"
kit = "asap7"
cells = 48000                      # ceiling: twice the estimate of 24,000

[limits]
ir_drop_pct = 1.0                  # the tile's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
corner = "SS"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8928                 # 1.12 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0                   # 50 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# OUTLINE AND AREA
[[goal]]
figure = "die_area_um2"
max = 5081                         # the 71.28 um square: 128 row pairs, the sizing rule's die for the 16-sample netlist

[[goal]]
figure = "cell_area_um2"
max = 2860                         # release 2.0's 3,391.7 um2 less the 16-sample lines' saving, with about 2% to spare

# POWER
[[goal]]
figure = "power_mw"
max = 2.16                         # release 2.0's 2.158 mW

# MARGINS
[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.008
