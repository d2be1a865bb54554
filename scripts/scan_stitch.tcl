# DRIVING PORT
# Follows a net back through clock gates, buffers and inverters to the port that drives it.
proc driving_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set instance [$driver getInst]
    set input [$instance findITerm CLK]
    if {$input eq "NULL"} {
      set input [$instance findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

proc output_net {block instance} {
  set output [$instance findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$instance getName]__scan_qn"]
    $output connect $net
  }
  return $net
}

# CHAIN ORDER
# Flops of one clock are cut into as many vertical stripes as that clock has chains, with equal
# counts. Each stripe is walked from the south edge in bins of a few rows, alternately east and
# west, so that neighbours in a chain are neighbours on the die.
proc serpentine {flops bin_height} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set bin [expr {int($y / $bin_height)}]
    set key [expr {$bin % 2 ? -$x : $x}]
    lappend keyed [list $bin $key $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc stitch_scan_chains {block chain_clocks bin_height report_file} {
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {int($bin_height * $dbu)}]

  set domains {}
  foreach instance [$block getInsts] {
    if {![string match SDF* [[$instance getMaster] getName]]} {
      continue
    }
    set clock [driving_port [[$instance findITerm CLK] getNet]]
    dict lappend domains $clock $instance
    if {[driving_port [[$instance findITerm SE] getNet]] ne "scan_en"} {
      error "[$instance getName] has SE off scan_en"
    }
  }
  foreach clock [dict keys $domains] {
    if {$clock ni $chain_clocks} {
      error "scan flops on $clock, which has no chain"
    }
  }

  set chains {}
  foreach clock [lsort -unique $chain_clocks] {
    set indexes [lsearch -all -exact $chain_clocks $clock]
    set by_x [lmap item [lsort -integer -index 0 [lmap flop [dict get $domains $clock] {
      list [lindex [$flop getLocation] 0] $flop
    }]] {lindex $item 1}]
    set count [llength $by_x]
    set parts [llength $indexes]
    for {set part 0} {$part < $parts} {incr part} {
      set first [expr {$part * $count / $parts}]
      set last [expr {($part + 1) * $count / $parts - 1}]
      dict set chains [lindex $indexes $part] [serpentine [lrange $by_x $first $last] $bin]
    }
  }

  # STITCH
  # The RTL ties each scan_out low; the tie goes, and the port joins the last flop's QN net.
  set report [open $report_file w]
  puts $report "# chain clock position instance (netlist names; every scan flop inverts from SI to QN)"
  foreach index [lsort -integer [dict keys $chains]] {
    set flops [dict get $chains $index]
    set clock [lindex $chain_clocks $index]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set position 0
    foreach flop $flops {
      [$flop findITerm SI] connect $previous
      set previous [output_net $block $flop]
      puts $report "$index $clock $position [string map {\\ {}} [$flop getName]]"
      incr position
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {![string match TIE* [[$tie getMaster] getName]]} {
        error "scan_out\[$index\] is driven by [$tie getName], not by a tie cell"
      }
      odb::dbInst_destroy $tie
    }
    $scan_out connect $previous
    odb::dbNet_destroy $tied
  }
  close $report
  return [lmap index [lsort -integer [dict keys $chains]] {llength [dict get $chains $index]}]
}

# CHAIN WALK
# Walks chain index back from its scan_out port to its scan_in port through buffers and inverters,
# and returns the flops in shift order. Anything else on the way is an error.
proc walk_scan_chain {block index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$index\]"} {
        return [lreverse $flops]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "chain $index stops at net [$net getName] after [llength $flops] flops"
    }
    set instance [$driver getInst]
    set master [[$instance getMaster] getName]
    if {[string match SDF* $master]} {
      lappend flops [string map {\\ {}} [$instance getName]]
      set net [[$instance findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$instance findITerm A] getNet]
    } else {
      error "chain $index passes through [$instance getName] ($master)"
    }
  }
}
