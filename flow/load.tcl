set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

# SETTINGS
# A grade's own file follows the level's, and its values replace those before it.
foreach settings_file $::env(SETTINGS) {
  set settings_channel [open $settings_file]
  foreach line [split [read $settings_channel] "\n"] {
    if {[regexp {^\s*([A-Z][A-Z0-9_]*)\s*=\s*(.*?)\s*$} $line -> name value]} {
      set setting($name) $value
    }
  }
  close $settings_channel
}

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# STAGE DATABASES
# The router's own database cannot be read by the picture and sign-off tools, so each stage
# also leaves a DEF beside it.
proc load_stage {stage} {
  read_db $::build_dir/$stage.odb
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

proc load_constraints {} {
  read_sdc $::env(SDC)
  source $::env(RC_FILE)
  set_routing_layers -signal $::setting(ROUTING_LAYERS) -clock $::setting(CLOCK_ROUTING_LAYERS)
  set_dont_use $::setting(DONT_USE)
  if {[info exists ::setting(SETUP_RESCUE_CELLS)]} {
    set_dont_use $::setting(SETUP_RESCUE_CELLS)
  }
  # A build may keep delay cells (HOLD_ONLY_CELLS) for hold repair alone, so that electrical and
  # setup repair never build a long net's buffer chain from them.
  if {[info exists ::setting(HOLD_ONLY_CELLS)]} {
    set_dont_use $::setting(HOLD_ONLY_CELLS)
  }
  # A build may have repairs keep more hold at some registers than sign-off asks, where flat timing
  # reads their paths worse than the level alone (HOLD_PADDING_PINS, HOLD_PADDING_UNCERTAINTY ps).
  if {[info exists ::setting(HOLD_PADDING_PINS)]} {
    set_clock_uncertainty -hold $::setting(HOLD_PADDING_UNCERTAINTY) [get_pins $::setting(HOLD_PADDING_PINS)]
  }
}

# SETUP REPAIR
# Cells that a grade holds back, such as SLVT, are released only for a second round on the paths
# that still miss after the first.
proc repair_setup {margin args} {
  repair_timing -setup -setup_margin $margin {*}$args
  if {[info exists ::setting(SETUP_RESCUE_CELLS)] && [worst_slack -max] < $margin} {
    unset_dont_use $::setting(SETUP_RESCUE_CELLS)
    set_dont_use $::setting(DONT_USE)
    repair_timing -setup -setup_margin $margin {*}$args
    set_dont_use $::setting(SETUP_RESCUE_CELLS)
  }
}

# HOLD REPAIR
# A hook may add options of the router's own to every hold repair of the stages.
proc repair_hold {margin args} {
  set ::hold_repair_options {}
  run_hook hold_repair
  if {[info exists ::setting(HOLD_ONLY_CELLS)]} {
    unset_dont_use $::setting(HOLD_ONLY_CELLS)
    set_dont_use $::setting(DONT_USE)
  }
  repair_timing -hold -hold_margin $margin {*}$args {*}$::hold_repair_options
  if {[info exists ::setting(HOLD_ONLY_CELLS)]} {
    set_dont_use $::setting(HOLD_ONLY_CELLS)
  }
}

# CLOCK ARRIVAL
# The late arrival of a rising clk edge at a pin, at one corner.
proc clock_late_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no clk arrival at [get_full_name $pin]"
  }
  return $late
}

proc run_hook {name} {
  set hook $::env(HOOKS)/$name.tcl
  if {[file exists $hook]} {
    source $hook
  }
}
