# 40 MS/s GRADE
# Release 1.1's function with a 1.28 GHz core clock (781.25 ps), built from the release 1.1
# sources under build/eco/src into a tree of its own. The synthesis maps to RVT and LVT only, and
# the layout may swap to SLVT where a path still misses (the settings' SETUP_RESCUE_CELLS).
BUILD := build/g40
VTS := RVT LVT SLVT
SYNTH_VTS = RVT LVT
TILE_SDC = constraints/$(TILE)_g40
TOP_SDC = constraints/$(TOP)_g40
TILE_SETTINGS = flow/$(TILE).cfg grades/g40_tile.cfg
TOP_SETTINGS = flow/top/$(TOP).cfg grades/g40_top.cfg
TILE_DESIGN = designs/$(TILE)_g40.json
TOP_DESIGN = designs/$(TOP)_g40.json
TILE_SIGNOFF = signoff/$(TILE)_g40.toml
TOP_SIGNOFF = signoff/$(TOP)_g40.toml

# CASES
# The release 1.1 model writes every case, with its clamp map, at the grade's clock.
# GRADE_CASE_NAMES picks some cases only, as CI does for the tile's bench.
GRADE_PERIOD_PS := 781.25
GRADE_CASES := $(BUILD)/cases
GRADE_CASE_NAMES ?=
GRADE_TARGETS := $(GRADE_CASES).written

$(GRADE_CASES).stamp: build/eco/src/stamp FORCE
	$(call stamp,cases $(GRADE_PERIOD_PS) $(GRADE_CASE_NAMES))

$(GRADE_CASES).written: $(GRADE_CASES).stamp
	rm -rf $(GRADE_CASES) $(GRADE_CASES).new $(BUILD)/clamp_map $(BUILD)/clamp_map.new
	python3 build/eco/src/model/generate_cases.py --core-period-ps $(GRADE_PERIOD_PS) \
	  --output $(GRADE_CASES).new --clamp-map $(BUILD)/clamp_map.new $(GRADE_CASE_NAMES) > $(BUILD)/cases.log 2>&1
	mv $(GRADE_CASES).new $(GRADE_CASES)
	mv $(BUILD)/clamp_map.new $(BUILD)/clamp_map
	touch $@

.PHONY: cases
cases: $(GRADE_CASES).written

# RELEASE RUNS
.PHONY: release-tile release-top
release-tile:
	$(SIGNOFF) run $(TILE_SIGNOFF) --release --out $(SIGNOFF_DIR)/$(TILE).release

release-top:
	$(SIGNOFF) run $(TOP_SIGNOFF) --release --out $(SIGNOFF_DIR)/$(TOP).release

# CHECKS
# The bench runs of the checks take the grade's cases.
CHECK_WORKLOAD = +test=workload +cases=$(GRADE_CASES)
CHECK_CLOCK_ACTIVITY_TEST = +test=core_reset +cases=$(GRADE_CASES)
