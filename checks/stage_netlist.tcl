read_db $::env(DATABASE)
set block [ord::get_db_block]

# PORTS LEFT OUT
# Each named port goes, and its net stays as a plain wire.
set removed 0
foreach bterm [$block getBTerms] {
  foreach pattern [expr {[info exists ::env(REMOVE_PORTS)] ? $::env(REMOVE_PORTS) : ""}] {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      incr removed
      break
    }
  }
}

# PHYSICAL CELLS
# Taps, fill and decap cells have no signal pin and no model in the timing libraries.
set physical 0
foreach instance [$block getInsts] {
  set signal 0
  foreach mterm [[$instance getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    odb::dbInst_destroy $instance
    incr physical
  }
}

write_verilog $::env(NETLIST)
puts "netlist of [$block getName]: $removed ports and $physical physical cells left out"
