# SCAN TWINS
# Each plain flop has a scan flop of the same drive and threshold voltage. ASAP7's scan flops
# have only QN, as the plain ones in use do, so the data pins keep their sense.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFLx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc is_flop {master} {
  set name [$master getName]
  return [expr {[$master isSequential] && ![string match ICG* $name] && ![string match SDF* $name]}]
}

proc is_excluded {instance_name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $instance_name]} {
      return 1
    }
  }
  return 0
}

# SWAP
# The twin is made anew and takes over every connection, because the database swaps a master
# only for one with the same pins. SE joins scan_en here, and SI is left for the stitching.
proc swap_scan_flops {block exclude} {
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept {}
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {![is_flop $master]} {
      continue
    }
    set name [$instance getName]
    if {[is_excluded $name $exclude]} {
      lappend kept $name
      continue
    }
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} {
      error "no scan twin for $name ([$master getName])"
    }
    set twin [$db findMaster $twin_name]
    set scan_flop [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $instance
    $scan_flop rename $name
    incr swapped
  }
  return [list $swapped $kept]
}
