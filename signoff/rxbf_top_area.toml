include = "signoff/rxbf_top_area.limits.toml"
design = "designs/rxbf_top_area.json"

# AREA BUILD
# Release 2.0: release 1.5's function on the release's 78.30 um tile, with the top laid out again
# from synthesis in build/area on the smaller die. The locked limits hold its outline, area, power
# and margin goals.
[files]
synth = "build/area/synth/rxbf_top/rxbf_top.v"
def = "build/area/rxbf_top/6_final.def"
gds = "build/area/rxbf_top/6_final.gds"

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
lef = "build/area/views/rxbf_tile.lef"
gds = "build/area/rxbf_tile/6_final.gds"
lib = { slow = "build/area/views/rxbf_tile_SS.lib", typical = "build/area/views/rxbf_tile_TT.lib", fast = "build/area/views/rxbf_tile_FF.lib" }
report = "build/area/signoff/rxbf_tile.full/report.json"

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
reason = "The top's own flops are swapped to scan flops after the floorplan, stitched into the chains after global placement and ordered again on the clock tree, so the synthesised netlist and the RTL have neither."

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
  ["M9", 19.44, 2.15], ["M9", 30.24, 2.15], ["M9", 105.84, 2.15], ["M9", 116.64, 2.15],
  ["M9", 192.24, 2.15], ["M9", 203.04, 2.15], ["M9", 278.64, 2.15], ["M9", 289.44, 2.15],
  ["M9", 19.44, 7.15], ["M9", 30.24, 7.15], ["M9", 105.84, 7.15], ["M9", 116.64, 7.15],
  ["M9", 192.24, 7.15], ["M9", 203.04, 7.15], ["M9", 278.64, 7.15], ["M9", 289.44, 7.15],
  ["M9", 19.44, 12.15], ["M9", 30.24, 12.15], ["M9", 105.84, 12.15], ["M9", 116.64, 12.15],
  ["M9", 192.24, 12.15], ["M9", 203.04, 12.15], ["M9", 278.64, 12.15], ["M9", 289.44, 12.15],
  ["M9", 19.44, 17.15], ["M9", 30.24, 17.15], ["M9", 105.84, 17.15], ["M9", 116.64, 17.15],
  ["M9", 192.24, 17.15], ["M9", 203.04, 17.15], ["M9", 278.64, 17.15], ["M9", 289.44, 17.15],
  ["M9", 19.44, 22.15], ["M9", 30.24, 22.15], ["M9", 105.84, 22.15], ["M9", 116.64, 22.15],
  ["M9", 192.24, 22.15], ["M9", 203.04, 22.15], ["M9", 278.64, 22.15], ["M9", 289.44, 22.15],
  ["M9", 62.64, 45.35], ["M9", 73.44, 45.35], ["M9", 149.04, 45.35], ["M9", 159.84, 45.35],
  ["M9", 235.44, 45.35], ["M9", 246.24, 45.35], ["M9", 321.84, 45.35], ["M9", 332.64, 45.35],
  ["M9", 62.64, 50.35], ["M9", 73.44, 50.35], ["M9", 149.04, 50.35], ["M9", 159.84, 50.35],
  ["M9", 235.44, 50.35], ["M9", 246.24, 50.35], ["M9", 321.84, 50.35], ["M9", 332.64, 50.35],
  ["M9", 62.64, 55.35], ["M9", 73.44, 55.35], ["M9", 149.04, 55.35], ["M9", 159.84, 55.35],
  ["M9", 235.44, 55.35], ["M9", 246.24, 55.35], ["M9", 321.84, 55.35], ["M9", 332.64, 55.35],
  ["M9", 62.64, 60.35], ["M9", 73.44, 60.35], ["M9", 149.04, 60.35], ["M9", 159.84, 60.35],
  ["M9", 235.44, 60.35], ["M9", 246.24, 60.35], ["M9", 321.84, 60.35], ["M9", 332.64, 60.35],
  ["M9", 62.64, 65.35], ["M9", 73.44, 65.35], ["M9", 149.04, 65.35], ["M9", 159.84, 65.35],
  ["M9", 235.44, 65.35], ["M9", 246.24, 65.35], ["M9", 321.84, 65.35], ["M9", 332.64, 65.35],
  ["M9", 19.44, 88.55], ["M9", 30.24, 88.55], ["M9", 105.84, 88.55], ["M9", 116.64, 88.55],
  ["M9", 192.24, 88.55], ["M9", 203.04, 88.55], ["M9", 278.64, 88.55], ["M9", 289.44, 88.55],
  ["M9", 19.44, 93.55], ["M9", 30.24, 93.55], ["M9", 105.84, 93.55], ["M9", 116.64, 93.55],
  ["M9", 192.24, 93.55], ["M9", 203.04, 93.55], ["M9", 278.64, 93.55], ["M9", 289.44, 93.55],
  ["M9", 19.44, 98.55], ["M9", 30.24, 98.55], ["M9", 105.84, 98.55], ["M9", 116.64, 98.55],
  ["M9", 192.24, 98.55], ["M9", 203.04, 98.55], ["M9", 278.64, 98.55], ["M9", 289.44, 98.55],
  ["M9", 19.44, 103.55], ["M9", 30.24, 103.55], ["M9", 105.84, 103.55], ["M9", 116.64, 103.55],
  ["M9", 192.24, 103.55], ["M9", 203.04, 103.55], ["M9", 278.64, 103.55], ["M9", 289.44, 103.55],
  ["M9", 19.44, 108.55], ["M9", 30.24, 108.55], ["M9", 105.84, 108.55], ["M9", 116.64, 108.55],
  ["M9", 192.24, 108.55], ["M9", 203.04, 108.55], ["M9", 278.64, 108.55], ["M9", 289.44, 108.55],
  ["M9", 62.64, 131.75], ["M9", 73.44, 131.75], ["M9", 149.04, 131.75], ["M9", 159.84, 131.75],
  ["M9", 235.44, 131.75], ["M9", 246.24, 131.75], ["M9", 321.84, 131.75], ["M9", 332.64, 131.75],
  ["M9", 62.64, 136.75], ["M9", 73.44, 136.75], ["M9", 149.04, 136.75], ["M9", 159.84, 136.75],
  ["M9", 235.44, 136.75], ["M9", 246.24, 136.75], ["M9", 321.84, 136.75], ["M9", 332.64, 136.75],
  ["M9", 62.64, 141.75], ["M9", 73.44, 141.75], ["M9", 149.04, 141.75], ["M9", 159.84, 141.75],
  ["M9", 235.44, 141.75], ["M9", 246.24, 141.75], ["M9", 321.84, 141.75], ["M9", 332.64, 141.75],
  ["M9", 62.64, 146.75], ["M9", 73.44, 146.75], ["M9", 149.04, 146.75], ["M9", 159.84, 146.75],
  ["M9", 235.44, 146.75], ["M9", 246.24, 146.75], ["M9", 321.84, 146.75], ["M9", 332.64, 146.75],
  ["M9", 62.64, 151.75], ["M9", 73.44, 151.75], ["M9", 149.04, 151.75], ["M9", 159.84, 151.75],
  ["M9", 235.44, 151.75], ["M9", 246.24, 151.75], ["M9", 321.84, 151.75], ["M9", 332.64, 151.75],
  ["M9", 19.44, 174.95], ["M9", 30.24, 174.95], ["M9", 105.84, 174.95], ["M9", 116.64, 174.95],
  ["M9", 192.24, 174.95], ["M9", 203.04, 174.95], ["M9", 278.64, 174.95], ["M9", 289.44, 174.95],
  ["M9", 19.44, 179.95], ["M9", 30.24, 179.95], ["M9", 105.84, 179.95], ["M9", 116.64, 179.95],
  ["M9", 192.24, 179.95], ["M9", 203.04, 179.95], ["M9", 278.64, 179.95], ["M9", 289.44, 179.95],
  ["M9", 19.44, 184.95], ["M9", 30.24, 184.95], ["M9", 105.84, 184.95], ["M9", 116.64, 184.95],
  ["M9", 192.24, 184.95], ["M9", 203.04, 184.95], ["M9", 278.64, 184.95], ["M9", 289.44, 184.95],
  ["M9", 19.44, 189.95], ["M9", 30.24, 189.95], ["M9", 105.84, 189.95], ["M9", 116.64, 189.95],
  ["M9", 192.24, 189.95], ["M9", 203.04, 189.95], ["M9", 278.64, 189.95], ["M9", 289.44, 189.95],
  ["M9", 19.44, 194.95], ["M9", 30.24, 194.95], ["M9", 105.84, 194.95], ["M9", 116.64, 194.95],
  ["M9", 192.24, 194.95], ["M9", 203.04, 194.95], ["M9", 278.64, 194.95], ["M9", 289.44, 194.95],
  ["M9", 62.64, 218.15], ["M9", 73.44, 218.15], ["M9", 149.04, 218.15], ["M9", 159.84, 218.15],
  ["M9", 235.44, 218.15], ["M9", 246.24, 218.15], ["M9", 321.84, 218.15], ["M9", 332.64, 218.15],
  ["M9", 62.64, 223.15], ["M9", 73.44, 223.15], ["M9", 149.04, 223.15], ["M9", 159.84, 223.15],
  ["M9", 235.44, 223.15], ["M9", 246.24, 223.15], ["M9", 321.84, 223.15], ["M9", 332.64, 223.15],
  ["M9", 62.64, 228.15], ["M9", 73.44, 228.15], ["M9", 149.04, 228.15], ["M9", 159.84, 228.15],
  ["M9", 235.44, 228.15], ["M9", 246.24, 228.15], ["M9", 321.84, 228.15], ["M9", 332.64, 228.15],
  ["M9", 62.64, 233.15], ["M9", 73.44, 233.15], ["M9", 149.04, 233.15], ["M9", 159.84, 233.15],
  ["M9", 235.44, 233.15], ["M9", 246.24, 233.15], ["M9", 321.84, 233.15], ["M9", 332.64, 233.15],
  ["M9", 62.64, 238.15], ["M9", 73.44, 238.15], ["M9", 149.04, 238.15], ["M9", 159.84, 238.15],
  ["M9", 235.44, 238.15], ["M9", 246.24, 238.15], ["M9", 321.84, 238.15], ["M9", 332.64, 238.15],
  ["M9", 19.44, 261.35], ["M9", 30.24, 261.35], ["M9", 105.84, 261.35], ["M9", 116.64, 261.35],
  ["M9", 192.24, 261.35], ["M9", 203.04, 261.35], ["M9", 278.64, 261.35], ["M9", 289.44, 261.35],
  ["M9", 19.44, 266.35], ["M9", 30.24, 266.35], ["M9", 105.84, 266.35], ["M9", 116.64, 266.35],
  ["M9", 192.24, 266.35], ["M9", 203.04, 266.35], ["M9", 278.64, 266.35], ["M9", 289.44, 266.35],
  ["M9", 19.44, 271.35], ["M9", 30.24, 271.35], ["M9", 105.84, 271.35], ["M9", 116.64, 271.35],
  ["M9", 192.24, 271.35], ["M9", 203.04, 271.35], ["M9", 278.64, 271.35], ["M9", 289.44, 271.35],
  ["M9", 19.44, 276.35], ["M9", 30.24, 276.35], ["M9", 105.84, 276.35], ["M9", 116.64, 276.35],
  ["M9", 192.24, 276.35], ["M9", 203.04, 276.35], ["M9", 278.64, 276.35], ["M9", 289.44, 276.35],
  ["M9", 19.44, 281.35], ["M9", 30.24, 281.35], ["M9", 105.84, 281.35], ["M9", 116.64, 281.35],
  ["M9", 192.24, 281.35], ["M9", 203.04, 281.35], ["M9", 278.64, 281.35], ["M9", 289.44, 281.35],
  ["M9", 62.64, 304.55], ["M9", 73.44, 304.55], ["M9", 149.04, 304.55], ["M9", 159.84, 304.55],
  ["M9", 235.44, 304.55], ["M9", 246.24, 304.55], ["M9", 321.84, 304.55], ["M9", 332.64, 304.55],
  ["M9", 62.64, 309.55], ["M9", 73.44, 309.55], ["M9", 149.04, 309.55], ["M9", 159.84, 309.55],
  ["M9", 235.44, 309.55], ["M9", 246.24, 309.55], ["M9", 321.84, 309.55], ["M9", 332.64, 309.55],
  ["M9", 62.64, 314.55], ["M9", 73.44, 314.55], ["M9", 149.04, 314.55], ["M9", 159.84, 314.55],
  ["M9", 235.44, 314.55], ["M9", 246.24, 314.55], ["M9", 321.84, 314.55], ["M9", 332.64, 314.55],
  ["M9", 62.64, 319.55], ["M9", 73.44, 319.55], ["M9", 149.04, 319.55], ["M9", 159.84, 319.55],
  ["M9", 235.44, 319.55], ["M9", 246.24, 319.55], ["M9", 321.84, 319.55], ["M9", 332.64, 319.55],
  ["M9", 62.64, 324.55], ["M9", 73.44, 324.55], ["M9", 149.04, 324.55], ["M9", 159.84, 324.55],
  ["M9", 235.44, 324.55], ["M9", 246.24, 324.55], ["M9", 321.84, 324.55], ["M9", 332.64, 324.55],
  ["M9", 19.44, 347.75], ["M9", 30.24, 347.75], ["M9", 105.84, 347.75], ["M9", 116.64, 347.75],
  ["M9", 192.24, 347.75], ["M9", 203.04, 347.75], ["M9", 278.64, 347.75], ["M9", 289.44, 347.75],
  ["M9", 19.44, 352.75], ["M9", 30.24, 352.75], ["M9", 105.84, 352.75], ["M9", 116.64, 352.75],
  ["M9", 192.24, 352.75], ["M9", 203.04, 352.75], ["M9", 278.64, 352.75], ["M9", 289.44, 352.75],
  ["M9", 19.44, 357.75], ["M9", 30.24, 357.75], ["M9", 105.84, 357.75], ["M9", 116.64, 357.75],
  ["M9", 192.24, 357.75], ["M9", 203.04, 357.75], ["M9", 278.64, 357.75], ["M9", 289.44, 357.75],
  ["M9", 19.44, 362.75], ["M9", 30.24, 362.75], ["M9", 105.84, 362.75], ["M9", 116.64, 362.75],
  ["M9", 192.24, 362.75], ["M9", 203.04, 362.75], ["M9", 278.64, 362.75], ["M9", 289.44, 362.75],
  ["M9", 19.44, 367.75], ["M9", 30.24, 367.75], ["M9", 105.84, 367.75], ["M9", 116.64, 367.75],
  ["M9", 192.24, 367.75], ["M9", 203.04, 367.75], ["M9", 278.64, 367.75], ["M9", 289.44, 367.75],
]
sources.VSS = [
  ["M9", 68.04, 2.15], ["M9", 78.84, 2.15], ["M9", 154.44, 2.15], ["M9", 165.24, 2.15],
  ["M9", 240.84, 2.15], ["M9", 251.64, 2.15], ["M9", 327.24, 2.15], ["M9", 338.04, 2.15],
  ["M9", 68.04, 7.15], ["M9", 78.84, 7.15], ["M9", 154.44, 7.15], ["M9", 165.24, 7.15],
  ["M9", 240.84, 7.15], ["M9", 251.64, 7.15], ["M9", 327.24, 7.15], ["M9", 338.04, 7.15],
  ["M9", 68.04, 12.15], ["M9", 78.84, 12.15], ["M9", 154.44, 12.15], ["M9", 165.24, 12.15],
  ["M9", 240.84, 12.15], ["M9", 251.64, 12.15], ["M9", 327.24, 12.15], ["M9", 338.04, 12.15],
  ["M9", 68.04, 17.15], ["M9", 78.84, 17.15], ["M9", 154.44, 17.15], ["M9", 165.24, 17.15],
  ["M9", 240.84, 17.15], ["M9", 251.64, 17.15], ["M9", 327.24, 17.15], ["M9", 338.04, 17.15],
  ["M9", 68.04, 22.15], ["M9", 78.84, 22.15], ["M9", 154.44, 22.15], ["M9", 165.24, 22.15],
  ["M9", 240.84, 22.15], ["M9", 251.64, 22.15], ["M9", 327.24, 22.15], ["M9", 338.04, 22.15],
  ["M9", 24.84, 45.35], ["M9", 35.64, 45.35], ["M9", 111.24, 45.35], ["M9", 122.04, 45.35],
  ["M9", 197.64, 45.35], ["M9", 208.44, 45.35], ["M9", 284.04, 45.35], ["M9", 294.84, 45.35],
  ["M9", 24.84, 50.35], ["M9", 35.64, 50.35], ["M9", 111.24, 50.35], ["M9", 122.04, 50.35],
  ["M9", 197.64, 50.35], ["M9", 208.44, 50.35], ["M9", 284.04, 50.35], ["M9", 294.84, 50.35],
  ["M9", 24.84, 55.35], ["M9", 35.64, 55.35], ["M9", 111.24, 55.35], ["M9", 122.04, 55.35],
  ["M9", 197.64, 55.35], ["M9", 208.44, 55.35], ["M9", 284.04, 55.35], ["M9", 294.84, 55.35],
  ["M9", 24.84, 60.35], ["M9", 35.64, 60.35], ["M9", 111.24, 60.35], ["M9", 122.04, 60.35],
  ["M9", 197.64, 60.35], ["M9", 208.44, 60.35], ["M9", 284.04, 60.35], ["M9", 294.84, 60.35],
  ["M9", 24.84, 65.35], ["M9", 35.64, 65.35], ["M9", 111.24, 65.35], ["M9", 122.04, 65.35],
  ["M9", 197.64, 65.35], ["M9", 208.44, 65.35], ["M9", 284.04, 65.35], ["M9", 294.84, 65.35],
  ["M9", 68.04, 88.55], ["M9", 78.84, 88.55], ["M9", 154.44, 88.55], ["M9", 165.24, 88.55],
  ["M9", 240.84, 88.55], ["M9", 251.64, 88.55], ["M9", 327.24, 88.55], ["M9", 338.04, 88.55],
  ["M9", 68.04, 93.55], ["M9", 78.84, 93.55], ["M9", 154.44, 93.55], ["M9", 165.24, 93.55],
  ["M9", 240.84, 93.55], ["M9", 251.64, 93.55], ["M9", 327.24, 93.55], ["M9", 338.04, 93.55],
  ["M9", 68.04, 98.55], ["M9", 78.84, 98.55], ["M9", 154.44, 98.55], ["M9", 165.24, 98.55],
  ["M9", 240.84, 98.55], ["M9", 251.64, 98.55], ["M9", 327.24, 98.55], ["M9", 338.04, 98.55],
  ["M9", 68.04, 103.55], ["M9", 78.84, 103.55], ["M9", 154.44, 103.55], ["M9", 165.24, 103.55],
  ["M9", 240.84, 103.55], ["M9", 251.64, 103.55], ["M9", 327.24, 103.55], ["M9", 338.04, 103.55],
  ["M9", 68.04, 108.55], ["M9", 78.84, 108.55], ["M9", 154.44, 108.55], ["M9", 165.24, 108.55],
  ["M9", 240.84, 108.55], ["M9", 251.64, 108.55], ["M9", 327.24, 108.55], ["M9", 338.04, 108.55],
  ["M9", 24.84, 131.75], ["M9", 35.64, 131.75], ["M9", 111.24, 131.75], ["M9", 122.04, 131.75],
  ["M9", 197.64, 131.75], ["M9", 208.44, 131.75], ["M9", 284.04, 131.75], ["M9", 294.84, 131.75],
  ["M9", 24.84, 136.75], ["M9", 35.64, 136.75], ["M9", 111.24, 136.75], ["M9", 122.04, 136.75],
  ["M9", 197.64, 136.75], ["M9", 208.44, 136.75], ["M9", 284.04, 136.75], ["M9", 294.84, 136.75],
  ["M9", 24.84, 141.75], ["M9", 35.64, 141.75], ["M9", 111.24, 141.75], ["M9", 122.04, 141.75],
  ["M9", 197.64, 141.75], ["M9", 208.44, 141.75], ["M9", 284.04, 141.75], ["M9", 294.84, 141.75],
  ["M9", 24.84, 146.75], ["M9", 35.64, 146.75], ["M9", 111.24, 146.75], ["M9", 122.04, 146.75],
  ["M9", 197.64, 146.75], ["M9", 208.44, 146.75], ["M9", 284.04, 146.75], ["M9", 294.84, 146.75],
  ["M9", 24.84, 151.75], ["M9", 35.64, 151.75], ["M9", 111.24, 151.75], ["M9", 122.04, 151.75],
  ["M9", 197.64, 151.75], ["M9", 208.44, 151.75], ["M9", 284.04, 151.75], ["M9", 294.84, 151.75],
  ["M9", 68.04, 174.95], ["M9", 78.84, 174.95], ["M9", 154.44, 174.95], ["M9", 165.24, 174.95],
  ["M9", 240.84, 174.95], ["M9", 251.64, 174.95], ["M9", 327.24, 174.95], ["M9", 338.04, 174.95],
  ["M9", 68.04, 179.95], ["M9", 78.84, 179.95], ["M9", 154.44, 179.95], ["M9", 165.24, 179.95],
  ["M9", 240.84, 179.95], ["M9", 251.64, 179.95], ["M9", 327.24, 179.95], ["M9", 338.04, 179.95],
  ["M9", 68.04, 184.95], ["M9", 78.84, 184.95], ["M9", 154.44, 184.95], ["M9", 165.24, 184.95],
  ["M9", 240.84, 184.95], ["M9", 251.64, 184.95], ["M9", 327.24, 184.95], ["M9", 338.04, 184.95],
  ["M9", 68.04, 189.95], ["M9", 78.84, 189.95], ["M9", 154.44, 189.95], ["M9", 165.24, 189.95],
  ["M9", 240.84, 189.95], ["M9", 251.64, 189.95], ["M9", 327.24, 189.95], ["M9", 338.04, 189.95],
  ["M9", 68.04, 194.95], ["M9", 78.84, 194.95], ["M9", 154.44, 194.95], ["M9", 165.24, 194.95],
  ["M9", 240.84, 194.95], ["M9", 251.64, 194.95], ["M9", 327.24, 194.95], ["M9", 338.04, 194.95],
  ["M9", 24.84, 218.15], ["M9", 35.64, 218.15], ["M9", 111.24, 218.15], ["M9", 122.04, 218.15],
  ["M9", 197.64, 218.15], ["M9", 208.44, 218.15], ["M9", 284.04, 218.15], ["M9", 294.84, 218.15],
  ["M9", 24.84, 223.15], ["M9", 35.64, 223.15], ["M9", 111.24, 223.15], ["M9", 122.04, 223.15],
  ["M9", 197.64, 223.15], ["M9", 208.44, 223.15], ["M9", 284.04, 223.15], ["M9", 294.84, 223.15],
  ["M9", 24.84, 228.15], ["M9", 35.64, 228.15], ["M9", 111.24, 228.15], ["M9", 122.04, 228.15],
  ["M9", 197.64, 228.15], ["M9", 208.44, 228.15], ["M9", 284.04, 228.15], ["M9", 294.84, 228.15],
  ["M9", 24.84, 233.15], ["M9", 35.64, 233.15], ["M9", 111.24, 233.15], ["M9", 122.04, 233.15],
  ["M9", 197.64, 233.15], ["M9", 208.44, 233.15], ["M9", 284.04, 233.15], ["M9", 294.84, 233.15],
  ["M9", 24.84, 238.15], ["M9", 35.64, 238.15], ["M9", 111.24, 238.15], ["M9", 122.04, 238.15],
  ["M9", 197.64, 238.15], ["M9", 208.44, 238.15], ["M9", 284.04, 238.15], ["M9", 294.84, 238.15],
  ["M9", 68.04, 261.35], ["M9", 78.84, 261.35], ["M9", 154.44, 261.35], ["M9", 165.24, 261.35],
  ["M9", 240.84, 261.35], ["M9", 251.64, 261.35], ["M9", 327.24, 261.35], ["M9", 338.04, 261.35],
  ["M9", 68.04, 266.35], ["M9", 78.84, 266.35], ["M9", 154.44, 266.35], ["M9", 165.24, 266.35],
  ["M9", 240.84, 266.35], ["M9", 251.64, 266.35], ["M9", 327.24, 266.35], ["M9", 338.04, 266.35],
  ["M9", 68.04, 271.35], ["M9", 78.84, 271.35], ["M9", 154.44, 271.35], ["M9", 165.24, 271.35],
  ["M9", 240.84, 271.35], ["M9", 251.64, 271.35], ["M9", 327.24, 271.35], ["M9", 338.04, 271.35],
  ["M9", 68.04, 276.35], ["M9", 78.84, 276.35], ["M9", 154.44, 276.35], ["M9", 165.24, 276.35],
  ["M9", 240.84, 276.35], ["M9", 251.64, 276.35], ["M9", 327.24, 276.35], ["M9", 338.04, 276.35],
  ["M9", 68.04, 281.35], ["M9", 78.84, 281.35], ["M9", 154.44, 281.35], ["M9", 165.24, 281.35],
  ["M9", 240.84, 281.35], ["M9", 251.64, 281.35], ["M9", 327.24, 281.35], ["M9", 338.04, 281.35],
  ["M9", 24.84, 304.55], ["M9", 35.64, 304.55], ["M9", 111.24, 304.55], ["M9", 122.04, 304.55],
  ["M9", 197.64, 304.55], ["M9", 208.44, 304.55], ["M9", 284.04, 304.55], ["M9", 294.84, 304.55],
  ["M9", 24.84, 309.55], ["M9", 35.64, 309.55], ["M9", 111.24, 309.55], ["M9", 122.04, 309.55],
  ["M9", 197.64, 309.55], ["M9", 208.44, 309.55], ["M9", 284.04, 309.55], ["M9", 294.84, 309.55],
  ["M9", 24.84, 314.55], ["M9", 35.64, 314.55], ["M9", 111.24, 314.55], ["M9", 122.04, 314.55],
  ["M9", 197.64, 314.55], ["M9", 208.44, 314.55], ["M9", 284.04, 314.55], ["M9", 294.84, 314.55],
  ["M9", 24.84, 319.55], ["M9", 35.64, 319.55], ["M9", 111.24, 319.55], ["M9", 122.04, 319.55],
  ["M9", 197.64, 319.55], ["M9", 208.44, 319.55], ["M9", 284.04, 319.55], ["M9", 294.84, 319.55],
  ["M9", 24.84, 324.55], ["M9", 35.64, 324.55], ["M9", 111.24, 324.55], ["M9", 122.04, 324.55],
  ["M9", 197.64, 324.55], ["M9", 208.44, 324.55], ["M9", 284.04, 324.55], ["M9", 294.84, 324.55],
  ["M9", 68.04, 347.75], ["M9", 78.84, 347.75], ["M9", 154.44, 347.75], ["M9", 165.24, 347.75],
  ["M9", 240.84, 347.75], ["M9", 251.64, 347.75], ["M9", 327.24, 347.75], ["M9", 338.04, 347.75],
  ["M9", 68.04, 352.75], ["M9", 78.84, 352.75], ["M9", 154.44, 352.75], ["M9", 165.24, 352.75],
  ["M9", 240.84, 352.75], ["M9", 251.64, 352.75], ["M9", 327.24, 352.75], ["M9", 338.04, 352.75],
  ["M9", 68.04, 357.75], ["M9", 78.84, 357.75], ["M9", 154.44, 357.75], ["M9", 165.24, 357.75],
  ["M9", 240.84, 357.75], ["M9", 251.64, 357.75], ["M9", 327.24, 357.75], ["M9", 338.04, 357.75],
  ["M9", 68.04, 362.75], ["M9", 78.84, 362.75], ["M9", 154.44, 362.75], ["M9", 165.24, 362.75],
  ["M9", 240.84, 362.75], ["M9", 251.64, 362.75], ["M9", 327.24, 362.75], ["M9", 338.04, 362.75],
  ["M9", 68.04, 367.75], ["M9", 78.84, 367.75], ["M9", 154.44, 367.75], ["M9", 165.24, 367.75],
  ["M9", 240.84, 367.75], ["M9", 251.64, 367.75], ["M9", 327.24, 367.75], ["M9", 338.04, 367.75],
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
