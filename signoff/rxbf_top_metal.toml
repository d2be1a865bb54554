include = "signoff/rxbf_top_lp.limits.toml"
design = "designs/rxbf_top_metal.json"

# FIX IN METAL
# Release 1.5: release 1.4's top, unchanged, timed with the fixed tile's views and merged with its
# GDS.
[files]
synth = "build/spare/synth/rxbf_top/rxbf_top.v"
def = "build/spare/rxbf_top/6_final.def"
gds = "build/metal/rxbf_top/6_final.gds"

# The start is release 1.4's top database, read back from its final DEF by eco/top_start.tcl,
# since the final layout itself cannot be its own start.
[frozen]
start = "build/metal/rxbf_top/start.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

# OUTLINE
# The outline of the first full pass, the 35 MS/s top's 361.26 x 386.64 um.
[[goal]]
figure = "die_area_um2"
max = 139677.57

# GOALS OF THE FIX
# No cell of the top changes, and slack keeps the low-power build's Margins.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.008

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rxbf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxbf_top.shift.sdc"]

# SCAN PORT BUDGETS
# Outside shift the chains carry no data, but their ports stay timed with the budgets of the
# other ports on the same clock: 40% of the period on clk and 9 ns on ring_clk.
[[timing.port]]
name = ["scan_in[12]", "scan_in[13]", "scan_in[14]", "scan_in[15]", "scan_out[12]", "scan_out[13]", "scan_out[14]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# TILE
[[macro]]
name = "rxbf_tile"
lef = "build/metal/views/rxbf_tile.lef"
gds = "build/metal/rxbf_tile/6_final.gds"
lib = { slow = "build/metal/views/rxbf_tile_SS.lib", typical = "build/metal/views/rxbf_tile_TT.lib", fast = "build/metal/views/rxbf_tile_FF.lib" }
report = "build/metal/signoff/rxbf_tile.full/report.json"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "The core reset pin is asynchronous. It asserts u_core_reset_sync at once and releases it two clk edges later, and all core logic and the tiles take the synchronised reset."

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "The ring reset pin is asynchronous. It asserts u_ring_reset_sync at once and releases it two ring_clk edges later, and the bridge and the tiles' ring nodes take the synchronised reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.armed*"]
reason = "armed is a level of the four-phase handshake, set and cleared on ring_clk, and enters clk through the two-flop u_armed_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.taken*"]
reason = "taken is the other level of the handshake, held on clk until armed is seen low, and enters ring_clk through the two-flop u_bridge.u_taken_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_lines_counter.count_gray*", "u_ignored_counter.count_gray*", "u_dropped_counter.count_gray*"]
reason = "The status counters count on clk and cross in Gray code, one bit a step, each bit through its own two-flop synchroniser in u_bridge. A core reset clears a count in one clk cycle and may change many bits, and the clk to ring_clk bound keeps them within one clk period, so at most one ring_clk sample mixes two counts. u_bridge takes a count only when two consecutive samples agree."

[[crossing]]
scheme = "qualified"
from = ["u_bridge.start_shadow*", "u_bridge.length_shadow*"]
reason = "The window start and length shadows are written on ring_clk only while armed is low and no accepted ARM is on its way round the chain, and the sequencer copies them to its active registers on clk only in a swap, which it starts only while the synchronised armed is high."

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The top's own flops are swapped to scan flops after the floorplan and stitched into the chains after global placement, so the synthesised netlist and the RTL have neither."

# POWER
# Bumps of 20 um on a 43.2 um grid, centred on the die and moved sideways by at most half a strap
# pitch so that each covers two M9 straps of its net, with VDD and VSS alternating like a
# checkerboard. A bump feeds the straps of its own net that pass under it, at five points 5 um
# apart along its width. flow/top/power_sources.py writes the points and holds them to the final
# DEF.
[power]
workload = "+test=workload +cases=build/metal/cases"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
sources.VDD = [
  ["M9", 19.44, 10.52], ["M9", 30.24, 10.52], ["M9", 105.84, 10.52], ["M9", 116.64, 10.52],
  ["M9", 192.24, 10.52], ["M9", 203.04, 10.52], ["M9", 278.64, 10.52], ["M9", 289.44, 10.52],
  ["M9", 19.44, 15.52], ["M9", 30.24, 15.52], ["M9", 105.84, 15.52], ["M9", 116.64, 15.52],
  ["M9", 192.24, 15.52], ["M9", 203.04, 15.52], ["M9", 278.64, 15.52], ["M9", 289.44, 15.52],
  ["M9", 19.44, 20.52], ["M9", 30.24, 20.52], ["M9", 105.84, 20.52], ["M9", 116.64, 20.52],
  ["M9", 192.24, 20.52], ["M9", 203.04, 20.52], ["M9", 278.64, 20.52], ["M9", 289.44, 20.52],
  ["M9", 19.44, 25.52], ["M9", 30.24, 25.52], ["M9", 105.84, 25.52], ["M9", 116.64, 25.52],
  ["M9", 192.24, 25.52], ["M9", 203.04, 25.52], ["M9", 278.64, 25.52], ["M9", 289.44, 25.52],
  ["M9", 19.44, 30.52], ["M9", 30.24, 30.52], ["M9", 105.84, 30.52], ["M9", 116.64, 30.52],
  ["M9", 192.24, 30.52], ["M9", 203.04, 30.52], ["M9", 278.64, 30.52], ["M9", 289.44, 30.52],
  ["M9", 62.64, 53.72], ["M9", 73.44, 53.72], ["M9", 149.04, 53.72], ["M9", 159.84, 53.72],
  ["M9", 235.44, 53.72], ["M9", 246.24, 53.72], ["M9", 321.84, 53.72], ["M9", 332.64, 53.72],
  ["M9", 62.64, 58.72], ["M9", 73.44, 58.72], ["M9", 149.04, 58.72], ["M9", 159.84, 58.72],
  ["M9", 235.44, 58.72], ["M9", 246.24, 58.72], ["M9", 321.84, 58.72], ["M9", 332.64, 58.72],
  ["M9", 62.64, 63.72], ["M9", 73.44, 63.72], ["M9", 149.04, 63.72], ["M9", 159.84, 63.72],
  ["M9", 235.44, 63.72], ["M9", 246.24, 63.72], ["M9", 321.84, 63.72], ["M9", 332.64, 63.72],
  ["M9", 62.64, 68.72], ["M9", 73.44, 68.72], ["M9", 149.04, 68.72], ["M9", 159.84, 68.72],
  ["M9", 235.44, 68.72], ["M9", 246.24, 68.72], ["M9", 321.84, 68.72], ["M9", 332.64, 68.72],
  ["M9", 62.64, 73.72], ["M9", 73.44, 73.72], ["M9", 149.04, 73.72], ["M9", 159.84, 73.72],
  ["M9", 235.44, 73.72], ["M9", 246.24, 73.72], ["M9", 321.84, 73.72], ["M9", 332.64, 73.72],
  ["M9", 19.44, 96.92], ["M9", 30.24, 96.92], ["M9", 105.84, 96.92], ["M9", 116.64, 96.92],
  ["M9", 192.24, 96.92], ["M9", 203.04, 96.92], ["M9", 278.64, 96.92], ["M9", 289.44, 96.92],
  ["M9", 19.44, 101.92], ["M9", 30.24, 101.92], ["M9", 105.84, 101.92], ["M9", 116.64, 101.92],
  ["M9", 192.24, 101.92], ["M9", 203.04, 101.92], ["M9", 278.64, 101.92], ["M9", 289.44, 101.92],
  ["M9", 19.44, 106.92], ["M9", 30.24, 106.92], ["M9", 105.84, 106.92], ["M9", 116.64, 106.92],
  ["M9", 192.24, 106.92], ["M9", 203.04, 106.92], ["M9", 278.64, 106.92], ["M9", 289.44, 106.92],
  ["M9", 19.44, 111.92], ["M9", 30.24, 111.92], ["M9", 105.84, 111.92], ["M9", 116.64, 111.92],
  ["M9", 192.24, 111.92], ["M9", 203.04, 111.92], ["M9", 278.64, 111.92], ["M9", 289.44, 111.92],
  ["M9", 19.44, 116.92], ["M9", 30.24, 116.92], ["M9", 105.84, 116.92], ["M9", 116.64, 116.92],
  ["M9", 192.24, 116.92], ["M9", 203.04, 116.92], ["M9", 278.64, 116.92], ["M9", 289.44, 116.92],
  ["M9", 62.64, 140.12], ["M9", 73.44, 140.12], ["M9", 149.04, 140.12], ["M9", 159.84, 140.12],
  ["M9", 235.44, 140.12], ["M9", 246.24, 140.12], ["M9", 321.84, 140.12], ["M9", 332.64, 140.12],
  ["M9", 62.64, 145.12], ["M9", 73.44, 145.12], ["M9", 149.04, 145.12], ["M9", 159.84, 145.12],
  ["M9", 235.44, 145.12], ["M9", 246.24, 145.12], ["M9", 321.84, 145.12], ["M9", 332.64, 145.12],
  ["M9", 62.64, 150.12], ["M9", 73.44, 150.12], ["M9", 149.04, 150.12], ["M9", 159.84, 150.12],
  ["M9", 235.44, 150.12], ["M9", 246.24, 150.12], ["M9", 321.84, 150.12], ["M9", 332.64, 150.12],
  ["M9", 62.64, 155.12], ["M9", 73.44, 155.12], ["M9", 149.04, 155.12], ["M9", 159.84, 155.12],
  ["M9", 235.44, 155.12], ["M9", 246.24, 155.12], ["M9", 321.84, 155.12], ["M9", 332.64, 155.12],
  ["M9", 62.64, 160.12], ["M9", 73.44, 160.12], ["M9", 149.04, 160.12], ["M9", 159.84, 160.12],
  ["M9", 235.44, 160.12], ["M9", 246.24, 160.12], ["M9", 321.84, 160.12], ["M9", 332.64, 160.12],
  ["M9", 19.44, 183.32], ["M9", 30.24, 183.32], ["M9", 105.84, 183.32], ["M9", 116.64, 183.32],
  ["M9", 192.24, 183.32], ["M9", 203.04, 183.32], ["M9", 278.64, 183.32], ["M9", 289.44, 183.32],
  ["M9", 19.44, 188.32], ["M9", 30.24, 188.32], ["M9", 105.84, 188.32], ["M9", 116.64, 188.32],
  ["M9", 192.24, 188.32], ["M9", 203.04, 188.32], ["M9", 278.64, 188.32], ["M9", 289.44, 188.32],
  ["M9", 19.44, 193.32], ["M9", 30.24, 193.32], ["M9", 105.84, 193.32], ["M9", 116.64, 193.32],
  ["M9", 192.24, 193.32], ["M9", 203.04, 193.32], ["M9", 278.64, 193.32], ["M9", 289.44, 193.32],
  ["M9", 19.44, 198.32], ["M9", 30.24, 198.32], ["M9", 105.84, 198.32], ["M9", 116.64, 198.32],
  ["M9", 192.24, 198.32], ["M9", 203.04, 198.32], ["M9", 278.64, 198.32], ["M9", 289.44, 198.32],
  ["M9", 19.44, 203.32], ["M9", 30.24, 203.32], ["M9", 105.84, 203.32], ["M9", 116.64, 203.32],
  ["M9", 192.24, 203.32], ["M9", 203.04, 203.32], ["M9", 278.64, 203.32], ["M9", 289.44, 203.32],
  ["M9", 62.64, 226.52], ["M9", 73.44, 226.52], ["M9", 149.04, 226.52], ["M9", 159.84, 226.52],
  ["M9", 235.44, 226.52], ["M9", 246.24, 226.52], ["M9", 321.84, 226.52], ["M9", 332.64, 226.52],
  ["M9", 62.64, 231.52], ["M9", 73.44, 231.52], ["M9", 149.04, 231.52], ["M9", 159.84, 231.52],
  ["M9", 235.44, 231.52], ["M9", 246.24, 231.52], ["M9", 321.84, 231.52], ["M9", 332.64, 231.52],
  ["M9", 62.64, 236.52], ["M9", 73.44, 236.52], ["M9", 149.04, 236.52], ["M9", 159.84, 236.52],
  ["M9", 235.44, 236.52], ["M9", 246.24, 236.52], ["M9", 321.84, 236.52], ["M9", 332.64, 236.52],
  ["M9", 62.64, 241.52], ["M9", 73.44, 241.52], ["M9", 149.04, 241.52], ["M9", 159.84, 241.52],
  ["M9", 235.44, 241.52], ["M9", 246.24, 241.52], ["M9", 321.84, 241.52], ["M9", 332.64, 241.52],
  ["M9", 62.64, 246.52], ["M9", 73.44, 246.52], ["M9", 149.04, 246.52], ["M9", 159.84, 246.52],
  ["M9", 235.44, 246.52], ["M9", 246.24, 246.52], ["M9", 321.84, 246.52], ["M9", 332.64, 246.52],
  ["M9", 19.44, 269.72], ["M9", 30.24, 269.72], ["M9", 105.84, 269.72], ["M9", 116.64, 269.72],
  ["M9", 192.24, 269.72], ["M9", 203.04, 269.72], ["M9", 278.64, 269.72], ["M9", 289.44, 269.72],
  ["M9", 19.44, 274.72], ["M9", 30.24, 274.72], ["M9", 105.84, 274.72], ["M9", 116.64, 274.72],
  ["M9", 192.24, 274.72], ["M9", 203.04, 274.72], ["M9", 278.64, 274.72], ["M9", 289.44, 274.72],
  ["M9", 19.44, 279.72], ["M9", 30.24, 279.72], ["M9", 105.84, 279.72], ["M9", 116.64, 279.72],
  ["M9", 192.24, 279.72], ["M9", 203.04, 279.72], ["M9", 278.64, 279.72], ["M9", 289.44, 279.72],
  ["M9", 19.44, 284.72], ["M9", 30.24, 284.72], ["M9", 105.84, 284.72], ["M9", 116.64, 284.72],
  ["M9", 192.24, 284.72], ["M9", 203.04, 284.72], ["M9", 278.64, 284.72], ["M9", 289.44, 284.72],
  ["M9", 19.44, 289.72], ["M9", 30.24, 289.72], ["M9", 105.84, 289.72], ["M9", 116.64, 289.72],
  ["M9", 192.24, 289.72], ["M9", 203.04, 289.72], ["M9", 278.64, 289.72], ["M9", 289.44, 289.72],
  ["M9", 62.64, 312.92], ["M9", 73.44, 312.92], ["M9", 149.04, 312.92], ["M9", 159.84, 312.92],
  ["M9", 235.44, 312.92], ["M9", 246.24, 312.92], ["M9", 321.84, 312.92], ["M9", 332.64, 312.92],
  ["M9", 62.64, 317.92], ["M9", 73.44, 317.92], ["M9", 149.04, 317.92], ["M9", 159.84, 317.92],
  ["M9", 235.44, 317.92], ["M9", 246.24, 317.92], ["M9", 321.84, 317.92], ["M9", 332.64, 317.92],
  ["M9", 62.64, 322.92], ["M9", 73.44, 322.92], ["M9", 149.04, 322.92], ["M9", 159.84, 322.92],
  ["M9", 235.44, 322.92], ["M9", 246.24, 322.92], ["M9", 321.84, 322.92], ["M9", 332.64, 322.92],
  ["M9", 62.64, 327.92], ["M9", 73.44, 327.92], ["M9", 149.04, 327.92], ["M9", 159.84, 327.92],
  ["M9", 235.44, 327.92], ["M9", 246.24, 327.92], ["M9", 321.84, 327.92], ["M9", 332.64, 327.92],
  ["M9", 62.64, 332.92], ["M9", 73.44, 332.92], ["M9", 149.04, 332.92], ["M9", 159.84, 332.92],
  ["M9", 235.44, 332.92], ["M9", 246.24, 332.92], ["M9", 321.84, 332.92], ["M9", 332.64, 332.92],
  ["M9", 19.44, 356.12], ["M9", 30.24, 356.12], ["M9", 105.84, 356.12], ["M9", 116.64, 356.12],
  ["M9", 192.24, 356.12], ["M9", 203.04, 356.12], ["M9", 278.64, 356.12], ["M9", 289.44, 356.12],
  ["M9", 19.44, 361.12], ["M9", 30.24, 361.12], ["M9", 105.84, 361.12], ["M9", 116.64, 361.12],
  ["M9", 192.24, 361.12], ["M9", 203.04, 361.12], ["M9", 278.64, 361.12], ["M9", 289.44, 361.12],
  ["M9", 19.44, 366.12], ["M9", 30.24, 366.12], ["M9", 105.84, 366.12], ["M9", 116.64, 366.12],
  ["M9", 192.24, 366.12], ["M9", 203.04, 366.12], ["M9", 278.64, 366.12], ["M9", 289.44, 366.12],
  ["M9", 19.44, 371.12], ["M9", 30.24, 371.12], ["M9", 105.84, 371.12], ["M9", 116.64, 371.12],
  ["M9", 192.24, 371.12], ["M9", 203.04, 371.12], ["M9", 278.64, 371.12], ["M9", 289.44, 371.12],
  ["M9", 19.44, 376.12], ["M9", 30.24, 376.12], ["M9", 105.84, 376.12], ["M9", 116.64, 376.12],
  ["M9", 192.24, 376.12], ["M9", 203.04, 376.12], ["M9", 278.64, 376.12], ["M9", 289.44, 376.12],
]
sources.VSS = [
  ["M9", 68.04, 10.52], ["M9", 78.84, 10.52], ["M9", 154.44, 10.52], ["M9", 165.24, 10.52],
  ["M9", 240.84, 10.52], ["M9", 251.64, 10.52], ["M9", 327.24, 10.52], ["M9", 338.04, 10.52],
  ["M9", 68.04, 15.52], ["M9", 78.84, 15.52], ["M9", 154.44, 15.52], ["M9", 165.24, 15.52],
  ["M9", 240.84, 15.52], ["M9", 251.64, 15.52], ["M9", 327.24, 15.52], ["M9", 338.04, 15.52],
  ["M9", 68.04, 20.52], ["M9", 78.84, 20.52], ["M9", 154.44, 20.52], ["M9", 165.24, 20.52],
  ["M9", 240.84, 20.52], ["M9", 251.64, 20.52], ["M9", 327.24, 20.52], ["M9", 338.04, 20.52],
  ["M9", 68.04, 25.52], ["M9", 78.84, 25.52], ["M9", 154.44, 25.52], ["M9", 165.24, 25.52],
  ["M9", 240.84, 25.52], ["M9", 251.64, 25.52], ["M9", 327.24, 25.52], ["M9", 338.04, 25.52],
  ["M9", 68.04, 30.52], ["M9", 78.84, 30.52], ["M9", 154.44, 30.52], ["M9", 165.24, 30.52],
  ["M9", 240.84, 30.52], ["M9", 251.64, 30.52], ["M9", 327.24, 30.52], ["M9", 338.04, 30.52],
  ["M9", 24.84, 53.72], ["M9", 35.64, 53.72], ["M9", 111.24, 53.72], ["M9", 122.04, 53.72],
  ["M9", 197.64, 53.72], ["M9", 208.44, 53.72], ["M9", 284.04, 53.72], ["M9", 294.84, 53.72],
  ["M9", 24.84, 58.72], ["M9", 35.64, 58.72], ["M9", 111.24, 58.72], ["M9", 122.04, 58.72],
  ["M9", 197.64, 58.72], ["M9", 208.44, 58.72], ["M9", 284.04, 58.72], ["M9", 294.84, 58.72],
  ["M9", 24.84, 63.72], ["M9", 35.64, 63.72], ["M9", 111.24, 63.72], ["M9", 122.04, 63.72],
  ["M9", 197.64, 63.72], ["M9", 208.44, 63.72], ["M9", 284.04, 63.72], ["M9", 294.84, 63.72],
  ["M9", 24.84, 68.72], ["M9", 35.64, 68.72], ["M9", 111.24, 68.72], ["M9", 122.04, 68.72],
  ["M9", 197.64, 68.72], ["M9", 208.44, 68.72], ["M9", 284.04, 68.72], ["M9", 294.84, 68.72],
  ["M9", 24.84, 73.72], ["M9", 35.64, 73.72], ["M9", 111.24, 73.72], ["M9", 122.04, 73.72],
  ["M9", 197.64, 73.72], ["M9", 208.44, 73.72], ["M9", 284.04, 73.72], ["M9", 294.84, 73.72],
  ["M9", 68.04, 96.92], ["M9", 78.84, 96.92], ["M9", 154.44, 96.92], ["M9", 165.24, 96.92],
  ["M9", 240.84, 96.92], ["M9", 251.64, 96.92], ["M9", 327.24, 96.92], ["M9", 338.04, 96.92],
  ["M9", 68.04, 101.92], ["M9", 78.84, 101.92], ["M9", 154.44, 101.92], ["M9", 165.24, 101.92],
  ["M9", 240.84, 101.92], ["M9", 251.64, 101.92], ["M9", 327.24, 101.92], ["M9", 338.04, 101.92],
  ["M9", 68.04, 106.92], ["M9", 78.84, 106.92], ["M9", 154.44, 106.92], ["M9", 165.24, 106.92],
  ["M9", 240.84, 106.92], ["M9", 251.64, 106.92], ["M9", 327.24, 106.92], ["M9", 338.04, 106.92],
  ["M9", 68.04, 111.92], ["M9", 78.84, 111.92], ["M9", 154.44, 111.92], ["M9", 165.24, 111.92],
  ["M9", 240.84, 111.92], ["M9", 251.64, 111.92], ["M9", 327.24, 111.92], ["M9", 338.04, 111.92],
  ["M9", 68.04, 116.92], ["M9", 78.84, 116.92], ["M9", 154.44, 116.92], ["M9", 165.24, 116.92],
  ["M9", 240.84, 116.92], ["M9", 251.64, 116.92], ["M9", 327.24, 116.92], ["M9", 338.04, 116.92],
  ["M9", 24.84, 140.12], ["M9", 35.64, 140.12], ["M9", 111.24, 140.12], ["M9", 122.04, 140.12],
  ["M9", 197.64, 140.12], ["M9", 208.44, 140.12], ["M9", 284.04, 140.12], ["M9", 294.84, 140.12],
  ["M9", 24.84, 145.12], ["M9", 35.64, 145.12], ["M9", 111.24, 145.12], ["M9", 122.04, 145.12],
  ["M9", 197.64, 145.12], ["M9", 208.44, 145.12], ["M9", 284.04, 145.12], ["M9", 294.84, 145.12],
  ["M9", 24.84, 150.12], ["M9", 35.64, 150.12], ["M9", 111.24, 150.12], ["M9", 122.04, 150.12],
  ["M9", 197.64, 150.12], ["M9", 208.44, 150.12], ["M9", 284.04, 150.12], ["M9", 294.84, 150.12],
  ["M9", 24.84, 155.12], ["M9", 35.64, 155.12], ["M9", 111.24, 155.12], ["M9", 122.04, 155.12],
  ["M9", 197.64, 155.12], ["M9", 208.44, 155.12], ["M9", 284.04, 155.12], ["M9", 294.84, 155.12],
  ["M9", 24.84, 160.12], ["M9", 35.64, 160.12], ["M9", 111.24, 160.12], ["M9", 122.04, 160.12],
  ["M9", 197.64, 160.12], ["M9", 208.44, 160.12], ["M9", 284.04, 160.12], ["M9", 294.84, 160.12],
  ["M9", 68.04, 183.32], ["M9", 78.84, 183.32], ["M9", 154.44, 183.32], ["M9", 165.24, 183.32],
  ["M9", 240.84, 183.32], ["M9", 251.64, 183.32], ["M9", 327.24, 183.32], ["M9", 338.04, 183.32],
  ["M9", 68.04, 188.32], ["M9", 78.84, 188.32], ["M9", 154.44, 188.32], ["M9", 165.24, 188.32],
  ["M9", 240.84, 188.32], ["M9", 251.64, 188.32], ["M9", 327.24, 188.32], ["M9", 338.04, 188.32],
  ["M9", 68.04, 193.32], ["M9", 78.84, 193.32], ["M9", 154.44, 193.32], ["M9", 165.24, 193.32],
  ["M9", 240.84, 193.32], ["M9", 251.64, 193.32], ["M9", 327.24, 193.32], ["M9", 338.04, 193.32],
  ["M9", 68.04, 198.32], ["M9", 78.84, 198.32], ["M9", 154.44, 198.32], ["M9", 165.24, 198.32],
  ["M9", 240.84, 198.32], ["M9", 251.64, 198.32], ["M9", 327.24, 198.32], ["M9", 338.04, 198.32],
  ["M9", 68.04, 203.32], ["M9", 78.84, 203.32], ["M9", 154.44, 203.32], ["M9", 165.24, 203.32],
  ["M9", 240.84, 203.32], ["M9", 251.64, 203.32], ["M9", 327.24, 203.32], ["M9", 338.04, 203.32],
  ["M9", 24.84, 226.52], ["M9", 35.64, 226.52], ["M9", 111.24, 226.52], ["M9", 122.04, 226.52],
  ["M9", 197.64, 226.52], ["M9", 208.44, 226.52], ["M9", 284.04, 226.52], ["M9", 294.84, 226.52],
  ["M9", 24.84, 231.52], ["M9", 35.64, 231.52], ["M9", 111.24, 231.52], ["M9", 122.04, 231.52],
  ["M9", 197.64, 231.52], ["M9", 208.44, 231.52], ["M9", 284.04, 231.52], ["M9", 294.84, 231.52],
  ["M9", 24.84, 236.52], ["M9", 35.64, 236.52], ["M9", 111.24, 236.52], ["M9", 122.04, 236.52],
  ["M9", 197.64, 236.52], ["M9", 208.44, 236.52], ["M9", 284.04, 236.52], ["M9", 294.84, 236.52],
  ["M9", 24.84, 241.52], ["M9", 35.64, 241.52], ["M9", 111.24, 241.52], ["M9", 122.04, 241.52],
  ["M9", 197.64, 241.52], ["M9", 208.44, 241.52], ["M9", 284.04, 241.52], ["M9", 294.84, 241.52],
  ["M9", 24.84, 246.52], ["M9", 35.64, 246.52], ["M9", 111.24, 246.52], ["M9", 122.04, 246.52],
  ["M9", 197.64, 246.52], ["M9", 208.44, 246.52], ["M9", 284.04, 246.52], ["M9", 294.84, 246.52],
  ["M9", 68.04, 269.72], ["M9", 78.84, 269.72], ["M9", 154.44, 269.72], ["M9", 165.24, 269.72],
  ["M9", 240.84, 269.72], ["M9", 251.64, 269.72], ["M9", 327.24, 269.72], ["M9", 338.04, 269.72],
  ["M9", 68.04, 274.72], ["M9", 78.84, 274.72], ["M9", 154.44, 274.72], ["M9", 165.24, 274.72],
  ["M9", 240.84, 274.72], ["M9", 251.64, 274.72], ["M9", 327.24, 274.72], ["M9", 338.04, 274.72],
  ["M9", 68.04, 279.72], ["M9", 78.84, 279.72], ["M9", 154.44, 279.72], ["M9", 165.24, 279.72],
  ["M9", 240.84, 279.72], ["M9", 251.64, 279.72], ["M9", 327.24, 279.72], ["M9", 338.04, 279.72],
  ["M9", 68.04, 284.72], ["M9", 78.84, 284.72], ["M9", 154.44, 284.72], ["M9", 165.24, 284.72],
  ["M9", 240.84, 284.72], ["M9", 251.64, 284.72], ["M9", 327.24, 284.72], ["M9", 338.04, 284.72],
  ["M9", 68.04, 289.72], ["M9", 78.84, 289.72], ["M9", 154.44, 289.72], ["M9", 165.24, 289.72],
  ["M9", 240.84, 289.72], ["M9", 251.64, 289.72], ["M9", 327.24, 289.72], ["M9", 338.04, 289.72],
  ["M9", 24.84, 312.92], ["M9", 35.64, 312.92], ["M9", 111.24, 312.92], ["M9", 122.04, 312.92],
  ["M9", 197.64, 312.92], ["M9", 208.44, 312.92], ["M9", 284.04, 312.92], ["M9", 294.84, 312.92],
  ["M9", 24.84, 317.92], ["M9", 35.64, 317.92], ["M9", 111.24, 317.92], ["M9", 122.04, 317.92],
  ["M9", 197.64, 317.92], ["M9", 208.44, 317.92], ["M9", 284.04, 317.92], ["M9", 294.84, 317.92],
  ["M9", 24.84, 322.92], ["M9", 35.64, 322.92], ["M9", 111.24, 322.92], ["M9", 122.04, 322.92],
  ["M9", 197.64, 322.92], ["M9", 208.44, 322.92], ["M9", 284.04, 322.92], ["M9", 294.84, 322.92],
  ["M9", 24.84, 327.92], ["M9", 35.64, 327.92], ["M9", 111.24, 327.92], ["M9", 122.04, 327.92],
  ["M9", 197.64, 327.92], ["M9", 208.44, 327.92], ["M9", 284.04, 327.92], ["M9", 294.84, 327.92],
  ["M9", 24.84, 332.92], ["M9", 35.64, 332.92], ["M9", 111.24, 332.92], ["M9", 122.04, 332.92],
  ["M9", 197.64, 332.92], ["M9", 208.44, 332.92], ["M9", 284.04, 332.92], ["M9", 294.84, 332.92],
  ["M9", 68.04, 356.12], ["M9", 78.84, 356.12], ["M9", 154.44, 356.12], ["M9", 165.24, 356.12],
  ["M9", 240.84, 356.12], ["M9", 251.64, 356.12], ["M9", 327.24, 356.12], ["M9", 338.04, 356.12],
  ["M9", 68.04, 361.12], ["M9", 78.84, 361.12], ["M9", 154.44, 361.12], ["M9", 165.24, 361.12],
  ["M9", 240.84, 361.12], ["M9", 251.64, 361.12], ["M9", 327.24, 361.12], ["M9", 338.04, 361.12],
  ["M9", 68.04, 366.12], ["M9", 78.84, 366.12], ["M9", 154.44, 366.12], ["M9", 165.24, 366.12],
  ["M9", 240.84, 366.12], ["M9", 251.64, 366.12], ["M9", 327.24, 366.12], ["M9", 338.04, 366.12],
  ["M9", 68.04, 371.12], ["M9", 78.84, 371.12], ["M9", 154.44, 371.12], ["M9", 165.24, 371.12],
  ["M9", 240.84, 371.12], ["M9", 251.64, 371.12], ["M9", 327.24, 371.12], ["M9", 338.04, 371.12],
  ["M9", 68.04, 376.12], ["M9", 78.84, 376.12], ["M9", 154.44, 376.12], ["M9", 165.24, 376.12],
  ["M9", 240.84, 376.12], ["M9", 251.64, 376.12], ["M9", 327.24, 376.12], ["M9", 338.04, 376.12],
]

# DESIGN REVIEW FAULTS
[[fault]]
patch = "tests/faults/plain_window.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/common_seq_run.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/drain_refuses_trigger.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/taken_pulse.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/swap_ignores_armed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/arm_race.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/swap_clock_burst.patch"
fails = "bench"
