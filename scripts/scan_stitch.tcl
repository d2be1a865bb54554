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
# and returns its flops and lockup latches in shift order. A lockup latch is passed only between
# two flops, and only if it is a DLL cell whose clock pin is on the clock net of the flop that
# launches into it. Anything else on the way is an error. At the top the walk can end at the last
# block instead (to_block 1), to give the chain's own cells after its last tile.
proc chain_cells {block index {to_block 0}} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set cells {}
  set latch ""
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$index\]"} {
        if {$latch ne ""} {
          error "chain $index starts at lockup latch [$latch getName]"
        }
        return [lreverse $cells]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "chain $index stops at net [$net getName] after [llength $cells] cells"
    }
    set instance [$driver getInst]
    set master [[$instance getMaster] getName]
    if {$to_block && [[$instance getMaster] isBlock]} {
      if {$latch ne ""} {
        error "chain $index leaves [$instance getName] at lockup latch [$latch getName]"
      }
      return [lreverse $cells]
    }
    if {[string match SDF* $master]} {
      if {$latch ne "" && [[$latch findITerm CLK] getNet] ne [[$instance findITerm CLK] getNet]} {
        error "lockup latch [$latch getName] of chain $index is not on the clock net of [$instance getName]"
      }
      set latch ""
      lappend cells $instance
      set net [[$instance findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$instance findITerm A] getNet]
    } elseif {[string match DLL* $master] && $latch eq "" && [llength $cells]} {
      set latch $instance
      lappend cells $instance
      set net [[$instance findITerm D] getNet]
    } else {
      error "chain $index passes through [$instance getName] ($master)"
    }
  }
}

proc walk_scan_chain {block index} {
  set flops {}
  foreach cell [chain_cells $block $index] {
    if {[string match SDF* [[$cell getMaster] getName]]} {
      lappend flops [string map {\\ {}} [$cell getName]]
    }
  }
  return $flops
}

# STITCHING ON THE BUILT TREE
# Across two branches of the tree the timer derates each branch's own part of the clock path, which
# costs more hold than the branches' arrivals differ by. So each clock's tree is walked from its
# port one branch at a time, and at each clock net its own flops (a group) and the branches below
# it are taken in the order of their latest FF arrival, earliest first. A branch then ends on its
# latest flop and the next starts on its earliest. Of those within window ps of the earliest left,
# the nearest is taken, and a group is walked from nearest flop to nearest flop.
namespace eval restitch {
  variable arrival     ;# flop, latest FF arrival in ps
  variable location    ;# flop, {x y}
  variable members     ;# clock net, the flops on it
  variable below       ;# clock net, the clock nets that it drives
  variable latest      ;# clock net, latest arrival of its own flops and of every net below it
  variable box         ;# clock net, bounding box of the same flops
  variable group_latest
  variable group_box
}

proc restitch::late_arrival {pin} {
  with_output_to_variable text {report_arrival -scene FF -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return $late
}

# The net that feeds the cell driving a clock net, or "" at a port.
proc restitch::parent {net} {
  if {[llength [$net getBTerms]]} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} {
        set input [$driver findITerm A]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        error "clock net [$net getName] is driven by [$driver getName], which is no buffer or gate"
      }
      return [$input getNet]
    }
  }
  error "clock net [$net getName] has no driver"
}

proc restitch::bounds {flops} {
  variable location
  set xs [lmap flop $flops {lindex [dict get $location $flop] 0}]
  set ys [lmap flop $flops {lindex [dict get $location $flop] 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc restitch::summarise {net} {
  variable arrival
  variable members
  variable below
  variable latest
  variable box
  variable group_latest
  variable group_box
  set times {}
  set boxes {}
  if {[dict exists $members $net]} {
    set flops [dict get $members $net]
    dict set group_latest $net [tcl::mathfunc::max {*}[lmap flop $flops {dict get $arrival $flop}]]
    dict set group_box $net [bounds $flops]
    lappend times [dict get $group_latest $net]
    lappend boxes [dict get $group_box $net]
  }
  if {[dict exists $below $net]} {
    foreach child [dict get $below $net] {
      summarise $child
      lappend times [dict get $latest $child]
      lappend boxes [dict get $box $child]
    }
  }
  dict set latest $net [tcl::mathfunc::max {*}$times]
  dict set box $net [list [tcl::mathfunc::min {*}[lmap bound $boxes {lindex $bound 0}]] \
    [tcl::mathfunc::min {*}[lmap bound $boxes {lindex $bound 1}]] \
    [tcl::mathfunc::max {*}[lmap bound $boxes {lindex $bound 2}]] \
    [tcl::mathfunc::max {*}[lmap bound $boxes {lindex $bound 3}]]]
}

proc restitch::gap {point box} {
  lassign $point x y
  lassign $box x_min y_min x_max y_max
  return [expr {max($x_min - $x, 0, $x - $x_max) + max($y_min - $y, 0, $y - $y_max)}]
}

proc restitch::walk_group {flops previous} {
  variable location
  set order {}
  set left $flops
  set point $previous
  while {[llength $left]} {
    set best 0
    if {$point ne ""} {
      set best_gap -1
      for {set index 0} {$index < [llength $left]} {incr index} {
        lassign [dict get $location [lindex $left $index]] x y
        set gap [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best_gap < 0 || $gap < $best_gap} {
          set best $index
          set best_gap $gap
        }
      }
    }
    set flop [lindex $left $best]
    lappend order $flop
    set point [dict get $location $flop]
    set left [lreplace $left $best $best]
  }
  return $order
}

proc restitch::walk {net previous window} {
  variable members
  variable below
  variable latest
  variable box
  variable group_latest
  variable group_box
  variable location
  set items {}
  if {[dict exists $members $net]} {
    lappend items [list group $net [dict get $group_latest $net] [dict get $group_box $net]]
  }
  if {[dict exists $below $net]} {
    foreach child [dict get $below $net] {
      lappend items [list branch $child [dict get $latest $child] [dict get $box $child]]
    }
  }
  set items [lsort -real -index 2 $items]
  set order {}
  while {[llength $items]} {
    set pick 0
    if {$previous ne ""} {
      set limit [expr {[lindex $items 0 2] + $window}]
      set best_gap -1
      for {set index 0} {$index < [llength $items] && [lindex $items $index 2] <= $limit} {incr index} {
        set gap [gap $previous [lindex $items $index 3]]
        if {$best_gap < 0 || $gap < $best_gap} {
          set pick $index
          set best_gap $gap
        }
      }
    }
    lassign [lindex $items $pick] kind child
    set items [lreplace $items $pick $pick]
    if {$kind eq "group"} {
      set part [walk_group [dict get $members $child] $previous]
    } else {
      set part [walk $child $previous $window]
    }
    lappend order {*}$part
    set previous [dict get $location [lindex $part end]]
  }
  return $order
}

# The flops of each clock port in the order of its tree.
proc restitch::order {flops window} {
  variable arrival {}
  variable location {}
  variable members {}
  variable below {}
  variable latest {}
  variable box {}
  variable group_latest {}
  variable group_box {}
  foreach flop $flops {
    dict set arrival $flop [late_arrival [get_pins -of_objects [get_cells [$flop getName]] -filter "name == CLK"]]
    dict set location $flop [$flop getLocation]
    set net [[$flop findITerm CLK] getNet]
    dict lappend members $net $flop
    while {[set parent [parent $net]] ne ""} {
      if {[dict exists $below $parent] && $net in [dict get $below $parent]} {
        break
      }
      dict lappend below $parent $net
      set net $parent
    }
  }
  set orders {}
  foreach net [concat [dict keys $members] [dict keys $below]] {
    if {[parent $net] eq "" && ![dict exists $orders [driving_port $net]]} {
      summarise $net
      dict set orders [driving_port $net] [walk $net "" $window]
    }
  }
  return $orders
}

# The pin or port where chain index leaves for its scan_out port: the first on the way back from
# the port whose net also feeds another cell, or is the last flop's own.
proc restitch::chain_exit {block index} {
  set terminal [$block findBTerm "scan_out\[$index\]"]
  set net [$terminal getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $terminal
    }
    set terminal [$driver findITerm A]
    set net [$terminal getNet]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
      return $terminal
    }
  }
}

# Repair buffers and inverters that fed only scan inputs go, back to the first net that still has
# a load.
proc restitch::remove_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Takes the flops off their scan input nets, and returns those nets.
proc restitch::unlink {flops} {
  set nets {}
  foreach flop $flops {
    set input [$flop findITerm SI]
    lappend nets [$input getNet]
    $input disconnect
  }
  return $nets
}

# Links the flops in the order given from the entry net, and returns the links as {launch capture}
# pairs.
proc restitch::link {block entry flops} {
  set previous $entry
  set launch ""
  set links {}
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    if {$launch ne ""} {
      lappend links [list $launch $flop]
    }
    set previous [output_net $block $flop]
    set launch $flop
  }
  return $links
}

# A link whose FF hold slack lies below lockup_slack gets a lockup latch, clocked from its launching
# flop's own clock net, which holds the shifted bit until that clock falls. The latch stands on the
# launching flop, for the detailed placement to legalise. Returns the latches by their captures.
proc restitch::lockup_latches {block links lockup_slack} {
  estimate_parasitics -placement
  set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
  set latches {}
  foreach link $links {
    lassign $link launch capture
    set input [get_pins -of_objects [get_cells [$capture getName]] -filter "name == SI"]
    if {[get_property $input slack_min] >= $lockup_slack} {
      continue
    }
    set name scan_lockup_[dict size $latches]
    set latch [odb::dbInst_create $block $master $name]
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    [$latch findITerm D] connect [output_net $block $launch]
    set net [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $net
    [$capture findITerm SI] disconnect
    [$capture findITerm SI] connect $net
    lassign [$launch getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    dict set latches $capture $latch
  }
  return $latches
}

# The flops with their lockup latches in shift order.
proc restitch::cells {flops latches} {
  set cells {}
  foreach flop $flops {
    if {[dict exists $latches $flop]} {
      lappend cells [dict get $latches $flop]
    }
    lappend cells $flop
  }
  return $cells
}

# Every chain of the tile keeps its ports, clock and length, and is stitched again in the order of
# its clock's tree, cut into the chains of that clock in chain order. The chains as they came are
# written to first_report, in the stitching report's form, for the placement stage to check them
# against. Returns the chain lengths and the latch count.
proc restitch_scan_chains {block chain_clocks window lockup_slack report_file first_report} {
  set chains {}
  set flops {}
  set first_channel [open $first_report w]
  puts $first_channel "# chain clock position instance (the chains of global placement, before the clock tree stage)"
  for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    set cells [chain_cells $block $index]
    set position 0
    foreach cell $cells {
      if {![string match SDF* [[$cell getMaster] getName]]} {
        error "chain $index holds [$cell getName] before it is stitched again"
      }
      puts $first_channel "$index [lindex $chain_clocks $index] $position [string map {\\ {}} [$cell getName]]"
      incr position
    }
    dict set chains $index [dict create length [llength $cells] \
      entry [[[lindex $cells 0] findITerm SI] getNet] exit [restitch::chain_exit $block $index]]
    lappend flops {*}$cells
  }
  close $first_channel
  set orders [restitch::order $flops $window]

  # New links
  set links {}
  set stitched {}
  foreach clock [lsort -unique $chain_clocks] {
    set order [dict get $orders $clock]
    set first 0
    foreach index [lsearch -all -exact $chain_clocks $clock] {
      set length [dict get $chains $index length]
      dict set stitched $index [lrange $order $first [expr {$first + $length - 1}]]
      incr first $length
    }
    if {$first != [llength $order]} {
      error "$clock has [llength $order] scan flops on its tree and $first on its chains"
    }
  }
  set old_nets [restitch::unlink $flops]
  dict for {index chain} $chains {
    [dict get $chain exit] disconnect
  }
  foreach index [lsort -integer [dict keys $stitched]] {
    set part [dict get $stitched $index]
    lappend links {*}[restitch::link $block [dict get $chains $index entry] $part]
    [dict get $chains $index exit] connect [output_net $block [lindex $part end]]
  }
  foreach net $old_nets {
    restitch::remove_unloaded $net
  }
  set latches [restitch::lockup_latches $block $links $lockup_slack]

  # Report and walk
  set report [open $report_file w]
  puts $report "# chain clock position instance (netlist names; every scan flop inverts from SI to QN;\
    a lockup latch between two flops has the word latch for its position)"
  foreach index [lsort -integer [dict keys $stitched]] {
    set clock [lindex $chain_clocks $index]
    set position 0
    foreach cell [restitch::cells [dict get $stitched $index] $latches] {
      if {[string match DLL* [[$cell getMaster] getName]]} {
        puts $report "$index $clock latch [$cell getName]"
      } else {
        puts $report "$index $clock $position [string map {\\ {}} [$cell getName]]"
        incr position
      }
    }
    if {[chain_cells $block $index] ne [restitch::cells [dict get $stitched $index] $latches]} {
      error "chain $index does not walk as it was stitched"
    }
  }
  close $report
  return [list [lmap index [lsort -integer [dict keys $stitched]] {llength [dict get $stitched $index]}] \
    [dict size $latches]]
}

# At the top each chain's own flops follow its last tile. They are ordered again by the tree within
# the chain, and the flop that drives scan_out stays last, because the top stitching chose it for
# the port path. Returns the lengths of the chains' own parts and the latch count.
proc restitch_top_tails {block chain_clocks window lockup_slack report_file} {
  set tails {}
  set links {}
  for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    set cells [chain_cells $block $index 1]
    dict set tails $index $cells
    if {[llength $cells] < 3} {
      continue
    }
    foreach cell $cells {
      if {![string match SDF* [[$cell getMaster] getName]]} {
        error "chain $index holds [$cell getName] before it is stitched again"
      }
    }
    set orders [restitch::order [lrange $cells 0 end-1] $window]
    if {[dict size $orders] != 1} {
      error "the flops of chain $index hang on [dict size $orders] clock ports"
    }
    set order [concat [lindex [dict values $orders] 0] [lindex $cells end]]
    set entry [[[lindex $cells 0] findITerm SI] getNet]
    set old_nets [restitch::unlink $cells]
    lappend links {*}[restitch::link $block $entry $order]
    foreach net $old_nets {
      restitch::remove_unloaded $net
    }
    dict set tails $index $order
  }
  set latches [restitch::lockup_latches $block $links $lockup_slack]

  # Report and walk
  set report [open $report_file w]
  puts $report "# chain clock part position instance (every scan flop inverts: SI to QN; a lockup latch\
    between two flops has the word latch for its position)"
  dict for {index flops} $tails {
    set clock [lindex $chain_clocks $index]
    set position 0
    foreach cell [restitch::cells $flops $latches] {
      if {[string match DLL* [[$cell getMaster] getName]]} {
        puts $report "$index $clock tail latch [$cell getName]"
      } else {
        puts $report "$index $clock tail $position [$cell getName]"
        incr position
      }
    }
    if {[chain_cells $block $index 1] ne [restitch::cells $flops $latches]} {
      error "chain $index does not walk as it was stitched"
    }
  }
  close $report
  return [list [lmap flops [dict values $tails] {llength $flops}] [dict size $latches]]
}
