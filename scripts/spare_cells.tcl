# SPARE GROUPS
# Free sites by row: {row_index {row x_min x_max site_width y_min y_max orientation intervals}},
# where intervals lists the occupied spans of that row, sorted by their left edge.
proc spare_free_rows {block halo} {
  set rows {}
  set index 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    dict set rows $index [list $row [$box xMin] [$box xMax] $site_width [$box yMin] [$box yMax] \
      [$row getOrient] {}]
    incr index
  }
  foreach instance [$block getInsts] {
    if {![$instance isPlaced]} {
      continue
    }
    set box [$instance getBBox]
    set grow [expr {[[$instance getMaster] isBlock] ? $halo : 0}]
    spare_occupy rows [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
  }
  return $rows
}

proc spare_occupy {rows_name x_min y_min x_max y_max} {
  upvar 1 $rows_name rows
  dict for {index entry} $rows {
    lassign $entry row row_left row_right site_width row_bottom row_top orientation intervals
    if {$y_min >= $row_top || $y_max <= $row_bottom} {
      continue
    }
    lappend intervals [list $x_min $x_max]
    dict set rows $index [lreplace $entry 7 7 [lsort -integer -index 0 $intervals]]
  }
}

# The site of a row nearest to x where a cell of the given width fits, or an empty list.
proc spare_fit {entry width x} {
  lassign $entry row row_left row_right site_width row_bottom row_top orientation intervals
  set best {}
  set gap_left $row_left
  foreach interval [concat $intervals [list [list $row_right $row_right]]] {
    lassign $interval busy_left busy_right
    set left [expr {$row_left + $site_width * int(ceil(($gap_left - $row_left) / double($site_width)))}]
    set right [expr {$busy_left - $width}]
    if {$right >= $left} {
      set wanted [expr {$row_left + $site_width * round(($x - $row_left) / double($site_width))}]
      set wanted [expr {min(max($wanted, $left), $row_left + $site_width * int(floor(($right - $row_left) / double($site_width))))}]
      if {$wanted >= $left && ($best eq "" || abs($wanted - $x) < abs($best - $x))} {
        set best $wanted
      }
    }
    set gap_left [expr {max($gap_left, $busy_right)}]
  }
  return $best
}

# Places one group around (x, y), in dbu, each cell at the free site nearest the point, and ties
# every input of the group to one tie-low cell. Cells other than the flop are kept from repair and
# sizing; the flop is left free because the clock tree builder stops on a dont-touch register.
proc place_spare_group {block rows_name name x y masters tie_master} {
  upvar 1 $rows_name rows
  set db [ord::get_db]
  set tie_net [odb::dbNet_create $block ${name}_low]
  $tie_net setSigType SIGNAL
  set members {}
  set count 0
  foreach master_name [concat [list $tie_master] $masters] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no cell $master_name for spare group $name"
    }
    if {$master_name eq $tie_master} {
      set instance_name ${name}_tie
    } else {
      set instance_name ${name}_[string tolower [lindex [split $master_name _] 0]]_$count
      incr count
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set best {}
    dict for {index entry} $rows {
      set row_bottom [lindex $entry 4]
      set dy [expr {abs($row_bottom + $height / 2 - $y)}]
      if {$best ne "" && $dy >= [lindex $best 0]} {
        continue
      }
      set site [spare_fit $entry [expr {$width}] [expr {$x - $width / 2}]]
      if {$site eq ""} {
        continue
      }
      set cost [expr {$dy + abs($site + $width / 2 - $x)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $site]
      }
    }
    if {$best eq ""} {
      error "no free site for $instance_name"
    }
    lassign $best cost index site
    set entry [dict get $rows $index]
    set instance [odb::dbInst_create $block $master $instance_name]
    $instance setOrient [lindex $entry 6]
    $instance setLocation $site [lindex $entry 4]
    $instance setPlacementStatus FIRM
    spare_occupy rows $site [lindex $entry 4] [expr {$site + $width}] [expr {[lindex $entry 4] + $height}]
    foreach iterm [$instance getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT" && $master_name eq $tie_master} {
        $iterm connect $tie_net
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
    if {![$master isSequential]} {
      $instance setDoNotTouch 1
    }
    lappend members $instance_name
  }
  $tie_net setDoNotTouch 1
  return $members
}

# Spare flops are found by their name and being registers, for the checks that leave them out.
proc spare_flops {block prefix} {
  set flops {}
  foreach instance [$block getInsts] {
    if {[string match ${prefix}* [$instance getName]] && [[$instance getMaster] isSequential]} {
      lappend flops [$instance getName]
    }
  }
  return $flops
}
