source checks/check_result.tcl

run_check channels {
  read_cell_lefs
  read_def [input_file TOP_DEF]
  set block [ord::get_db_block]

  # TILES
  set tiles {}
  foreach instance [$block getInsts] {
    if {[regexp {^u_tile_(\d+)$} [$instance getName] -> patch]} {
      if {![$instance isPlaced]} {
        error "u_tile_$patch is not placed"
      }
      dict set tiles $patch [$instance getBBox]
    }
  }
  for {set patch 0} {$patch < 16} {incr patch} {
    if {![dict exists $tiles $patch]} {
      error "no instance u_tile_$patch"
    }
  }

  # GAPS
  # Each tile to its east neighbour in the same row and its south neighbour in the same column:
  # 12 channels of each direction.
  set gaps {}
  for {set patch 0} {$patch < 16} {incr patch} {
    set box [dict get $tiles $patch]
    if {$patch % 4 < 3} {
      lappend gaps [microns [expr {[[dict get $tiles [expr {$patch + 1}]] xMin] - [$box xMax]}]]
    }
    if {$patch / 4 < 3} {
      lappend gaps [microns [expr {[$box yMin] - [[dict get $tiles [expr {$patch + 4}]] yMax]}]]
    }
  }
  set narrowest [tcl::mathfunc::min {*}$gaps]
  set widest [tcl::mathfunc::max {*}$gaps]
  list [expr {$narrowest > 0 && $widest <= 10.0}] \
    [format "%d channels of %.3f to %.3f um (above 0, at most 10)" [llength $gaps] $narrowest $widest]
}
