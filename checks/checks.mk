# PROJECT CHECKS
# The checks read the stages named here and build nothing of the flow, so the layout must be built
# first. The sign-off run points them at the routed databases:
#   make checks CHECK_TILE_STAGE=6_final CHECK_TOP_STAGE=6_final
# Another tree, such as an ECO's, is checked by pointing the folders, the top's design description
# and the bench runs at it.
-include tools/simulation.mk

CHECKS_DIR ?= $(BUILD)/checks
CHECK_TILE_DIR ?= $(BUILD)/$(TILE)
CHECK_TOP_DIR ?= $(BUILD)/$(TOP)
CHECK_VIEWS_DIR ?= $(BUILD)/views
CHECK_TOP_DESIGN ?= $(TOP_DESIGN)
CHECK_TILE_STAGE ?= 4_place
CHECK_TOP_STAGE ?= 4_place
CHECK_WORKLOAD ?= +test=workload
CHECK_FLAT_MARGINS ?=

CHECK_SS_LIBS = $(call corner_libs,SS)
CHECK_FF_LIBS = $(call corner_libs,FF)
CHECK_TILE_LEF = $(CHECK_VIEWS_DIR)/$(TILE).lef
CHECK_TILE_VIEW = $(CHECK_VIEWS_DIR)/$(TILE)_$(1).lib
CHECK_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
CHECK_CLOCK_GATE_MODEL = $(CHECK_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# STAGE INPUTS
# Netlists are written from each stage's database. A stage that has no extracted SPEF beside its
# database gets the estimates of its placement, and the clocks stay ideal until the top has a tree.
check_dir = $(if $(filter $(TILE),$(1)),$(CHECK_TILE_DIR),$(CHECK_TOP_DIR))
check_db = $(call check_dir,$(1))/$(2).odb
check_netlist = $(CHECKS_DIR)/netlists/$(1).$(2).v
check_spef = $(or $(wildcard $(call check_dir,$(1))/$(2).spef),$(CHECKS_DIR)/parasitics/$(1).$(2).spef)
check_fail = { echo "CHECK $(1) FAIL $(2)"; exit 1; }

check_write_netlist = mkdir -p $(CHECKS_DIR)/netlists && DATABASE=$(call check_db,$(1),$(2)) \
  NETLIST=$(call check_netlist,$(1),$(2)) $(LAYOUT) checks/stage_netlist.tcl \
  > $(CHECKS_DIR)/netlists/$(1).$(2).log 2>&1

check_write_spef = $(if $(wildcard $(call check_dir,$(1))/$(2).spef),true,mkdir -p $(CHECKS_DIR)/parasitics && \
  DATABASE=$(call check_db,$(1),$(2)) SPEF=$(call check_spef,$(1),$(2)) LIB_FILES="$(3)" \
  RC_FILE=$(RC_FILE) $(LAYOUT) checks/estimate_spef.tcl > $(CHECKS_DIR)/parasitics/$(1).$(2).log 2>&1)

CHECK_CLOCK_TREE = $(if $(filter 3_global_place 4_place,$(CHECK_TOP_STAGE)),0,1)
CHECK_STAGES = top $(CHECK_TOP_STAGE) and tile $(CHECK_TILE_STAGE), $(if $(wildcard \
  $(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).spef),extracted,estimated) parasitics at the top and $(if \
  $(wildcard $(CHECK_TILE_DIR)/$(CHECK_TILE_STAGE).spef),extracted,estimated) in the tile
CHECK_BASIS = $(CHECK_STAGES), $(if $(filter 1,$(CHECK_CLOCK_TREE)),propagated,ideal) clocks

CHECK_FLAT_ENV = SS_LIB_FILES="$(CHECK_SS_LIBS)" FF_LIB_FILES="$(CHECK_FF_LIBS)" \
  TOP_NETLIST=$(call check_netlist,$(TOP),$(CHECK_TOP_STAGE)) \
  TILE_NETLIST=$(call check_netlist,$(TILE),$(CHECK_TILE_STAGE)) \
  TOP_SPEF=$(call check_spef,$(TOP),$(CHECK_TOP_STAGE)) \
  TILE_SPEF=$(call check_spef,$(TILE),$(CHECK_TILE_STAGE)) CLOCK_TREE=$(CHECK_CLOCK_TREE)

check_flat_inputs = $(call check_write_netlist,$(TOP),$(CHECK_TOP_STAGE)) && \
  $(call check_write_netlist,$(TILE),$(CHECK_TILE_STAGE)) && \
  $(call check_write_spef,$(TOP),$(CHECK_TOP_STAGE),$(CHECK_SS_LIBS) $(call CHECK_TILE_VIEW,SS)) && \
  $(call check_write_spef,$(TILE),$(CHECK_TILE_STAGE),$(CHECK_SS_LIBS))

CHECK_TARGETS := check-tile-shape check-channels check-slvt-tile check-slvt-top check-scan-tile \
  check-scan-top check-four-state check-clock-activity check-flat-timing check-clock-skew \
  check-idle-power check-reset-fanout
# A build whose clock tree stage stitches the chains again (CHECK_CHAINS = 1) also judges the chain
# items of both floorplan checks and the tile's equivalence on the checked stages.
CHECK_CHAINS ?=
ifneq ($(CHECK_CHAINS),)
CHECK_TARGETS += check-chains-tile check-chains-top check-equivalence
endif
.PHONY: checks $(CHECK_TARGETS)

# ALL CHECKS
# Every check runs even after one fails, and the lines are kept in summary.txt.
checks:
	@mkdir -p $(CHECKS_DIR)
	@for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -s $$target 2>&1 | grep '^CHECK '; \
	done | tee $(CHECKS_DIR)/summary.txt; \
	passed=$$(grep -c '^CHECK [a-z_]* PASS ' $(CHECKS_DIR)/summary.txt); \
	echo "$$passed passed, $$(( $(words $(CHECK_TARGETS)) - passed )) failed"; \
	[ $$passed -eq $(words $(CHECK_TARGETS)) ]

# FLOORPLAN
check-tile-shape:
	@mkdir -p $(CHECKS_DIR)
	TILE_DEF=$(CHECK_TILE_DIR)/$(CHECK_TILE_STAGE).def TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	  $(LAYOUT) checks/tile_shape.tcl > $(CHECKS_DIR)/tile_shape.log 2>&1; status=$$?; \
	  grep '^CHECK ' $(CHECKS_DIR)/tile_shape.log || echo "CHECK tile_shape FAIL no result"; exit $$status

check-channels:
	@mkdir -p $(CHECKS_DIR)
	TOP_DEF=$(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).def TECH_LEF=$(TECH_LEF) \
	  CELL_LEFS="$(CELL_LEFS) $(CHECK_TILE_LEF)" $(LAYOUT) checks/channels.tcl \
	  > $(CHECKS_DIR)/channels.log 2>&1; status=$$?; \
	  grep '^CHECK ' $(CHECKS_DIR)/channels.log || echo "CHECK channels FAIL no result"; exit $$status

# THRESHOLD VOLTAGES
check-slvt-tile:
	python3 checks/slvt_share.py --name slvt_share_tile $(CHECK_TILE_DIR)/$(CHECK_TILE_STAGE).def

check-slvt-top:
	python3 checks/slvt_share.py --name slvt_share_top --macro $(TILE) $(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).def

# SCAN SHIFT
check-scan-tile:
	@$(call check_write_netlist,$(TILE),$(CHECK_TILE_STAGE)) || \
	  $(call check_fail,scan_shift_tile,no netlist from $(call check_db,$(TILE),$(CHECK_TILE_STAGE)))
	python3 checks/scan_shift.py --name scan_shift_tile --level $(TILE) \
	  --netlist $(call check_netlist,$(TILE),$(CHECK_TILE_STAGE)) \
	  --tile-chains $(CHECK_TILE_DIR)/reports/scan_chains.txt --platform-verilog $(CHECK_CELL_MODELS) \
	  --simulator '$(SIMULATE)' --work $(CHECKS_DIR)/scan_shift_tile

check-scan-top:
	@$(call check_write_netlist,$(TOP),$(CHECK_TOP_STAGE)) && $(call check_write_netlist,$(TILE),$(CHECK_TILE_STAGE)) || \
	  $(call check_fail,scan_shift_top,no netlists from the $(CHECK_TOP_STAGE) top and $(CHECK_TILE_STAGE) tile)
	python3 checks/scan_shift.py --name scan_shift_top --level $(TOP) \
	  --netlist $(call check_netlist,$(TOP),$(CHECK_TOP_STAGE)) \
	  --netlist $(call check_netlist,$(TILE),$(CHECK_TILE_STAGE)) \
	  --tile-chains $(CHECK_TILE_DIR)/reports/scan_chains.txt --top-chains $(CHECK_TOP_DIR)/reports/scan_chains.txt \
	  --platform-verilog $(CHECK_CELL_MODELS) --simulator '$(SIMULATE)' --work $(CHECKS_DIR)/scan_shift_top

# RESET FAN-OUT
# The raw reset pins reach only their synchronizers' reset pins, through buffers, so that no mode
# can take them elsewhere. Sign-off's crossings check does not search the shift mode.
CHECK_RESET_NETLIST ?= $(call check_netlist,$(TOP),$(CHECK_TOP_STAGE))

check-reset-fanout:
	@$(call check_write_netlist,$(TOP),$(CHECK_TOP_STAGE)) || \
	  $(call check_fail,reset_fanout,no netlist from $(call check_db,$(TOP),$(CHECK_TOP_STAGE)))
	python3 checks/reset_fanout.py --netlist $(CHECK_RESET_NETLIST) \
	  --reset rst_n u_core_reset_sync --reset ring_rst_n u_ring_reset_sync

# SCAN CHAIN ITEMS
# The chain items of the floorplan checks on the checked stage's DEF, with the level's settings.
# The other items of those checks judge the floorplan and are left to them.
check_chain_items = mkdir -p $(CHECKS_DIR) && CHECK_DEF=$(2) SETTINGS="$(3)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(4)" \
  $(OPENROAD) -no_init -no_splash -exit checks/$(1)_floorplan.tcl > $(CHECKS_DIR)/chains_$(1).log 2>&1; \
  python3 checks/floorplan_items.py --name scan_chains_$(1) --item scan/chains --item scan/coverage \
  --basis "$(notdir $(2))" $(CHECKS_DIR)/chains_$(1).log

check-chains-tile:
	@$(call check_chain_items,tile,$(CHECK_TILE_DIR)/$(CHECK_TILE_STAGE).def,$(TILE_SETTINGS),$(CELL_LEFS))

check-chains-top:
	@$(call check_chain_items,top,$(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).def,$(TOP_SETTINGS),$(CELL_LEFS) $(CHECK_TILE_LEF))

# The tile's equivalence, on the checked stage.
check-equivalence:
	@mkdir -p $(CHECKS_DIR)
	@$(MAKE) --no-print-directory -s equivalence EQUIVALENCE_STAGE=$(CHECK_TILE_STAGE) > $(CHECKS_DIR)/equivalence.log 2>&1; \
	  status=$$?; grep '^CHECK ' $(CHECKS_DIR)/equivalence.log || \
	  echo "CHECK equivalence FAIL no verdict on $(CHECK_TILE_STAGE), see $(CHECKS_DIR)/equivalence.log"; exit $$status

# FOUR-STATE RESET
CHECK_FOUR_STATE_BENCH ?= checks/four_state_tb.sv

check-four-state:
	python3 checks/four_state.py --design $(CHECK_TOP_DESIGN) --bench $(CHECK_FOUR_STATE_BENCH) \
	  --cell-model $(CHECK_CLOCK_GATE_MODEL) --simulator '$(SIMULATE)' --work $(CHECKS_DIR)/four_state

# TILE CLOCK ACTIVITY
# The top bench's core reset run, wrapped by a monitor of the tile clock pins.
CHECK_CLOCK_ACTIVITY_DESIGN ?= $(CHECK_TOP_DESIGN)
CHECK_CLOCK_ACTIVITY_BENCH ?= checks/clock_activity_tb.sv
CHECK_CLOCK_ACTIVITY_TEST ?= +test=core_reset

check-clock-activity:
	python3 checks/clock_activity.py --design $(CHECK_CLOCK_ACTIVITY_DESIGN) --bench $(CHECK_CLOCK_ACTIVITY_BENCH) \
	  --test '$(CHECK_CLOCK_ACTIVITY_TEST)' --cell-model $(CHECK_CLOCK_GATE_MODEL) --simulator '$(SIMULATE)' \
	  --work $(CHECKS_DIR)/clock_activity

# FLAT TIMING
check-flat-timing:
	@$(check_flat_inputs) || $(call check_fail,flat_timing,no netlists or parasitics of the top and tile stages)
	$(CHECK_FLAT_ENV) python3 checks/flat_timing.py --session '$(LAYOUT)' \
	  --mode func $(TOP_SDC).func.sdc --mode shift $(TOP_SDC).shift.sdc \
	  --basis '$(strip $(CHECK_BASIS))' $(CHECK_FLAT_MARGINS) --work $(CHECKS_DIR)/flat_timing

# CLOCK SKEW
check-clock-skew:
	@$(call check_write_spef,$(TOP),$(CHECK_TOP_STAGE),$(CHECK_SS_LIBS) $(call CHECK_TILE_VIEW,SS)) && \
	  $(call check_write_spef,$(TILE),$(CHECK_TILE_STAGE),$(CHECK_SS_LIBS)) || \
	  $(call check_fail,clock_skew,no parasitics of the top and tile stages)
	SS_LIB_FILES="$(CHECK_SS_LIBS)" FF_LIB_FILES="$(CHECK_FF_LIBS)" \
	  TOP_DB=$(call check_db,$(TOP),$(CHECK_TOP_STAGE)) TOP_SPEF=$(call check_spef,$(TOP),$(CHECK_TOP_STAGE)) \
	  TOP_VIEWS="$(call CHECK_TILE_VIEW,SS) $(call CHECK_TILE_VIEW,FF)" \
	  TILE_DB=$(call check_db,$(TILE),$(CHECK_TILE_STAGE)) \
	  TILE_SPEF=$(call check_spef,$(TILE),$(CHECK_TILE_STAGE)) \
	  python3 checks/clock_skew.py --session '$(LAYOUT)' --top-sdc $(TOP_SDC).func.sdc \
	  --tile-sdc $(TILE_SDC).func.sdc --basis '$(strip $(CHECK_STAGES))' --work $(CHECKS_DIR)/clock_skew

# IDLE POWER
# A build with a power goal bounds full load itself with CHECK_FULL_LOAD_LIMIT_MW.
CHECK_FULL_LOAD_LIMIT_MW ?=
check-idle-power:
	@$(check_flat_inputs) || $(call check_fail,idle_power,no netlists or parasitics of the top and tile stages)
	$(CHECK_FLAT_ENV) SDC=$(TOP_SDC).func.sdc python3 checks/idle_power.py --design $(CHECK_TOP_DESIGN) \
	  --workload '$(CHECK_WORKLOAD)' --cell-model $(CHECK_CLOCK_GATE_MODEL) --platform-verilog $(CHECK_CELL_MODELS) \
	  --top-netlist $(call check_netlist,$(TOP),$(CHECK_TOP_STAGE)) \
	  --tile-netlist $(call check_netlist,$(TILE),$(CHECK_TILE_STAGE)) \
	  --simulator '$(SIMULATE)' --activity-simulator '$(SIMULATE_ACTIVITY)' --saif-scope rxbf_top_tb/dut \
	  --session '$(LAYOUT)' --basis '$(strip $(CHECK_BASIS))' --work $(CHECKS_DIR)/idle_power \
	  $(if $(CHECK_FULL_LOAD_LIMIT_MW),--full-load-limit-mw $(CHECK_FULL_LOAD_LIMIT_MW))

# POWER BREAKDOWN
# Power by class (checks/power_breakdown.py) of a tile's sign-off run, from the instance table that
# its power check writes, and of the flat full-load window of the idle power check, from the
# check's own table. Both runs must have been made first; a missing table fails the target.
BREAKDOWN_DIR ?= $(BUILD)/breakdown
BREAKDOWN_TILE_RUN ?= $(SIGNOFF_DIR)/$(TILE).full
BREAKDOWN_NAME ?= $(or $(GRADE),35 MS/s)
BREAKDOWN_LIBS = $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib*))

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	python3 checks/power_breakdown.py --table $(BREAKDOWN_TILE_RUN)/power/instances.tsv \
	  --tile-netlist $(call check_netlist,$(TILE),6_final) --liberty $(BREAKDOWN_LIBS) \
	  --title "$(BREAKDOWN_NAME): tile, sign-off's power run ($(BREAKDOWN_TILE_RUN))" \
	  --json $(BREAKDOWN_DIR)/tile_signoff.json --text $(BREAKDOWN_DIR)/tile_signoff.txt
	python3 checks/power_breakdown.py --table $(CHECKS_DIR)/idle_power/load_instances.tsv \
	  --tile-netlist $(call check_netlist,$(TILE),6_final) --top-netlist $(call check_netlist,$(TOP),6_final) \
	  --liberty $(BREAKDOWN_LIBS) --title "$(BREAKDOWN_NAME): flat full load of the idle power check" \
	  --json $(BREAKDOWN_DIR)/flat_load.json --text $(BREAKDOWN_DIR)/flat_load.txt

# CELL AREA BREAKDOWN
# Cell area by class (checks/area_breakdown.py) of each level's netlist after the scan swap, placed
# layout and routed layout, with netlists written from the stage databases. The routed ECO round
# names its buffers as the repairs before it do, so its cells are those that the routed stage holds
# and the stage before the round does not.
BREAKDOWN_STAGES ?= 1_floorplan 4_place 6_final
BREAKDOWN_ECO_BASE ?= 6_2_route

breakdown_level = python3 checks/area_breakdown.py --level $(1) --lef $(CELL_LEFS) \
  $(foreach stage,$(BREAKDOWN_STAGES),--stage $(stage) $(call check_db,$(1),$(stage))) \
  --eco-round $(lastword $(BREAKDOWN_STAGES)) $(call check_db,$(1),$(BREAKDOWN_ECO_BASE)) \
  --session '$(LAYOUT)' --work $(BREAKDOWN_DIR)/netlists --title "$(BREAKDOWN_NAME): $(1), cell area by class" \
  --text $(BREAKDOWN_DIR)/cell_area_$(2).txt --tsv $(BREAKDOWN_DIR)/cell_area_$(2).tsv

.PHONY: cell-breakdown
cell-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	$(call breakdown_level,$(TILE),tile)
	$(call breakdown_level,$(TOP),top)

# BAD INPUTS
# Every check runs once on a broken copy of its input under $(BUILD)/bad_inputs and must fail on
# it. This takes as long as the checks themselves, so neither make checks nor CI runs it.
.PHONY: check-bad-inputs
check-bad-inputs:
	LAYOUT='$(LAYOUT)' OPENROAD='$(OPENROAD)' BUILD=$(BUILD) TILE_SETTINGS='$(TILE_SETTINGS)' \
	  TOP_SETTINGS='$(TOP_SETTINGS)' bash checks/bad_inputs.sh $(BAD_INPUTS)

# RELEASED CONSTRAINTS
# The 35 MS/s SDCs must give the constraints of release 1.1, whose files are taken from git (or
# from SDC_RELEASE_TREE) with their sourced paths made absolute. Both sets are written back from the routed layouts, as the
# hand-off writes them, and compared without comments.
SDC_RELEASE ?= 3b8ecbf
SDC_RELEASE_TREE ?=
SDC_RELEASE_DIR = $(CHECKS_DIR)/sdc_release
SDC_RELEASE_NAME = $(or $(SDC_RELEASE_TREE),$(SDC_RELEASE))

.PHONY: check-sdc-release
check-sdc-release:
	@rm -rf $(SDC_RELEASE_DIR) && mkdir -p $(SDC_RELEASE_DIR)/released $(SDC_RELEASE_DIR)/written
	@if [ -n "$(SDC_RELEASE_TREE)" ]; then cp -r $(SDC_RELEASE_TREE)/constraints $(SDC_RELEASE_DIR)/released/; \
	  else git archive $(SDC_RELEASE) constraints | tar -x -C $(SDC_RELEASE_DIR)/released; fi
	@sed -i 's|^source constraints/|source $(abspath $(SDC_RELEASE_DIR))/released/constraints/|' \
	  $(SDC_RELEASE_DIR)/released/constraints/*.sdc
	@status=0; for level in $(TILE) $(TOP); do for mode in func shift; do \
	  name=$$level.$$mode; \
	  if [ $$level = $(TILE) ]; then env=( $(TILE_ROUTE_ENV) ); else env=( $(TOP_ROUTE_ENV) ); fi; \
	  for side in released current; do \
	    sdc=constraints/$$name.sdc; [ $$side = released ] && sdc=$(SDC_RELEASE_DIR)/released/$$sdc; \
	    out=$(SDC_RELEASE_DIR)/written/$$name.$$side.sdc; \
	    env "$${env[@]}" SDC=$$sdc VIEW_STAGE=6_final VIEW_SDC=$$out $(LAYOUT) flow/views/sdc.tcl > $$out.log 2>&1 \
	      && [ -s $$out ] || { echo "CHECK sdc_release FAIL $$name: no constraints written from $$sdc"; status=1; continue 2; }; \
	    grep -v '^#' $$out > $$out.bare; \
	  done; \
	  if cmp -s $(SDC_RELEASE_DIR)/written/$$name.released.sdc.bare $(SDC_RELEASE_DIR)/written/$$name.current.sdc.bare; then \
	    echo "CHECK sdc_release PASS $$name: $$(wc -l < $(SDC_RELEASE_DIR)/written/$$name.current.sdc.bare) lines as in $(SDC_RELEASE_NAME)"; \
	  else \
	    echo "CHECK sdc_release FAIL $$name: differs from $(SDC_RELEASE_NAME)"; \
	    diff $(SDC_RELEASE_DIR)/written/$$name.released.sdc.bare $(SDC_RELEASE_DIR)/written/$$name.current.sdc.bare | head -n 8; \
	    status=1; \
	  fi; \
	done; done; exit $$status

# BUILD COMPARISON
# The built files of each release in RELEASES against a reference build folder (REFERENCE), every
# file in content and the GDS by layout (scripts/compare_builds.py). Release 1.1 is built in release
# 1.0's trees, so 1.0 stands for both. Each release's file list goes to $(COMPARE_DIR), and the
# target fails if any release differs or could not be compared.
REFERENCE ?=
RELEASES ?= 1.0 1.2 1.3 1.4 1.5
COMPARE_DIR ?= $(BUILD)/compare
COMPARE_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: compare-builds
compare-builds:
	@[ -n "$(REFERENCE)" ] || { echo "COMPARE FAIL no REFERENCE build folder given"; exit 1; }
	@mkdir -p $(COMPARE_DIR)
	@for release in $(RELEASES); do \
	  list=$(COMPARE_DIR)/release-$$release.txt; \
	  $(COMPARE_PYTHON) scripts/compare_builds.py --reference $(REFERENCE) --build $(BUILD) --release $$release \
	    --list > $$list 2>&1; status=$$?; \
	  grep -E '^(DIFFER|MISSING) ' $$list | head -n 10; \
	  grep '^COMPARE ' $$list || echo "COMPARE $$release FAIL no result, see $$list"; \
	  [ $$status -eq 0 ] || grep -q '^COMPARE [^ ]* FAIL' $$list || echo "COMPARE $$release FAIL exit status $$status"; \
	done | tee $(COMPARE_DIR)/summary.txt; \
	! grep -q '^COMPARE [^ ]* FAIL' $(COMPARE_DIR)/summary.txt
