# HOLD PADDING
# The router's hold repair also pads ends that meet the margin narrowly, and at the top that took
# over a thousand buffers at global routing for two ends that missed. A build that sets
# HOLD_REPAIR_MISSES_ONLY = 1 has it buffer only the ends that miss the margin.
if {[info exists ::setting(HOLD_REPAIR_MISSES_ONLY)] && $::setting(HOLD_REPAIR_MISSES_ONLY)} {
  set ::hold_repair_options -hold_missed_only
}
