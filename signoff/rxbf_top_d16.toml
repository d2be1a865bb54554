include = "signoff/rxbf_top_d16.limits.toml"
design = "designs/rxbf_top_d16.json"

# D16 DERIVATIVE
# Release 2.0 at LINE_DEPTH 16 on the derivative's 71.28 um tile, with the top laid out again from
# synthesis in build/d16 on its smaller die. The locked limits hold its outline, area, power and
# margin goals.
[files]
synth = "build/d16/synth/rxbf_top/rxbf_top.v"
def = "build/d16/rxbf_top/6_final.def"
gds = "build/d16/rxbf_top/6_final.gds"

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
lef = "build/d16/views/rxbf_tile.lef"
gds = "build/d16/rxbf_tile/6_final.gds"
lib = { slow = "build/d16/views/rxbf_tile_SS.lib", typical = "build/d16/views/rxbf_tile_TT.lib", fast = "build/d16/views/rxbf_tile_FF.lib" }
report = "build/d16/signoff/rxbf_tile.full/report.json"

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
workload = "+test=workload +cases=build/d16/cases"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
sources.VDD = [
  ["M9", 8.64, 9.71], ["M9", 19.44, 9.71], ["M9", 95.04, 9.71], ["M9", 105.84, 9.71],
  ["M9", 181.44, 9.71], ["M9", 192.24, 9.71], ["M9", 267.84, 9.71], ["M9", 278.64, 9.71],
  ["M9", 8.64, 14.71], ["M9", 19.44, 14.71], ["M9", 95.04, 14.71], ["M9", 105.84, 14.71],
  ["M9", 181.44, 14.71], ["M9", 192.24, 14.71], ["M9", 267.84, 14.71], ["M9", 278.64, 14.71],
  ["M9", 8.64, 19.71], ["M9", 19.44, 19.71], ["M9", 95.04, 19.71], ["M9", 105.84, 19.71],
  ["M9", 181.44, 19.71], ["M9", 192.24, 19.71], ["M9", 267.84, 19.71], ["M9", 278.64, 19.71],
  ["M9", 8.64, 24.71], ["M9", 19.44, 24.71], ["M9", 95.04, 24.71], ["M9", 105.84, 24.71],
  ["M9", 181.44, 24.71], ["M9", 192.24, 24.71], ["M9", 267.84, 24.71], ["M9", 278.64, 24.71],
  ["M9", 8.64, 29.71], ["M9", 19.44, 29.71], ["M9", 95.04, 29.71], ["M9", 105.84, 29.71],
  ["M9", 181.44, 29.71], ["M9", 192.24, 29.71], ["M9", 267.84, 29.71], ["M9", 278.64, 29.71],
  ["M9", 51.84, 52.91], ["M9", 62.64, 52.91], ["M9", 138.24, 52.91], ["M9", 149.04, 52.91],
  ["M9", 224.64, 52.91], ["M9", 235.44, 52.91], ["M9", 311.04, 52.91], ["M9", 321.84, 52.91],
  ["M9", 51.84, 57.91], ["M9", 62.64, 57.91], ["M9", 138.24, 57.91], ["M9", 149.04, 57.91],
  ["M9", 224.64, 57.91], ["M9", 235.44, 57.91], ["M9", 311.04, 57.91], ["M9", 321.84, 57.91],
  ["M9", 51.84, 62.91], ["M9", 62.64, 62.91], ["M9", 138.24, 62.91], ["M9", 149.04, 62.91],
  ["M9", 224.64, 62.91], ["M9", 235.44, 62.91], ["M9", 311.04, 62.91], ["M9", 321.84, 62.91],
  ["M9", 51.84, 67.91], ["M9", 62.64, 67.91], ["M9", 138.24, 67.91], ["M9", 149.04, 67.91],
  ["M9", 224.64, 67.91], ["M9", 235.44, 67.91], ["M9", 311.04, 67.91], ["M9", 321.84, 67.91],
  ["M9", 51.84, 72.91], ["M9", 62.64, 72.91], ["M9", 138.24, 72.91], ["M9", 149.04, 72.91],
  ["M9", 224.64, 72.91], ["M9", 235.44, 72.91], ["M9", 311.04, 72.91], ["M9", 321.84, 72.91],
  ["M9", 8.64, 96.11], ["M9", 19.44, 96.11], ["M9", 95.04, 96.11], ["M9", 105.84, 96.11],
  ["M9", 181.44, 96.11], ["M9", 192.24, 96.11], ["M9", 267.84, 96.11], ["M9", 278.64, 96.11],
  ["M9", 8.64, 101.11], ["M9", 19.44, 101.11], ["M9", 95.04, 101.11], ["M9", 105.84, 101.11],
  ["M9", 181.44, 101.11], ["M9", 192.24, 101.11], ["M9", 267.84, 101.11], ["M9", 278.64, 101.11],
  ["M9", 8.64, 106.11], ["M9", 19.44, 106.11], ["M9", 95.04, 106.11], ["M9", 105.84, 106.11],
  ["M9", 181.44, 106.11], ["M9", 192.24, 106.11], ["M9", 267.84, 106.11], ["M9", 278.64, 106.11],
  ["M9", 8.64, 111.11], ["M9", 19.44, 111.11], ["M9", 95.04, 111.11], ["M9", 105.84, 111.11],
  ["M9", 181.44, 111.11], ["M9", 192.24, 111.11], ["M9", 267.84, 111.11], ["M9", 278.64, 111.11],
  ["M9", 8.64, 116.11], ["M9", 19.44, 116.11], ["M9", 95.04, 116.11], ["M9", 105.84, 116.11],
  ["M9", 181.44, 116.11], ["M9", 192.24, 116.11], ["M9", 267.84, 116.11], ["M9", 278.64, 116.11],
  ["M9", 51.84, 139.31], ["M9", 62.64, 139.31], ["M9", 138.24, 139.31], ["M9", 149.04, 139.31],
  ["M9", 224.64, 139.31], ["M9", 235.44, 139.31], ["M9", 311.04, 139.31], ["M9", 321.84, 139.31],
  ["M9", 51.84, 144.31], ["M9", 62.64, 144.31], ["M9", 138.24, 144.31], ["M9", 149.04, 144.31],
  ["M9", 224.64, 144.31], ["M9", 235.44, 144.31], ["M9", 311.04, 144.31], ["M9", 321.84, 144.31],
  ["M9", 51.84, 149.31], ["M9", 62.64, 149.31], ["M9", 138.24, 149.31], ["M9", 149.04, 149.31],
  ["M9", 224.64, 149.31], ["M9", 235.44, 149.31], ["M9", 311.04, 149.31], ["M9", 321.84, 149.31],
  ["M9", 51.84, 154.31], ["M9", 62.64, 154.31], ["M9", 138.24, 154.31], ["M9", 149.04, 154.31],
  ["M9", 224.64, 154.31], ["M9", 235.44, 154.31], ["M9", 311.04, 154.31], ["M9", 321.84, 154.31],
  ["M9", 51.84, 159.31], ["M9", 62.64, 159.31], ["M9", 138.24, 159.31], ["M9", 149.04, 159.31],
  ["M9", 224.64, 159.31], ["M9", 235.44, 159.31], ["M9", 311.04, 159.31], ["M9", 321.84, 159.31],
  ["M9", 8.64, 182.51], ["M9", 19.44, 182.51], ["M9", 95.04, 182.51], ["M9", 105.84, 182.51],
  ["M9", 181.44, 182.51], ["M9", 192.24, 182.51], ["M9", 267.84, 182.51], ["M9", 278.64, 182.51],
  ["M9", 8.64, 187.51], ["M9", 19.44, 187.51], ["M9", 95.04, 187.51], ["M9", 105.84, 187.51],
  ["M9", 181.44, 187.51], ["M9", 192.24, 187.51], ["M9", 267.84, 187.51], ["M9", 278.64, 187.51],
  ["M9", 8.64, 192.51], ["M9", 19.44, 192.51], ["M9", 95.04, 192.51], ["M9", 105.84, 192.51],
  ["M9", 181.44, 192.51], ["M9", 192.24, 192.51], ["M9", 267.84, 192.51], ["M9", 278.64, 192.51],
  ["M9", 8.64, 197.51], ["M9", 19.44, 197.51], ["M9", 95.04, 197.51], ["M9", 105.84, 197.51],
  ["M9", 181.44, 197.51], ["M9", 192.24, 197.51], ["M9", 267.84, 197.51], ["M9", 278.64, 197.51],
  ["M9", 8.64, 202.51], ["M9", 19.44, 202.51], ["M9", 95.04, 202.51], ["M9", 105.84, 202.51],
  ["M9", 181.44, 202.51], ["M9", 192.24, 202.51], ["M9", 267.84, 202.51], ["M9", 278.64, 202.51],
  ["M9", 51.84, 225.71], ["M9", 62.64, 225.71], ["M9", 138.24, 225.71], ["M9", 149.04, 225.71],
  ["M9", 224.64, 225.71], ["M9", 235.44, 225.71], ["M9", 311.04, 225.71], ["M9", 321.84, 225.71],
  ["M9", 51.84, 230.71], ["M9", 62.64, 230.71], ["M9", 138.24, 230.71], ["M9", 149.04, 230.71],
  ["M9", 224.64, 230.71], ["M9", 235.44, 230.71], ["M9", 311.04, 230.71], ["M9", 321.84, 230.71],
  ["M9", 51.84, 235.71], ["M9", 62.64, 235.71], ["M9", 138.24, 235.71], ["M9", 149.04, 235.71],
  ["M9", 224.64, 235.71], ["M9", 235.44, 235.71], ["M9", 311.04, 235.71], ["M9", 321.84, 235.71],
  ["M9", 51.84, 240.71], ["M9", 62.64, 240.71], ["M9", 138.24, 240.71], ["M9", 149.04, 240.71],
  ["M9", 224.64, 240.71], ["M9", 235.44, 240.71], ["M9", 311.04, 240.71], ["M9", 321.84, 240.71],
  ["M9", 51.84, 245.71], ["M9", 62.64, 245.71], ["M9", 138.24, 245.71], ["M9", 149.04, 245.71],
  ["M9", 224.64, 245.71], ["M9", 235.44, 245.71], ["M9", 311.04, 245.71], ["M9", 321.84, 245.71],
  ["M9", 8.64, 268.91], ["M9", 19.44, 268.91], ["M9", 95.04, 268.91], ["M9", 105.84, 268.91],
  ["M9", 181.44, 268.91], ["M9", 192.24, 268.91], ["M9", 267.84, 268.91], ["M9", 278.64, 268.91],
  ["M9", 8.64, 273.91], ["M9", 19.44, 273.91], ["M9", 95.04, 273.91], ["M9", 105.84, 273.91],
  ["M9", 181.44, 273.91], ["M9", 192.24, 273.91], ["M9", 267.84, 273.91], ["M9", 278.64, 273.91],
  ["M9", 8.64, 278.91], ["M9", 19.44, 278.91], ["M9", 95.04, 278.91], ["M9", 105.84, 278.91],
  ["M9", 181.44, 278.91], ["M9", 192.24, 278.91], ["M9", 267.84, 278.91], ["M9", 278.64, 278.91],
  ["M9", 8.64, 283.91], ["M9", 19.44, 283.91], ["M9", 95.04, 283.91], ["M9", 105.84, 283.91],
  ["M9", 181.44, 283.91], ["M9", 192.24, 283.91], ["M9", 267.84, 283.91], ["M9", 278.64, 283.91],
  ["M9", 8.64, 288.91], ["M9", 19.44, 288.91], ["M9", 95.04, 288.91], ["M9", 105.84, 288.91],
  ["M9", 181.44, 288.91], ["M9", 192.24, 288.91], ["M9", 267.84, 288.91], ["M9", 278.64, 288.91],
  ["M9", 51.84, 312.11], ["M9", 62.64, 312.11], ["M9", 138.24, 312.11], ["M9", 149.04, 312.11],
  ["M9", 224.64, 312.11], ["M9", 235.44, 312.11], ["M9", 311.04, 312.11], ["M9", 321.84, 312.11],
  ["M9", 51.84, 317.11], ["M9", 62.64, 317.11], ["M9", 138.24, 317.11], ["M9", 149.04, 317.11],
  ["M9", 224.64, 317.11], ["M9", 235.44, 317.11], ["M9", 311.04, 317.11], ["M9", 321.84, 317.11],
  ["M9", 51.84, 322.11], ["M9", 62.64, 322.11], ["M9", 138.24, 322.11], ["M9", 149.04, 322.11],
  ["M9", 224.64, 322.11], ["M9", 235.44, 322.11], ["M9", 311.04, 322.11], ["M9", 321.84, 322.11],
  ["M9", 51.84, 327.11], ["M9", 62.64, 327.11], ["M9", 138.24, 327.11], ["M9", 149.04, 327.11],
  ["M9", 224.64, 327.11], ["M9", 235.44, 327.11], ["M9", 311.04, 327.11], ["M9", 321.84, 327.11],
  ["M9", 51.84, 332.11], ["M9", 62.64, 332.11], ["M9", 138.24, 332.11], ["M9", 149.04, 332.11],
  ["M9", 224.64, 332.11], ["M9", 235.44, 332.11], ["M9", 311.04, 332.11], ["M9", 321.84, 332.11],
]
sources.VSS = [
  ["M9", 46.44, 9.71], ["M9", 57.24, 9.71], ["M9", 132.84, 9.71], ["M9", 143.64, 9.71],
  ["M9", 219.24, 9.71], ["M9", 230.04, 9.71], ["M9", 305.64, 9.71], ["M9", 316.44, 9.71],
  ["M9", 46.44, 14.71], ["M9", 57.24, 14.71], ["M9", 132.84, 14.71], ["M9", 143.64, 14.71],
  ["M9", 219.24, 14.71], ["M9", 230.04, 14.71], ["M9", 305.64, 14.71], ["M9", 316.44, 14.71],
  ["M9", 46.44, 19.71], ["M9", 57.24, 19.71], ["M9", 132.84, 19.71], ["M9", 143.64, 19.71],
  ["M9", 219.24, 19.71], ["M9", 230.04, 19.71], ["M9", 305.64, 19.71], ["M9", 316.44, 19.71],
  ["M9", 46.44, 24.71], ["M9", 57.24, 24.71], ["M9", 132.84, 24.71], ["M9", 143.64, 24.71],
  ["M9", 219.24, 24.71], ["M9", 230.04, 24.71], ["M9", 305.64, 24.71], ["M9", 316.44, 24.71],
  ["M9", 46.44, 29.71], ["M9", 57.24, 29.71], ["M9", 132.84, 29.71], ["M9", 143.64, 29.71],
  ["M9", 219.24, 29.71], ["M9", 230.04, 29.71], ["M9", 305.64, 29.71], ["M9", 316.44, 29.71],
  ["M9", 3.24, 52.91], ["M9", 14.04, 52.91], ["M9", 89.64, 52.91], ["M9", 100.44, 52.91],
  ["M9", 176.04, 52.91], ["M9", 186.84, 52.91], ["M9", 262.44, 52.91], ["M9", 273.24, 52.91],
  ["M9", 3.24, 57.91], ["M9", 14.04, 57.91], ["M9", 89.64, 57.91], ["M9", 100.44, 57.91],
  ["M9", 176.04, 57.91], ["M9", 186.84, 57.91], ["M9", 262.44, 57.91], ["M9", 273.24, 57.91],
  ["M9", 3.24, 62.91], ["M9", 14.04, 62.91], ["M9", 89.64, 62.91], ["M9", 100.44, 62.91],
  ["M9", 176.04, 62.91], ["M9", 186.84, 62.91], ["M9", 262.44, 62.91], ["M9", 273.24, 62.91],
  ["M9", 3.24, 67.91], ["M9", 14.04, 67.91], ["M9", 89.64, 67.91], ["M9", 100.44, 67.91],
  ["M9", 176.04, 67.91], ["M9", 186.84, 67.91], ["M9", 262.44, 67.91], ["M9", 273.24, 67.91],
  ["M9", 3.24, 72.91], ["M9", 14.04, 72.91], ["M9", 89.64, 72.91], ["M9", 100.44, 72.91],
  ["M9", 176.04, 72.91], ["M9", 186.84, 72.91], ["M9", 262.44, 72.91], ["M9", 273.24, 72.91],
  ["M9", 46.44, 96.11], ["M9", 57.24, 96.11], ["M9", 132.84, 96.11], ["M9", 143.64, 96.11],
  ["M9", 219.24, 96.11], ["M9", 230.04, 96.11], ["M9", 305.64, 96.11], ["M9", 316.44, 96.11],
  ["M9", 46.44, 101.11], ["M9", 57.24, 101.11], ["M9", 132.84, 101.11], ["M9", 143.64, 101.11],
  ["M9", 219.24, 101.11], ["M9", 230.04, 101.11], ["M9", 305.64, 101.11], ["M9", 316.44, 101.11],
  ["M9", 46.44, 106.11], ["M9", 57.24, 106.11], ["M9", 132.84, 106.11], ["M9", 143.64, 106.11],
  ["M9", 219.24, 106.11], ["M9", 230.04, 106.11], ["M9", 305.64, 106.11], ["M9", 316.44, 106.11],
  ["M9", 46.44, 111.11], ["M9", 57.24, 111.11], ["M9", 132.84, 111.11], ["M9", 143.64, 111.11],
  ["M9", 219.24, 111.11], ["M9", 230.04, 111.11], ["M9", 305.64, 111.11], ["M9", 316.44, 111.11],
  ["M9", 46.44, 116.11], ["M9", 57.24, 116.11], ["M9", 132.84, 116.11], ["M9", 143.64, 116.11],
  ["M9", 219.24, 116.11], ["M9", 230.04, 116.11], ["M9", 305.64, 116.11], ["M9", 316.44, 116.11],
  ["M9", 3.24, 139.31], ["M9", 14.04, 139.31], ["M9", 89.64, 139.31], ["M9", 100.44, 139.31],
  ["M9", 176.04, 139.31], ["M9", 186.84, 139.31], ["M9", 262.44, 139.31], ["M9", 273.24, 139.31],
  ["M9", 3.24, 144.31], ["M9", 14.04, 144.31], ["M9", 89.64, 144.31], ["M9", 100.44, 144.31],
  ["M9", 176.04, 144.31], ["M9", 186.84, 144.31], ["M9", 262.44, 144.31], ["M9", 273.24, 144.31],
  ["M9", 3.24, 149.31], ["M9", 14.04, 149.31], ["M9", 89.64, 149.31], ["M9", 100.44, 149.31],
  ["M9", 176.04, 149.31], ["M9", 186.84, 149.31], ["M9", 262.44, 149.31], ["M9", 273.24, 149.31],
  ["M9", 3.24, 154.31], ["M9", 14.04, 154.31], ["M9", 89.64, 154.31], ["M9", 100.44, 154.31],
  ["M9", 176.04, 154.31], ["M9", 186.84, 154.31], ["M9", 262.44, 154.31], ["M9", 273.24, 154.31],
  ["M9", 3.24, 159.31], ["M9", 14.04, 159.31], ["M9", 89.64, 159.31], ["M9", 100.44, 159.31],
  ["M9", 176.04, 159.31], ["M9", 186.84, 159.31], ["M9", 262.44, 159.31], ["M9", 273.24, 159.31],
  ["M9", 46.44, 182.51], ["M9", 57.24, 182.51], ["M9", 132.84, 182.51], ["M9", 143.64, 182.51],
  ["M9", 219.24, 182.51], ["M9", 230.04, 182.51], ["M9", 305.64, 182.51], ["M9", 316.44, 182.51],
  ["M9", 46.44, 187.51], ["M9", 57.24, 187.51], ["M9", 132.84, 187.51], ["M9", 143.64, 187.51],
  ["M9", 219.24, 187.51], ["M9", 230.04, 187.51], ["M9", 305.64, 187.51], ["M9", 316.44, 187.51],
  ["M9", 46.44, 192.51], ["M9", 57.24, 192.51], ["M9", 132.84, 192.51], ["M9", 143.64, 192.51],
  ["M9", 219.24, 192.51], ["M9", 230.04, 192.51], ["M9", 305.64, 192.51], ["M9", 316.44, 192.51],
  ["M9", 46.44, 197.51], ["M9", 57.24, 197.51], ["M9", 132.84, 197.51], ["M9", 143.64, 197.51],
  ["M9", 219.24, 197.51], ["M9", 230.04, 197.51], ["M9", 305.64, 197.51], ["M9", 316.44, 197.51],
  ["M9", 46.44, 202.51], ["M9", 57.24, 202.51], ["M9", 132.84, 202.51], ["M9", 143.64, 202.51],
  ["M9", 219.24, 202.51], ["M9", 230.04, 202.51], ["M9", 305.64, 202.51], ["M9", 316.44, 202.51],
  ["M9", 3.24, 225.71], ["M9", 14.04, 225.71], ["M9", 89.64, 225.71], ["M9", 100.44, 225.71],
  ["M9", 176.04, 225.71], ["M9", 186.84, 225.71], ["M9", 262.44, 225.71], ["M9", 273.24, 225.71],
  ["M9", 3.24, 230.71], ["M9", 14.04, 230.71], ["M9", 89.64, 230.71], ["M9", 100.44, 230.71],
  ["M9", 176.04, 230.71], ["M9", 186.84, 230.71], ["M9", 262.44, 230.71], ["M9", 273.24, 230.71],
  ["M9", 3.24, 235.71], ["M9", 14.04, 235.71], ["M9", 89.64, 235.71], ["M9", 100.44, 235.71],
  ["M9", 176.04, 235.71], ["M9", 186.84, 235.71], ["M9", 262.44, 235.71], ["M9", 273.24, 235.71],
  ["M9", 3.24, 240.71], ["M9", 14.04, 240.71], ["M9", 89.64, 240.71], ["M9", 100.44, 240.71],
  ["M9", 176.04, 240.71], ["M9", 186.84, 240.71], ["M9", 262.44, 240.71], ["M9", 273.24, 240.71],
  ["M9", 3.24, 245.71], ["M9", 14.04, 245.71], ["M9", 89.64, 245.71], ["M9", 100.44, 245.71],
  ["M9", 176.04, 245.71], ["M9", 186.84, 245.71], ["M9", 262.44, 245.71], ["M9", 273.24, 245.71],
  ["M9", 46.44, 268.91], ["M9", 57.24, 268.91], ["M9", 132.84, 268.91], ["M9", 143.64, 268.91],
  ["M9", 219.24, 268.91], ["M9", 230.04, 268.91], ["M9", 305.64, 268.91], ["M9", 316.44, 268.91],
  ["M9", 46.44, 273.91], ["M9", 57.24, 273.91], ["M9", 132.84, 273.91], ["M9", 143.64, 273.91],
  ["M9", 219.24, 273.91], ["M9", 230.04, 273.91], ["M9", 305.64, 273.91], ["M9", 316.44, 273.91],
  ["M9", 46.44, 278.91], ["M9", 57.24, 278.91], ["M9", 132.84, 278.91], ["M9", 143.64, 278.91],
  ["M9", 219.24, 278.91], ["M9", 230.04, 278.91], ["M9", 305.64, 278.91], ["M9", 316.44, 278.91],
  ["M9", 46.44, 283.91], ["M9", 57.24, 283.91], ["M9", 132.84, 283.91], ["M9", 143.64, 283.91],
  ["M9", 219.24, 283.91], ["M9", 230.04, 283.91], ["M9", 305.64, 283.91], ["M9", 316.44, 283.91],
  ["M9", 46.44, 288.91], ["M9", 57.24, 288.91], ["M9", 132.84, 288.91], ["M9", 143.64, 288.91],
  ["M9", 219.24, 288.91], ["M9", 230.04, 288.91], ["M9", 305.64, 288.91], ["M9", 316.44, 288.91],
  ["M9", 3.24, 312.11], ["M9", 14.04, 312.11], ["M9", 89.64, 312.11], ["M9", 100.44, 312.11],
  ["M9", 176.04, 312.11], ["M9", 186.84, 312.11], ["M9", 262.44, 312.11], ["M9", 273.24, 312.11],
  ["M9", 3.24, 317.11], ["M9", 14.04, 317.11], ["M9", 89.64, 317.11], ["M9", 100.44, 317.11],
  ["M9", 176.04, 317.11], ["M9", 186.84, 317.11], ["M9", 262.44, 317.11], ["M9", 273.24, 317.11],
  ["M9", 3.24, 322.11], ["M9", 14.04, 322.11], ["M9", 89.64, 322.11], ["M9", 100.44, 322.11],
  ["M9", 176.04, 322.11], ["M9", 186.84, 322.11], ["M9", 262.44, 322.11], ["M9", 273.24, 322.11],
  ["M9", 3.24, 327.11], ["M9", 14.04, 327.11], ["M9", 89.64, 327.11], ["M9", 100.44, 327.11],
  ["M9", 176.04, 327.11], ["M9", 186.84, 327.11], ["M9", 262.44, 327.11], ["M9", 273.24, 327.11],
  ["M9", 3.24, 332.11], ["M9", 14.04, 332.11], ["M9", 89.64, 332.11], ["M9", 100.44, 332.11],
  ["M9", 176.04, 332.11], ["M9", 186.84, 332.11], ["M9", 262.44, 332.11], ["M9", 273.24, 332.11],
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
