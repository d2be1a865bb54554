include = "signoff/rxbf_tile_lp.limits.toml"
design = "designs/rxbf_tile_metal.json"

# FIX IN METAL
# Release 1.5: release 1.4's routed tile with the beam sums' ties taken to even, wired from its
# spare cells by eco/metal/round_even.tcl and routed again on its own layers. Equivalence compares
# the layout with the patched RTL's netlist.
[files]
synth = "build/metal/synth/rxbf_tile/rxbf_tile.v"
def = "build/metal/rxbf_tile/6_final.def"
gds = "build/metal/rxbf_tile/6_final.gds"

# The start is the DEF that release 1.4's final stage wrote beside its database. Only the wires
# and vias of the tile's routing layers, M2 to M5 and V1 to V4, may change, so every other layer
# is held but M1, where each new V1 via to a cell pin lands its lower enclosure.
[frozen]
start = "build/spare/rxbf_tile/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V0", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

# GOALS OF THE FIX
# No cell is added, removed, moved or resized, and slack keeps the low-power build's Margins.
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

# OUTLINE
# The outline of the first full pass, the 35 MS/s tile's 80.46 um square.
[[goal]]
figure = "die_area_um2"
max = 6473.82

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
reason = "The scan flops are swapped in after the floorplan and the chains are stitched after global placement, so the synthesised netlist and the RTL have neither."

# POWER
[power]
workload = "+test=tile_workload +cases=build/metal/cases"

# DESIGN REVIEW FAULTS
# A fault in release 1.0's or release 1.1's RTL reaches release 1.5's copy when it is patched
# again.
[[fault]]
patch = "tests/faults/shared_offset.patch"
build = "make eco-src round-src"
fails = "bench"

[[fault]]
patch = "tests/faults/clamp_unmuted.patch"
build = "make round-src"
fails = "bench"

[[fault]]
patch = "tests/faults/tie_at_rail.patch"
fails = "bench"

# One cell of the fix swapped to LVT in a copy of the fixed layout, footprint and place kept:
# only base_layers and cells_resized can see it.
[[fault]]
name = "metal_fix_resized"
build = "python3 tests/faults/resize_fix_cell.py build/metal/rxbf_tile/6_final.def round_data"
fails = "frozen"
