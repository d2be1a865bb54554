include = "signoff/rxbf_tile_d16.limits.toml"
design = "designs/rxbf_tile_d16.json"

# D16 DERIVATIVE
# Release 2.0 at LINE_DEPTH 16 (the package of rtl/d16), on the 71.28 um tile in build/d16, with
# cases written at depth 16. The locked limits hold its outline, area, power and margin goals.
[files]
synth = "build/d16/synth/rxbf_tile/rxbf_tile.v"
def = "build/d16/rxbf_tile/6_final.def"
gds = "build/d16/rxbf_tile/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rxbf_tile_lp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxbf_tile_lp.shift.sdc"]

# PORT BUDGETS
# The same shares of the period as the tile's SDC. Ports that face the top's registers in the
# channel beside the tile keep 40% outside, and ports that pass from tile to tile keep 55% on
# each side, so that the two tiles and the channel share one period. Data on the clk inputs
# arrives no earlier than a tenth of the period.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["smp_*", "seq_*", "rst_n"]
input_pct = [10, 40]

[[timing.port]]
name = ["bsum_*"]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]"]
input_pct = [10, 55]

[[timing.port]]
name = ["ring_*", "scan_*"]
input_pct = [0, 55]
output_pct = [0, 55]

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["u_ring_node.g_beam*"]
reason = "The shadow registers (tracker seeds, apodization, coarse offsets) are written on ring_clk and copied to the active registers and trackers on clk only in the cycle after seq_swap. The top raises seq_swap only while its synchronised armed level is high, and the ring writes no shadow while armed, so the shadows are stable whenever they are sampled. The qualifying synchroniser is in the top, so the tile alone cannot show it."

[[crossing]]
scheme = "static"
from = ["ring_node"]
reason = "ring_node is tied at the top to the patch index and never changes."

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "The tile has no logic that test mode changes: its resets are synchronous and come from the top's synchronisers, and its clock gates take scan_en. The port stays so that every tile carries the top's whole scan interface."

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flops are swapped in after the floorplan, the chains are stitched after global placement and stitched again in the order of the clock tree, so the synthesised netlist and the RTL have neither."

# POWER
[power]
workload = "+test=tile_workload +cases=build/d16/cases"

# DESIGN REVIEW FAULTS
[[fault]]
patch = "tests/faults/shared_offset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/area_clamp_unmuted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/area_tie_at_rail.patch"
fails = "bench"
