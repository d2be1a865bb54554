# D16 CASES
# The derivative runs release 2.0's function, so its cases are written by release 1.5's model at
# LINE_DEPTH 16, patched so that the workloads steer within the shorter line and the log gives the
# muted element-beams. Everything stays under build/d16, with fixed paths because a grade moves
# $(BUILD).
D16_DIR := build/d16
D16_SRC := $(D16_DIR)/src
D16_FROM := build/metal/src
D16_PACKAGE := rtl/d16/rxbf_pkg.sv
D16_FROM_FILES := $(wildcard $(addprefix $(D16_FROM)/,model/*.rst model/*.py model/rxbf_model/*.py \
  tests/test_model.py tests/cases/README.rst))

# PATCHED MODEL
# The copy holds the derivative's package, so that the generator's default depth there is 16.
$(D16_SRC)/stamp: $(D16_FROM_FILES) $(D16_PACKAGE) d16/model.patch FORCE | $(D16_FROM)/patched
	$(call stamp,$(D16_FROM) model tests $(D16_PACKAGE))

$(D16_SRC)/patched: $(D16_SRC)/stamp
	rm -rf $(D16_SRC)/rtl $(D16_SRC)/model $(D16_SRC)/tests
	mkdir -p $(D16_SRC)/rtl
	cp $(D16_PACKAGE) $(D16_SRC)/rtl/
	cp -r $(D16_FROM)/model $(D16_FROM)/tests $(D16_SRC)/
	find $(D16_SRC) -name __pycache__ -prune -exec rm -rf {} +
	patch -p1 -s -d $(D16_SRC) < d16/model.patch
	touch $@

.PHONY: d16-src d16-model-tests
d16-src: $(D16_SRC)/patched

d16-model-tests: $(D16_SRC)/patched
	cd $(D16_SRC) && python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# CASES
D16_CASES := $(D16_DIR)/cases
D16_CLAMP_MAP := $(D16_DIR)/cases.clamp_map

$(D16_CASES).stamp: $(D16_SRC)/stamp FORCE
	$(call stamp,cases 16)

$(D16_CASES).written: $(D16_CASES).stamp | $(D16_SRC)/patched
	rm -rf $(D16_CASES) $(D16_CASES).new $(D16_CLAMP_MAP) $(D16_CLAMP_MAP).new
	python3 $(D16_SRC)/model/generate_cases.py --line-depth 16 --output $(D16_CASES).new \
	  --clamp-map $(D16_CLAMP_MAP).new > $(D16_CASES).log 2>&1
	mv $(D16_CASES).new $(D16_CASES)
	mv $(D16_CLAMP_MAP).new $(D16_CLAMP_MAP)
	touch $@

.PHONY: d16-cases
d16-cases: $(D16_CASES).written
	@grep -E '^steering | muted ' $(D16_CASES).log

# CASES AT DEPTH 24
# The patched model must write release 1.5's cases unchanged at depth 24, so it writes them into a
# scratch folder to be compared file by file with build/metal/cases. d16-depth24-check-bad compares
# them with a copy of release 1.5's cases in which the last digit of line 5 of tile_workload's
# expect.hex is overwritten, and must fail.
D16_DEPTH24 := $(D16_DIR)/tests/cases24
D16_BAD_DEPTH24 := $(D16_DIR)/tests/bad_cases24

$(D16_DEPTH24).written: $(D16_SRC)/stamp | $(D16_SRC)/patched
	rm -rf $(D16_DEPTH24)
	mkdir -p $(D16_DIR)/tests
	python3 $(D16_SRC)/model/generate_cases.py --line-depth 24 --output $(D16_DEPTH24) \
	  > $(D16_DEPTH24).log 2>&1
	touch $@

.PHONY: d16-depth24-check d16-depth24-check-bad
d16-depth24-check: $(D16_DEPTH24).written | build/metal/cases.written
	diff -r -q build/metal/cases $(D16_DEPTH24)
	@echo "$$(ls $(D16_DEPTH24) | wc -w) cases at depth 24 identical to build/metal/cases"

d16-depth24-check-bad: $(D16_DEPTH24).written | build/metal/cases.written
	rm -rf $(D16_BAD_DEPTH24)
	cp -r build/metal/cases $(D16_BAD_DEPTH24)
	sed -i '5s/.$$/x/' $(D16_BAD_DEPTH24)/tile_workload/expect.hex
	! cmp -s build/metal/cases/tile_workload/expect.hex $(D16_BAD_DEPTH24)/tile_workload/expect.hex
	! diff -r -q $(D16_BAD_DEPTH24) $(D16_DEPTH24)

# LIMITS
# d16-limits-check-bad runs the check on a copy of the cases in which the depth field of control's
# first STATUS read is raised to 24 and tile_limits is replaced by tile_rounding, whose delays stay
# in mid-range. It must fail on both.
D16_LIMITS = python3 d16/check_limits.py --model $(D16_SRC)/model --package $(D16_PACKAGE)
D16_BAD_CASES := $(D16_DIR)/tests/bad_cases

.PHONY: d16-limits-check d16-limits-check-bad
d16-limits-check: $(D16_CASES).written
	$(D16_LIMITS) --cases $(D16_CASES)

d16-limits-check-bad: $(D16_CASES).written
	rm -rf $(D16_BAD_CASES)
	mkdir -p $(D16_DIR)/tests
	cp -r $(D16_CASES) $(D16_BAD_CASES)
	sed -i '1s/^10/18/' $(D16_BAD_CASES)/control/reads.hex
	cp $(D16_CASES)/tile_rounding/* $(D16_BAD_CASES)/tile_limits/
	! cmp -s $(D16_CASES)/control/reads.hex $(D16_BAD_CASES)/control/reads.hex
	! $(D16_LIMITS) --cases $(D16_BAD_CASES) > $(D16_BAD_CASES).log
	grep -F 'FAIL STATUS depth field' $(D16_BAD_CASES).log
	grep -F 'FAIL tile_limits: no weighted element-beam' $(D16_BAD_CASES).log

# BENCH RUNS
# The locked testbench on the derivative's RTL and cases, one run per test of the level's design
# description. A run passes on its BENCH PASS line and exit status 0.
D16_TILE_DESIGN := designs/rxbf_tile_d16.json
D16_TOP_DESIGN := designs/rxbf_top_d16.json
D16_BENCH_DIR := $(D16_DIR)/bench
d16_design_tests = $(shell python3 -c 'import json, re, sys; print(" ".join(re.search(r"\+test=(\w+)", \
  plusarg).group(1) for plusarg in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1))
D16_TILE_TESTS = $(call d16_design_tests,$(D16_TILE_DESIGN))
D16_TOP_TESTS = $(call d16_design_tests,$(D16_TOP_DESIGN))

define d16_bench
	@mkdir -p $(D16_BENCH_DIR)
	printf '%s\n' $(abspath $(CHECK_CLOCK_GATE_MODEL) $(call design_files,$(D16_$(1)_DESIGN)) tb/rxbf_tb_pkg.sv \
	  tb/rxbf_$(2)_tb.sv) > $(D16_BENCH_DIR)/$(2).f
	@status=0; for test in $(D16_$(1)_TESTS); do \
	  $(subst {sources},$(D16_BENCH_DIR)/$(2).f,$(subst {top},rxbf_$(2)_tb,$(SIMULATE))) \
	    +test=$$test +cases=$(D16_CASES) > $(D16_BENCH_DIR)/$$test.log 2>&1 || status=1; \
	  echo "$$test: $$(grep -E '^BENCH ' $(D16_BENCH_DIR)/$$test.log || echo 'no result')"; \
	  grep -qx 'BENCH PASS' $(D16_BENCH_DIR)/$$test.log || status=1; \
	done; exit $$status
endef

.PHONY: d16-tile-bench d16-top-bench
d16-tile-bench: $(D16_CASES).written
	$(call d16_bench,TILE,tile)

d16-top-bench: $(D16_CASES).written
	$(call d16_bench,TOP,top)

# DESIGN REVIEW FAULTS
# Each fault patch that the level's sign-off configuration lists is applied to a copy of rtl/, and
# must fail at least one of the level's bench tests, which the unpatched copy must pass. Two runs go
# at once, each on the simulator's threads. d16-faults-bad runs the tile's tests on a fault that
# only changes the first comment of the accumulator, and must fail.
D16_FAULTS = python3 d16/run_faults.py --simulator '$(SIMULATE)' --cell-model $(CHECK_CLOCK_GATE_MODEL) \
  --cases $(D16_CASES) --jobs 2
D16_BAD_FAULTS := $(D16_DIR)/tests/bad_faults

.PHONY: d16-faults d16-tile-faults d16-top-faults d16-faults-bad
d16-faults: d16-tile-faults d16-top-faults

d16-tile-faults: $(D16_CASES).written
	$(D16_FAULTS) --design $(D16_TILE_DESIGN) --signoff signoff/rxbf_tile_d16.toml --work $(D16_DIR)/faults/tile

d16-top-faults: $(D16_CASES).written
	$(D16_FAULTS) --design $(D16_TOP_DESIGN) --signoff signoff/rxbf_top_d16.toml --work $(D16_DIR)/faults/top

d16-faults-bad: $(D16_CASES).written
	rm -rf $(D16_BAD_FAULTS)
	mkdir -p $(D16_BAD_FAULTS)/a/rtl/area $(D16_BAD_FAULTS)/b/rtl/area
	cp rtl/area/rxbf_tile_accumulator.sv $(D16_BAD_FAULTS)/a/rtl/area/
	sed '1s/$$/ Comment only./' rtl/area/rxbf_tile_accumulator.sv \
	  > $(D16_BAD_FAULTS)/b/rtl/area/rxbf_tile_accumulator.sv
	cd $(D16_BAD_FAULTS) && ! diff -u a/rtl/area/rxbf_tile_accumulator.sv b/rtl/area/rxbf_tile_accumulator.sv \
	  > comment.patch
	printf '[[fault]]\npatch = "%s"\n' $(abspath $(D16_BAD_FAULTS))/comment.patch > $(D16_BAD_FAULTS)/faults.toml
	! $(D16_FAULTS) --design $(D16_TILE_DESIGN) --signoff $(D16_BAD_FAULTS)/faults.toml \
	  --work $(D16_BAD_FAULTS)/work > $(D16_BAD_FAULTS).log
	grep -F 'FAULTS FAIL comment: no test fails' $(D16_BAD_FAULTS).log

# ALL CHECKS
.PHONY: d16-case-checks
d16-case-checks: d16-model-tests d16-depth24-check d16-depth24-check-bad d16-limits-check \
  d16-limits-check-bad d16-tile-bench d16-top-bench d16-faults d16-faults-bad
