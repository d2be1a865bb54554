# Dakar-RXBF patch tile, low-power build: the specification's limits at 1.12 GHz, with power goals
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

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 6480                         # no larger than release 1.1's 80.46 um square

# POWER
[[goal]]
figure = "power_mw"
max = 2.79                         # 90% of release 1.1's 3.10 mW on the same workload
