# CELL KINDS
proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

proc is_flop {master} {
  return [expr {[$master isSequential] && ![is_clock_gate $master] && ![$master isBlock]}]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc is_latch {master} {
  return [regexp {^(DLL|DHL)} [$master getName]]
}

proc single_output {instance} {
  foreach iterm [$instance getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# CLOCK SOURCE
# The port that a clock net comes from, through clock gates, buffers and inverters.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  return "too deep"
}

# NEXT LINK
# What a chain net feeds: SI pins of flops, D pins of latches, scan_in pins of blocks and scan_out
# ports, found on the net itself or else through repeaters, nearest first. The search goes 64
# repeaters deep, because hold repair can put 17 in series on a routed top's scan_in port path.
proc chain_successors {net} {
  set level [list $net]
  set seen {}
  for {set depth 0} {$depth < 64 && [llength $level]} {incr depth} {
    set found {}
    set next_level {}
    foreach current $level {
      dict set seen [$current getName] 1
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set instance [$iterm getInst]
        set master [$instance getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [is_flop $master]} {
          lappend found [list flop $instance]
        } elseif {$pin eq "D" && [is_latch $master]} {
          lappend found [list latch $instance]
        } elseif {[$master isBlock] && [string match scan_in* $pin]} {
          lappend found [list block $iterm]
        } elseif {[is_repeater $master]} {
          set output [single_output $instance]
          if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
            lappend next_level $output
          }
        }
      }
    }
    if {[llength $found]} {
      return $found
    }
    set level $next_level
  }
  return {}
}

# CHAIN WALK
# Follows chain index from scan_in[index] to scan_out[index]. A block is entered at scan_in[j]
# and left at its own scan_out[j]. A latch is passed only as a lockup latch: a DLL cell between
# two flops of the level, with its clock pin on the clock net of the flop before it. Marks each
# flop and latch in the dict variable named by flops_name with index + 1, and returns
# {flop_count block_segments clocks faults latch_count}.
proc walk_chain {block index flops_name} {
  upvar $flops_name flops
  set faults {}
  set clocks {}
  set segments {}
  set length 0
  set latches 0
  set launch ""
  set latch ""
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL"} {
    return [list 0 {} {} [list "no port scan_in\[$index\]"] 0]
  }
  set net [$scan_in getNet]
  while {1} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      lappend faults "chain $index breaks after $length flops at net [$net getName] ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind target
    if {$latch ne "" && $kind ne "flop"} {
      lappend faults "lockup latch $latch of chain $index is followed by no flop"
      break
    }
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$index\]"} {
        lappend faults "chain $index ends at $target"
      }
      break
    }
    if {$kind eq "latch"} {
      set latch [$target getName]
      set master [[$target getMaster] getName]
      if {![string match DLL* $master]} {
        lappend faults "chain $index passes $latch, a $master and no lockup latch"
        break
      }
      if {$launch eq "" || [[$target findITerm CLK] getNet] ne [[$launch findITerm CLK] getNet]} {
        lappend faults "lockup latch $latch of chain $index is not on the clock net of the flop before it"
        break
      }
      if {[dict get $flops $latch]} {
        lappend faults "chain $index meets $latch a second time"
        break
      }
      dict set flops $latch [expr {$index + 1}]
      incr latches
      set launch ""
      set net [[$target findITerm Q] getNet]
      continue
    }
    if {$kind eq "block"} {
      set instance [$target getInst]
      set pin [[$target getMTerm] getName]
      set exit_name [string map {scan_in scan_out} $pin]
      set segment "[$instance getName]/$pin"
      if {$segment in $segments} {
        lappend faults "chain $index enters $segment a second time"
        break
      }
      lappend segments $segment
      set exit [$instance findITerm $exit_name]
      if {$exit eq "NULL" || [$exit getNet] eq "NULL"} {
        lappend faults "chain $index ends inside [$instance getName] at $pin"
        break
      }
      set net [$exit getNet]
      set launch ""
      continue
    }
    set latch ""
    set launch $target
    set name [$target getName]
    if {[dict get $flops $name]} {
      lappend faults "chain $index meets $name a second time"
      break
    }
    dict set flops $name [expr {$index + 1}]
    dict set clocks [clock_source [[$target findITerm CLK] getNet]] 1
    incr length
    set output [$target findITerm QN]
    if {$output eq "NULL"} {
      set output [$target findITerm Q]
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      lappend faults "chain $index ends at $name, whose output is open"
      break
    }
  }
  return [list $length $segments [dict keys $clocks] $faults $latches]
}
