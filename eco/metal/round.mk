# RELEASE 1.5 ROUNDING
# Release 1.5 takes ties of the beam sums to even. Its RTL, model and case changes are patches in
# eco/metal that are applied to a copy of release 1.1's patched sources, and everything it builds
# stays under build/metal. The paths are fixed, because a grade moves $(BUILD).
METAL_DIR := build/metal
METAL_SRC := $(METAL_DIR)/src
METAL_FROM := build/eco/src
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))
METAL_FROM_FILES := $(wildcard $(addprefix $(METAL_FROM)/,rtl/*.sv tb/*.sv model/*.rst model/*.py \
  model/rxbf_model/*.py tests/test_model.py tests/cases/README.rst))

# PATCHED SOURCES
# The low-power tracker is not copied, since the designs take it from rtl/lp.
$(METAL_SRC)/stamp: $(METAL_FROM_FILES) $(METAL_PATCHES) FORCE | $(METAL_FROM)/patched
	$(call stamp,$(METAL_FROM) rtl tb model tests)

$(METAL_SRC)/patched: $(METAL_SRC)/stamp
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/model $(METAL_SRC)/tests
	mkdir -p $(METAL_SRC)/rtl
	cp $(METAL_FROM)/rtl/*.sv $(METAL_SRC)/rtl/
	cp -r $(METAL_FROM)/tb $(METAL_FROM)/model $(METAL_FROM)/tests $(METAL_SRC)/
	find $(METAL_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(METAL_PATCHES); do patch -p1 -s -d $(METAL_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: round-src
round-src: $(METAL_SRC)/patched

# CASES
# Every case is written again by the patched model, with a tie map of the words that release 1.5
# takes one lower. The generator refuses a set without a tie at either rail.
METAL_CASES := $(METAL_DIR)/cases
METAL_TIE_MAP := $(METAL_DIR)/tie_map
METAL_NEW_CASES := tile_rounding

$(METAL_CASES).stamp: $(METAL_SRC)/stamp FORCE
	$(call stamp,cases)

$(METAL_CASES).written: $(METAL_CASES).stamp | $(METAL_SRC)/patched
	rm -rf $(METAL_CASES) $(METAL_CASES).new $(METAL_TIE_MAP) $(METAL_TIE_MAP).new
	python3 $(METAL_SRC)/model/generate_cases.py --output $(METAL_CASES).new \
	  --tie-map $(METAL_TIE_MAP).new > $(METAL_DIR)/cases.log 2>&1
	mv $(METAL_CASES).new $(METAL_CASES)
	mv $(METAL_TIE_MAP).new $(METAL_TIE_MAP)
	touch $@

.PHONY: round-cases round-model-tests
round-cases: $(METAL_CASES).written
	@grep -E ' (ties|tie map) |^set total' $(METAL_DIR)/cases.log

round-model-tests: $(METAL_SRC)/patched
	cd $(METAL_SRC) && python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# CASE COMPARISON
# Release 1.4's cases are release 1.1's. round-compare-cases-bad runs the comparison on a copy of
# the regenerated cases in which line 4 of tile_workload's expect.hex, a word outside its tie map,
# is raised by one, and must fail.
METAL_COMPARE = python3 checks/compare_rounding.py --released build/eco/cases --tie-map $(METAL_TIE_MAP) \
  --new $(METAL_NEW_CASES)
METAL_BAD_CASES := $(METAL_DIR)/bad_cases

.PHONY: round-compare-cases round-compare-cases-bad
round-compare-cases: $(METAL_CASES).written | build/eco/cases.written
	$(METAL_COMPARE) --regenerated $(METAL_CASES)

round-compare-cases-bad: $(METAL_CASES).written | build/eco/cases.written
	rm -rf $(METAL_BAD_CASES)
	cp -r $(METAL_CASES) $(METAL_BAD_CASES)
	python3 -c 'import sys; path = sys.argv[1]; lines = open(path).read().splitlines(); \
	  lines[4] = lines[4][:2] + format((int(lines[4][2:], 16) + 1) & 0xFFFF, "04x"); \
	  open(path, "w").write("\n".join(lines) + "\n")' $(METAL_BAD_CASES)/tile_workload/expect.hex
	! cmp -s $(METAL_CASES)/tile_workload/expect.hex $(METAL_BAD_CASES)/tile_workload/expect.hex
	! grep -qx 4 $(METAL_TIE_MAP)/tile_workload.txt
	! $(METAL_COMPARE) --regenerated $(METAL_BAD_CASES)

# BENCH RUNS
# The patched RTL in the testbenches of the copy, one run per case. Arguments: level, then the
# cases. A run passes on its bench's BENCH PASS line and exit status 0.
METAL_TILE_RTL = $(patsubst $(METAL_FROM)/%,$(METAL_SRC)/%,$(call design_files,designs/rxbf_tile_lp.json))
METAL_TOP_RTL = $(patsubst $(METAL_FROM)/%,$(METAL_SRC)/%,$(call design_files,designs/rxbf_top_lp.json))
METAL_BENCH_DIR := $(METAL_DIR)/bench
METAL_TILE_TESTS := tile_workload tile_limits tile_clamp tile_rounding tile_ring
METAL_TOP_TESTS ?= core_reset ring_reset back_to_back control swap_armed_low limits steep idle_swap \
  arm_race dropped workload

define metal_bench
	@mkdir -p $(METAL_BENCH_DIR)
	printf '%s\n' $(abspath $(CHECK_CLOCK_GATE_MODEL) $(METAL_$(1)_RTL) $(METAL_SRC)/tb/rxbf_tb_pkg.sv \
	  $(METAL_SRC)/tb/rxbf_$(2)_tb.sv) > $(METAL_BENCH_DIR)/$(2).f
	@status=0; for test in $(3); do \
	  $(subst {sources},$(METAL_BENCH_DIR)/$(2).f,$(subst {top},rxbf_$(2)_tb,$(SIMULATE))) \
	    +test=$$test +cases=$(METAL_CASES) > $(METAL_BENCH_DIR)/$$test.log 2>&1 || status=1; \
	  echo "$$test: $$(grep -E '^BENCH ' $(METAL_BENCH_DIR)/$$test.log || echo 'no result')"; \
	  grep -qx 'BENCH PASS' $(METAL_BENCH_DIR)/$$test.log || status=1; \
	done; exit $$status
endef

.PHONY: round-tile-bench round-top-bench
round-tile-bench: $(METAL_CASES).written
	$(call metal_bench,TILE,tile,$(METAL_TILE_TESTS))

round-top-bench: $(METAL_CASES).written
	$(call metal_bench,TOP,top,$(METAL_TOP_TESTS))

# MUTANTS
# Each mutant of the tie gate must fail the tile bench on at least one tile case, and the patched
# RTL must pass every one.
.PHONY: round-mutants
round-mutants: $(METAL_CASES).written
	python3 tests/metal/rounding_mutants.py --simulator '$(SIMULATE)' --rtl $(METAL_TILE_RTL) \
	  --bench $(METAL_SRC)/tb/rxbf_tb_pkg.sv $(METAL_SRC)/tb/rxbf_tile_tb.sv \
	  --cell-model $(CHECK_CLOCK_GATE_MODEL) --cases $(METAL_CASES) --work $(METAL_DIR)/mutants

# ALL CHECKS
.PHONY: round-checks
round-checks: round-model-tests round-compare-cases round-compare-cases-bad round-tile-bench round-top-bench \
  round-mutants
