source checks/scan_trace.tcl

set def_file $::env(CHECK_DEF)
set failures 0
set passes 0

proc judge {name ok detail} {
  if {$ok} {
    incr ::passes
    puts "PASS $name: $detail"
  } else {
    incr ::failures
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# DESIGN AND SETTINGS
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A grade's files follow the level's, and their values replace those before them.
foreach settings_file $::env(SETTINGS) {
  set channel [open $settings_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*([A-Z][A-Z0-9_]*)\s*=\s*(.*?)\s*$} $line -> name value]} {
      set setting($name) $value
    }
  }
  close $channel
}

# SQUARE DIE
set die [$block getDieArea]
set die_width [$die dx]
set die_height [$die dy]
judge die/square [expr {$die_width == $die_height}] \
  [format "%.3f x %.3f um" [microns $die_width] [microns $die_height]]

# UTILIZATION
# The target is 60% of the core for the finished tile. At placement the clock tree and hold
# buffers are still to come, so the placed cells (taps included, fill left out) must lie between
# the target less the flow's growth margin, with 2 points below, and 2 points above the target.
set target 60.0
set core [$block getCoreArea]
set cell_area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ([microns [$core dx]] * [microns [$core dy]])}]
set lowest [expr {$target / (1.0 + $setting(GROWTH_MARGIN) / 100.0) - 2.0}]
set highest [expr {$target + 2.0}]
judge utilization/setting [expr {$setting(UTILIZATION) == $target}] "UTILIZATION = $setting(UTILIZATION)"
judge utilization/placed [expr {$utilization >= $lowest && $utilization <= $highest}] \
  [format "%.1f%% of the core, allowed %.1f to %.1f" $utilization $lowest $highest]

# PIN SIDES
# Sides as the tile's port table gives them; rst_n joins clk at the south-east corner.
set sides {
  north {smp_data smp_we smp_row seq_frame seq_swap seq_run}
  south {bsum_data bsum_valid ring_clk ring_rst_n ring_node scan_en scan_mode scan_in scan_out rst_n clk}
  west  {ring_in ring_in_valid}
  east  {ring_out ring_out_valid}
}
set corner_reach [expr {0.05 * $die_width}]
set misplaced {}
set pin_layers {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set base [regsub {\[\d+\]$} $name ""]
  set wanted ""
  dict for {side names} $sides {
    if {$base in $names} {
      set wanted $side
    }
  }
  set found ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pin_layers [[$box getTechLayer] getName] 1
      if {[$box yMax] == [$die yMax]} {
        set found north
      } elseif {[$box yMin] == [$die yMin]} {
        set found south
      } elseif {[$box xMin] == [$die xMin]} {
        set found west
      } elseif {[$box xMax] == [$die xMax]} {
        set found east
      }
      set east_gap [expr {[$die xMax] - [$box xMax]}]
    }
  }
  incr count
  if {$wanted eq "" || $found ne $wanted} {
    lappend misplaced "$name on the [expr {$found eq "" ? "inside" : $found}] edge, wanted [expr {$wanted eq "" ? "none" : $wanted}]"
  } elseif {$name eq "clk" && $east_gap > $corner_reach} {
    lappend misplaced [format "clk %.2f um from the south-east corner, wanted within %.2f" [microns $east_gap] [microns $corner_reach]]
  }
}
judge pins/sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] "; "] : "$count ports on their edges"}]

# ROUTING LAYERS
# Nothing of the tile may reach above M5: the router's settings, pins and supply wires. A placed
# tile has no signal wires yet.
set allowed {M1 M2 M3 M4 M5}
set above {}
foreach key {ROUTING_LAYERS CLOCK_ROUTING_LAYERS} {
  lassign [split $setting($key) -] low high
  if {$high ni $allowed} {
    lappend above "$key = $setting($key)"
  }
}
foreach layer [dict keys $pin_layers] {
  if {$layer ni $allowed} {
    lappend above "a pin on $layer"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer ni $allowed} {
        lappend above "[$net getName] on $layer"
        break
      }
    }
  }
}
judge layers [expr {![llength $above]}] \
  [expr {[llength $above] ? [join [lsort -unique $above] "; "] : "settings, pins and supply within M1 to M5"}]

# SCAN CHAINS
# Each chain is followed from scan_in[i] to scan_out[i] through SI and QN, and through buffers,
# inverters and lockup latches where the flow has put them. Every flop must be on exactly one
# chain, and each chain on one clock: chains 0 to 2 on clk and chain 3 on ring_clk.
set chain_clocks {clk clk clk ring_clk}
set flops {}
foreach instance [$block getInsts] {
  if {[is_flop [$instance getMaster]]} {
    dict set flops [$instance getName] 0
  }
}
set chain_faults {}
set lengths {}
set latch_count 0
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  lassign [walk_chain $block $index flops] length segments clocks faults latches
  lappend chain_faults {*}$faults
  lappend lengths $length
  incr latch_count $latches
  set wanted [lindex $chain_clocks $index]
  if {$length == 0} {
    lappend chain_faults "chain $index holds no flop"
  } elseif {$clocks ne [list $wanted]} {
    lappend chain_faults "chain $index is clocked by $clocks, wanted $wanted"
  }
}

# Spare flops are plain registers and stay off the chains.
set spare_flops {}
set flop_count [expr {[dict size $flops] - $latch_count}]
set covered "all $flop_count flops on a chain"
if {[info exists setting(SPARE_PREFIX)]} {
  source scripts/spare_cells.tcl
  set spare_flops [spare_flops $block $setting(SPARE_PREFIX)]
  set covered "all [expr {$flop_count - [llength $spare_flops]}] flops on a chain but the [llength $spare_flops] spare flops"
}
if {$latch_count} {
  append covered ", with $latch_count lockup latches"
}
set unchained {}
dict for {name chain} $flops {
  if {!$chain && $name ni $spare_flops} {
    lappend unchained $name
  }
}
judge scan/chains [expr {![llength $chain_faults]}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 5] "; "] : "4 chains of $lengths flops, one clock each[expr {$latch_count ? ", $latch_count lockup latches" : ""}]"}]
judge scan/coverage [expr {![llength $unchained]}] \
  [expr {[llength $unchained] ? "[llength $unchained] flops on no chain: [lrange $unchained 0 4]" : $covered}]

# Builds without spare cells end here.
if {![info exists setting(SPARE_PREFIX)]} {
  puts "$passes passed, $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

# SPARE GROUPS
# Group g holds its tie-low cell g_tie and g_<cell>_<index> for the cells of SPARE_CELLS. The groups
# are found by these names and compared with the floorplan's grid.
source checks/spare_groups.tcl

set prefix $setting(SPARE_PREFIX)
set missing {}
foreach key {SPARE_GRID SPARE_TIE SPARE_CELLS} {
  if {![info exists setting($key)]} {
    lappend missing $key
  }
}
if {[llength $missing]} {
  foreach item {count grid content tie_offs scan_and_clock} {
    judge spares/$item 0 "SPARE_PREFIX is set without $missing"
  }
  puts "$passes passed, $failures failed"
  exit 1
}

lassign $setting(SPARE_GRID) columns grid_rows
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($grid_rows)}]
set points {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    dict set points ${prefix}${column}_$row \
      [list [expr {[$core xMin] + ($column + 0.5) * $pitch_x}] [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]]
  }
}

set groups {}
set spares {}
set strays {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {![string match ${prefix}* $name]} {
    continue
  }
  lappend spares $instance
  if {[regexp {^(.+)_tie$} $name -> group] || [regexp {^(.+)_[a-z0-9]+_\d+$} $name -> group]} {
    dict lappend groups $group $instance
  } else {
    lappend strays $name
  }
}

# SPARE COUNT
set faults {}
foreach group [dict keys $points] {
  if {![dict exists $groups $group]} {
    lappend faults "no $group"
  }
}
foreach group [dict keys $groups] {
  if {![dict exists $points $group]} {
    lappend faults "$group is off the grid"
  }
}
foreach name $strays {
  lappend faults "$name names no group"
}
if {[llength $spare_flops] != [dict size $points]} {
  lappend faults "[llength $spare_flops] spare flops, wanted [dict size $points]"
}
judge spares/count [expr {![llength $faults]}] [expr {[llength $faults] ? [listing $faults] :
  "[dict size $groups] groups on the $columns x $grid_rows grid, [llength $spare_flops] spare flops"}]

# SPARE GRID
# Every cell centre within 3 um of its group's point, and each group nearest its own point.
set reach [expr {3.0 * $dbu}]
set faults {}
set worst 0.0
set taken {}
dict for {group point} $points {
  if {![dict exists $groups $group]} {
    lappend faults "no cells of $group"
    continue
  }
  lassign $point x y
  set sum_x 0.0
  set sum_y 0.0
  foreach instance [dict get $groups $group] {
    set box [$instance getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $reach} {
      lappend faults [format "%s %.2f um from its point" [$instance getName] [microns $distance]]
    }
    set sum_x [expr {$sum_x + $centre_x}]
    set sum_y [expr {$sum_y + $centre_y}]
  }
  set count [llength [dict get $groups $group]]
  set column [expr {int(floor(($sum_x / $count - [$core xMin]) / $pitch_x))}]
  set row [expr {int(floor(($sum_y / $count - [$core yMin]) / $pitch_y))}]
  set nearest ${prefix}${column}_$row
  if {$nearest ne $group} {
    lappend faults "$group stands at the point of $nearest"
  }
  if {[dict exists $taken $nearest]} {
    lappend faults "$group and [dict get $taken $nearest] share the point of $nearest"
  }
  dict set taken $nearest $group
}
judge spares/grid [expr {![llength $faults]}] [expr {[llength $faults] ? [listing $faults] :
  [format "every cell within %.2f um of its group's point, at most 3" [microns $worst]]}]

# SPARE CONTENT, TIE-OFFS, SCAN AND CLOCKS
set all_groups [dict keys $points]
source checks/spare_items.tcl

puts "$passes passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
