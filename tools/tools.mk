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
# A build may name its own dont-use list (SYNTH_DONT_USE) and ask for a build for area
# (SYNTH_FOR_AREA = 1), which maps for area where the clock allows.
SYNTH_FOR_AREA ?=
SYNTH_BUILD_OPTIONS = $(if $(SYNTH_FOR_AREA),-effort high -goal area)
SYNTH = SYNTH_THREADS=$(SYNTH_THREADS) $(if $(SYNTH_DONT_USE),SYNTH_DONT_USE='$(SYNTH_DONT_USE)') \
  $(if $(SYNTH_BUILD_OPTIONS),SYNTH_BUILD_OPTIONS='$(SYNTH_BUILD_OPTIONS)') $(GATESYN) tools/synth.tcl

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
