include = "signoff/rxbf_top.limits.toml"
design = "designs/rxbf_top.json"

[files]
synth = "build/synth/rxbf_top/rxbf_top.v"
def = "build/rxbf_top/6_final.def"
gds = "build/rxbf_top/6_final.gds"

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
lef = "build/views/rxbf_tile.lef"
gds = "build/rxbf_tile/6_final.gds"
lib = { slow = "build/views/rxbf_tile_SS.lib", typical = "build/views/rxbf_tile_TT.lib", fast = "build/views/rxbf_tile_FF.lib" }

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
reason = "The window start and length shadows are written on ring_clk only while armed is low, and the sequencer copies them to its active registers on clk only in a swap, which it starts only while the synchronised armed is high."

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The top's own flops are swapped to scan flops after the floorplan and stitched into the chains after global placement, so the synthesised netlist and the RTL have neither."

# POWER
# Bumps of 20 um on a 43.2 um grid over the block, VDD and VSS alternating like a checkerboard.
# Each bump feeds the M9 straps of its own net that pass under it, at the bump's centre row.
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
sources.VDD = [
  ["M9", 19.44, 21.6], ["M9", 30.24, 21.6], ["M9", 105.84, 21.6], ["M9", 116.64, 21.6],
  ["M9", 192.24, 21.6], ["M9", 203.04, 21.6], ["M9", 278.64, 21.6], ["M9", 289.44, 21.6],
  ["M9", 62.64, 64.8], ["M9", 73.44, 64.8], ["M9", 149.04, 64.8], ["M9", 159.84, 64.8],
  ["M9", 235.44, 64.8], ["M9", 246.24, 64.8], ["M9", 321.84, 64.8], ["M9", 332.64, 64.8],
  ["M9", 19.44, 108], ["M9", 30.24, 108], ["M9", 105.84, 108], ["M9", 116.64, 108],
  ["M9", 192.24, 108], ["M9", 203.04, 108], ["M9", 278.64, 108], ["M9", 289.44, 108],
  ["M9", 62.64, 151.2], ["M9", 73.44, 151.2], ["M9", 149.04, 151.2], ["M9", 159.84, 151.2],
  ["M9", 235.44, 151.2], ["M9", 246.24, 151.2], ["M9", 321.84, 151.2], ["M9", 332.64, 151.2],
  ["M9", 19.44, 194.4], ["M9", 30.24, 194.4], ["M9", 105.84, 194.4], ["M9", 116.64, 194.4],
  ["M9", 192.24, 194.4], ["M9", 203.04, 194.4], ["M9", 278.64, 194.4], ["M9", 289.44, 194.4],
  ["M9", 62.64, 237.6], ["M9", 73.44, 237.6], ["M9", 149.04, 237.6], ["M9", 159.84, 237.6],
  ["M9", 235.44, 237.6], ["M9", 246.24, 237.6], ["M9", 321.84, 237.6], ["M9", 332.64, 237.6],
  ["M9", 19.44, 280.8], ["M9", 30.24, 280.8], ["M9", 105.84, 280.8], ["M9", 116.64, 280.8],
  ["M9", 192.24, 280.8], ["M9", 203.04, 280.8], ["M9", 278.64, 280.8], ["M9", 289.44, 280.8],
  ["M9", 62.64, 324], ["M9", 73.44, 324], ["M9", 149.04, 324], ["M9", 159.84, 324],
  ["M9", 235.44, 324], ["M9", 246.24, 324], ["M9", 321.84, 324], ["M9", 332.64, 324],
]
sources.VSS = [
  ["M9", 57.24, 21.6], ["M9", 68.04, 21.6], ["M9", 143.64, 21.6], ["M9", 154.44, 21.6],
  ["M9", 230.04, 21.6], ["M9", 240.84, 21.6], ["M9", 316.44, 21.6], ["M9", 327.24, 21.6],
  ["M9", 14.04, 64.8], ["M9", 24.84, 64.8], ["M9", 100.44, 64.8], ["M9", 111.24, 64.8],
  ["M9", 186.84, 64.8], ["M9", 197.64, 64.8], ["M9", 273.24, 64.8], ["M9", 284.04, 64.8],
  ["M9", 57.24, 108], ["M9", 68.04, 108], ["M9", 143.64, 108], ["M9", 154.44, 108],
  ["M9", 230.04, 108], ["M9", 240.84, 108], ["M9", 316.44, 108], ["M9", 327.24, 108],
  ["M9", 14.04, 151.2], ["M9", 24.84, 151.2], ["M9", 100.44, 151.2], ["M9", 111.24, 151.2],
  ["M9", 186.84, 151.2], ["M9", 197.64, 151.2], ["M9", 273.24, 151.2], ["M9", 284.04, 151.2],
  ["M9", 57.24, 194.4], ["M9", 68.04, 194.4], ["M9", 143.64, 194.4], ["M9", 154.44, 194.4],
  ["M9", 230.04, 194.4], ["M9", 240.84, 194.4], ["M9", 316.44, 194.4], ["M9", 327.24, 194.4],
  ["M9", 14.04, 237.6], ["M9", 24.84, 237.6], ["M9", 100.44, 237.6], ["M9", 111.24, 237.6],
  ["M9", 186.84, 237.6], ["M9", 197.64, 237.6], ["M9", 273.24, 237.6], ["M9", 284.04, 237.6],
  ["M9", 57.24, 280.8], ["M9", 68.04, 280.8], ["M9", 143.64, 280.8], ["M9", 154.44, 280.8],
  ["M9", 230.04, 280.8], ["M9", 240.84, 280.8], ["M9", 316.44, 280.8], ["M9", 327.24, 280.8],
  ["M9", 14.04, 324], ["M9", 24.84, 324], ["M9", 100.44, 324], ["M9", 111.24, 324],
  ["M9", 186.84, 324], ["M9", 197.64, 324], ["M9", 273.24, 324], ["M9", 284.04, 324],
]
