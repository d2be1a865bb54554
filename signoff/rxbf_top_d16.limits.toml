# Dakar-RXBF D16 control top (LINE_DEPTH 16): the specification's limits at 1.12 GHz, with area, power and margin goals
kind = "block"
kit = "asap7"
cells = 22000                      # ceiling: twice the top's own estimate of 11,000

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "bsum_*"
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_beam_sums_per_kcycle"
min = 1000

# OUTLINE AND AREA
[[goal]]
figure = "die_area_um2"
max = 112300                       # four 71.28 um tiles a side with release 2.0's channels, margins and bands (324.54 x 341.82 um), and 4 um of band

[[goal]]
figure = "cell_area_um2"
max = 1450                         # release 2.0's 1,440.1 um2 of the top's own cells

# POWER
[[goal]]
figure = "power_mw"
max = 40.6                         # release 2.0's 40.56 mW

# MARGINS
[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.008
