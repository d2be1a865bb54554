SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD := build
TILE := rxbf_tile
TOP := rxbf_top

# GRADE
# A speed grade is a configuration of this flow, built in a tree of its own (make GRADE=g40 ...,
# or make g40-TARGET). Its file sets the libraries, constraints, settings and design descriptions
# that differ from the 35 MS/s grade, whose values these are.
GRADE ?=
VTS := RVT LVT
SYNTH_VTS = $(VTS)
TILE_SDC = constraints/$(TILE)
TOP_SDC = constraints/$(TOP)
TILE_SETTINGS = flow/$(TILE).cfg
TOP_SETTINGS = flow/top/$(TOP).cfg
TILE_DESIGN = designs/$(TILE).json
TOP_DESIGN = designs/$(TOP).json
TILE_SIGNOFF = signoff/$(TILE).toml
TOP_SIGNOFF = signoff/$(TOP).toml
ifneq ($(GRADE),)
include grades/$(GRADE).mk
endif

# PLATFORM
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
export LIB_FILES := $(strip $(call corner_libs,SS))
SYNTH_LIB_FILES := $(strip $(foreach lib,$(LIB_FILES),$(if $(filter $(SYNTH_VTS),$(subst _, ,$(notdir $(lib)))),$(lib))))
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(patsubst %VT,%,$(VTS)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export RC_FILE := $(PLATFORM_DIR)/setRC.tcl

include tools/tools.mk

# SOURCES
# The RTL file lists are those of the design descriptions that sign-off reads.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL := $(call design_files,$(TILE_DESIGN))
TOP_RTL := $(if $(wildcard $(TOP_DESIGN)),$(call design_files,$(TOP_DESIGN)))
TILE_SDC_FILES := $(sort $(wildcard constraints/$(TILE).*.sdc $(TILE_SDC).*.sdc))
TOP_SDC_FILES := $(sort $(wildcard constraints/$(TOP).*.sdc $(TOP_SDC).*.sdc))

# CONTENT STAMPS
# A stamp holds the hash of its inputs and of the words given, and is rewritten only when that
# hash changes. Targets depend on stamps, so they are remade when content changes, not dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
SYNTH_TILE_DIR := $(BUILD)/synth/$(TILE)
SYNTH_TOP_DIR := $(BUILD)/synth/$(TOP)

$(SYNTH_TILE_DIR)/stamp: $(TILE_RTL) $(TILE_SDC).func.sdc constraints/$(TILE).common.sdc tools/synth.tcl FORCE
	$(call stamp,$(SYNTH) $(SYNTH_LIB_FILES) $(CELL_LEFS))

$(SYNTH_TILE_DIR)/$(TILE).v: $(SYNTH_TILE_DIR)/stamp
	printf '%s\n' $(TILE_RTL) > $(SYNTH_TILE_DIR)/files.f
	LIB_FILES="$(SYNTH_LIB_FILES)" $(SYNTH) $(TILE) $(SYNTH_TILE_DIR) $(TILE_SDC).func.sdc $(SYNTH_TILE_DIR)/files.f \
	  > $(SYNTH_TILE_DIR)/synth.log 2>&1

$(SYNTH_TOP_DIR)/stamp: $(TOP_RTL) $(TOP_SDC_FILES) tools/synth.tcl FORCE
	$(call stamp,$(SYNTH) $(SYNTH_LIB_FILES) $(CELL_LEFS))

$(SYNTH_TOP_DIR)/$(TOP).v: $(SYNTH_TOP_DIR)/stamp
	printf '%s\n' $(TOP_RTL) > $(SYNTH_TOP_DIR)/files.f
	LIB_FILES="$(SYNTH_LIB_FILES)" $(SYNTH) $(TOP) $(SYNTH_TOP_DIR) $(TOP_SDC).func.sdc $(SYNTH_TOP_DIR)/files.f $(TILE) \
	  > $(SYNTH_TOP_DIR)/synth.log 2>&1

.PHONY: synth-tile synth-top
synth-tile: $(SYNTH_TILE_DIR)/$(TILE).v
synth-top: $(SYNTH_TOP_DIR)/$(TOP).v

# TILE LAYOUT
TILE_DIR := $(BUILD)/$(TILE)
TILE_ENV := LEVEL=$(TILE) BUILD_DIR=$(TILE_DIR) SETTINGS="$(TILE_SETTINGS)" \
  NETLIST=$(SYNTH_TILE_DIR)/$(TILE).v SDC=$(TILE_SDC).func.sdc HOOKS=$(LAYOUT_HOOKS)
LAYOUT_COMMON := flow/load.tcl $(TILE_SETTINGS) $(TILE_SDC_FILES) $(wildcard $(LAYOUT_HOOKS)/*.tcl)

$(TILE_DIR)/1_floorplan.stamp: $(SYNTH_TILE_DIR)/$(TILE).v flow/floorplan.tcl scripts/scan_swap.tcl \
  scripts/spare_cells.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(LAYOUT) $(TILE_ENV))

$(TILE_DIR)/1_floorplan.odb: $(TILE_DIR)/1_floorplan.stamp
	$(TILE_ENV) $(LAYOUT) flow/floorplan.tcl > $(TILE_DIR)/1_floorplan.log 2>&1

$(TILE_DIR)/2_power_grid.stamp: $(TILE_DIR)/1_floorplan.stamp flow/power_grid.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(LAYOUT) $(TILE_ENV))

$(TILE_DIR)/2_power_grid.odb: $(TILE_DIR)/2_power_grid.stamp | $(TILE_DIR)/1_floorplan.odb
	$(TILE_ENV) $(LAYOUT) flow/power_grid.tcl > $(TILE_DIR)/2_power_grid.log 2>&1

$(TILE_DIR)/3_global_place.stamp: $(TILE_DIR)/2_power_grid.stamp flow/global_place.tcl scripts/scan_stitch.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(PLACE) $(TILE_ENV))

$(TILE_DIR)/3_global_place.odb: $(TILE_DIR)/3_global_place.stamp | $(TILE_DIR)/2_power_grid.odb
	$(TILE_ENV) $(PLACE) flow/global_place.tcl > $(TILE_DIR)/3_global_place.log 2>&1

$(TILE_DIR)/4_place.stamp: $(TILE_DIR)/3_global_place.stamp flow/place.tcl scripts/scan_stitch.tcl \
  scripts/spare_cells.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(PLACE) $(TILE_ENV))

$(TILE_DIR)/4_place.odb: $(TILE_DIR)/4_place.stamp | $(TILE_DIR)/3_global_place.odb
	$(TILE_ENV) $(PLACE) flow/place.tcl > $(TILE_DIR)/4_place.log 2>&1

$(TILE_DIR)/4_place.png: $(TILE_DIR)/4_place.stamp scripts/save_image.tcl | $(TILE_DIR)/4_place.odb
	$(TILE_ENV) STAGE=4_place $(IMAGE) scripts/save_image.tcl > $(TILE_DIR)/4_place_image.log 2>&1

.PHONY: floorplan power-grid global-place place image tile
floorplan: $(TILE_DIR)/1_floorplan.odb
power-grid: $(TILE_DIR)/2_power_grid.odb
global-place: $(TILE_DIR)/3_global_place.odb
place: $(TILE_DIR)/4_place.odb
image: $(TILE_DIR)/4_place.png
tile: place image

# TILE CLOCK TREE, ROUTING AND FINISH
# These stages load the SS and FF libraries under their corner names, so the single-corner list
# is left empty for them. Each stage's wall time and peak memory go to a .time file beside it.
TILE_ROUTE_ENV := $(TILE_ENV) LIB_FILES= SLOW_LIB_FILES="$(call corner_libs,SS)" \
  FAST_LIB_FILES="$(call corner_libs,FF)"
ROUTE_COMMON := $(LAYOUT_COMMON) scripts/corners.tcl scripts/route_checks.tcl
MEASURE = /usr/bin/time -f '%e s wall, %M kB peak' -o $@.time
TILE_ROUTED_STAGE := 6_3_eco

$(TILE_DIR)/5_cts.stamp: $(TILE_DIR)/4_place.stamp flow/cts.tcl $(ROUTE_COMMON) FORCE
	$(call stamp,$(ROUTE) $(TILE_ROUTE_ENV))

$(TILE_DIR)/5_cts.odb: $(TILE_DIR)/5_cts.stamp | $(TILE_DIR)/4_place.odb
	$(TILE_ROUTE_ENV) $(MEASURE) $(ROUTE) flow/cts.tcl > $(TILE_DIR)/5_cts.log 2>&1

$(TILE_DIR)/6_1_global_route.stamp: $(TILE_DIR)/5_cts.stamp flow/global_route.tcl $(ROUTE_COMMON) FORCE
	$(call stamp,$(ROUTE) $(TILE_ROUTE_ENV))

$(TILE_DIR)/6_1_global_route.odb: $(TILE_DIR)/6_1_global_route.stamp | $(TILE_DIR)/5_cts.odb
	$(TILE_ROUTE_ENV) $(MEASURE) $(ROUTE) flow/global_route.tcl > $(TILE_DIR)/6_1_global_route.log 2>&1

$(TILE_DIR)/6_2_route.stamp: $(TILE_DIR)/6_1_global_route.stamp flow/route.tcl $(ROUTE_COMMON) FORCE
	$(call stamp,$(ROUTE) $(TILE_ROUTE_ENV))

$(TILE_DIR)/6_2_route.odb: $(TILE_DIR)/6_2_route.stamp | $(TILE_DIR)/6_1_global_route.odb
	$(TILE_ROUTE_ENV) $(MEASURE) $(ROUTE) flow/route.tcl > $(TILE_DIR)/6_2_route.log 2>&1

# The ECO stage extracts the routed tile and, only where it misses the ECO margins, repairs it and
# routes the touched nets again.
$(TILE_DIR)/6_3_eco.stamp: $(TILE_DIR)/6_2_route.stamp flow/eco.tcl $(ROUTE_COMMON) FORCE
	$(call stamp,$(ROUTE) $(TILE_ROUTE_ENV))

$(TILE_DIR)/6_3_eco.odb: $(TILE_DIR)/6_3_eco.stamp | $(TILE_DIR)/6_2_route.odb
	$(TILE_ROUTE_ENV) $(MEASURE) $(ROUTE) flow/eco.tcl > $(TILE_DIR)/6_3_eco.log 2>&1

$(TILE_DIR)/6_final.stamp: $(TILE_DIR)/$(TILE_ROUTED_STAGE).stamp flow/finish.tcl $(ROUTE_COMMON) FORCE
	$(call stamp,$(ROUTE) $(TILE_ROUTE_ENV) $(TILE_ROUTED_STAGE))

$(TILE_DIR)/6_final.odb: $(TILE_DIR)/6_final.stamp | $(TILE_DIR)/$(TILE_ROUTED_STAGE).odb
	$(TILE_ROUTE_ENV) ROUTED_STAGE=$(TILE_ROUTED_STAGE) $(MEASURE) $(ROUTE) flow/finish.tcl \
	  > $(TILE_DIR)/6_final.log 2>&1

# GDS
# The platform's technology file is rewritten with LEF paths relative to the DEF's folder, as the
# flow's GDS merge expects, and the merge fails on any cell without a layout.
KLAYOUT_LYT := $(TILE_DIR)/klayout.lyt
CELL_GDS := $(foreach vt,$(patsubst %VT,%,$(VTS)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(KLAYOUT_LYT): $(PLATFORM_DIR)/KLayout/asap7.lyt $(TECH_LEF) $(CELL_LEFS)
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) --reference-dir $(TILE_DIR)

$(TILE_DIR)/6_final.gds: $(TILE_DIR)/6_final.stamp $(KLAYOUT_LYT) | $(TILE_DIR)/6_final.odb
	$(MEASURE) klayout -zz -rd design_name=$(TILE) -rd in_def=$(TILE_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(KLAYOUT_LYT) \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(TILE_DIR)/6_final_gds.log 2>&1

$(TILE_DIR)/6_final.png: $(TILE_DIR)/6_final.stamp scripts/save_image.tcl | $(TILE_DIR)/6_final.odb
	$(TILE_ENV) STAGE=6_final $(IMAGE) scripts/save_image.tcl > $(TILE_DIR)/6_final_image.log 2>&1

.PHONY: cts global-route route eco final gds final-image tile-final
cts: $(TILE_DIR)/5_cts.odb
global-route: $(TILE_DIR)/6_1_global_route.odb
route: $(TILE_DIR)/6_2_route.odb
eco: $(TILE_DIR)/6_3_eco.odb
final: $(TILE_DIR)/6_final.odb
gds: $(TILE_DIR)/6_final.gds
final-image: $(TILE_DIR)/6_final.png
tile-final: final gds final-image

# TILE SIGN-OFF
# A whole run of the tile takes about a quarter of an hour, the timing groups alone a few minutes.
SIGNOFF_DIR := $(BUILD)/signoff
# Sign-off starts clean of this make's variables: a planted fault's build step runs make again, and
# a GRADE given here would send that step's sources into the build's own tree.
SIGNOFF := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u GRADE signoff

.PHONY: signoff-tile slack-tile
signoff-tile: tile-final
	$(SIGNOFF) run $(TILE_SIGNOFF) --out $(SIGNOFF_DIR)/$(TILE).full

slack-tile: tile-final
	$(SIGNOFF) run $(TILE_SIGNOFF) --only slack,electrical --out $(SIGNOFF_DIR)/$(TILE).slack

# SIGN-OFF BEFORE ROUTING
.PHONY: early-tile
early-tile: $(TILE_DIR)/4_place.odb
	$(SIGNOFF) run $(TILE_SIGNOFF) --early $(TILE_DIR)/4_place.def

# TOP LEVEL
# The top's floorplan, grid and placement add their own targets and append to ALL_TARGETS here.
ALL_TARGETS := tile tile-final $(GRADE_TARGETS)
ifneq ($(wildcard rtl/$(TOP).sv),)
ALL_TARGETS += synth-top
endif
-include flow/top/top.mk
-include checks/checks.mk
-include tools/equivalence.mk
-include eco/eco.mk
-include eco/metal/round.mk
-include eco/metal/metal.mk
-include d16/cases.mk
-include tests/status/status.mk

# HAND-OFF VIEWS
# The top's abstract and one timing view a corner are written like the tile's, each corner in its
# own session with that corner's tile view. The SDC of each level and mode is written from the
# final database, so its port budgets name their reference registers and it needs neither the
# common file nor the sign-off command's SDC procedures. The other views are copies of the final stages' files, the
# tile's DEF among them because only the router reads its database.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_TILE_DIR := $(TILE_DIR)
HANDOFF_VIEWS_DIR := $(VIEWS_DIR)
HANDOFF_TOP_GDS := $(TOP_DIR)/6_final.gds
HANDOFF_MODES := func shift
HANDOFF_ENV := LEVEL=$(TOP) BUILD_DIR=$(TOP_DIR) SETTINGS="$(TOP_SETTINGS)" \
  SDC=$(TOP_SDC).func.sdc HOOKS=$(LAYOUT_HOOKS) VIEW_STAGE=6_final \
  CELL_LEFS="$(CELL_LEFS) $(TILE_LEF)"
HANDOFF_LIBS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_SDCS := $(foreach level,$(TILE) $(TOP),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level).$(mode).sdc))
HANDOFF_TOP_COPIES := $(addprefix $(HANDOFF_DIR)/$(TOP).,gds v spef)
HANDOFF_TILE_COPIES := $(addprefix $(HANDOFF_DIR)/$(TILE).,odb def gds v spef)
HANDOFF_TILE_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(notdir $(TILE_LEF) $(TILE_LIBS)))
HANDOFF_TILE_LEF := $(HANDOFF_VIEWS_DIR)/$(notdir $(TILE_LEF))
HANDOFF_CHAINS := $(foreach level,$(TILE) $(TOP),$(HANDOFF_DIR)/$(level).scan_chains.txt)
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LIBS) $(HANDOFF_TOP_COPIES) $(HANDOFF_SDCS) \
  $(HANDOFF_TILE_COPIES) $(HANDOFF_TILE_VIEWS) $(HANDOFF_CHAINS)

$(HANDOFF_DIR)/$(TOP).lef: $(TOP_DIR)/6_final.stamp $(HANDOFF_TILE_LEF) flow/views/lef.tcl | $(TOP_DIR)/6_final.odb
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) VIEW_LEF=$@ LIB_FILES="$(LIB_FILES) $(HANDOFF_VIEWS_DIR)/$(TILE)_SS.lib" \
	  $(LAYOUT) flow/views/lef.tcl > $(HANDOFF_LOGS)/$(TOP)_lef.log 2>&1

$(HANDOFF_DIR)/$(TOP)_%.lib: $(TOP_DIR)/6_final.stamp $(HANDOFF_VIEWS_DIR)/$(TILE)_%.lib flow/views/liberty.tcl \
  | $(TOP_DIR)/6_final.odb
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) VIEW_CORNER=$* VIEW_LIB=$@ \
	  LIB_FILES="$(call corner_libs,$*) $(HANDOFF_VIEWS_DIR)/$(TILE)_$*.lib" \
	  $(LAYOUT) flow/views/liberty.tcl > $(HANDOFF_LOGS)/$(TOP)_$*.log 2>&1

$(HANDOFF_DIR)/$(TILE).%.sdc: $(HANDOFF_TILE_DIR)/6_final.stamp $(TILE_SDC).%.sdc constraints/$(TILE).common.sdc \
  flow/views/sdc.tcl | $(HANDOFF_TILE_DIR)/6_final.odb
	@mkdir -p $(HANDOFF_LOGS)
	$(TILE_ROUTE_ENV) BUILD_DIR=$(HANDOFF_TILE_DIR) SDC=$(TILE_SDC).$*.sdc VIEW_STAGE=6_final VIEW_SDC=$@ \
	  $(LAYOUT) flow/views/sdc.tcl > $(HANDOFF_LOGS)/$(TILE)_$*_sdc.log 2>&1

$(HANDOFF_DIR)/$(TOP).%.sdc: $(TOP_DIR)/6_final.stamp $(TOP_SDC).%.sdc constraints/$(TOP).common.sdc \
  flow/views/sdc.tcl | $(TOP_DIR)/6_final.odb
	@mkdir -p $(HANDOFF_LOGS)
	$(TOP_ROUTE_ENV) SDC=$(TOP_SDC).$*.sdc VIEW_STAGE=6_final VIEW_SDC=$@ \
	  $(LAYOUT) flow/views/sdc.tcl > $(HANDOFF_LOGS)/$(TOP)_$*_sdc.log 2>&1

# The final stage writes these beside its database.
$(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef: $(TOP_DIR)/6_final.odb ;
$(TILE_DIR)/6_final.def $(TILE_DIR)/6_final.v $(TILE_DIR)/6_final.spef: $(TILE_DIR)/6_final.odb ;

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_TOP_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(filter-out %.gds,$(HANDOFF_TOP_COPIES)): $(HANDOFF_DIR)/$(TOP).%: $(TOP_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE_COPIES): $(HANDOFF_DIR)/$(TILE).%: $(HANDOFF_TILE_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# The chain reports of the final stages, which tester programs and later fixes read.
$(HANDOFF_DIR)/$(TILE).scan_chains.txt: $(HANDOFF_TILE_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_TILE_DIR)/reports/scan_chains.txt $@

$(HANDOFF_DIR)/$(TOP).scan_chains.txt: $(TOP_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(TOP_DIR)/reports/scan_chains.txt $@

$(HANDOFF_TILE_VIEWS): $(HANDOFF_DIR)/%: $(HANDOFF_VIEWS_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS))

# HAND-OFF CHECKS
# Each check reads the views from CHECKED_VIEWS, as chip integration will, so that a broken copy
# elsewhere can be checked in their place. The top's SS and FF views, each in a one-instance
# wrapper, are timed against the flat netlists at every port with the budgets counted from the
# clock pins. The reset ports are listed but not compared, because their bound ignores clock
# latency and the view's arcs hold it.
CHECKED_VIEWS := $(HANDOFF_DIR)
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
HANDOFF_PORT_VIEWS = $(foreach corner,SS FF,--view $(corner) $(CHECKED_VIEWS)/$(TOP)_$(corner).lib)
HANDOFF_CHECK_TARGETS := handoff-ports handoff-abstract handoff-sdc handoff-gds

handoff-ports: $(HANDOFF_LIBS) $(HANDOFF_TOP_COPIES) $(HANDOFF_TILE_COPIES)
	SS_LIB_FILES="$(call corner_libs,SS)" FF_LIB_FILES="$(call corner_libs,FF)" \
	  TOP_NETLIST=$(CHECKED_VIEWS)/$(TOP).v TILE_NETLIST=$(CHECKED_VIEWS)/$(TILE).v \
	  TOP_SPEF=$(CHECKED_VIEWS)/$(TOP).spef TILE_SPEF=$(CHECKED_VIEWS)/$(TILE).spef \
	  python3 scripts/view_ports.py --session '$(LAYOUT)' --level $(TOP) --sdc $(TOP_SDC).func.sdc \
	  $(HANDOFF_PORT_VIEWS) --skip rst_n ring_rst_n --work $(HANDOFF_CHECKS)/ports

handoff-abstract: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; for level in $(TILE) $(TOP); do for corner in $(VIEW_CORNERS); do \
	  log=$(HANDOFF_CHECKS)/abstract_$${level}_$$corner.log; \
	  LEVEL=$$level VIEW_CORNER=$$corner \
	    DATABASE=$$([ $$level = $(TILE) ] && echo $(HANDOFF_TILE_DIR) || echo $(TOP_DIR))/6_final.odb \
	    VIEW_LEF=$(CHECKED_VIEWS)/$$level.lef VIEW_LIB=$(CHECKED_VIEWS)/$${level}_$$corner.lib \
	    $(LAYOUT) scripts/view_abstract.tcl > $$log 2>&1 || status=1; \
	  grep '^CHECK ' $$log || { echo "CHECK view_abstract_$${level}_$$corner FAIL no result"; status=1; }; \
	done; done; exit $$status

# One session a level, mode and corner, with the top's tile view of the same corner.
handoff_sdc_run = { LEVEL=$(1) MODE=$(2) CORNER=$(3) NETLIST=$(CHECKED_VIEWS)/$(1).v \
  LIB_FILES="$(call corner_libs,$(3)) $(if $(filter $(TOP),$(1)),$(CHECKED_VIEWS)/$(TILE)_$(3).lib)" \
  VIEW_SDC=$(CHECKED_VIEWS)/$(1).$(2).sdc SPEF=$(CHECKED_VIEWS)/$(1).spef \
  $(LAYOUT) scripts/view_sdc.tcl > $(HANDOFF_CHECKS)/sdc/$(1)_$(2)_$(3).log 2>&1; \
  grep '^CHECK ' $(HANDOFF_CHECKS)/sdc/$(1)_$(2)_$(3).log || echo "CHECK view_sdc_$(1)_$(2)_$(3) FAIL no result"; } \
  | tee -a $(HANDOFF_CHECKS)/sdc/summary.txt;

handoff-sdc: $(HANDOFF_SDCS) $(HANDOFF_TOP_COPIES) $(HANDOFF_TILE_COPIES) $(HANDOFF_TILE_VIEWS)
	@mkdir -p $(HANDOFF_CHECKS)/sdc
	@rm -f $(HANDOFF_CHECKS)/sdc/summary.txt
	@$(foreach level,$(TILE) $(TOP),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF,\
	  $(call handoff_sdc_run,$(level),$(mode),$(corner)))))
	@! grep -q '^CHECK [^ ]* FAIL' $(HANDOFF_CHECKS)/sdc/summary.txt

# The top's GDS must hold the tile's own layout in each of its 16 places.
handoff-gds: $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TILE).gds $(HANDOFF_DIR)/$(TILE).lef
	python3 scripts/view_gds.py --top $(TOP) $(CHECKED_VIEWS)/$(TOP).gds $(CHECKED_VIEWS)/$(TOP).lef \
	  --block $(TILE) $(CHECKED_VIEWS)/$(TILE).gds $(CHECKED_VIEWS)/$(TILE).lef 16

# Every check runs even after one fails, and a make that fails counts as a failed check.
handoff-checks:
	@mkdir -p $(HANDOFF_CHECKS)
	@for target in $(HANDOFF_CHECK_TARGETS); do \
	  log=$(HANDOFF_CHECKS)/$$target.log; \
	  $(MAKE) --no-print-directory -s $$target > $$log 2>&1 || echo "CHECK $$target FAIL see $$log" >> $$log; \
	  grep '^CHECK ' $$log; \
	done | tee $(HANDOFF_CHECKS)/summary.txt; \
	! grep -q '^CHECK [^ ]* FAIL' $(HANDOFF_CHECKS)/summary.txt

.PHONY: handoff-checks $(HANDOFF_CHECK_TARGETS)

# SIGN-OFF OF EVERY LEVEL
# make signoff rebuilds and signs off the delivered builds, release 2.0 and then the D16 derivative,
# each in its own tree. One whole sign-off runs at a time: the tile first, since the top's levels
# check reads its run, and the project's checks beside the top's run, which is mostly its DRC.
# Release 1.0 and its release 1.1 ECO are signed off by make signoff at tag v1.1; their targets
# (signoff-tile, signoff-top, signoff-eco) are kept here.
.PHONY: signoff checks-final
ifeq ($(GRADE),)
signoff:
	$(MAKE) area-signoff
	$(MAKE) d16-signoff
else
signoff: all
	$(MAKE) signoff-tile
	$(MAKE) -j 2 --output-sync=target signoff-top checks-final
endif

checks-final:
	$(MAKE) checks CHECK_TILE_STAGE=6_final CHECK_TOP_STAGE=6_final

# SPEED GRADES
# make g40-TARGET makes TARGET of the 40 MS/s grade in build/g40. The grade builds from release
# 1.1's patched sources, which this tree writes first.
g40-%:
	$(MAKE) eco-src
	$(MAKE) GRADE=g40 $*

# LOW-POWER BUILD
# make lp-TARGET makes TARGET of the low-power build in build/lp, from release 1.1's patched
# sources and with release 1.1's cases, which this tree writes first.
lp-%:
	$(MAKE) eco-src eco-cases
	$(MAKE) GRADE=lp $*

# SPARE CELLS
# make spare-TARGET makes TARGET of release 1.4, the low-power build with spare cells, in
# build/spare, from release 1.1's patched sources and with its cases. Release 1.5's fix in metal
# has its own metal-* targets (eco/metal/metal.mk).
spare-%:
	$(MAKE) eco-src eco-cases
	$(MAKE) GRADE=spare $*

# AREA BUILD
# make area-TARGET makes TARGET of release 2.0 in build/area. Its RTL is whole in the project, and
# release 1.5's tree writes the cases and model that its bench and checks read.
area-%:
	$(MAKE) eco-src eco-cases round-cases
	$(MAKE) GRADE=area $*

# D16 DERIVATIVE
# make d16-TARGET makes TARGET of the depth-16 derivative of release 2.0 in build/d16. Release 1.5's
# tree writes the model that d16/cases.mk patches and runs at depth 16.
d16-%:
	$(MAKE) eco-src eco-cases round-src d16-cases
	$(MAKE) GRADE=d16 $*

# CONTINUOUS INTEGRATION
.PHONY: check
check:
	bash checks/ci.sh

.PHONY: all clean
all: $(ALL_TARGETS)

clean:
	rm -rf $(BUILD)/synth $(TILE_DIR)
