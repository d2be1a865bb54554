source checks/scan_trace.tcl

set def_file $::env(CHECK_DEF)
set settings_file $::env(SETTINGS)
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

set channel [open $settings_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*([A-Z][A-Z0-9_]*)\s*=\s*(.*?)\s*$} $line -> name value]} {
    set setting($name) $value
  }
}
close $channel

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
# Each chain is followed from scan_in[i] to scan_out[i] through SI and QN, and through buffers
# and inverters where the flow has put them. Every flop must be on exactly one chain, and each
# chain on one clock: chains 0 to 2 on clk and chain 3 on ring_clk.
set chain_clocks {clk clk clk ring_clk}
set flops {}
foreach instance [$block getInsts] {
  if {[is_flop [$instance getMaster]]} {
    dict set flops [$instance getName] 0
  }
}
set chain_faults {}
set lengths {}
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  lassign [walk_chain $block $index flops] length segments clocks faults
  lappend chain_faults {*}$faults
  lappend lengths $length
  set wanted [lindex $chain_clocks $index]
  if {$length == 0} {
    lappend chain_faults "chain $index holds no flop"
  } elseif {$clocks ne [list $wanted]} {
    lappend chain_faults "chain $index is clocked by $clocks, wanted $wanted"
  }
}
set unchained [dict keys [dict filter $flops value 0]]
judge scan/chains [expr {![llength $chain_faults]}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 5] "; "] : "4 chains of $lengths flops, one clock each"}]
judge scan/coverage [expr {![llength $unchained]}] \
  [expr {[llength $unchained] ? "[llength $unchained] flops on no chain: [lrange $unchained 0 4]" : "all [dict size $flops] flops on a chain"}]

puts "$passes passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
