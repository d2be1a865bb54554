set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

# SETTINGS
set settings_channel [open $::env(SETTINGS)]
foreach line [split [read $settings_channel] "\n"] {
  if {[regexp {^\s*([A-Z][A-Z0-9_]*)\s*=\s*(.*?)\s*$} $line -> name value]} {
    set setting($name) $value
  }
}
close $settings_channel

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
}

proc run_hook {name} {
  set hook $::env(HOOKS)/$name.tcl
  if {[file exists $hook]} {
    source $hook
  }
}
