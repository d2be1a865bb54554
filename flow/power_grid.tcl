source flow/load.tcl
load_stage 1_floorplan
load_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP POSITIONS
# VDD straps sit on the die's vertical centre line and every pitch from it, and VSS straps halfway
# between, so each net is symmetric about the centre line and a copy mirrored by MY or MX meets
# the same vias from the top. The straps run the full core height.
set die [$block getDieArea]
set core [$block getCoreArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set core_left [expr {[$core xMin] / double($dbu)}]
set width $setting(STRAP_WIDTH)
set pitch $setting(STRAP_PITCH)
set half [expr {$pitch / 2.0}]
set first_vdd [expr {$centre - $pitch * floor(($centre - $core_left - $width / 2.0) / $pitch)}]
set first_vss [expr {$centre - $half - $pitch * floor(($centre - $half - $core_left - $width / 2.0) / $pitch)}]
if {$first_vdd < $first_vss} {
  set first_net POWER
  set first_centre $first_vdd
} else {
  set first_net GROUND
  set first_centre $first_vss
}

# GRID
define_pdn_grid -name core -voltage_domains CORE -pins $setting(STRAP_LAYER)
add_pdn_stripe -grid core -layer M1 -width $setting(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $setting(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer $setting(STRAP_LAYER) -width $width -pitch $pitch \
  -spacing [expr {$half - $width}] -offset [expr {$first_centre - $core_left}] \
  -starts_with $first_net
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $setting(STRAP_LAYER)]
pdngen

# SYMMETRY CHECK
# Every strap must have a strap of its own net at its mirror image about the centre line.
set report [open $build_dir/reports/2_power_grid.rpt w]
foreach net_name {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] eq $setting(STRAP_LAYER) && [$box getDY] > [$box getDX]} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set centres [lsort -integer -unique $centres]
  set middle [expr {[$die xMin] + [$die xMax]}]
  foreach position $centres {
    if {[lsearch -exact -integer $centres [expr {$middle - $position}]] < 0} {
      close $report
      error "$net_name strap at [expr {$position / double($dbu)}] um has no mirror image"
    }
  }
  puts $report "$net_name $setting(STRAP_LAYER) straps at [lmap position $centres {format %.3f [expr {$position / double($dbu)}]}]"
}
close $report

save_stage 2_power_grid
