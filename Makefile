SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD := build
TILE := rxbf_tile
TOP := rxbf_top

# PLATFORM
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := RVT LVT
corner_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
export LIB_FILES := $(strip $(call corner_libs,SS))
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export RC_FILE := $(PLATFORM_DIR)/setRC.tcl

include tools/tools.mk

# SOURCES
# The RTL file lists are those of the design descriptions that sign-off reads.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL := $(call design_files,designs/$(TILE).json)
TOP_RTL := $(if $(wildcard designs/$(TOP).json),$(call design_files,designs/$(TOP).json))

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

$(SYNTH_TILE_DIR)/stamp: $(TILE_RTL) constraints/$(TILE).func.sdc constraints/$(TILE).common.sdc tools/synth.tcl FORCE
	$(call stamp,$(SYNTH) $(LIB_FILES) $(CELL_LEFS))

$(SYNTH_TILE_DIR)/$(TILE).v: $(SYNTH_TILE_DIR)/stamp
	printf '%s\n' $(TILE_RTL) > $(SYNTH_TILE_DIR)/files.f
	$(SYNTH) $(TILE) $(SYNTH_TILE_DIR) constraints/$(TILE).func.sdc $(SYNTH_TILE_DIR)/files.f \
	  > $(SYNTH_TILE_DIR)/synth.log 2>&1

$(SYNTH_TOP_DIR)/stamp: $(TOP_RTL) $(wildcard constraints/$(TOP).*.sdc) tools/synth.tcl FORCE
	$(call stamp,$(SYNTH) $(LIB_FILES) $(CELL_LEFS))

$(SYNTH_TOP_DIR)/$(TOP).v: $(SYNTH_TOP_DIR)/stamp
	printf '%s\n' $(TOP_RTL) > $(SYNTH_TOP_DIR)/files.f
	$(SYNTH) $(TOP) $(SYNTH_TOP_DIR) constraints/$(TOP).func.sdc $(SYNTH_TOP_DIR)/files.f $(TILE) \
	  > $(SYNTH_TOP_DIR)/synth.log 2>&1

.PHONY: synth-tile synth-top
synth-tile: $(SYNTH_TILE_DIR)/$(TILE).v
synth-top: $(SYNTH_TOP_DIR)/$(TOP).v

# TILE LAYOUT
TILE_DIR := $(BUILD)/$(TILE)
TILE_ENV := LEVEL=$(TILE) BUILD_DIR=$(TILE_DIR) SETTINGS=flow/$(TILE).cfg \
  NETLIST=$(SYNTH_TILE_DIR)/$(TILE).v SDC=constraints/$(TILE).func.sdc HOOKS=$(LAYOUT_HOOKS)
LAYOUT_COMMON := flow/load.tcl flow/$(TILE).cfg $(wildcard constraints/$(TILE).*.sdc) $(wildcard $(LAYOUT_HOOKS)/*.tcl)

$(TILE_DIR)/1_floorplan.stamp: $(SYNTH_TILE_DIR)/$(TILE).v flow/floorplan.tcl scripts/scan_swap.tcl $(LAYOUT_COMMON) FORCE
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

$(TILE_DIR)/4_place.stamp: $(TILE_DIR)/3_global_place.stamp flow/place.tcl scripts/scan_stitch.tcl $(LAYOUT_COMMON) FORCE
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

# SIGN-OFF BEFORE ROUTING
.PHONY: early-tile
early-tile: $(TILE_DIR)/4_place.odb
	signoff run signoff/$(TILE).toml --early $(TILE_DIR)/4_place.def

# TOP LEVEL
# The top's floorplan, grid and placement add their own targets and append to ALL_TARGETS here.
ALL_TARGETS := tile
ifneq ($(wildcard rtl/$(TOP).sv),)
ALL_TARGETS += synth-top
endif
-include flow/top/top.mk

.PHONY: all clean
all: $(ALL_TARGETS)

clean:
	rm -rf $(BUILD)/synth $(TILE_DIR)
