source flow/load.tcl
source scripts/scan_swap.tcl

read_verilog $::env(NETLIST)
link_design $level

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DIE SIZE
# The core is sized for the cell area after the scan swap, grown by the margin that taps, port
# and repair buffers, the clock tree and hold buffers will take, at the target utilization.
set cell_area 0.0
set swap_area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[is_flop $master]} {
    set twin [[ord::get_db] findMaster [scan_twin [$master getName]]]
    if {$twin ne "NULL"} {
      set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
  }
  set swap_area [expr {$swap_area + $area}]
}
set core_area [expr {$swap_area * (1 + $setting(GROWTH_MARGIN) / 100.0) / ($setting(UTILIZATION) / 100.0)}]
set core_margin $setting(CORE_MARGIN)

# The core side is a whole number of row pairs (0.54 um), which also lies on the site and M1 track
# grid, so the rails at the core's top and bottom edges are the same net and the layout is
# symmetric about the die's centre lines.
set core_side [expr {$setting(SIDE_STEP) * ceil(sqrt($core_area) / $setting(SIDE_STEP))}]
set side [expr {$core_side + 2 * $core_margin}]

# A fixed die keeps another grade's outline, and its utilization is then only reported.
if {[info exists setting(DIE_SIDE)]} {
  set side $setting(DIE_SIDE)
}
set inner [expr {$side - $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $side $side] \
  -core_area [list $core_margin $core_margin $inner $inner]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
load_constraints

# TAPS
tapcell -distance $setting(TAP_DISTANCE) \
  -tapcell_master $setting(TAP_CELL) \
  -endcap_master $setting(TAP_CELL)

# PINS
# Samples and sequencing arrive from the north, sums, ring control and scan leave south, and the
# ring passes west to east. Each edge's ports are spread evenly in the order of its list, bus bits
# in index order, so the column bus bits of patch column c sit west of those of column c + 1.
proc edge_ports {block names} {
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list -1 $port]
      } elseif {[string first "$name\[" $port] == 0 && [regexp {\[(\d+)\]$} $port -> index]} {
        lappend bits [list $index $port]
      }
    }
    if {![llength $bits]} {
      error "no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

proc spread_pins {ports layer edge side first last} {
  set count [llength $ports]
  set step [expr {($last - $first) / max($count - 1, 1)}]
  set position $first
  foreach port $ports {
    switch $edge {
      north { set location [list $position $side] }
      south { set location [list $position 0] }
      west { set location [list 0 $position] }
      east { set location [list $side $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set margin $setting(PIN_CORNER_MARGIN)
set vertical $setting(VERTICAL_PIN_LAYER)
set horizontal $setting(HORIZONTAL_PIN_LAYER)
spread_pins [edge_ports $block $setting(NORTH_PINS)] $vertical north $side $margin [expr {$side - $margin}]
spread_pins [edge_ports $block $setting(WEST_PINS)] $horizontal west $side $margin [expr {$side - $margin}]
spread_pins [edge_ports $block $setting(EAST_PINS)] $horizontal east $side $margin [expr {$side - $margin}]

# The clock pin sits next to the south-east corner, so that the mirrored copies in a quadrant of
# the array bring their four clock pins together at the quadrant's centre. rst_n comes just west
# of it, and the other south ports fill the rest of the edge.
set corner_ports [edge_ports $block $setting(CORNER_PINS)]
set corner_start [expr {$side - 1.0 - 0.5 * ([llength $corner_ports] - 1)}]
spread_pins $corner_ports $vertical south $side $corner_start [expr {$side - 1.0}]
spread_pins [edge_ports $block $setting(SOUTH_PINS)] $vertical south $side $margin [expr {$corner_start - $margin}]

# SCAN SWAP
lassign [swap_scan_flops $block $setting(SCAN_EXCLUDE)] swapped kept

# SPARE GROUPS
# A grade can fix groups of spare cells on a grid over the core, for later fixes in metal alone.
# They come after the scan swap, so that their flops stay plain registers and join no chain.
set spare_groups {}
if {[info exists setting(SPARE_GRID)]} {
  source scripts/spare_cells.tcl
  set rows [spare_free_rows $block 0]
  lassign $setting(SPARE_GRID) columns grid_rows
  set core_box [$block getCoreArea]
  set pitch_x [expr {[$core_box dx] / double($columns)}]
  set pitch_y [expr {[$core_box dy] / double($grid_rows)}]
  for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round([$core_box xMin] + ($column + 0.5) * $pitch_x)}]
      set y [expr {round([$core_box yMin] + ($row + 0.5) * $pitch_y)}]
      set name $setting(SPARE_PREFIX)${column}_$row
      place_spare_group $block rows $name $x $y $setting(SPARE_CELLS) $setting(SPARE_TIE)
      lappend spare_groups $name
    }
  }
}

# REPORT
set report [open $build_dir/reports/1_floorplan.rpt w]
set placed_area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_box [$block getCoreArea]
set core_real [expr {[$core_box dx] * [$core_box dy] / double($dbu * $dbu)}]
puts $report [format "synthesized cell area   %10.1f um2" $cell_area]
puts $report [format "after scan swap         %10.1f um2" $swap_area]
puts $report [format "growth margin           %10d %%" $setting(GROWTH_MARGIN)]
puts $report [format "die                     %10.2f x %.2f um%s" $side $side \
  [expr {[info exists setting(DIE_SIDE)] ? " (fixed)" : ""}]]
puts $report [format "core                    %10.2f x %.2f um" [expr {[$core_box dx] / double($dbu)}] [expr {[$core_box dy] / double($dbu)}]]
puts $report [format "cells with taps         %10.1f um2" $placed_area]
puts $report [format "utilization now         %10.1f %%" [expr {100.0 * $placed_area / $core_real}]]
puts $report [format "utilization with margin %10.1f %%" [expr {100.0 * ($placed_area + $swap_area * $setting(GROWTH_MARGIN) / 100.0) / $core_real}]]
puts $report [format "scan flops              %10d" $swapped]
puts $report "flops kept out of scan  [llength $kept] $kept"
if {[llength $spare_groups]} {
  puts $report [format "spare groups            %10d of %d cells on a %s grid" [llength $spare_groups] \
    [expr {[llength $setting(SPARE_CELLS)] + 1}] [join $setting(SPARE_GRID) " x "]]
}
close $report

save_stage 1_floorplan
