# Dakar-RXBF patch tile, 40 MS/s grade: the specification's limits at a 1.28 GHz core clock
kind = "block"
kit = "asap7"
cells = 48000                      # ceiling: twice the estimate of 24,000

[limits]
ir_drop_pct = 0.5                  # the tile's share of the 3% per rail (the top takes 2.5%)

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
corner = "SS"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.78125                # 1.28 GHz, 32 times 40 MS/s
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

# POWER
[[goal]]
figure = "power_mw"
max = 3.85                         # release 1.1's 3.10 mW at 1.12 GHz, scaled to 1.28 GHz, plus 8%

