source checks/check_result.tcl

set session $::env(PORTS_SESSION)
set level $::env(LEVEL)
set sdc [input_file SDC]

proc port_slack {port delay corner} {
  set from_or_to [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $from_or_to $port -path_delay $delay -corner $corner \
                  -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

# WRAPPER
# The view's cell is the only instance, and each port of the wrapper drives or reads the pin of the
# same name.
proc write_wrapper {cell path} {
  set widths [dict create]
  set directions [dict create]
  foreach pin [get_lib_pins [get_full_name $cell]/*] {
    set name [get_name $pin]
    set width 1
    if {[regexp {^(.+)\[(\d+)\]$} $name -> name bit]} {
      set width [expr {$bit + 1}]
    }
    if {![dict exists $widths $name] || [dict get $widths $name] < $width} {
      dict set widths $name $width
    }
    dict set directions $name [get_property $pin direction]
  }
  set channel [open $path w]
  puts $channel "module [get_name $cell]_wrapper ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $channel "  [dict get $directions $name] $range$name;"
  }
  set connections [lmap name [dict keys $widths] {string cat ".$name" "($name)"}]
  puts $channel "  [get_name $cell] u_view ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
}

# TIMING VIEW OR FLAT NETLISTS
if {$session eq "model"} {
  set corners [list $::env(VIEW_CORNER)]
  define_corners {*}$corners
  foreach lib [input_files CELL_LIB_FILES] {
    read_liberty -corner $corners $lib
  }
  read_liberty -corner $corners [input_file VIEW_LIB]
  set wrapper $::env(WORK)/${level}_wrapper_$corners.v
  write_wrapper [get_lib_cells */$level] $wrapper
  read_verilog $wrapper
  link_design ${level}_wrapper
  read_sdc $sdc

  # An ideal clock would reach the view's clock pin ahead of the edge by the insertion delay that
  # the view declares, as if the chip's tree were balanced to the registers inside.
  set_propagated_clock [all_clocks]
} else {
  # Session mean constrains the ports as the flat timing check does, from the mean clock arrival.
  # Session pin reads the SDC as if no tree were built, so the budgets count from the clock pins as
  # in the wrapper, and propagates the clocks afterwards.
  source checks/flat_design.tcl
  set corners {SS FF}
  load_flat_design $corners
  set ::env(CLOCK_TREE) [expr {$session eq "mean"}]
  constrain_flat_design $sdc
  set_propagated_clock [all_clocks]
}

# PORTS
set clocks [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
foreach corner $corners {
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port in $clocks} {
      continue
    }
    set object [get_ports $port]
    puts [format "PORT %s %s %s setup %s hold %s" $corner $port [get_property $object direction] \
      [port_slack $object max $corner] [port_slack $object min $corner]]
  }
}
