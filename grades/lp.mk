# LOW-POWER BUILD
# Release 1.1's function at 1.12 GHz, implemented again from synthesis for power, from the release
# 1.1 sources under build/eco/src into a tree of its own. The libraries, the period and the port
# budgets are those of 35 MS/s; the settings and the tile's input hold budget are the build's own.
BUILD := build/lp
TILE_SDC = constraints/$(TILE)_lp
TILE_SETTINGS = flow/$(TILE).cfg grades/lp_tile.cfg
TOP_SETTINGS = flow/top/$(TOP).cfg grades/lp_top.cfg
TILE_DESIGN = designs/$(TILE)_lp.json
TOP_DESIGN = designs/$(TOP)_lp.json
TILE_SIGNOFF = signoff/$(TILE)_lp.toml
TOP_SIGNOFF = signoff/$(TOP)_lp.toml

# CASES
# Release 1.1's cases, which the release 1.1 tree writes (make eco-cases), unchanged.
LP_CASES := build/eco/cases

# RELEASE RUNS
.PHONY: release-tile release-top
release-tile:
	$(SIGNOFF) run $(TILE_SIGNOFF) --release --out $(SIGNOFF_DIR)/$(TILE).release

release-top:
	$(SIGNOFF) run $(TOP_SIGNOFF) --release --out $(SIGNOFF_DIR)/$(TOP).release

# CHECKS
# The bench runs of the checks take release 1.1's cases, and the idle power check bounds full
# load to 90% of release 1.1's 71.3 mW.
CHECK_WORKLOAD = +test=workload +cases=$(LP_CASES)
CHECK_CLOCK_ACTIVITY_TEST = +test=core_reset +cases=$(LP_CASES)
CHECK_FULL_LOAD_LIMIT_MW = 64.2
# Flat timing is held to the build's Margins table: 20 ps of setup and 8 ps of hold.
CHECK_FLAT_MARGINS = --min-setup 20 --min-hold 8

# TRACKER EQUIVALENCE
# The build's tracker against release 1.1's, cycle by cycle on random seeds, loads and steps
# (tests/lp). tracker-equivalence-mutant runs it on survivor 6 of the top's mutant draw and must
# fail.
TRACKER_TEST = python3 tests/lp/tracker_equivalence.py --simulator '$(SIMULATE)' \
  --package build/eco/src/rtl/rxbf_pkg.sv --clock-gate build/eco/src/rtl/rxbf_clock_gate.sv \
  --cell-model $(CHECK_CLOCK_GATE_MODEL) --reference build/eco/src/rtl/rxbf_tracker.sv \
  --design rtl/lp/rxbf_tracker.sv
.PHONY: tracker-equivalence tracker-equivalence-mutant
tracker-equivalence:
	$(TRACKER_TEST) --work $(BUILD)/tests/tracker

tracker-equivalence-mutant:
	! $(TRACKER_TEST) --work $(BUILD)/tests/tracker_mutant --mutant seed_m_bit12
