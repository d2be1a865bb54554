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
modes = ["func"]
reason = "The core reset pin is asynchronous. It asserts u_core_reset_sync at once and releases it two clk edges later, and all core logic and the tiles take the synchronised reset."

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "The ring reset pin is asynchronous. It asserts u_ring_reset_sync at once and releases it two ring_clk edges later, and the bridge and the tiles' ring nodes take the synchronised reset."

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "In scan mode the reset pins bypass the synchronisers, which are left out of the chains, and both pins are held inactive while the chains shift."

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
reason = "The status counters count on clk in Gray code, so at most one bit changes between samples, and each bit enters ring_clk through its own two-flop synchroniser in u_bridge."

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
  ["M9", 19.44, 6.2], ["M9", 30.24, 6.2], ["M9", 105.84, 6.2], ["M9", 116.64, 6.2],
  ["M9", 192.24, 6.2], ["M9", 203.04, 6.2], ["M9", 278.64, 6.2], ["M9", 289.44, 6.2],
  ["M9", 19.44, 11.2], ["M9", 30.24, 11.2], ["M9", 105.84, 11.2], ["M9", 116.64, 11.2],
  ["M9", 192.24, 11.2], ["M9", 203.04, 11.2], ["M9", 278.64, 11.2], ["M9", 289.44, 11.2],
  ["M9", 19.44, 16.2], ["M9", 30.24, 16.2], ["M9", 105.84, 16.2], ["M9", 116.64, 16.2],
  ["M9", 192.24, 16.2], ["M9", 203.04, 16.2], ["M9", 278.64, 16.2], ["M9", 289.44, 16.2],
  ["M9", 19.44, 21.2], ["M9", 30.24, 21.2], ["M9", 105.84, 21.2], ["M9", 116.64, 21.2],
  ["M9", 192.24, 21.2], ["M9", 203.04, 21.2], ["M9", 278.64, 21.2], ["M9", 289.44, 21.2],
  ["M9", 19.44, 26.2], ["M9", 30.24, 26.2], ["M9", 105.84, 26.2], ["M9", 116.64, 26.2],
  ["M9", 192.24, 26.2], ["M9", 203.04, 26.2], ["M9", 278.64, 26.2], ["M9", 289.44, 26.2],
  ["M9", 62.64, 49.4], ["M9", 73.44, 49.4], ["M9", 149.04, 49.4], ["M9", 159.84, 49.4],
  ["M9", 235.44, 49.4], ["M9", 246.24, 49.4], ["M9", 321.84, 49.4], ["M9", 332.64, 49.4],
  ["M9", 62.64, 54.4], ["M9", 73.44, 54.4], ["M9", 149.04, 54.4], ["M9", 159.84, 54.4],
  ["M9", 235.44, 54.4], ["M9", 246.24, 54.4], ["M9", 321.84, 54.4], ["M9", 332.64, 54.4],
  ["M9", 62.64, 59.4], ["M9", 73.44, 59.4], ["M9", 149.04, 59.4], ["M9", 159.84, 59.4],
  ["M9", 235.44, 59.4], ["M9", 246.24, 59.4], ["M9", 321.84, 59.4], ["M9", 332.64, 59.4],
  ["M9", 62.64, 64.4], ["M9", 73.44, 64.4], ["M9", 149.04, 64.4], ["M9", 159.84, 64.4],
  ["M9", 235.44, 64.4], ["M9", 246.24, 64.4], ["M9", 321.84, 64.4], ["M9", 332.64, 64.4],
  ["M9", 62.64, 69.4], ["M9", 73.44, 69.4], ["M9", 149.04, 69.4], ["M9", 159.84, 69.4],
  ["M9", 235.44, 69.4], ["M9", 246.24, 69.4], ["M9", 321.84, 69.4], ["M9", 332.64, 69.4],
  ["M9", 19.44, 92.6], ["M9", 30.24, 92.6], ["M9", 105.84, 92.6], ["M9", 116.64, 92.6],
  ["M9", 192.24, 92.6], ["M9", 203.04, 92.6], ["M9", 278.64, 92.6], ["M9", 289.44, 92.6],
  ["M9", 19.44, 97.6], ["M9", 30.24, 97.6], ["M9", 105.84, 97.6], ["M9", 116.64, 97.6],
  ["M9", 192.24, 97.6], ["M9", 203.04, 97.6], ["M9", 278.64, 97.6], ["M9", 289.44, 97.6],
  ["M9", 19.44, 102.6], ["M9", 30.24, 102.6], ["M9", 105.84, 102.6], ["M9", 116.64, 102.6],
  ["M9", 192.24, 102.6], ["M9", 203.04, 102.6], ["M9", 278.64, 102.6], ["M9", 289.44, 102.6],
  ["M9", 19.44, 107.6], ["M9", 30.24, 107.6], ["M9", 105.84, 107.6], ["M9", 116.64, 107.6],
  ["M9", 192.24, 107.6], ["M9", 203.04, 107.6], ["M9", 278.64, 107.6], ["M9", 289.44, 107.6],
  ["M9", 19.44, 112.6], ["M9", 30.24, 112.6], ["M9", 105.84, 112.6], ["M9", 116.64, 112.6],
  ["M9", 192.24, 112.6], ["M9", 203.04, 112.6], ["M9", 278.64, 112.6], ["M9", 289.44, 112.6],
  ["M9", 62.64, 135.8], ["M9", 73.44, 135.8], ["M9", 149.04, 135.8], ["M9", 159.84, 135.8],
  ["M9", 235.44, 135.8], ["M9", 246.24, 135.8], ["M9", 321.84, 135.8], ["M9", 332.64, 135.8],
  ["M9", 62.64, 140.8], ["M9", 73.44, 140.8], ["M9", 149.04, 140.8], ["M9", 159.84, 140.8],
  ["M9", 235.44, 140.8], ["M9", 246.24, 140.8], ["M9", 321.84, 140.8], ["M9", 332.64, 140.8],
  ["M9", 62.64, 145.8], ["M9", 73.44, 145.8], ["M9", 149.04, 145.8], ["M9", 159.84, 145.8],
  ["M9", 235.44, 145.8], ["M9", 246.24, 145.8], ["M9", 321.84, 145.8], ["M9", 332.64, 145.8],
  ["M9", 62.64, 150.8], ["M9", 73.44, 150.8], ["M9", 149.04, 150.8], ["M9", 159.84, 150.8],
  ["M9", 235.44, 150.8], ["M9", 246.24, 150.8], ["M9", 321.84, 150.8], ["M9", 332.64, 150.8],
  ["M9", 62.64, 155.8], ["M9", 73.44, 155.8], ["M9", 149.04, 155.8], ["M9", 159.84, 155.8],
  ["M9", 235.44, 155.8], ["M9", 246.24, 155.8], ["M9", 321.84, 155.8], ["M9", 332.64, 155.8],
  ["M9", 19.44, 179], ["M9", 30.24, 179], ["M9", 105.84, 179], ["M9", 116.64, 179],
  ["M9", 192.24, 179], ["M9", 203.04, 179], ["M9", 278.64, 179], ["M9", 289.44, 179],
  ["M9", 19.44, 184], ["M9", 30.24, 184], ["M9", 105.84, 184], ["M9", 116.64, 184],
  ["M9", 192.24, 184], ["M9", 203.04, 184], ["M9", 278.64, 184], ["M9", 289.44, 184],
  ["M9", 19.44, 189], ["M9", 30.24, 189], ["M9", 105.84, 189], ["M9", 116.64, 189],
  ["M9", 192.24, 189], ["M9", 203.04, 189], ["M9", 278.64, 189], ["M9", 289.44, 189],
  ["M9", 19.44, 194], ["M9", 30.24, 194], ["M9", 105.84, 194], ["M9", 116.64, 194],
  ["M9", 192.24, 194], ["M9", 203.04, 194], ["M9", 278.64, 194], ["M9", 289.44, 194],
  ["M9", 19.44, 199], ["M9", 30.24, 199], ["M9", 105.84, 199], ["M9", 116.64, 199],
  ["M9", 192.24, 199], ["M9", 203.04, 199], ["M9", 278.64, 199], ["M9", 289.44, 199],
  ["M9", 62.64, 222.2], ["M9", 73.44, 222.2], ["M9", 149.04, 222.2], ["M9", 159.84, 222.2],
  ["M9", 235.44, 222.2], ["M9", 246.24, 222.2], ["M9", 321.84, 222.2], ["M9", 332.64, 222.2],
  ["M9", 62.64, 227.2], ["M9", 73.44, 227.2], ["M9", 149.04, 227.2], ["M9", 159.84, 227.2],
  ["M9", 235.44, 227.2], ["M9", 246.24, 227.2], ["M9", 321.84, 227.2], ["M9", 332.64, 227.2],
  ["M9", 62.64, 232.2], ["M9", 73.44, 232.2], ["M9", 149.04, 232.2], ["M9", 159.84, 232.2],
  ["M9", 235.44, 232.2], ["M9", 246.24, 232.2], ["M9", 321.84, 232.2], ["M9", 332.64, 232.2],
  ["M9", 62.64, 237.2], ["M9", 73.44, 237.2], ["M9", 149.04, 237.2], ["M9", 159.84, 237.2],
  ["M9", 235.44, 237.2], ["M9", 246.24, 237.2], ["M9", 321.84, 237.2], ["M9", 332.64, 237.2],
  ["M9", 62.64, 242.2], ["M9", 73.44, 242.2], ["M9", 149.04, 242.2], ["M9", 159.84, 242.2],
  ["M9", 235.44, 242.2], ["M9", 246.24, 242.2], ["M9", 321.84, 242.2], ["M9", 332.64, 242.2],
  ["M9", 19.44, 265.4], ["M9", 30.24, 265.4], ["M9", 105.84, 265.4], ["M9", 116.64, 265.4],
  ["M9", 192.24, 265.4], ["M9", 203.04, 265.4], ["M9", 278.64, 265.4], ["M9", 289.44, 265.4],
  ["M9", 19.44, 270.4], ["M9", 30.24, 270.4], ["M9", 105.84, 270.4], ["M9", 116.64, 270.4],
  ["M9", 192.24, 270.4], ["M9", 203.04, 270.4], ["M9", 278.64, 270.4], ["M9", 289.44, 270.4],
  ["M9", 19.44, 275.4], ["M9", 30.24, 275.4], ["M9", 105.84, 275.4], ["M9", 116.64, 275.4],
  ["M9", 192.24, 275.4], ["M9", 203.04, 275.4], ["M9", 278.64, 275.4], ["M9", 289.44, 275.4],
  ["M9", 19.44, 280.4], ["M9", 30.24, 280.4], ["M9", 105.84, 280.4], ["M9", 116.64, 280.4],
  ["M9", 192.24, 280.4], ["M9", 203.04, 280.4], ["M9", 278.64, 280.4], ["M9", 289.44, 280.4],
  ["M9", 19.44, 285.4], ["M9", 30.24, 285.4], ["M9", 105.84, 285.4], ["M9", 116.64, 285.4],
  ["M9", 192.24, 285.4], ["M9", 203.04, 285.4], ["M9", 278.64, 285.4], ["M9", 289.44, 285.4],
  ["M9", 62.64, 308.6], ["M9", 73.44, 308.6], ["M9", 149.04, 308.6], ["M9", 159.84, 308.6],
  ["M9", 235.44, 308.6], ["M9", 246.24, 308.6], ["M9", 321.84, 308.6], ["M9", 332.64, 308.6],
  ["M9", 62.64, 313.6], ["M9", 73.44, 313.6], ["M9", 149.04, 313.6], ["M9", 159.84, 313.6],
  ["M9", 235.44, 313.6], ["M9", 246.24, 313.6], ["M9", 321.84, 313.6], ["M9", 332.64, 313.6],
  ["M9", 62.64, 318.6], ["M9", 73.44, 318.6], ["M9", 149.04, 318.6], ["M9", 159.84, 318.6],
  ["M9", 235.44, 318.6], ["M9", 246.24, 318.6], ["M9", 321.84, 318.6], ["M9", 332.64, 318.6],
  ["M9", 62.64, 323.6], ["M9", 73.44, 323.6], ["M9", 149.04, 323.6], ["M9", 159.84, 323.6],
  ["M9", 235.44, 323.6], ["M9", 246.24, 323.6], ["M9", 321.84, 323.6], ["M9", 332.64, 323.6],
  ["M9", 62.64, 328.6], ["M9", 73.44, 328.6], ["M9", 149.04, 328.6], ["M9", 159.84, 328.6],
  ["M9", 235.44, 328.6], ["M9", 246.24, 328.6], ["M9", 321.84, 328.6], ["M9", 332.64, 328.6],
  ["M9", 19.44, 351.8], ["M9", 30.24, 351.8], ["M9", 105.84, 351.8], ["M9", 116.64, 351.8],
  ["M9", 192.24, 351.8], ["M9", 203.04, 351.8], ["M9", 278.64, 351.8], ["M9", 289.44, 351.8],
  ["M9", 19.44, 356.8], ["M9", 30.24, 356.8], ["M9", 105.84, 356.8], ["M9", 116.64, 356.8],
  ["M9", 192.24, 356.8], ["M9", 203.04, 356.8], ["M9", 278.64, 356.8], ["M9", 289.44, 356.8],
  ["M9", 19.44, 361.8], ["M9", 30.24, 361.8], ["M9", 105.84, 361.8], ["M9", 116.64, 361.8],
  ["M9", 192.24, 361.8], ["M9", 203.04, 361.8], ["M9", 278.64, 361.8], ["M9", 289.44, 361.8],
  ["M9", 19.44, 366.8], ["M9", 30.24, 366.8], ["M9", 105.84, 366.8], ["M9", 116.64, 366.8],
  ["M9", 192.24, 366.8], ["M9", 203.04, 366.8], ["M9", 278.64, 366.8], ["M9", 289.44, 366.8],
  ["M9", 19.44, 371.8], ["M9", 30.24, 371.8], ["M9", 105.84, 371.8], ["M9", 116.64, 371.8],
  ["M9", 192.24, 371.8], ["M9", 203.04, 371.8], ["M9", 278.64, 371.8], ["M9", 289.44, 371.8],
]
sources.VSS = [
  ["M9", 68.04, 6.2], ["M9", 78.84, 6.2], ["M9", 154.44, 6.2], ["M9", 165.24, 6.2],
  ["M9", 240.84, 6.2], ["M9", 251.64, 6.2], ["M9", 327.24, 6.2], ["M9", 338.04, 6.2],
  ["M9", 68.04, 11.2], ["M9", 78.84, 11.2], ["M9", 154.44, 11.2], ["M9", 165.24, 11.2],
  ["M9", 240.84, 11.2], ["M9", 251.64, 11.2], ["M9", 327.24, 11.2], ["M9", 338.04, 11.2],
  ["M9", 68.04, 16.2], ["M9", 78.84, 16.2], ["M9", 154.44, 16.2], ["M9", 165.24, 16.2],
  ["M9", 240.84, 16.2], ["M9", 251.64, 16.2], ["M9", 327.24, 16.2], ["M9", 338.04, 16.2],
  ["M9", 68.04, 21.2], ["M9", 78.84, 21.2], ["M9", 154.44, 21.2], ["M9", 165.24, 21.2],
  ["M9", 240.84, 21.2], ["M9", 251.64, 21.2], ["M9", 327.24, 21.2], ["M9", 338.04, 21.2],
  ["M9", 68.04, 26.2], ["M9", 78.84, 26.2], ["M9", 154.44, 26.2], ["M9", 165.24, 26.2],
  ["M9", 240.84, 26.2], ["M9", 251.64, 26.2], ["M9", 327.24, 26.2], ["M9", 338.04, 26.2],
  ["M9", 24.84, 49.4], ["M9", 35.64, 49.4], ["M9", 111.24, 49.4], ["M9", 122.04, 49.4],
  ["M9", 197.64, 49.4], ["M9", 208.44, 49.4], ["M9", 284.04, 49.4], ["M9", 294.84, 49.4],
  ["M9", 24.84, 54.4], ["M9", 35.64, 54.4], ["M9", 111.24, 54.4], ["M9", 122.04, 54.4],
  ["M9", 197.64, 54.4], ["M9", 208.44, 54.4], ["M9", 284.04, 54.4], ["M9", 294.84, 54.4],
  ["M9", 24.84, 59.4], ["M9", 35.64, 59.4], ["M9", 111.24, 59.4], ["M9", 122.04, 59.4],
  ["M9", 197.64, 59.4], ["M9", 208.44, 59.4], ["M9", 284.04, 59.4], ["M9", 294.84, 59.4],
  ["M9", 24.84, 64.4], ["M9", 35.64, 64.4], ["M9", 111.24, 64.4], ["M9", 122.04, 64.4],
  ["M9", 197.64, 64.4], ["M9", 208.44, 64.4], ["M9", 284.04, 64.4], ["M9", 294.84, 64.4],
  ["M9", 24.84, 69.4], ["M9", 35.64, 69.4], ["M9", 111.24, 69.4], ["M9", 122.04, 69.4],
  ["M9", 197.64, 69.4], ["M9", 208.44, 69.4], ["M9", 284.04, 69.4], ["M9", 294.84, 69.4],
  ["M9", 68.04, 92.6], ["M9", 78.84, 92.6], ["M9", 154.44, 92.6], ["M9", 165.24, 92.6],
  ["M9", 240.84, 92.6], ["M9", 251.64, 92.6], ["M9", 327.24, 92.6], ["M9", 338.04, 92.6],
  ["M9", 68.04, 97.6], ["M9", 78.84, 97.6], ["M9", 154.44, 97.6], ["M9", 165.24, 97.6],
  ["M9", 240.84, 97.6], ["M9", 251.64, 97.6], ["M9", 327.24, 97.6], ["M9", 338.04, 97.6],
  ["M9", 68.04, 102.6], ["M9", 78.84, 102.6], ["M9", 154.44, 102.6], ["M9", 165.24, 102.6],
  ["M9", 240.84, 102.6], ["M9", 251.64, 102.6], ["M9", 327.24, 102.6], ["M9", 338.04, 102.6],
  ["M9", 68.04, 107.6], ["M9", 78.84, 107.6], ["M9", 154.44, 107.6], ["M9", 165.24, 107.6],
  ["M9", 240.84, 107.6], ["M9", 251.64, 107.6], ["M9", 327.24, 107.6], ["M9", 338.04, 107.6],
  ["M9", 68.04, 112.6], ["M9", 78.84, 112.6], ["M9", 154.44, 112.6], ["M9", 165.24, 112.6],
  ["M9", 240.84, 112.6], ["M9", 251.64, 112.6], ["M9", 327.24, 112.6], ["M9", 338.04, 112.6],
  ["M9", 24.84, 135.8], ["M9", 35.64, 135.8], ["M9", 111.24, 135.8], ["M9", 122.04, 135.8],
  ["M9", 197.64, 135.8], ["M9", 208.44, 135.8], ["M9", 284.04, 135.8], ["M9", 294.84, 135.8],
  ["M9", 24.84, 140.8], ["M9", 35.64, 140.8], ["M9", 111.24, 140.8], ["M9", 122.04, 140.8],
  ["M9", 197.64, 140.8], ["M9", 208.44, 140.8], ["M9", 284.04, 140.8], ["M9", 294.84, 140.8],
  ["M9", 24.84, 145.8], ["M9", 35.64, 145.8], ["M9", 111.24, 145.8], ["M9", 122.04, 145.8],
  ["M9", 197.64, 145.8], ["M9", 208.44, 145.8], ["M9", 284.04, 145.8], ["M9", 294.84, 145.8],
  ["M9", 24.84, 150.8], ["M9", 35.64, 150.8], ["M9", 111.24, 150.8], ["M9", 122.04, 150.8],
  ["M9", 197.64, 150.8], ["M9", 208.44, 150.8], ["M9", 284.04, 150.8], ["M9", 294.84, 150.8],
  ["M9", 24.84, 155.8], ["M9", 35.64, 155.8], ["M9", 111.24, 155.8], ["M9", 122.04, 155.8],
  ["M9", 197.64, 155.8], ["M9", 208.44, 155.8], ["M9", 284.04, 155.8], ["M9", 294.84, 155.8],
  ["M9", 68.04, 179], ["M9", 78.84, 179], ["M9", 154.44, 179], ["M9", 165.24, 179],
  ["M9", 240.84, 179], ["M9", 251.64, 179], ["M9", 327.24, 179], ["M9", 338.04, 179],
  ["M9", 68.04, 184], ["M9", 78.84, 184], ["M9", 154.44, 184], ["M9", 165.24, 184],
  ["M9", 240.84, 184], ["M9", 251.64, 184], ["M9", 327.24, 184], ["M9", 338.04, 184],
  ["M9", 68.04, 189], ["M9", 78.84, 189], ["M9", 154.44, 189], ["M9", 165.24, 189],
  ["M9", 240.84, 189], ["M9", 251.64, 189], ["M9", 327.24, 189], ["M9", 338.04, 189],
  ["M9", 68.04, 194], ["M9", 78.84, 194], ["M9", 154.44, 194], ["M9", 165.24, 194],
  ["M9", 240.84, 194], ["M9", 251.64, 194], ["M9", 327.24, 194], ["M9", 338.04, 194],
  ["M9", 68.04, 199], ["M9", 78.84, 199], ["M9", 154.44, 199], ["M9", 165.24, 199],
  ["M9", 240.84, 199], ["M9", 251.64, 199], ["M9", 327.24, 199], ["M9", 338.04, 199],
  ["M9", 24.84, 222.2], ["M9", 35.64, 222.2], ["M9", 111.24, 222.2], ["M9", 122.04, 222.2],
  ["M9", 197.64, 222.2], ["M9", 208.44, 222.2], ["M9", 284.04, 222.2], ["M9", 294.84, 222.2],
  ["M9", 24.84, 227.2], ["M9", 35.64, 227.2], ["M9", 111.24, 227.2], ["M9", 122.04, 227.2],
  ["M9", 197.64, 227.2], ["M9", 208.44, 227.2], ["M9", 284.04, 227.2], ["M9", 294.84, 227.2],
  ["M9", 24.84, 232.2], ["M9", 35.64, 232.2], ["M9", 111.24, 232.2], ["M9", 122.04, 232.2],
  ["M9", 197.64, 232.2], ["M9", 208.44, 232.2], ["M9", 284.04, 232.2], ["M9", 294.84, 232.2],
  ["M9", 24.84, 237.2], ["M9", 35.64, 237.2], ["M9", 111.24, 237.2], ["M9", 122.04, 237.2],
  ["M9", 197.64, 237.2], ["M9", 208.44, 237.2], ["M9", 284.04, 237.2], ["M9", 294.84, 237.2],
  ["M9", 24.84, 242.2], ["M9", 35.64, 242.2], ["M9", 111.24, 242.2], ["M9", 122.04, 242.2],
  ["M9", 197.64, 242.2], ["M9", 208.44, 242.2], ["M9", 284.04, 242.2], ["M9", 294.84, 242.2],
  ["M9", 68.04, 265.4], ["M9", 78.84, 265.4], ["M9", 154.44, 265.4], ["M9", 165.24, 265.4],
  ["M9", 240.84, 265.4], ["M9", 251.64, 265.4], ["M9", 327.24, 265.4], ["M9", 338.04, 265.4],
  ["M9", 68.04, 270.4], ["M9", 78.84, 270.4], ["M9", 154.44, 270.4], ["M9", 165.24, 270.4],
  ["M9", 240.84, 270.4], ["M9", 251.64, 270.4], ["M9", 327.24, 270.4], ["M9", 338.04, 270.4],
  ["M9", 68.04, 275.4], ["M9", 78.84, 275.4], ["M9", 154.44, 275.4], ["M9", 165.24, 275.4],
  ["M9", 240.84, 275.4], ["M9", 251.64, 275.4], ["M9", 327.24, 275.4], ["M9", 338.04, 275.4],
  ["M9", 68.04, 280.4], ["M9", 78.84, 280.4], ["M9", 154.44, 280.4], ["M9", 165.24, 280.4],
  ["M9", 240.84, 280.4], ["M9", 251.64, 280.4], ["M9", 327.24, 280.4], ["M9", 338.04, 280.4],
  ["M9", 68.04, 285.4], ["M9", 78.84, 285.4], ["M9", 154.44, 285.4], ["M9", 165.24, 285.4],
  ["M9", 240.84, 285.4], ["M9", 251.64, 285.4], ["M9", 327.24, 285.4], ["M9", 338.04, 285.4],
  ["M9", 24.84, 308.6], ["M9", 35.64, 308.6], ["M9", 111.24, 308.6], ["M9", 122.04, 308.6],
  ["M9", 197.64, 308.6], ["M9", 208.44, 308.6], ["M9", 284.04, 308.6], ["M9", 294.84, 308.6],
  ["M9", 24.84, 313.6], ["M9", 35.64, 313.6], ["M9", 111.24, 313.6], ["M9", 122.04, 313.6],
  ["M9", 197.64, 313.6], ["M9", 208.44, 313.6], ["M9", 284.04, 313.6], ["M9", 294.84, 313.6],
  ["M9", 24.84, 318.6], ["M9", 35.64, 318.6], ["M9", 111.24, 318.6], ["M9", 122.04, 318.6],
  ["M9", 197.64, 318.6], ["M9", 208.44, 318.6], ["M9", 284.04, 318.6], ["M9", 294.84, 318.6],
  ["M9", 24.84, 323.6], ["M9", 35.64, 323.6], ["M9", 111.24, 323.6], ["M9", 122.04, 323.6],
  ["M9", 197.64, 323.6], ["M9", 208.44, 323.6], ["M9", 284.04, 323.6], ["M9", 294.84, 323.6],
  ["M9", 24.84, 328.6], ["M9", 35.64, 328.6], ["M9", 111.24, 328.6], ["M9", 122.04, 328.6],
  ["M9", 197.64, 328.6], ["M9", 208.44, 328.6], ["M9", 284.04, 328.6], ["M9", 294.84, 328.6],
  ["M9", 68.04, 351.8], ["M9", 78.84, 351.8], ["M9", 154.44, 351.8], ["M9", 165.24, 351.8],
  ["M9", 240.84, 351.8], ["M9", 251.64, 351.8], ["M9", 327.24, 351.8], ["M9", 338.04, 351.8],
  ["M9", 68.04, 356.8], ["M9", 78.84, 356.8], ["M9", 154.44, 356.8], ["M9", 165.24, 356.8],
  ["M9", 240.84, 356.8], ["M9", 251.64, 356.8], ["M9", 327.24, 356.8], ["M9", 338.04, 356.8],
  ["M9", 68.04, 361.8], ["M9", 78.84, 361.8], ["M9", 154.44, 361.8], ["M9", 165.24, 361.8],
  ["M9", 240.84, 361.8], ["M9", 251.64, 361.8], ["M9", 327.24, 361.8], ["M9", 338.04, 361.8],
  ["M9", 68.04, 366.8], ["M9", 78.84, 366.8], ["M9", 154.44, 366.8], ["M9", 165.24, 366.8],
  ["M9", 240.84, 366.8], ["M9", 251.64, 366.8], ["M9", 327.24, 366.8], ["M9", 338.04, 366.8],
  ["M9", 68.04, 371.8], ["M9", 78.84, 371.8], ["M9", 154.44, 371.8], ["M9", 165.24, 371.8],
  ["M9", 240.84, 371.8], ["M9", 251.64, 371.8], ["M9", 327.24, 371.8], ["M9", 338.04, 371.8],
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
