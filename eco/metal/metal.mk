# RELEASE 1.5 FIX IN METAL
# The rounding fix is made on release 1.4's routed tile from its spare cells alone, and everything
# it builds stays under build/metal. The top's own layout is release 1.4's: only its GDS is merged
# again with the fixed tile. The paths are fixed, so that these targets work from any grade.
METAL_BASE := build/spare
METAL_TILE_DIR := $(METAL_DIR)/$(TILE)
METAL_TOP_DIR := $(METAL_DIR)/$(TOP)
METAL_VIEWS_DIR := $(METAL_DIR)/views
METAL_SIGNOFF_DIR := $(METAL_DIR)/signoff
METAL_TILE_SETTINGS := flow/$(TILE).cfg grades/lp_tile.cfg grades/spare_tile.cfg eco/metal/round_even.cfg
METAL_TILE_SDC := constraints/$(TILE)_lp.func.sdc

# SYNTHESIS OF THE PATCHED RTL
# Equivalence compares the fixed layout with this netlist. The layout is not built from it.
METAL_SYNTH_DIR := $(METAL_DIR)/synth/$(TILE)
METAL_TILE_RTL := $(call design_files,designs/$(TILE)_metal.json)

$(filter $(METAL_SRC)/%,$(METAL_TILE_RTL)): $(METAL_SRC)/patched ;

$(METAL_SYNTH_DIR)/stamp: $(METAL_TILE_RTL) $(METAL_TILE_SDC) constraints/$(TILE).common.sdc tools/synth.tcl FORCE
	$(call stamp,$(SYNTH) $(SYNTH_LIB_FILES) $(CELL_LEFS))

$(METAL_SYNTH_DIR)/$(TILE).v: $(METAL_SYNTH_DIR)/stamp
	printf '%s\n' $(METAL_TILE_RTL) > $(METAL_SYNTH_DIR)/files.f
	LIB_FILES="$(SYNTH_LIB_FILES)" $(SYNTH) $(TILE) $(METAL_SYNTH_DIR) $(METAL_TILE_SDC) $(METAL_SYNTH_DIR)/files.f \
	  > $(METAL_SYNTH_DIR)/synth.log 2>&1

# FIX ON THE ROUTED TILE
# The fix reads release 1.4's final database, its parasitics and chain report. The final stage is
# the flow's own, run on the fixed tile.
METAL_TILE_ENV := LEVEL=$(TILE) BUILD_DIR=$(METAL_TILE_DIR) SETTINGS="$(METAL_TILE_SETTINGS)" \
  SDC=$(METAL_TILE_SDC) HOOKS=$(LAYOUT_HOOKS) LIB_FILES= SLOW_LIB_FILES="$(call corner_libs,SS)" \
  FAST_LIB_FILES="$(call corner_libs,FF)" START_DATABASE=$(METAL_BASE)/$(TILE)/6_final.odb \
  START_SPEF=$(METAL_BASE)/$(TILE)/6_final.spef START_CHAINS=$(METAL_BASE)/$(TILE)/reports/scan_chains.txt
METAL_ROUTE_COMMON := flow/load.tcl $(METAL_TILE_SETTINGS) $(sort $(wildcard constraints/$(TILE)*.sdc)) \
  scripts/corners.tcl scripts/route_checks.tcl $(wildcard $(LAYOUT_HOOKS)/*.tcl)

$(METAL_TILE_DIR)/6_4_metal.stamp: $(METAL_BASE)/$(TILE)/6_final.stamp eco/metal/round_even.tcl $(METAL_ROUTE_COMMON) FORCE
	$(call stamp,$(ROUTE) $(METAL_TILE_ENV))

$(METAL_TILE_DIR)/6_4_metal.odb: $(METAL_TILE_DIR)/6_4_metal.stamp
	@mkdir -p $(METAL_TILE_DIR)/reports
	$(METAL_TILE_ENV) $(MEASURE) $(ROUTE) eco/metal/round_even.tcl > $(METAL_TILE_DIR)/6_4_metal.log 2>&1

$(METAL_TILE_DIR)/6_final.stamp: $(METAL_TILE_DIR)/6_4_metal.stamp flow/finish.tcl $(METAL_ROUTE_COMMON) FORCE
	$(call stamp,$(ROUTE) $(METAL_TILE_ENV) 6_4_metal)

$(METAL_TILE_DIR)/6_final.odb: $(METAL_TILE_DIR)/6_final.stamp | $(METAL_TILE_DIR)/6_4_metal.odb
	$(METAL_TILE_ENV) ROUTED_STAGE=6_4_metal $(MEASURE) $(ROUTE) flow/finish.tcl > $(METAL_TILE_DIR)/6_final.log 2>&1

$(METAL_TILE_DIR)/6_final.def $(METAL_TILE_DIR)/6_final.v $(METAL_TILE_DIR)/6_final.spef: $(METAL_TILE_DIR)/6_final.odb ;

# TILE GDS, PICTURE AND VIEWS
METAL_KLAYOUT_LYT := $(METAL_TILE_DIR)/klayout.lyt
METAL_TILE_LEF := $(METAL_VIEWS_DIR)/$(TILE).lef
METAL_TILE_LIBS := $(foreach corner,$(VIEW_CORNERS),$(METAL_VIEWS_DIR)/$(TILE)_$(corner).lib)
METAL_VIEW_ENV := LEVEL=$(TILE) BUILD_DIR=$(METAL_TILE_DIR) SETTINGS="$(METAL_TILE_SETTINGS)" \
  SDC=$(METAL_TILE_SDC) HOOKS=$(LAYOUT_HOOKS) VIEW_STAGE=6_final

$(METAL_KLAYOUT_LYT): $(PLATFORM_DIR)/KLayout/asap7.lyt $(TECH_LEF) $(CELL_LEFS)
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) --reference-dir $(METAL_TILE_DIR)

$(METAL_TILE_DIR)/6_final.gds: $(METAL_TILE_DIR)/6_final.stamp $(METAL_KLAYOUT_LYT) | $(METAL_TILE_DIR)/6_final.odb
	$(MEASURE) klayout -zz -rd design_name=$(TILE) -rd in_def=$(METAL_TILE_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(METAL_KLAYOUT_LYT) \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(METAL_TILE_DIR)/6_final_gds.log 2>&1

$(METAL_TILE_DIR)/6_final.png: $(METAL_TILE_DIR)/6_final.stamp scripts/save_image.tcl | $(METAL_TILE_DIR)/6_final.odb
	$(METAL_VIEW_ENV) STAGE=6_final $(IMAGE) scripts/save_image.tcl > $(METAL_TILE_DIR)/6_final_image.log 2>&1

$(METAL_VIEWS_DIR)/stamp: $(METAL_TILE_DIR)/6_final.stamp flow/views/lef.tcl flow/views/liberty.tcl \
  $(METAL_ROUTE_COMMON) FORCE
	$(call stamp,$(LAYOUT) $(METAL_VIEW_ENV))

$(METAL_TILE_LEF): $(METAL_VIEWS_DIR)/stamp | $(METAL_TILE_DIR)/6_final.odb
	$(METAL_VIEW_ENV) VIEW_LEF=$@ $(LAYOUT) flow/views/lef.tcl > $(METAL_VIEWS_DIR)/$(TILE)_lef.log 2>&1

$(METAL_VIEWS_DIR)/$(TILE)_%.lib: $(METAL_VIEWS_DIR)/stamp | $(METAL_TILE_DIR)/6_final.odb
	$(METAL_VIEW_ENV) VIEW_CORNER=$* VIEW_LIB=$@ LIB_FILES="$(call corner_libs,$*)" \
	  $(LAYOUT) flow/views/liberty.tcl > $(METAL_VIEWS_DIR)/$(TILE)_$*.log 2>&1

# TOP GDS AND START
# Release 1.4's top DEF with the fixed tile in its sixteen places. The frozen check's start is a
# database read back from that DEF, because sign-off refuses a start that is the final layout.
METAL_TOP_KLAYOUT_LYT := $(METAL_TOP_DIR)/klayout.lyt

$(METAL_TOP_KLAYOUT_LYT): $(PLATFORM_DIR)/KLayout/asap7.lyt $(TECH_LEF) $(CELL_LEFS) $(METAL_TILE_LEF)
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(METAL_TILE_LEF) --reference-dir $(METAL_BASE)/$(TOP)

$(METAL_TOP_DIR)/6_final.gds: $(METAL_BASE)/$(TOP)/6_final.stamp $(METAL_TOP_KLAYOUT_LYT) $(METAL_TILE_DIR)/6_final.gds \
  flow/top/merge_gds.py
	$(MEASURE) klayout -zz -rd design_name=$(TOP) -rd in_def=$(METAL_BASE)/$(TOP)/6_final.def \
	  -rd in_files="$(CELL_GDS) $(METAL_TILE_DIR)/6_final.gds" \
	  -rd tech_file=$(METAL_TOP_KLAYOUT_LYT) -rd out_file=$@ -r flow/top/merge_gds.py \
	  > $(METAL_TOP_DIR)/6_final_gds.log 2>&1

$(METAL_TOP_DIR)/start.odb: $(METAL_BASE)/$(TOP)/6_final.stamp eco/top_start.tcl
	@mkdir -p $(@D)
	START_DEF=$(METAL_BASE)/$(TOP)/6_final.def START_DATABASE=$@ \
	  CELL_LEFS="$(CELL_LEFS) $(METAL_BASE)/views/$(TILE).lef" \
	  $(OPENROAD) -no_init -no_splash -exit eco/top_start.tcl > $(METAL_TOP_DIR)/start.log 2>&1

# ALL
# Release 1.4 is built first, in its own tree, together with release 1.1's sources and cases.
METAL_BUILT := $(METAL_SYNTH_DIR)/$(TILE).v $(METAL_TILE_DIR)/6_final.odb $(METAL_TILE_DIR)/6_final.gds \
  $(METAL_TILE_DIR)/6_final.png $(METAL_TILE_LEF) $(METAL_TILE_LIBS) $(METAL_TOP_DIR)/6_final.gds \
  $(METAL_TOP_DIR)/start.odb $(METAL_CASES).written

.PHONY: metal-all metal-layout metal-tile
metal-all:
	$(MAKE) spare-all
	$(MAKE) metal-layout

metal-layout: $(METAL_BUILT)

metal-tile: $(METAL_TILE_DIR)/6_final.odb

# SIGN-OFF
# Each level has its own configuration with the low-power build's locked limits. The tile runs
# first, since the top's levels check reads its run. The project's checks run beside the top's.
.PHONY: metal-signoff metal-signoff-tile metal-signoff-top metal-release-tile metal-release-top
metal-signoff: metal-layout
	$(MAKE) metal-signoff-tile
	$(MAKE) -j 2 --output-sync=target metal-signoff-top metal-checks

metal-signoff-tile: metal-layout
	$(SIGNOFF) run signoff/$(TILE)_metal.toml --out $(METAL_SIGNOFF_DIR)/$(TILE).full

metal-signoff-top: metal-layout
	$(SIGNOFF) run signoff/$(TOP)_metal.toml --out $(METAL_SIGNOFF_DIR)/$(TOP).full

metal-release-tile: metal-layout
	$(SIGNOFF) run signoff/$(TILE)_metal.toml --release --out $(METAL_SIGNOFF_DIR)/$(TILE).release

metal-release-top: metal-layout
	$(SIGNOFF) run signoff/$(TOP)_metal.toml --release --out $(METAL_SIGNOFF_DIR)/$(TOP).release

# CHECKS, HAND-OFF AND RECORDS
# Release 1.4's tree with the fixed tile, its views and release 1.5's cases in place of its own.
METAL_CHECK_VARS := GRADE=spare CHECKS_DIR=$(METAL_DIR)/checks CHECK_TILE_DIR=$(METAL_TILE_DIR) \
  CHECK_VIEWS_DIR=$(METAL_VIEWS_DIR) CHECK_TOP_DESIGN=designs/$(TOP)_metal.json CHECK_TILE_STAGE=6_final \
  CHECK_TOP_STAGE=6_final CHECK_WORKLOAD='+test=workload +cases=$(METAL_CASES)' \
  CHECK_CLOCK_ACTIVITY_TEST='+test=core_reset +cases=$(METAL_CASES)'
METAL_HANDOFF_VARS := GRADE=spare HANDOFF_DIR=$(METAL_DIR)/handoff HANDOFF_TILE_DIR=$(METAL_TILE_DIR) \
  HANDOFF_VIEWS_DIR=$(METAL_VIEWS_DIR) HANDOFF_TOP_GDS=$(METAL_TOP_DIR)/6_final.gds

.PHONY: metal-checks metal-handoff metal-handoff-checks
metal-checks: metal-layout
	$(MAKE) checks $(METAL_CHECK_VARS)

metal-handoff: metal-layout
	$(MAKE) handoff $(METAL_HANDOFF_VARS)

metal-handoff-checks: metal-handoff
	$(MAKE) handoff-checks $(METAL_HANDOFF_VARS)
