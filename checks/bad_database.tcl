source checks/check_result.tcl
source checks/scan_trace.tcl

read_db [input_file DATABASE]
set block [ord::get_db_block]
set fault $::env(FAULT)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The clock gate that drives a net, through buffers and inverters.
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    if {[is_clock_gate [$driver getMaster]]} {
      return $driver
    }
    if {![is_repeater [$driver getMaster]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  error "no clock gate drives [$net getName]"
}

proc new_cell {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set instance [odb::dbInst_create [ord::get_db_block] $master $name]
  $instance setLocation $x $y
  $instance setPlacementStatus PLACED
  return $instance
}

# SHORTENED CHAIN
# The first flop of the chain that feeds another flop is left out: the next flop's SI takes the
# net of its SI, so the chain holds one flop less than the stitching report says.
proc bypass_flop {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous ""
  for {set step 0} {$step < 100000} {incr step} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      error "chain $index breaks at [$net getName]"
    }
    lassign [lindex $next 0] kind target
    if {$kind eq "port"} {
      error "chain $index has no two flops in a row"
    }
    if {$kind eq "block"} {
      set net [[[$target getInst] findITerm [string map {scan_in scan_out} [[$target getMTerm] getName]]] getNet]
      set previous ""
      continue
    }
    if {$kind eq "latch"} {
      set net [[$target findITerm Q] getNet]
      continue
    }
    if {$previous ne ""} {
      set input [$target findITerm SI]
      $input disconnect
      $input connect [[$previous findITerm SI] getNet]
      return "[$previous getName] left out of chain $index"
    }
    set previous $target
    set net [[$target findITerm QN] getNet]
  }
  error "chain $index does not end"
}

# SWAPPED LINKS
# Two links trade the flops that they feed: the flop at position first of chain first_chain takes
# the SI net of the flop at position second of chain second_chain, and the other way round.
# Positions count the level's own flops from scan_in, the tiles' not.
proc level_flops {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  for {set step 0} {$step < 100000} {incr step} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      error "chain $index breaks at [$net getName]"
    }
    lassign [lindex $next 0] kind target
    switch $kind {
      port {
        return $flops
      }
      block {
        set net [[[$target getInst] findITerm [string map {scan_in scan_out} [[$target getMTerm] getName]]] getNet]
      }
      latch {
        set net [[$target findITerm Q] getNet]
      }
      default {
        lappend flops $target
        set net [[$target findITerm QN] getNet]
      }
    }
  }
  error "chain $index does not end"
}

proc swap_links {block first_chain first second_chain second} {
  set one [lindex [level_flops $block $first_chain] $first]
  set other [lindex [level_flops $block $second_chain] $second]
  if {$one eq "" || $other eq ""} {
    error "no flop $first of chain $first_chain or $second of chain $second_chain"
  }
  set one_input [$one findITerm SI]
  set other_input [$other findITerm SI]
  set one_net [$one_input getNet]
  set other_net [$other_input getNet]
  $one_input disconnect
  $other_input disconnect
  $one_input connect $other_net
  $other_input connect $one_net
  return "SI of [$one getName] (chain $first_chain) on [$other_net getName] and SI of\
    [$other getName] (chain $second_chain) on [$one_net getName]"
}

# LOCKUP LATCH ON ANOTHER CLOCK NET
# The first lockup latch takes the clock net of the flop after it, where that differs from the
# net of the flop before it.
proc move_lockup_clock {block} {
  foreach instance [$block getInsts] {
    if {![string match DLL* [[$instance getMaster] getName]]} {
      continue
    }
    set capture ""
    foreach iterm [[[$instance findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set capture [$iterm getInst]
      }
    }
    set clock [$instance findITerm CLK]
    if {$capture eq "" || [[$capture findITerm CLK] getNet] eq [$clock getNet]} {
      continue
    }
    set net [[$capture findITerm CLK] getNet]
    $clock disconnect
    $clock connect $net
    return "CLK of [$instance getName] on [$net getName], the clock net of [$capture getName]"
  }
  error "no lockup latch that feeds a flop on another clock net"
}

# LATE TILE CLOCK
# Buffers are put in series between a tile's clk pin and its net, beside the pin. The spine
# nets are marked do-not-touch by the clock tree stage, which is lifted for the pin's net.
proc delay_tile_clock {block patch count} {
  set pin [[$block findInst u_tile_$patch] findITerm clk]
  set net [$pin getNet]
  lassign [$pin getAvgXY] found x y
  $net setDoNotTouch false
  $pin disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [new_cell BUFx2_ASAP7_75t_R late_clock_$index $x $y]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $pin connect $net
  return "$count buffers between u_tile_$patch/clk and its net"
}

# UNGATED TILES
# The enable of every tile clock gate is tied high, so the tiles are clocked while idle.
proc tie_tile_gates {block} {
  set gates {}
  for {set patch 0} {$patch < 16} {incr patch} {
    set gate [clock_gate_of [[[$block findInst u_tile_$patch] findITerm clk] getNet]]
    if {$gate ni $gates} {
      lappend gates $gate
    }
  }
  foreach gate $gates {
    set enable [$gate findITerm ENA]
    lassign [$enable getAvgXY] found x y
    set tie [new_cell TIEHIx1_ASAP7_75t_R "[$gate getName]_tie" $x $y]
    set net [odb::dbNet_create $block "[$gate getName]_on"]
    [$tie findITerm H] connect $net
    $enable disconnect
    $enable connect $net
  }
  return "enables of [llength $gates] tile clock gates tied high"
}

# CROSSED TILE CLOCKS
# Two tiles trade the nets on their clk pins, so each is clocked from the other's gate. The clock
# tree stage marks the spine nets do-not-touch, which is lifted for both.
proc cross_tile_clocks {block first second} {
  set first_pin [[$block findInst u_tile_$first] findITerm clk]
  set second_pin [[$block findInst u_tile_$second] findITerm clk]
  set first_net [$first_pin getNet]
  set second_net [$second_pin getNet]
  if {$first_net eq $second_net} {
    error "u_tile_$first and u_tile_$second share [$first_net getName]"
  }
  foreach net [list $first_net $second_net] {
    $net setDoNotTouch false
  }
  $first_pin disconnect
  $second_pin disconnect
  $first_pin connect $second_net
  $second_pin connect $first_net
  return "clk of u_tile_$first on [$second_net getName] and clk of u_tile_$second on [$first_net getName]"
}

switch $fault {
  bypass_flop {
    set done [bypass_flop $block $::env(CHAIN)]
  }
  late_clock {
    set done [delay_tile_clock $block $::env(PATCH) $::env(BUFFERS)]
  }
  tied_gates {
    set done [tie_tile_gates $block]
  }
  crossed_clocks {
    set done [cross_tile_clocks $block {*}$::env(PATCHES)]
  }
  swapped_links {
    set done [swap_links $block {*}$::env(LINKS)]
  }
  lockup_clock {
    set done [move_lockup_clock $block]
  }
  default {
    error "no fault $fault"
  }
}
write_db $::env(BAD_DATABASE)
if {[info exists ::env(BAD_DEF)]} {
  write_def $::env(BAD_DEF)
}
puts "FAULT $done"
