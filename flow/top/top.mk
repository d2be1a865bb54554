# TILE VIEWS
# The top sees the tile through an abstract and one timing view a corner, each written in a
# session of its own with only that corner's libraries loaded. They come from the finished tile;
# VIEW_STAGE=4_place takes the placed tile instead, for a quick top layout.
VIEWS_DIR := $(BUILD)/views
VIEW_STAGE ?= 6_final
VIEW_CORNERS := SS TT FF
TILE_LEF := $(VIEWS_DIR)/$(TILE).lef
TILE_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TILE)_$(corner).lib)
VIEW_ENV := LEVEL=$(TILE) BUILD_DIR=$(TILE_DIR) SETTINGS=flow/$(TILE).cfg \
  SDC=constraints/$(TILE).func.sdc HOOKS=$(LAYOUT_HOOKS) VIEW_STAGE=$(VIEW_STAGE)

$(VIEWS_DIR)/stamp: $(TILE_DIR)/$(VIEW_STAGE).stamp flow/views/lef.tcl flow/views/liberty.tcl \
  flow/load.tcl flow/$(TILE).cfg $(wildcard constraints/$(TILE).*.sdc) FORCE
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
# The tile's abstract and SS view join the cell libraries, so the tile's stage scripts serve the
# top as they are where no top script of its own is needed.
TOP_ENV := LEVEL=$(TOP) BUILD_DIR=$(TOP_DIR) SETTINGS=flow/top/$(TOP).cfg \
  NETLIST=$(SYNTH_TOP_DIR)/$(TOP).v SDC=constraints/$(TOP).func.sdc HOOKS=$(LAYOUT_HOOKS) \
  CELL_LEFS="$(CELL_LEFS) $(TILE_LEF)" LIB_FILES="$(LIB_FILES) $(VIEWS_DIR)/$(TILE)_SS.lib"
TOP_COMMON := flow/load.tcl flow/top/$(TOP).cfg $(wildcard constraints/$(TOP).*.sdc) \
  $(TILE_LEF) $(VIEWS_DIR)/$(TILE)_SS.lib $(wildcard $(LAYOUT_HOOKS)/*.tcl)

$(TOP_DIR)/1_floorplan.stamp: $(SYNTH_TOP_DIR)/$(TOP).v flow/top/floorplan.tcl scripts/scan_swap.tcl \
  $(TOP_COMMON) FORCE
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

$(TOP_DIR)/4_place.stamp: $(TOP_DIR)/3_global_place.stamp flow/place.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(PLACE) $(TOP_ENV))

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_place.stamp | $(TOP_DIR)/3_global_place.odb
	$(TOP_ENV) $(PLACE) flow/place.tcl > $(TOP_DIR)/4_place.log 2>&1

.PHONY: top-floorplan top-power-grid top-global-place top-place top
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-power-grid: $(TOP_DIR)/2_power_grid.odb
top-global-place: $(TOP_DIR)/3_global_place.odb
top-place: $(TOP_DIR)/4_place.odb
top: top-place

ifneq ($(wildcard rtl/$(TOP).sv),)
ALL_TARGETS += views top
endif
