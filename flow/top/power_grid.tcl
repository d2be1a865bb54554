source flow/load.tcl
load_stage 1_floorplan
load_constraints

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 feed the cells in the bands and channels through M5 straps. The rails in a
# channel between two tiles are cut at both ends, so the M5 pitch is chosen to put a strap of
# each net into every channel. M8 and M9 carry the supply over the whole die and are left to
# power alone, so signals stop at M7. The M5 straps are wide because the clock buffers and
# gates at the array centre draw their current through the few straps of the centre channel.
# M8 is kept narrower than M9, because the M6 pad of each stack from M5 is as tall as the M8
# strap, and the deck allows M6 no wider than 0.64 um across its direction.
set cell_pitch $setting(CELL_STRAP_PITCH)
set cell_width $setting(CELL_STRAP_WIDTH)
set power_pitch $setting(POWER_STRAP_PITCH)
set half [expr {$power_pitch / 2.0}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $setting(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $setting(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer $setting(CELL_STRAP_LAYER) -width $cell_width \
  -pitch $cell_pitch -spacing [expr {$cell_pitch / 2.0 - $cell_width}] -offset [expr {$cell_pitch / 4.0}]
foreach layer {M8 M9} width [list $setting(M8_STRAP_WIDTH) $setting(M9_STRAP_WIDTH)] {
  add_pdn_stripe -grid core -layer $layer -width $width \
    -pitch $power_pitch -spacing [expr {$half - $width}] -offset [expr {$half / 2}]
}

# Vias above M5 take a wider cut pitch than pdngen's own, which breaks the via spacing rules of
# V5 to V8 in the kit's deck.
set cut_pitch $setting(POWER_CUT_PITCH)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $setting(CELL_STRAP_LAYER)]
add_pdn_connect -grid core -layers [list $setting(CELL_STRAP_LAYER) M8] -cut_pitch $cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch

# TILE GRID
# The tiles' supply pins are M5 straps. Stacked vias join them to every M8 strap that crosses.
define_pdn_grid -name tiles -macro -cells rxbf_tile -voltage_domains CORE -halo $setting(TILE_HALO)
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch $cut_pitch

pdngen

# REPORT
check_power_grid -net VDD
check_power_grid -net VSS
set report [open $build_dir/reports/2_power_grid.rpt w]
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set counts {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        dict incr counts via
      } else {
        dict incr counts [[$box getTechLayer] getName]
      }
    }
  }
  puts $report "$net_name [dict get $counts via] vias, straps [dict remove $counts via]"
}
close $report

save_stage 2_power_grid
