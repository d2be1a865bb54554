source checks/check_result.tcl

run_check view_abstract_$::env(LEVEL)_$::env(VIEW_CORNER) {
  set level $::env(LEVEL)
  read_db [input_file DATABASE]
  set block [ord::get_db_block]
  read_lef [input_file VIEW_LEF]
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    error "the abstract has no macro $level"
  }
  set faults {}

  # OUTLINE
  set die [$block getDieArea]
  set size [list [microns [$master getWidth]] [microns [$master getHeight]]]
  if {$size ne [list [microns [$die dx]] [microns [$die dy]]]} {
    lappend faults "size [join $size { x }] against a die of [microns [$die dx]] x [microns [$die dy]]"
  }

  # PINS
  # Each port of the database is a pin of the abstract with the same direction, use and shapes.
  proc shapes {boxes} {
    lsort [lmap box $boxes {
      set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      list [[$box getTechLayer] getName] {*}[lmap edge $edges {microns $edge}]
    }]
  }
  set ports [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend faults "$name is not in the abstract"
      continue
    }
    dict set ports $name [string tolower [$bterm getIoType]]
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
      lappend faults "$name is [$mterm getIoType] [$mterm getSigType] in the abstract"
    }
    set drawn [shapes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]]
    set abstract [shapes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]]
    if {$drawn ne $abstract} {
      set unmatched [lmap shape $abstract {
        if {$shape in $drawn} continue
        set shape
      }]
      lappend faults "$name has [llength $abstract] shapes in the abstract and [llength $drawn] drawn,\
        first unmatched {[lindex $unmatched 0]}"
    }
  }
  foreach mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} {
      lappend faults "[$mterm getName] is in the abstract only"
    }
  }

  # TIMING VIEW
  # Every signal port is a pin of the view's cell, in the same direction, and nothing else is. One
  # view is read a session, because a second view of the same cell takes its pins from the first.
  set signal [dict filter $ports script {name direction} {
    expr {[[$block findBTerm $name] getSigType] ni {POWER GROUND}}
  }]
  set view [input_file VIEW_LIB]
  read_liberty $view
  set pins [dict create]
  foreach pin [get_lib_pins [get_full_name [get_lib_cells */$level]]/*] {
    dict set pins [get_name $pin] [get_property $pin direction]
  }
  if {[lsort -stride 2 $pins] ne [lsort -stride 2 $signal]} {
    lappend faults "[file tail $view] has [dict size $pins] pins that differ from the database's\
      [dict size $signal] signal ports or their directions"
  }

  set figure "[join $size { x }] um, [dict size $ports] pins with their shapes,\
    [dict size $signal] signal pins in [file tail $view]"
  if {[llength $faults]} {
    list 0 "[llength $faults] faults, first [lindex $faults 0]; $figure"
  } else {
    list 1 $figure
  }
}
