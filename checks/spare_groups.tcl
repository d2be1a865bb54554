proc listing {faults} {
  set shown [join [lrange $faults 0 4] "; "]
  if {[llength $faults] > 5} {
    append shown " (and [expr {[llength $faults] - 5}] more)"
  }
  return $shown
}

proc without {items removed} {
  foreach item $removed {
    set index [lsearch -exact $items $item]
    if {$index >= 0} {
      set items [lreplace $items $index $index]
    }
  }
  return $items
}

# Nets reached from the given nets through buffers and inverters, and through the clock pins of
# clock gates when gates is 1.
proc fanout_nets {level gates} {
  set nets {}
  while {[llength $level]} {
    set next_level {}
    foreach net $level {
      if {[dict exists $nets [$net getName]]} {
        continue
      }
      dict set nets [$net getName] 1
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] || [$master isBlock]} {
          continue
        }
        if {[is_repeater $master] || ($gates && [is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK")} {
          set output [single_output [$iterm getInst]]
          if {$output ne "NULL"} {
            lappend next_level $output
          }
        }
      }
    }
    set level $next_level
  }
  return $nets
}

# Scan nets: those of the scan ports and their buffers, and those of every SI and SE pin, traced
# back through buffers and inverters.
proc scan_nets {block} {
  set level {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend level [$bterm getNet]
    }
  }
  set nets [fanout_nets $level 0]
  foreach instance [$block getInsts] {
    set block_pins [[$instance getMaster] isBlock]
    foreach iterm [$instance getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin ni {SI SE} && !($block_pins && [string match scan_* $pin])} {
        continue
      }
      set net [$iterm getNet]
      for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        dict set nets [$net getName] 1
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || ![is_repeater [$driver getMaster]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  return $nets
}
