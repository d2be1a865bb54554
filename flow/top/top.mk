# TILE VIEWS
# The top sees the tile through an abstract and one timing view a corner, each written in a
# session of its own with only that corner's libraries loaded. They come from the finished tile;
# VIEW_STAGE=4_place takes the placed tile instead, for a quick top layout.
VIEWS_DIR := $(BUILD)/views
VIEW_STAGE ?= 6_final
VIEW_CORNERS := SS TT FF
TILE_LEF := $(VIEWS_DIR)/$(TILE).lef
TILE_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TILE)_$(corner).lib)
VIEW_ENV := LEVEL=$(TILE) BUILD_DIR=$(TILE_DIR) SETTINGS="$(TILE_SETTINGS)" \
  SDC=$(TILE_SDC).func.sdc HOOKS=$(LAYOUT_HOOKS) VIEW_STAGE=$(VIEW_STAGE)

$(VIEWS_DIR)/stamp: $(TILE_DIR)/$(VIEW_STAGE).stamp flow/views/lef.tcl flow/views/liberty.tcl \
  flow/load.tcl $(TILE_SETTINGS) $(TILE_SDC_FILES) FORCE
	$(call stamp,$(LAYOUT) $(VIEW_ENV))

$(TILE_LEF): $(VIEWS_DIR)/stamp | $(TILE_DIR)/$(VIEW_STAGE).odb
	$(VIEW_ENV) VIEW_LEF=$@ $(LAYOUT) flow/views/lef.tcl > $(VIEWS_DIR)/$(TILE)_lef.log 2>&1

$(VIEWS_DIR)/$(TILE)_%.lib: $(VIEWS_DIR)/stamp | $(TILE_DIR)/$(VIEW_STAGE).odb
	$(VIEW_ENV) VIEW_CORNER=$* VIEW_LIB=$@ LIB_FILES="$(call corner_libs,$*)" \
	  $(LAYOUT) flow/views/liberty.tcl > $(VIEWS_DIR)/$(TILE)_$*.log 2>&1

.PHONY: views
views: $(TILE_LEF) $(TILE_LIBS)

# TOP LAYOUT
TOP_DIR := $(BUILD)/$(TOP)
# Top runs share the machine with the tile's, so each takes six threads.
$(TOP_DIR)/%: private LAYOUT_THREADS := 6
$(TOP_DIR)/%: private PLACE_THREADS := 6
$(TOP_DIR)/%: private ROUTE_THREADS := 6
# The tile's abstract and SS view join the cell libraries, so the tile's stage scripts serve the
# top as they are where no top script of its own is needed.
TOP_ENV := LEVEL=$(TOP) BUILD_DIR=$(TOP_DIR) SETTINGS="$(TOP_SETTINGS)" \
  NETLIST=$(SYNTH_TOP_DIR)/$(TOP).v SDC=$(TOP_SDC).func.sdc HOOKS=$(LAYOUT_HOOKS) \
  CELL_LEFS="$(CELL_LEFS) $(TILE_LEF)" LIB_FILES="$(LIB_FILES) $(VIEWS_DIR)/$(TILE)_SS.lib"
TOP_COMMON := flow/load.tcl $(TOP_SETTINGS) $(TOP_SDC_FILES) \
  $(TILE_LEF) $(VIEWS_DIR)/$(TILE)_SS.lib $(wildcard $(LAYOUT_HOOKS)/*.tcl)

$(TOP_DIR)/1_floorplan.stamp: $(SYNTH_TOP_DIR)/$(TOP).v flow/top/floorplan.tcl scripts/scan_swap.tcl \
  scripts/spare_cells.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(LAYOUT) $(TOP_ENV))

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/1_floorplan.stamp
	$(TOP_ENV) $(LAYOUT) flow/top/floorplan.tcl > $(TOP_DIR)/1_floorplan.log 2>&1

$(TOP_DIR)/2_power_grid.stamp: $(TOP_DIR)/1_floorplan.stamp flow/top/power_grid.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(LAYOUT) $(TOP_ENV))

$(TOP_DIR)/2_power_grid.odb: $(TOP_DIR)/2_power_grid.stamp | $(TOP_DIR)/1_floorplan.odb
	$(TOP_ENV) $(LAYOUT) flow/top/power_grid.tcl > $(TOP_DIR)/2_power_grid.log 2>&1

$(TOP_DIR)/3_global_place.stamp: $(TOP_DIR)/2_power_grid.stamp flow/top/global_place.tcl \
  flow/top/scan_chains.tcl scripts/scan_stitch.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(PLACE) $(TOP_ENV))

$(TOP_DIR)/3_global_place.odb: $(TOP_DIR)/3_global_place.stamp | $(TOP_DIR)/2_power_grid.odb
	$(TOP_ENV) $(PLACE) flow/top/global_place.tcl > $(TOP_DIR)/3_global_place.log 2>&1

$(TOP_DIR)/4_place.stamp: $(TOP_DIR)/3_global_place.stamp flow/place.tcl scripts/spare_cells.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(PLACE) $(TOP_ENV))

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_place.stamp | $(TOP_DIR)/3_global_place.odb
	$(TOP_ENV) $(PLACE) flow/place.tcl > $(TOP_DIR)/4_place.log 2>&1

.PHONY: top-floorplan top-power-grid top-global-place top-place top
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-power-grid: $(TOP_DIR)/2_power_grid.odb
top-global-place: $(TOP_DIR)/3_global_place.odb
top-place: $(TOP_DIR)/4_place.odb
top: top-place

# TOP CLOCK TREE, ROUTING AND FINISH
# These stages load SS and FF under their corner names, each with the tile's view of that corner.
# The global route, routing, ECO and final stages are the tile's own scripts, driven by the top's
# settings.
TOP_ROUTE_ENV := $(TOP_ENV) LIB_FILES= \
  SLOW_LIB_FILES="$(call corner_libs,SS) $(VIEWS_DIR)/$(TILE)_SS.lib" \
  FAST_LIB_FILES="$(call corner_libs,FF) $(VIEWS_DIR)/$(TILE)_FF.lib"
TOP_ROUTE_COMMON := $(TOP_COMMON) $(VIEWS_DIR)/$(TILE)_FF.lib scripts/corners.tcl
TOP_ROUTED_STAGE := 6_3_eco

$(TOP_DIR)/5_cts.stamp: $(TOP_DIR)/4_place.stamp flow/top/cts.tcl $(TOP_ROUTE_COMMON) FORCE
	$(call stamp,$(ROUTE) $(TOP_ROUTE_ENV))

$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/5_cts.stamp | $(TOP_DIR)/4_place.odb
	$(TOP_ROUTE_ENV) $(MEASURE) $(ROUTE) flow/top/cts.tcl > $(TOP_DIR)/5_cts.log 2>&1

$(TOP_DIR)/6_1_global_route.stamp: $(TOP_DIR)/5_cts.stamp flow/global_route.tcl $(TOP_ROUTE_COMMON) FORCE
	$(call stamp,$(ROUTE) $(TOP_ROUTE_ENV))

$(TOP_DIR)/6_1_global_route.odb: $(TOP_DIR)/6_1_global_route.stamp | $(TOP_DIR)/5_cts.odb
	$(TOP_ROUTE_ENV) $(MEASURE) $(ROUTE) flow/global_route.tcl > $(TOP_DIR)/6_1_global_route.log 2>&1

$(TOP_DIR)/6_2_route.stamp: $(TOP_DIR)/6_1_global_route.stamp flow/route.tcl $(TOP_ROUTE_COMMON) FORCE
	$(call stamp,$(ROUTE) $(TOP_ROUTE_ENV))

$(TOP_DIR)/6_2_route.odb: $(TOP_DIR)/6_2_route.stamp | $(TOP_DIR)/6_1_global_route.odb
	$(TOP_ROUTE_ENV) $(MEASURE) $(ROUTE) flow/route.tcl > $(TOP_DIR)/6_2_route.log 2>&1

$(TOP_DIR)/6_3_eco.stamp: $(TOP_DIR)/6_2_route.stamp flow/eco.tcl $(TOP_ROUTE_COMMON) FORCE
	$(call stamp,$(ROUTE) $(TOP_ROUTE_ENV))

$(TOP_DIR)/6_3_eco.odb: $(TOP_DIR)/6_3_eco.stamp | $(TOP_DIR)/6_2_route.odb
	$(TOP_ROUTE_ENV) $(MEASURE) $(ROUTE) flow/eco.tcl > $(TOP_DIR)/6_3_eco.log 2>&1

$(TOP_DIR)/6_final.stamp: $(TOP_DIR)/$(TOP_ROUTED_STAGE).stamp flow/finish.tcl $(TOP_ROUTE_COMMON) FORCE
	$(call stamp,$(ROUTE) $(TOP_ROUTE_ENV) $(TOP_ROUTED_STAGE))

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_final.stamp | $(TOP_DIR)/$(TOP_ROUTED_STAGE).odb
	$(TOP_ROUTE_ENV) ROUTED_STAGE=$(TOP_ROUTED_STAGE) $(MEASURE) $(ROUTE) flow/finish.tcl \
	  > $(TOP_DIR)/6_final.log 2>&1

# CLOCK REPORTS
# One session a corner with only that corner's libraries, as sign-off times it: the gated-net
# arrival at each tile clock pin, the tile's own flops behind it, and the top's registers on the
# same gated net.
$(TOP_DIR)/reports/6_final_clocks_%.rpt: $(TOP_DIR)/6_final.stamp flow/top/clock_report.tcl \
  | $(TOP_DIR)/6_final.odb
	$(TOP_ENV) STAGE=6_final CORNER=$* SPEF=$(TOP_DIR)/6_final.spef \
	  LIB_FILES="$(call corner_libs,$*) $(VIEWS_DIR)/$(TILE)_$*.lib" \
	  $(LAYOUT) flow/top/clock_report.tcl > $(TOP_DIR)/6_final_clocks_$*.log 2>&1

# TOP GDS
# The tile's abstract joins the LEFs that the DEF is read with, and the tile's own GDS from its
# flow replaces the abstract in the merge. The merge is the project's own, because the platform's
# doubles the standard cells that the tile's GDS brings along.
TOP_KLAYOUT_LYT := $(TOP_DIR)/klayout.lyt

$(TOP_KLAYOUT_LYT): $(PLATFORM_DIR)/KLayout/asap7.lyt $(TECH_LEF) $(CELL_LEFS) $(TILE_LEF)
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(TILE_LEF) --reference-dir $(TOP_DIR)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.stamp $(TOP_KLAYOUT_LYT) $(TILE_DIR)/6_final.gds flow/top/merge_gds.py \
  | $(TOP_DIR)/6_final.odb
	$(MEASURE) klayout -zz -rd design_name=$(TOP) -rd in_def=$(TOP_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS) $(TILE_DIR)/6_final.gds" \
	  -rd tech_file=$(TOP_KLAYOUT_LYT) -rd out_file=$@ -r flow/top/merge_gds.py \
	  > $(TOP_DIR)/6_final_gds.log 2>&1

$(TOP_DIR)/6_final.png: $(TOP_DIR)/6_final.stamp scripts/save_image.tcl | $(TOP_DIR)/6_final.odb
	$(TOP_ENV) STAGE=6_final $(IMAGE) scripts/save_image.tcl > $(TOP_DIR)/6_final_image.log 2>&1

.PHONY: top-cts top-global-route top-route top-eco top-final top-clocks top-gds top-image top-all
top-cts: $(TOP_DIR)/5_cts.odb
top-global-route: $(TOP_DIR)/6_1_global_route.odb
top-route: $(TOP_DIR)/6_2_route.odb
top-eco: $(TOP_DIR)/6_3_eco.odb
top-final: $(TOP_DIR)/6_final.odb
top-clocks: $(foreach corner,SS FF,$(TOP_DIR)/reports/6_final_clocks_$(corner).rpt)
top-gds: $(TOP_DIR)/6_final.gds
top-image: $(TOP_DIR)/6_final.png
top-all: top-final top-clocks top-gds top-image

# TOP SIGN-OFF
# The whole run includes the DRC of the merged GDS, the longest check at this level.
.PHONY: signoff-top slack-top
signoff-top: top-all
	$(SIGNOFF) run $(TOP_SIGNOFF) --out $(SIGNOFF_DIR)/$(TOP).full

slack-top: top-all
	$(SIGNOFF) run $(TOP_SIGNOFF) --only slack,electrical --out $(SIGNOFF_DIR)/$(TOP).slack

ifneq ($(wildcard rtl/$(TOP).sv),)
ALL_TARGETS += views top top-all
endif
