# FLAT DESIGN
# The top's netlist is linked with the tile's, which serves all sixteen copies, so that every path
# across a tile's edge is timed through the tile's own cells. Liberty comes once a corner.
proc load_flat_design {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [input_files ${corner}_LIB_FILES] {
      read_liberty -corner $corner $lib
    }
  }
  read_verilog [input_file TILE_NETLIST]
  read_verilog [input_file TOP_NETLIST]
  link_design -hier rxbf_top
  for {set patch 0} {$patch < 16} {incr patch} {
    if {[llength [get_cells -quiet u_tile_$patch]] != 1} {
      error "the top has no instance u_tile_$patch"
    }
  }
}

# CONSTRAINTS AND PARASITICS
# Behind a built tree the port budgets count from the registers' mean clock arrival, as in the
# flow. Here the mean takes in the tiles' registers too, which the top's own timing sees only as
# macros. The top's parasitics come first, then the tile's once a copy under its instance path. The
# SPEF is read after the SDC, because a later set_load is timed wrongly until it is read again.
proc constrain_flat_design {sdc} {
  set ::clock_tree_built [expr {$::env(CLOCK_TREE) == 1}]
  read_sdc $sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  read_spef [input_file TOP_SPEF]
  set tile_spef [input_file TILE_SPEF]
  for {set patch 0} {$patch < 16} {incr patch} {
    read_spef -path u_tile_$patch $tile_spef
  }
}
