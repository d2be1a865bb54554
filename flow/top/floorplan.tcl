source flow/load.tcl
source scripts/scan_swap.tcl

read_verilog $::env(NETLIST)
link_design $level

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DIE
# The die follows from the tile's size: four tiles by four with channels between them, a band at
# the north edge for the sample input register and one at the south edge for the ring bridge and
# the gather's last stages and output registers. Sides are whole sites and whole rows.
set tile_master [$db findMaster rxbf_tile]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set channel $setting(CHANNEL)
set side_margin $setting(SIDE_MARGIN)
set site_width 0.054
set row_height 0.27

set die_width [expr {2 * $side_margin + 4 * $tile_width + 3 * $channel}]
set die_height [expr {$setting(NORTH_BAND) + $setting(SOUTH_BAND) + 4 * $tile_height + 3 * $channel}]
set die_width [expr {$site_width * ceil($die_width / $site_width - 1e-6)}]
set die_height [expr {$row_height * ceil($die_height / $row_height - 1e-6)}]
set margin_x [expr {$setting(CORE_MARGIN_SITES) * $site_width}]
set margin_y [expr {$setting(CORE_MARGIN_ROWS) * $row_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
load_constraints

# TILES
# Tile p stands at row p / 4 and column p % 4, row 0 at the north edge and column 0 at the west.
# Columns alternate R0 and MY and rows alternate R0 and MX, so the south-east clock pins of each
# quadrant's four tiles meet at the quadrant's centre.
set array_top [expr {$die_height - $setting(NORTH_BAND)}]
set tiles {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ne "rxbf_tile"} {
    continue
  }
  if {![regexp {^u_tile_(\d+)$} [$instance getName] -> patch] || $patch > 15} {
    error "tile instance [$instance getName] is not named u_tile_0 to u_tile_15"
  }
  set row [expr {$patch / 4}]
  set column [expr {$patch % 4}]
  set x [expr {$side_margin + $column * ($tile_width + $channel)}]
  set y [expr {$array_top - ($row + 1) * $tile_height - $row * $channel}]
  set orientation [lindex {R0 MY MX R180} [expr {$column % 2 + 2 * ($row % 2)}]]
  place_macro -macro_name [$instance getName] -location [list $x $y] -orientation $orientation
  $instance setPlacementStatus FIRM
  dict set tiles $patch $instance
}
if {[dict size $tiles] != 16} {
  error "found [dict size $tiles] tiles, not 16"
}

# Placement moves each tile onto the routing tracks, so the channels are measured afterwards.
set widest 0.0
for {set patch 0} {$patch < 16} {incr patch} {
  set box [[dict get $tiles $patch] getBBox]
  if {$patch % 4 != 3} {
    set east [[[dict get $tiles [expr {$patch + 1}]] getBBox] xMin]
    set widest [expr {max($widest, ($east - [$box xMax]) / double($dbu))}]
  }
  if {$patch < 12} {
    set south [[[dict get $tiles [expr {$patch + 4}]] getBBox] yMax]
    set widest [expr {max($widest, ([$box yMin] - $south) / double($dbu))}]
  }
}
if {$widest > 10.0} {
  error [format "channel of %.3f um between tiles, above 10 um" $widest]
}

# TAPS
tapcell -distance $setting(TAP_DISTANCE) \
  -tapcell_master $setting(TAP_CELL) \
  -endcap_master $setting(TAP_CELL) \
  -halo_width_x $setting(TILE_HALO) -halo_width_y $setting(TILE_HALO)

# TILE CLOCK GATES
# The gate of each tile is the cell that drives its clk pin. The sixteen sit in a block of four
# rows at the array centre, where the two centre channels cross, so that the gated nets to the
# four quadrant centres are of equal length.
set centre_x [expr {$side_margin + 2 * $tile_width + 1.5 * $channel}]
set centre_y [expr {$array_top - 2 * $tile_height - 1.5 * $channel}]
set centre_row [expr {round($centre_y / $row_height)}]
set gate_pitch $setting(GATE_PITCH)

# On some outlines a tap cell falls in the block, so the whole block moves sideways by the fewest
# sites that clear every tap, and keeps its symmetry.
set taps {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] eq $setting(TAP_CELL)} {
    set box [$instance getBBox]
    lappend taps [list [$box yMin] [$box xMin] [$box xMax]]
  }
}
proc gates_clear {taps boxes dbu} {
  foreach box $boxes {
    lassign $box x y width
    set left [expr {round($x * $dbu)}]
    set right [expr {round(($x + $width) * $dbu)}]
    set bottom [expr {round($y * $dbu)}]
    foreach tap $taps {
      lassign $tap tap_y tap_left tap_right
      if {$tap_y == $bottom && $tap_left < $right && $tap_right > $left} {
        return 0
      }
    }
  }
  return 1
}
set gate_widths {}
dict for {patch tile} $tiles {
  foreach iterm [[[$tile findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set gate_widths $patch [expr {double([[[$iterm getInst] getMaster] getWidth]) / $dbu}]
    }
  }
}
set gate_shift 0.0
foreach sites {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
  set boxes {}
  dict for {patch width} $gate_widths {
    set x [expr {$centre_x + ($patch % 4 - 1.5) * $gate_pitch - $width / 2 + $sites * $site_width}]
    set x [expr {$site_width * round($x / $site_width)}]
    lappend boxes [list $x [expr {($centre_row + $patch / 4 - 2) * $row_height}] $width]
  }
  if {[gates_clear $taps $boxes $dbu]} {
    set gate_shift [expr {$sites * $site_width}]
    break
  }
}
puts [format "tile clock gates moved %.3f um to clear the taps" $gate_shift]

set gates {}
dict for {patch tile} $tiles {
  set gate ""
  foreach iterm [[[$tile findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "clk of u_tile_$patch is not driven by a clock gate"
  }
  set gate_width [expr {double([[$gate getMaster] getWidth]) / $dbu}]
  set x [expr {$centre_x + ($patch % 4 - 1.5) * $gate_pitch - $gate_width / 2 + $gate_shift}]
  set x [expr {$site_width * round($x / $site_width)}]
  set y [expr {($centre_row + $patch / 4 - 2) * $row_height}]
  set orientation R0
  foreach placement_row [$block getRows] {
    lassign [$placement_row getOrigin] row_x row_y
    if {$row_y == round($y * $dbu) && $row_x <= round($x * $dbu)} {
      set orientation [$placement_row getOrient]
    }
  }
  place_inst -name [$gate getName] -location [list $x $y] -orientation $orientation -status FIRM
  lappend gates [$gate getName]
}

# SCAN SWAP
# The reset synchronisers stay plain flops, as they are the only registers left out of scan. The
# tiles are on the exclusion list too, because their timing views make them sequential cells.
lassign [swap_scan_flops $block $setting(SCAN_EXCLUDE)] swapped kept
set kept [lsearch -all -inline -not -glob $kept u_tile_*]

# BANDS
# The ring bridge, the ring reset synchroniser and the gather's column and output registers are
# held in the south band, and the sample input register in the north band, by inclusive regions.
# The sequencer, its status counters and the core reset synchroniser stay free: they drive the
# tile clock gates and every column, and take strobe and line from the north band, so they settle
# near the array centre. The column and per-tile gather registers stay free too, so that each sits
# beside its own tile. The groups are made after the scan swap, which replaces each flop by a new
# instance.
proc band_group {block name box patterns} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach instance [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$instance getName]]} {
        $group addInst $instance
        incr members
        break
      }
    }
  }
  if {!$members} {
    error "no instance matches the $name patterns"
  }
  return $members
}

set core [$block getCoreArea]
set halo [expr {round($setting(TILE_HALO) * $dbu)}]
set lowest_tile [tcl::mathfunc::min {*}[lmap tile [dict values $tiles] {[$tile getBBox] yMin}]]
set highest_tile [tcl::mathfunc::max {*}[lmap tile [dict values $tiles] {[$tile getBBox] yMax}]]
set south_members [band_group $block south_band \
  [list [$core xMin] [$core yMin] [$core xMax] [expr {$lowest_tile - $halo}]] $setting(SOUTH_BAND_CELLS)]
set north_members [band_group $block north_band \
  [list [$core xMin] [expr {$highest_tile + $halo}] [$core xMax] [$core yMax]] $setting(NORTH_BAND_CELLS)]

# SPARE GROUPS
# A grade can fix groups of spare cells in the north band, across the south band, and at the
# channel crossings that it lists by column and row (1 to 3, counted from the west and the north),
# for later fixes in metal alone. They come after the scan swap, so that their flops join no chain.
set spare_groups {}
if {[info exists setting(SPARE_PREFIX)]} {
  source scripts/spare_cells.tcl
  set rows [spare_free_rows $block $halo]
  set points {}
  set north_y [expr {([$core yMax] + $highest_tile + $halo) / 2}]
  set south_y [expr {([$core yMin] + $lowest_tile - $halo) / 2}]
  foreach {band y count} [list north $north_y $setting(SPARE_NORTH) south $south_y $setting(SPARE_SOUTH)] {
    for {set index 0} {$index < $count} {incr index} {
      set x [expr {round([$core xMin] + ($index + 0.5) * [$core dx] / double($count))}]
      lappend points $setting(SPARE_PREFIX)${band}_$index $x $y
    }
  }
  foreach crossing $setting(SPARE_CROSSINGS) {
    lassign [split $crossing ,] column row
    set x [expr {$side_margin + $column * $tile_width + ($column - 0.5) * $channel}]
    set y [expr {$array_top - $row * $tile_height - ($row - 0.5) * $channel}]
    lappend points $setting(SPARE_PREFIX)crossing_${column}_$row [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }
  foreach {name x y} $points {
    place_spare_group $block rows $name $x $y $setting(SPARE_CELLS) $setting(SPARE_TIE)
    lappend spare_groups $name
  }
}

# PINS
# The sample bus enters on the north edge, facing the ADC array. Everything else leaves on the
# south edge, with clk at the middle so that its trunk runs straight up the centre channel to
# the tile clock gates.
set north {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $setting(NORTH_PINS) [regsub {\[\d+\]$} $name ""]] >= 0} {
    lappend north $name
  } elseif {$name ne "clk"} {
    lappend south $name
  }
}
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*
set track_x [expr {0.012 + 0.048 * round(($centre_x - 0.012) / 0.048)}]
place_pin -pin_name clk -layer $setting(VERTICAL_PIN_LAYER) -location [list $track_x 0] -force_to_die_boundary
place_pins -hor_layers $setting(HORIZONTAL_PIN_LAYER) -ver_layers $setting(VERTICAL_PIN_LAYER) \
  -corner_avoidance $setting(PIN_CORNER_MARGIN) -min_distance 2 -min_distance_in_tracks

# REPORT
set report [open $build_dir/reports/1_floorplan.rpt w]
puts $report [format "tile                 %8.3f x %.3f um" $tile_width $tile_height]
puts $report [format "die                  %8.3f x %.3f um" $die_width $die_height]
puts $report [format "widest channel       %8.3f um" $widest]
puts $report [format "array centre         %8.3f %.3f um" $centre_x $centre_y]
dict for {patch tile} $tiles {
  lassign [$tile getLocation] x y
  puts $report [format "u_tile_%-2d  %-4s at %8.3f %8.3f um" $patch [$tile getOrient] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $report "tile clock gates     $gates"
puts $report "south band members   $south_members"
puts $report "north band members   $north_members"
puts $report "scan flops           $swapped"
puts $report "flops kept out       [llength $kept] $kept"
if {[llength $spare_groups]} {
  puts $report "spare groups         [llength $spare_groups] of [expr {[llength $setting(SPARE_CELLS)] + 1}] cells: $spare_groups"
}
close $report

save_stage 1_floorplan
