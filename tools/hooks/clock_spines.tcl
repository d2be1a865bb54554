# SPINE ROUTING
# Each kind of the top's tile clock spine segment goes on the spine layers, and the router matches
# its sixteen nets in length.
foreach kind {drive turn near} {
  set pins [get_pins -of_objects [get_cells tile_*_clock_${kind}*] -filter "direction == output"]
  set_net_routing -layers $::setting(SPINE_LAYERS) -match_length $::setting(SPINE_LENGTH_MATCH) \
    [get_nets -of_objects $pins]
}

# SCAN ENTRIES
# The nets from the scan_in pins to the chains' first tiles go on the upper layers too. Buffers
# that repair adds later take the setting over.
set_net_routing -layers $::setting(SCAN_ENTRY_LAYERS) [get_nets $::scan_entry_nets]
