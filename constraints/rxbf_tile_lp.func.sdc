# The low-power build keeps the 35 MS/s constraints and adds its own input hold budget.
source constraints/rxbf_tile.func.sdc
source constraints/rxbf_tile_lp.inputs.sdc
