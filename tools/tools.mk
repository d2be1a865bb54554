GATESYN := gatesyn
LAYPNR := laypnr
POPPY := poppy
EQCHECK := eqcheck
OPENROAD := openroad

# THREADS
SYNTH_THREADS := 4
LAYOUT_THREADS := 4
PLACE_THREADS := 8

# SYNTHESIS
# Arguments: top, output folder, SDC, file list, then the modules kept as black boxes.
SYNTH = SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl

# LAYOUT
LAYOUT = $(LAYPNR) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit
PLACE = $(LAYPNR) -no_init -no_splash -threads $(PLACE_THREADS) -exit
LAYOUT_HOOKS := tools/hooks

# PICTURES
IMAGE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit

# ROUTING
# The clock tree, routing and final stages are the longest runs and take the layout's full share.
ROUTE_THREADS := 8
ROUTE = $(LAYPNR) -no_init -no_splash -threads $(ROUTE_THREADS) -exit
