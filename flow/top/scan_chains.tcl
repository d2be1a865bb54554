# TOP SCAN CHAINS
# The RTL threads top chain k from scan_in[k] through its tile segments to scan_out[k]. Each of
# the top's own scan flops joins the chain of its clock that runs through the tile nearest to
# it, so that the column, sequencing and gather registers beside a tile go into that tile's
# chain. All of a chain's flops follow its last tile, walked from nearest to nearest, and end at
# the flop nearest scan_out, because that port path keeps only the part of the period that the
# port budget leaves. The tiles' scan inputs stay wired as in the RTL, so the functional netlist
# compares with the RTL at every tile pin.
proc location_of_iterm {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc pin_location {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc is_buffer {instance} {
  return [regexp {^(BUF|HB)} [[$instance getMaster] getName]]
}

proc buffer_output {instance} {
  foreach iterm [$instance getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The tile pin that a port's net reaches through placement buffers.
proc tile_load {net} {
  foreach iterm [$net getITerms] {
    set instance [$iterm getInst]
    if {[$iterm isInputSignal] && [[$instance getMaster] getName] eq "rxbf_tile"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set instance [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $instance]} {
      set found [tile_load [buffer_output $instance]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# The tile pin that drives a port's net through placement buffers.
proc tile_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set instance [$iterm getInst]
      if {[[$instance getMaster] getName] eq "rxbf_tile"} {
        return $iterm
      }
      if {[is_buffer $instance]} {
        return [tile_driver [[$instance findITerm A] getNet]]
      }
    }
  }
  return ""
}

# The tiles that a chain passes, from scan_in[k] along the static wiring to scan_out[k].
proc chain_tiles {first} {
  set tiles [list [$first getInst]]
  set pin $first
  while {1} {
    set tile [$pin getInst]
    if {![regexp {\[(\d+)\]} [[$pin getMTerm] getName] -> bit]} {
      break
    }
    set net [[$tile findITerm "scan_out\[$bit\]"] getNet]
    set next [tile_load $net]
    if {$next eq ""} {
      break
    }
    lappend tiles [$next getInst]
    set pin $next
  }
  return [lsort -unique $tiles]
}

proc drives_port {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set instance [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$instance getMaster] getName]]} {
      if {[drives_port [buffer_output $instance]]} {
        return 1
      }
    }
  }
  return 0
}

proc walk_from {point flops} {
  set order {}
  set left $flops
  while {[llength $left]} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $left]} {incr index} {
      set gap [distance $point [[lindex $left $index] getLocation]]
      if {$best_distance < 0 || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
    }
    set flop [lindex $left $best]
    lappend order $flop
    set point [$flop getLocation]
    set left [lreplace $left $best $best]
  }
  return $order
}

# Placement buffers that a rewired port net leaves without loads go, back to the first net that
# still has one.
proc drop_unloaded_buffers {net} {
  while {$net ne "NULL"} {
    set loads [llength [$net getBTerms]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![is_buffer $driver]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc stitch_top_chains {block chain_clocks report_file} {
  # Ends and tiles of each chain.
  set chains {}
  for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    set entry [tile_load [[$block findBTerm "scan_in\[$index\]"] getNet]]
    set exit [tile_driver [[$block findBTerm "scan_out\[$index\]"] getNet]]
    if {$entry eq "" || $exit eq ""} {
      error "scan chain $index does not pass through a tile"
    }
    set anchors [lmap tile [chain_tiles $entry] {
      set box [$tile getBBox]
      list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]
    dict set chains $index [dict create entry $entry exit $exit anchors $anchors flops {}]
  }

  # Each chain first takes the flop of its clock nearest its scan_out pin as its last. Registers
  # that drive an output port are passed over, so that the chain adds no load to a port path.
  set pool {}
  set port_registers {}
  foreach instance [$block getInsts] {
    if {[string match SDF* [[$instance getMaster] getName]]} {
      dict lappend pool [driving_port [[$instance findITerm CLK] getNet]] $instance
      if {[drives_port [[$instance findITerm QN] getNet]]} {
        lappend port_registers $instance
      }
    }
  }
  foreach clock [dict keys $pool] {
    if {$clock ni $chain_clocks} {
      error "scan flops on $clock, which has no chain"
    }
  }
  dict for {index chain} $chains {
    set clock [lindex $chain_clocks $index]
    set candidates [expr {[dict exists $pool $clock] ? [dict get $pool $clock] : {}}]
    set free {}
    foreach flop $candidates {
      if {$flop ni $port_registers} {
        lappend free $flop
      }
    }
    set nearest [lindex [walk_from [pin_location [$block findBTerm "scan_out\[$index\]"]] $free] 0]
    dict set chains $index last $nearest
    dict set pool $clock [lsearch -all -inline -not -exact $candidates $nearest]
  }

  # Each other flop joins the nearest chain of its clock; of two equally near, the shorter.
  foreach {clock instances} $pool {
    foreach instance $instances {
      set location [$instance getLocation]
      set best ""
      foreach index [lsearch -all -exact $chain_clocks $clock] {
        set gap [tcl::mathfunc::min {*}[lmap anchor [dict get $chains $index anchors] {distance $location $anchor}]]
        set size [llength [dict get $chains $index flops]]
        if {$best eq "" || $gap < $best_gap || ($gap == $best_gap && $size < $best_size)} {
          set best $index
          set best_gap $gap
          set best_size $size
        }
      }
      dict with chains $best {
        lappend flops $instance
      }
    }
  }

  set report [open $report_file w]
  puts $report "# chain clock part position instance (every scan flop inverts: SI to QN)"
  set lengths {}
  dict for {index chain} $chains {
    set exit [dict get $chain exit]
    set last [dict get $chain last]
    set tail [walk_from [location_of_iterm $exit] [dict get $chain flops]]
    if {$last ne ""} {
      lappend tail $last
    }
    set clock [lindex $chain_clocks $index]
    set position 0

    # Tail: the last tile drives the tail, and the tail's last flop drives the scan_out pin.
    if {[llength $tail]} {
      set scan_out [$block findBTerm "scan_out\[$index\]"]
      set old_exit [$scan_out getNet]
      $scan_out disconnect
      drop_unloaded_buffers $old_exit
      set previous [$exit getNet]
      foreach flop $tail {
        [$flop findITerm SI] connect $previous
        set previous [output_net $block $flop]
        puts $report "$index $clock tail $position [$flop getName]"
        incr position
      }
      $scan_out connect $previous
    }
    lappend lengths $position
  }
  close $report
  return $lengths
}
