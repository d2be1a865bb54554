source checks/check_result.tcl

run_check tile_shape {
  read_cell_lefs
  read_def [input_file TILE_DEF]
  set block [ord::get_db_block]

  # SQUARE DIE
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]

  # UTILIZATION
  # Standard cells and taps over the core, fill and decap left out. The target is 60% after
  # routing, and the rounding of the core side to whole row pairs moves it by about one point.
  set core [$block getCoreArea]
  set cell_area 0.0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $cell_area / ([microns [$core dx]] * [microns [$core dy]])}]
  if {$cell_area == 0} {
    error "no standard cell in the DEF"
  }

  set square [expr {[$die dx] == [$die dy]}]
  set near [expr {$utilization >= 58.0 && $utilization <= 62.0}]
  list [expr {$square && $near}] \
    [format "%.2f x %.2f um die, %.1f%% of the core (square, 58 to 62%%)" $width $height $utilization]
}
