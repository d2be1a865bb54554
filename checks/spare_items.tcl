# SPARE CONTENT
# Every group of the settings is judged, so that a layout without spare cells fails here too.
foreach group [dict keys $groups] {
  if {$group ni $all_groups} {
    lappend all_groups $group
  }
}
set wanted [lsort [concat $setting(SPARE_CELLS) [list $setting(SPARE_TIE)]]]
set faults {}
foreach group $all_groups {
  if {![dict exists $groups $group]} {
    lappend faults "no cells of $group"
    continue
  }
  set members [dict get $groups $group]
  set masters [lsort [lmap instance $members {[$instance getMaster] getName}]]
  set extra [without $masters $wanted]
  set short [without $wanted $masters]
  if {[llength $extra]} {
    lappend faults "$group has an extra $extra"
  }
  if {[llength $short]} {
    lappend faults "$group lacks $short"
  }
  foreach instance $members {
    if {[$instance getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "[$instance getName] is [$instance getPlacementStatus]"
    }
  }
}
judge spares/content [expr {![llength $faults]}] [expr {[llength $faults] ? [listing $faults] :
  "every group holds the [llength $wanted] cells of the settings, all fixed"}]

# SPARE TIE-OFFS
# Every input on the group's own low net, which the group's tie cell alone drives and only the
# group loads, and every output open.
set faults {}
foreach group $all_groups {
  set members [expr {[dict exists $groups $group] ? [dict get $groups $group] : {}}]
  set low [$block findNet ${group}_low]
  set names [lmap instance $members {$instance getName}]
  if {$low eq "NULL"} {
    lappend faults "no net ${group}_low"
  } else {
    foreach bterm [$low getBTerms] {
      lappend faults "${group}_low reaches port [$bterm getName]"
    }
    set drivers 0
    foreach iterm [$low getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        incr drivers
      }
      if {[$iterm isOutputSignal] && [[$iterm getInst] getName] ne "${group}_tie"} {
        lappend faults "$name drives ${group}_low"
      } elseif {[[$iterm getInst] getName] ni $names} {
        lappend faults "$name is on ${group}_low"
      }
    }
    if {!$drivers} {
      lappend faults "nothing drives ${group}_low"
    }
  }
  foreach instance $members {
    foreach iterm [$instance getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
      set name "[$instance getName]/[$mterm getName]"
      if {[$mterm getIoType] eq "INPUT" || [$instance getName] eq "${group}_tie"} {
        if {$net_name ne "${group}_low"} {
          lappend faults "$name on $net_name"
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend faults "$name drives $net_name"
      }
    }
  }
}
judge spares/tie_offs [expr {![llength $faults]}] [expr {[llength $faults] ? [listing $faults] :
  "every input on its group's low net, driven by the group's tie cell alone, every output open"}]

# SPARE SCAN AND CLOCKS
set faults {}
if {![llength $spares]} {
  lappend faults "no spare cells"
}
foreach flop $spare_flops {
  if {[dict exists $flops $flop] && [dict get $flops $flop]} {
    lappend faults "$flop on chain [expr {[dict get $flops $flop] - 1}]"
  }
}
set clock_level {}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend faults "no net on port $port"
  } else {
    lappend clock_level [$bterm getNet]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_level $net
  }
}
set clock_nets [fanout_nets $clock_level 1]
set scan_nets [scan_nets $block]
foreach instance $spares {
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name "[$instance getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $clock_nets [$net getName]]} {
      lappend faults "$name on clock net [$net getName]"
    }
    if {[dict exists $scan_nets [$net getName]]} {
      lappend faults "$name on scan net [$net getName]"
    }
  }
}
judge spares/scan_and_clock [expr {![llength $faults]}] [expr {[llength $faults] ? [listing $faults] :
  "no spare on a chain or a pin on any of [dict size $scan_nets] scan and [dict size $clock_nets] clock nets"}]
