source checks/scan_trace.tcl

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
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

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

# TILES IN PATCH ORDER
# Tile p at row p / 4 from the north edge and column p % 4 from the west edge. Columns alternate
# R0 and MY and rows alternate R0 and MX.
set tiles {}
set misplaced {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] eq "rxbf_tile"} {
    if {![regexp {^u_tile_(\d+)$} [$instance getName] -> patch] || $patch > 15} {
      lappend misplaced "[$instance getName] is no u_tile_0 to u_tile_15"
      continue
    }
    dict set tiles $patch $instance
  }
}
judge tiles/count [expr {[dict size $tiles] == 16}] "[dict size $tiles] tiles"
if {[dict size $tiles] != 16} {
  puts "$passes passed, $failures failed"
  exit 1
}
set widest 0
dict for {patch instance} $tiles {
  set row [expr {$patch / 4}]
  set column [expr {$patch % 4}]
  set box [$instance getBBox]
  set wanted [lindex {R0 MY MX R180} [expr {$column % 2 + 2 * ($row % 2)}]]
  if {[$instance getOrient] ne $wanted} {
    lappend misplaced "u_tile_$patch is [$instance getOrient], wanted $wanted"
  }
  if {[$instance getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend misplaced "u_tile_$patch is [$instance getPlacementStatus], not fixed"
  }
  if {$column < 3} {
    set east [[[dict get $tiles [expr {$patch + 1}]] getBBox] xMin]
    set gap [expr {$east - [$box xMax]}]
    set widest [expr {max($widest, $gap)}]
    if {$gap <= 0 || [[[dict get $tiles [expr {$patch + 1}]] getBBox] yMin] != [$box yMin]} {
      lappend misplaced "u_tile_[expr {$patch + 1}] is not east of u_tile_$patch in the same row"
    }
  }
  if {$row < 3} {
    set south [[[dict get $tiles [expr {$patch + 4}]] getBBox] yMax]
    set gap [expr {[$box yMin] - $south}]
    set widest [expr {max($widest, $gap)}]
    if {$gap <= 0 || [[[dict get $tiles [expr {$patch + 4}]] getBBox] xMin] != [$box xMin]} {
      lappend misplaced "u_tile_[expr {$patch + 4}] is not south of u_tile_$patch in the same column"
    }
  }
}
judge tiles/order [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] "; "] : "patch order, orientations alternate, all fixed"}]
judge tiles/channels [expr {$widest > 0 && $widest <= 10 * $dbu}] [format "widest channel %.3f um, at most 10" [microns $widest]]

# KEEP-OUTS
# No cell stands on a tile or within the tile halo of the settings.
set halo [expr {round($setting(TILE_HALO) * $dbu)}]
set intruders {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock] || ![$instance isPlaced]} {
    continue
  }
  set box [$instance getBBox]
  dict for {patch tile} $tiles {
    set keep [$tile getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders "[$instance getName] at u_tile_$patch"
    }
  }
}
judge keepouts [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells: [lrange $intruders 0 4]" : "no cell on a tile or its halo"}]

# TILE CLOCK GATES
# The floorplan places gate p at column p % 4 and row p / 4 of a block of gates at the crossing of
# the two middle channels. From its output the clock may pass only buffers and inverters on the
# way to its own tile's clk pin, and none before the tree is built.
set centre_x [expr {([[[dict get $tiles 1] getBBox] xMax] + [[[dict get $tiles 2] getBBox] xMin]) / 2}]
set reach [expr {10 * $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tile_width [expr {double([[[dict get $tiles 0] getMaster] getWidth]) / $dbu}]
set tile_height [expr {double([[[dict get $tiles 0] getMaster] getHeight]) / $dbu}]
set crossing_x [expr {$setting(SIDE_MARGIN) + 2 * $tile_width + 1.5 * $setting(CHANNEL)}]
set crossing_y [expr {double([$die yMax]) / $dbu - $setting(NORTH_BAND) - 2 * $tile_height - 1.5 * $setting(CHANNEL)}]
set crossing_row [expr {round($crossing_y / $row_height)}]

# The place is worked out in microns as the floorplan does, from the nominal tile size and not
# from the tiles' boxes, which placement moves onto the routing tracks. The floorplan may then
# shift the whole block sideways by up to 10 sites to clear the taps, so every gate must stand in
# its row within 10 sites of its place, and all by the same shift.
proc gate_place {patch gate} {
  set gate_width [expr {double([[$gate getMaster] getWidth]) / $::dbu}]
  set x [expr {$::crossing_x + ($patch % 4 - 1.5) * $::setting(GATE_PITCH) - $gate_width / 2}]
  set x [expr {$::site_width * round($x / $::site_width)}]
  set y [expr {($::crossing_row + $patch / 4 - 2) * $::row_height}]
  return [list [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]]
}

# Tile pins and clock gates that a gate's output reaches through buffers and inverters, with the
# number of them passed on the way to each pin.
proc gate_reach {gate} {
  set pins {}
  set gates {}
  set depths {}
  set level {}
  set output [$gate findITerm GCLK]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    set level [list [$output getNet]]
  }
  for {set depth 0} {$depth < 64 && [llength $level]} {incr depth} {
    set next_level {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set instance [$iterm getInst]
        set master [$instance getMaster]
        if {[$master isBlock]} {
          lappend pins "[$instance getName]/[[$iterm getMTerm] getName]"
          lappend depths $depth
        } elseif {[is_clock_gate $master]} {
          lappend gates [$instance getName]
        } elseif {[is_repeater $master] && [single_output $instance] ne "NULL"} {
          lappend next_level [single_output $instance]
        }
      }
    }
    set level $next_level
  }
  if {[llength $level]} {
    lappend gates "cells more than 64 deep"
  }
  return [list $pins $gates $depths]
}

set reached {}
set faults {}
set depths {}
set shifts {}
foreach gate [$block getInsts] {
  if {![is_clock_gate [$gate getMaster]]} {
    continue
  }
  lassign [gate_reach $gate] pins gates gate_depths
  if {![llength $pins]} {
    continue
  }
  foreach pin $pins {
    dict lappend reached $pin [$gate getName]
  }
  lappend depths {*}$gate_depths
  lassign [$gate getLocation] gate_x gate_y
  set own ""
  dict for {patch tile} $tiles {
    lassign [gate_place $patch $gate] x y
    set sites [expr {round(double($gate_x - $x) / [$site getWidth])}]
    if {abs($sites) <= 10 && abs($gate_y - $y) < [$site getHeight] / 2} {
      set own u_tile_$patch
      dict lappend shifts $sites [$gate getName]
    }
  }
  if {$own eq ""} {
    lappend faults [format "%s reaches %s from %.3f %.3f um, off the gate places" [$gate getName] \
      [join $pins ", "] [microns $gate_x] [microns $gate_y]]
  } elseif {$pins ne [list $own/clk]} {
    lappend faults "[$gate getName], in the place of the $own gate, reaches [join $pins {, }]"
  }
  if {[llength $gates]} {
    lappend faults "[$gate getName] reaches [join $gates {, }]"
  }
}
dict for {patch tile} $tiles {
  if {![dict exists $reached u_tile_$patch/clk]} {
    lappend faults "no clock gate reaches u_tile_$patch/clk"
  }
}
set shifted ""
if {[dict size $shifts] > 1} {
  set groups {}
  dict for {sites names} $shifts {
    lappend groups "[llength $names] by $sites sites ([lindex $names 0] first)"
  }
  lappend faults "gates shifted unequally from their places: [join $groups {, }]"
} elseif {[dict size $shifts] == 1 && [dict keys $shifts] != 0} {
  set shifted [format " (block shifted %.3f um)" [microns [expr {[dict keys $shifts] * [$site getWidth]}]]]
}
set depths [lsort -unique -integer $depths]
set route directly
if {[llength $depths] && [lindex $depths end]} {
  set route "through [join $depths { to }] buffers or inverters"
}
judge clock_gates [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] :
  "16 tile gates in their places at the centre crossing$shifted, each reaching its own tile's clk alone, $route"}]

# PIN SIDES
# The sample bus on the north edge and every other port on the south edge, clk at the middle.
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted [expr {[string match smp_* $name] ? "north" : "south"}]
  set found inside
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} {
        set found north
      } elseif {[$box yMin] == [$die yMin]} {
        set found south
      } elseif {[$box xMin] == [$die xMin]} {
        set found west
      } elseif {[$box xMax] == [$die xMax]} {
        set found east
      }
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  incr count
  if {$found ne $wanted} {
    lappend wrong "$name on the $found edge, wanted $wanted"
  } elseif {$name eq "clk" && abs($middle - $centre_x) > $reach} {
    lappend wrong [format "clk %.1f um from the middle" [microns [expr {abs($middle - $centre_x)}]]]
  }
}
judge pins/sides [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 9] "; "] : "$count ports on their edges, clk at the middle"}]

# LAYERS
# Signals up to M7, and the supply carried on M8 and M9.
set above {}
lassign [split $setting(ROUTING_LAYERS) -] low high
if {$high ni {M2 M3 M4 M5 M6 M7}} {
  lappend above "ROUTING_LAYERS = $setting(ROUTING_LAYERS)"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni {M2 M3 M4 M5 M6 M7}} {
        lappend above "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set layers {}
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} {
      lappend above "$net_name has no straps on $layer"
    }
  }
}
judge layers [expr {![llength $above]}] \
  [expr {[llength $above] ? [join [lrange $above 0 5] "; "] : "signals and pins within M2 to M7, VDD and VSS on M8 and M9"}]

# SCAN CHAINS
# Sixteen chains through the tiles: 0 to 11 on clk through tile chains 0 to 2, and 12 to 15 on
# ring_clk through tile chains 3. Every flop of the top is on exactly one chain but the reset
# synchronisers, which the settings leave out.
set chain_clocks $setting(SCAN_CHAIN_CLOCKS)
set excluded [lsearch -all -inline -not -glob $setting(SCAN_EXCLUDE) u_tile_*]
set flops {}
foreach instance [$block getInsts] {
  if {[is_flop [$instance getMaster]]} {
    dict set flops [$instance getName] 0
  }
}
set chain_faults {}
set lengths {}
set used_segments {}
set latch_count 0
for {set index 0} {$index < 16} {incr index} {
  lassign [walk_chain $block $index flops] length segments clocks faults latches
  lappend chain_faults {*}$faults
  lappend lengths "$length+[llength $segments]"
  incr latch_count $latches
  set wanted [lindex $chain_clocks $index]
  foreach segment $segments {
    set tile_chain [string index [lindex [split $segment /] 1] end-1]
    if {($wanted eq "clk") != ($tile_chain < 3)} {
      lappend chain_faults "chain $index ($wanted) passes $segment"
    }
    if {$segment in $used_segments} {
      lappend chain_faults "$segment is on two chains"
    }
    lappend used_segments $segment
  }
  if {![llength $segments]} {
    lappend chain_faults "chain $index passes no tile"
  }
  if {[llength $clocks] && $clocks ne [list $wanted]} {
    lappend chain_faults "chain $index is clocked by $clocks, wanted $wanted"
  }
}
if {[llength $used_segments] != 64} {
  lappend chain_faults "the chains pass [llength $used_segments] of the tiles' 64 chains"
}

# Spare flops are plain registers and stay off the chains.
set spare_flops {}
set covered "every flop on a chain but those of $excluded"
if {[info exists setting(SPARE_PREFIX)]} {
  source scripts/spare_cells.tcl
  set spare_flops [spare_flops $block $setting(SPARE_PREFIX)]
  append covered " and the [llength $spare_flops] spare flops"
}
if {$latch_count} {
  append covered ", with $latch_count lockup latches"
}
set unchained {}
dict for {name chain} $flops {
  if {!$chain && $name ni $spare_flops} {
    set left_out 0
    foreach pattern $excluded {
      if {[string match $pattern $name]} {
        set left_out 1
      }
    }
    if {!$left_out} {
      lappend unchained $name
    }
  }
}
judge scan/chains [expr {![llength $chain_faults]}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 5] "; "] : "16 chains (top flops+tile chains: $lengths)[expr {$latch_count ? ", $latch_count lockup latches" : ""}]"}]
judge scan/coverage [expr {![llength $unchained]}] \
  [expr {[llength $unchained] ? "[llength $unchained] flops on no chain: [lrange $unchained 0 4]" : $covered}]

# Builds without spare cells end here.
if {![info exists setting(SPARE_PREFIX)]} {
  puts "$passes passed, $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

# SPARE GROUPS
# Group g holds its tie-low cell g_tie and g_<cell>_<index> for the cells of SPARE_CELLS. The groups
# are found by these names and compared with the floorplan's bands and crossings.
source checks/spare_groups.tcl

set prefix $setting(SPARE_PREFIX)
set missing {}
foreach key {SPARE_NORTH SPARE_SOUTH SPARE_CROSSINGS SPARE_TIE SPARE_CELLS} {
  if {![info exists setting($key)]} {
    lappend missing $key
  }
}
if {[llength $missing]} {
  foreach item {count places content tie_offs scan_and_clock} {
    judge spares/$item 0 "SPARE_PREFIX is set without $missing"
  }
  puts "$passes passed, $failures failed"
  exit 1
}

# The bands lie between the core edge and the tiles. Crossings are named by column and row, 1 to 3
# from the west and the north, and lie between the four tiles around them.
set core [$block getCoreArea]
set lowest_tile [tcl::mathfunc::min {*}[lmap tile [dict values $tiles] {[$tile getBBox] yMin}]]
set highest_tile [tcl::mathfunc::max {*}[lmap tile [dict values $tiles] {[$tile getBBox] yMax}]]
set regions {}
set unnamed {}
for {set index 0} {$index < $setting(SPARE_NORTH)} {incr index} {
  dict set regions ${prefix}north_$index [list [$core xMin] $highest_tile [$core xMax] [$core yMax] "the north band"]
}
for {set index 0} {$index < $setting(SPARE_SOUTH)} {incr index} {
  dict set regions ${prefix}south_$index [list [$core xMin] [$core yMin] [$core xMax] $lowest_tile "the south band"]
}
foreach crossing $setting(SPARE_CROSSINGS) {
  if {![regexp {^([1-3]),([1-3])$} $crossing -> column row]} {
    lappend unnamed "SPARE_CROSSINGS names no crossing $crossing"
    continue
  }
  set west [[[dict get $tiles [expr {$column - 1}]] getBBox] xMax]
  set east [[[dict get $tiles $column] getBBox] xMin]
  set north [[[dict get $tiles [expr {4 * ($row - 1)}]] getBBox] yMin]
  set south [[[dict get $tiles [expr {4 * $row}]] getBBox] yMax]
  dict set regions ${prefix}crossing_${column}_$row [list $west $south $east $north "crossing $crossing"]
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
set faults $unnamed
foreach group [dict keys $regions] {
  if {![dict exists $groups $group]} {
    lappend faults "no $group"
  }
}
foreach group [dict keys $groups] {
  if {![dict exists $regions $group]} {
    lappend faults "$group is in no band or crossing of the settings"
  }
}
foreach name $strays {
  lappend faults "$name names no group"
}
if {[llength $spare_flops] != [dict size $regions] + [llength $unnamed]} {
  lappend faults "[llength $spare_flops] spare flops, wanted [expr {[dict size $regions] + [llength $unnamed]}]"
}
judge spares/count [expr {![llength $faults]}] [expr {[llength $faults] ? [listing $faults] :
  "[dict size $groups] groups ($setting(SPARE_NORTH) north, $setting(SPARE_SOUTH) south, [llength $setting(SPARE_CROSSINGS)] at crossings), [llength $spare_flops] spare flops"}]

# SPARE PLACES
set faults {}
dict for {group region} $regions {
  if {![dict exists $groups $group]} {
    lappend faults "no cells of $group"
    continue
  }
  lassign $region x_min y_min x_max y_max label
  foreach instance [dict get $groups $group] {
    set box [$instance getBBox]
    if {[$box xMin] < $x_min || [$box xMax] > $x_max || [$box yMin] < $y_min || [$box yMax] > $y_max} {
      lappend faults [format "%s at %.2f %.2f um, outside %s" [$instance getName] \
        [microns [$box xMin]] [microns [$box yMin]] $label]
    }
  }
}
judge spares/places [expr {![llength $faults]}] [expr {[llength $faults] ? [listing $faults] :
  "every group inside its band or channel crossing"}]

# SPARE CONTENT, TIE-OFFS, SCAN AND CLOCKS
set all_groups [dict keys $regions]
source checks/spare_items.tcl

puts "$passes passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
