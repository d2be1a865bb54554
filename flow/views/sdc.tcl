source flow/load.tcl
source scripts/corners.tcl
load_corners
load_stage $::env(VIEW_STAGE)

# PARASITICS
# The port budgets count from the register nearest the mean clock arrival. It is picked here from
# the extracted wires, as sign-off picks it, so the SPEF is read before the constraints.
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/$::env(VIEW_STAGE).spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# VIEW
# The driving cell is written without its library, so the file reads at every corner.
set view $::env(VIEW_SDC)
write_sdc $view
set channel [open $view]
set text [read $channel]
close $channel
set count [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
set channel [open $view w]
puts -nonewline $channel $text
close $channel
puts "wrote $view with [llength [regexp -all -inline -line {^set_input_delay.*-reference_pin} $text]]\
  referenced input delays and $count driving cells"
