include = "signoff/rxbf_tile.limits.toml"
design = "designs/rxbf_tile_eco.json"

# RELEASE 1.1 ECO
# The tile of release 1.0 with the clamp mute added by eco/mute_clamped.tcl. Equivalence compares
# the layout with the patched RTL's netlist.
[files]
synth = "build/eco/synth/rxbf_tile/rxbf_tile.v"
def = "build/eco/rxbf_tile/6_final.def"
gds = "build/eco/rxbf_tile/6_final.gds"

# The start is the DEF that the release 1.0 final stage wrote beside its database, because the
# sign-off reader cannot open the router's newer database schema.
[frozen]
start = "build/rxbf_tile/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_tap_select.clamped$_DFF_P_", "clamped_5$_DFF_P_", "clamped_6$_DFF_P_"]
reason = "The three flag flops are new sinks of two leaf nets of the clock tree. No clock tree cell is added, removed or moved."

# GOALS OF THE ECO
# The ECO adds the flag's 20 cells and no hold buffer, and moves or removes no cell of release 1.0.
# Slack must stay at or above the release 1.0 figures of the specification's Margins table.
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.056775

[[goal]]
figure = "hold_slack_ns"
min = 0.009132

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rxbf_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxbf_tile.shift.sdc"]

# PORT BUDGETS
# The same shares of the period as the tile's SDC. Ports that face the top's registers in the
# channel beside the tile keep 40% outside, and ports that pass from tile to tile keep 55% on
# each side, so that the two tiles and the channel share one period.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["smp_*", "seq_*", "rst_n"]
input_pct = [0, 40]

[[timing.port]]
name = ["bsum_*"]
output_pct = [0, 40]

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
workload = "test=tile_workload"

# DESIGN REVIEW FAULTS
# A fault in the release 1.0 RTL reaches the ECO's sources when they are patched again.
[[fault]]
patch = "tests/faults/shared_offset.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/clamp_unmuted.patch"
fails = "bench"
