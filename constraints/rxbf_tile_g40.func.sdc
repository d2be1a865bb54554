# The 40 MS/s grade's core clock, 32 times the sample rate.
set mission_period 781.25
source constraints/rxbf_tile.func.sdc
source constraints/rxbf_tile_g40.inputs.sdc
