# Dakar-RXBF patch tile, area build: the specification's limits at 1.12 GHz, with area, power and margin goals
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
max = 6131                         # the 78.30 um square: whole row pairs under 95% of release 1.4's 6,473.8 um2

[[goal]]
figure = "cell_area_um2"
max = 3440                         # 95% of release 1.4's 3,618.8 um2

# POWER
[[goal]]
figure = "power_mw"
max = 2.35                         # release 1.5's 2.348 mW on the same workload

# MARGINS
[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.008
