source flow/load.tcl
load_stage $::env(VIEW_STAGE)

# Every layer that the tile uses is blocked over its whole area, so the top routes across it
# only on M6 and M7 and reaches the tile at its pins alone.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
