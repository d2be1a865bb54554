# RELEASE 1.1 ECO
# The clamp mute is built as an ECO on the release 1.0 tile. Its RTL, model and case changes are
# patches in eco/ that are applied to a copy under $(ECO_DIR)/src, and everything it builds stays
# under $(ECO_DIR), so that the release 1.0 tree is never written.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch eco/model.patch
ECO_COPIED := rtl tb model tests/test_model.py tests/cases/README.rst
ECO_TILE_RTL := $(addprefix $(ECO_SRC)/,$(TILE_RTL))

# PATCHED SOURCES
$(ECO_SRC)/stamp: $(TILE_RTL) $(wildcard tb/*.sv model/*.py model/rxbf_model/*.py) tests/test_model.py \
  tests/cases/README.rst $(ECO_PATCHES) FORCE
	$(call stamp,$(ECO_COPIED))

$(ECO_SRC)/patched: $(ECO_SRC)/stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests
	mkdir -p $(ECO_SRC)/tests/cases
	cp -r rtl tb model $(ECO_SRC)/
	cp tests/test_model.py $(ECO_SRC)/tests/
	cp tests/cases/README.rst $(ECO_SRC)/tests/cases/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

$(ECO_TILE_RTL): $(ECO_SRC)/patched ;

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched

# SYNTHESIS OF THE PATCHED RTL
# This netlist is what equivalence compares the ECO's layout with. The layout itself is not
# built from it.
ECO_SYNTH_DIR := $(ECO_DIR)/synth/$(TILE)

$(ECO_SYNTH_DIR)/stamp: $(ECO_TILE_RTL) constraints/$(TILE).func.sdc constraints/$(TILE).common.sdc tools/synth.tcl FORCE
	$(call stamp,$(SYNTH) $(LIB_FILES) $(CELL_LEFS))

$(ECO_SYNTH_DIR)/$(TILE).v: $(ECO_SYNTH_DIR)/stamp | $(ECO_SRC)/patched
	printf '%s\n' $(ECO_TILE_RTL) > $(ECO_SYNTH_DIR)/files.f
	$(SYNTH) $(TILE) $(ECO_SYNTH_DIR) constraints/$(TILE).func.sdc $(ECO_SYNTH_DIR)/files.f \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/$(TILE).v

# ECO ON THE ROUTED TILE
# The ECO stage reads the release 1.0 final database and the chain report beside it, and the
# tile's settings with the ECO's own appended. The final stage is the flow's own, run on the ECO
# tree.
ECO_TILE_DIR := $(ECO_DIR)/$(TILE)
ECO_TILE_ENV := $(TILE_ROUTE_ENV) BUILD_DIR=$(ECO_TILE_DIR) SETTINGS=$(ECO_TILE_DIR)/settings.cfg \
  START_DATABASE=$(TILE_DIR)/6_final.odb START_SPEF=$(TILE_DIR)/6_final.spef START_CHAINS=$(TILE_DIR)/reports/scan_chains.txt

$(ECO_TILE_DIR)/6_4_eco.stamp: $(TILE_DIR)/6_final.stamp eco/mute_clamped.tcl eco/mute_clamped.cfg \
  scripts/scan_stitch.tcl $(ROUTE_COMMON) FORCE
	$(call stamp,$(ROUTE) $(ECO_TILE_ENV))

$(ECO_TILE_DIR)/settings.cfg: $(ECO_TILE_DIR)/6_4_eco.stamp
	cat flow/$(TILE).cfg eco/mute_clamped.cfg > $@

$(ECO_TILE_DIR)/6_4_eco.odb: $(ECO_TILE_DIR)/6_4_eco.stamp $(ECO_TILE_DIR)/settings.cfg | $(TILE_DIR)/6_final.odb
	$(ECO_TILE_ENV) $(MEASURE) $(ROUTE) eco/mute_clamped.tcl > $(ECO_TILE_DIR)/6_4_eco.log 2>&1

$(ECO_TILE_DIR)/6_final.stamp: $(ECO_TILE_DIR)/6_4_eco.stamp flow/finish.tcl $(ROUTE_COMMON) FORCE
	$(call stamp,$(ROUTE) $(ECO_TILE_ENV) 6_4_eco)

$(ECO_TILE_DIR)/6_final.odb: $(ECO_TILE_DIR)/6_final.stamp | $(ECO_TILE_DIR)/6_4_eco.odb
	$(ECO_TILE_ENV) ROUTED_STAGE=6_4_eco $(MEASURE) $(ROUTE) flow/finish.tcl > $(ECO_TILE_DIR)/6_final.log 2>&1

$(ECO_TILE_DIR)/6_final.def $(ECO_TILE_DIR)/6_final.v $(ECO_TILE_DIR)/6_final.spef: $(ECO_TILE_DIR)/6_final.odb ;

.PHONY: eco-tile
eco-tile: $(ECO_TILE_DIR)/6_final.odb

# TILE GDS, PICTURE AND VIEWS
# As for release 1.0, with the LEF paths of the technology file counted from the ECO's DEF folder
# and each timing view written in a session of its own.
ECO_KLAYOUT_LYT := $(ECO_TILE_DIR)/klayout.lyt
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_TILE_LEF := $(ECO_VIEWS_DIR)/$(TILE).lef
ECO_TILE_LIBS := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/$(TILE)_$(corner).lib)
ECO_VIEW_ENV := LEVEL=$(TILE) BUILD_DIR=$(ECO_TILE_DIR) SETTINGS=flow/$(TILE).cfg \
  SDC=constraints/$(TILE).func.sdc HOOKS=$(LAYOUT_HOOKS) VIEW_STAGE=6_final

$(ECO_KLAYOUT_LYT): $(PLATFORM_DIR)/KLayout/asap7.lyt $(TECH_LEF) $(CELL_LEFS)
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) --reference-dir $(ECO_TILE_DIR)

$(ECO_TILE_DIR)/6_final.gds: $(ECO_TILE_DIR)/6_final.stamp $(ECO_KLAYOUT_LYT) | $(ECO_TILE_DIR)/6_final.odb
	$(MEASURE) klayout -zz -rd design_name=$(TILE) -rd in_def=$(ECO_TILE_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(ECO_KLAYOUT_LYT) \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(ECO_TILE_DIR)/6_final_gds.log 2>&1

$(ECO_TILE_DIR)/6_final.png: $(ECO_TILE_DIR)/6_final.stamp scripts/save_image.tcl | $(ECO_TILE_DIR)/6_final.odb
	$(ECO_VIEW_ENV) STAGE=6_final $(IMAGE) scripts/save_image.tcl > $(ECO_TILE_DIR)/6_final_image.log 2>&1

$(ECO_VIEWS_DIR)/stamp: $(ECO_TILE_DIR)/6_final.stamp flow/views/lef.tcl flow/views/liberty.tcl \
  flow/load.tcl flow/$(TILE).cfg $(wildcard constraints/$(TILE).*.sdc) FORCE
	$(call stamp,$(LAYOUT) $(ECO_VIEW_ENV))

$(ECO_TILE_LEF): $(ECO_VIEWS_DIR)/stamp | $(ECO_TILE_DIR)/6_final.odb
	$(ECO_VIEW_ENV) VIEW_LEF=$@ $(LAYOUT) flow/views/lef.tcl > $(ECO_VIEWS_DIR)/$(TILE)_lef.log 2>&1

$(ECO_VIEWS_DIR)/$(TILE)_%.lib: $(ECO_VIEWS_DIR)/stamp | $(ECO_TILE_DIR)/6_final.odb
	$(ECO_VIEW_ENV) VIEW_CORNER=$* VIEW_LIB=$@ LIB_FILES="$(call corner_libs,$*)" \
	  $(LAYOUT) flow/views/liberty.tcl > $(ECO_VIEWS_DIR)/$(TILE)_$*.log 2>&1

# TOP GDS
# The top's own database is release 1.0's and is not written. Only its GDS is merged again, with
# the ECO tile in each of the sixteen places.
ECO_TOP_DIR := $(ECO_DIR)/$(TOP)
ECO_TOP_KLAYOUT_LYT := $(ECO_TOP_DIR)/klayout.lyt

$(ECO_TOP_KLAYOUT_LYT): $(PLATFORM_DIR)/KLayout/asap7.lyt $(TECH_LEF) $(CELL_LEFS) $(ECO_TILE_LEF)
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(ECO_TILE_LEF) --reference-dir $(TOP_DIR)

$(ECO_TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.stamp $(ECO_TOP_KLAYOUT_LYT) $(ECO_TILE_DIR)/6_final.gds \
  flow/top/merge_gds.py | $(TOP_DIR)/6_final.odb
	$(MEASURE) klayout -zz -rd design_name=$(TOP) -rd in_def=$(TOP_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS) $(ECO_TILE_DIR)/6_final.gds" \
	  -rd tech_file=$(ECO_TOP_KLAYOUT_LYT) -rd out_file=$@ -r flow/top/merge_gds.py \
	  > $(ECO_TOP_DIR)/6_final_gds.log 2>&1

.PHONY: eco-views eco-all
eco-views: $(ECO_TILE_LEF) $(ECO_TILE_LIBS)
eco-all: eco-synth eco-tile eco-views $(ECO_TILE_DIR)/6_final.gds $(ECO_TILE_DIR)/6_final.png \
  $(ECO_TOP_DIR)/6_final.gds

# TOP START
$(ECO_TOP_DIR)/start.odb: $(TOP_DIR)/6_final.stamp eco/top_start.tcl | $(TOP_DIR)/6_final.odb
	@mkdir -p $(@D)
	START_DEF=$(TOP_DIR)/6_final.def START_DATABASE=$@ CELL_LEFS="$(CELL_LEFS) $(TILE_LEF)" \
	  $(OPENROAD) -no_init -no_splash -exit eco/top_start.tcl > $(ECO_TOP_DIR)/start.log 2>&1

eco-all: $(ECO_TOP_DIR)/start.odb

# CASES
# All cases are written again by the patched model, with a map of the expected words whose sums
# hold a clamped element-beam. The comparison as planned wants every case but the two that clamp
# on purpose byte-identical to release 1.0's. Eight more 1.0 cases clamp in a few sums, so it
# fails and is listed in signoff/pending. The word-by-word comparison wants every changed word to
# be one of the mapped sums and every other file unchanged. Both run, and the target fails if
# either does. ECO_CASE_NAMES picks some cases only, as CI does for the tile's bench.
ECO_CASES := $(ECO_DIR)/cases
ECO_CLAMP_MAP := $(ECO_DIR)/clamp_map
ECO_CASE_NAMES ?=
ECO_CHANGED_CASES := limits tile_limits
ECO_NEW_CASES := tile_clamp

$(ECO_CASES).stamp: $(ECO_SRC)/stamp FORCE
	$(call stamp,cases $(ECO_CASE_NAMES))

$(ECO_CASES).written: $(ECO_CASES).stamp | $(ECO_SRC)/patched
	rm -rf $(ECO_CASES) $(ECO_CASES).new $(ECO_CLAMP_MAP) $(ECO_CLAMP_MAP).new
	python3 $(ECO_SRC)/model/generate_cases.py --output $(ECO_CASES).new \
	  --clamp-map $(ECO_CLAMP_MAP).new $(ECO_CASE_NAMES) > $(ECO_DIR)/cases.log 2>&1
	mv $(ECO_CASES).new $(ECO_CASES)
	mv $(ECO_CLAMP_MAP).new $(ECO_CLAMP_MAP)
	touch $@

.PHONY: eco-cases eco-compare-cases eco-model-tests
eco-cases: $(ECO_CASES).written

eco-compare-cases: $(ECO_CASES).written
	@status=0; \
	python3 checks/compare_cases.py --released tests/cases --regenerated $(ECO_CASES) \
	  --changed $(ECO_CHANGED_CASES) --new $(ECO_NEW_CASES) || status=1; \
	python3 checks/compare_cases.py --released tests/cases --regenerated $(ECO_CASES) \
	  --clamp-map $(ECO_CLAMP_MAP) --changed $(ECO_CHANGED_CASES) --new $(ECO_NEW_CASES) || status=1; \
	exit $$status

eco-model-tests: $(ECO_SRC)/patched
	cd $(ECO_SRC) && python3 -m pytest -q tests/test_model.py

# SIGN-OFF OF THE ECO
# Each level has its own configuration with the same locked limits. The tile runs first, since the
# top's levels check reads its run.
ECO_SIGNOFF_DIR := $(ECO_DIR)/signoff
ECO_BUILT := eco-all $(ECO_CASES).written

.PHONY: eco signoff-eco signoff-eco-tile signoff-eco-top release-eco-tile release-eco-top
eco: $(ECO_BUILT)

# Every step runs even after one fails, and the target fails if any did. The checks on the ECO
# tree run beside the top's sign-off.
ECO_SIGNOFF_STEPS := signoff-eco-tile "signoff-eco-top eco-checks" eco-model-tests eco-compare-cases

signoff-eco: $(ECO_BUILT)
	@status=0; for step in $(ECO_SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory -j 2 --output-sync=target $$step || { echo "ECO step $$step failed"; status=1; }; \
	done; exit $$status

signoff-eco-tile: $(ECO_BUILT)
	$(SIGNOFF) run signoff/$(TILE)_eco.toml --out $(ECO_SIGNOFF_DIR)/$(TILE).full

signoff-eco-top: $(ECO_BUILT)
	$(SIGNOFF) run signoff/$(TOP)_eco.toml --out $(ECO_SIGNOFF_DIR)/$(TOP).full

release-eco-tile: $(ECO_BUILT)
	$(SIGNOFF) run signoff/$(TILE)_eco.toml --release --out $(ECO_SIGNOFF_DIR)/$(TILE).release

release-eco-top: $(ECO_BUILT)
	$(SIGNOFF) run signoff/$(TOP)_eco.toml --release --out $(ECO_SIGNOFF_DIR)/$(TOP).release

# CHECKS ON THE ECO TREE
# The project's checks read the ECO tile, its views and chain report, the release 1.0 top, and the
# top's ECO design description, and keep their results under the ECO tree. Flat timing is held to
# the specification's Margins table.
ECO_CHECK_VARS := CHECKS_DIR=$(ECO_DIR)/checks CHECK_TILE_DIR=$(ECO_TILE_DIR) CHECK_VIEWS_DIR=$(ECO_VIEWS_DIR) \
  CHECK_TOP_DESIGN=designs/$(TOP)_eco.json CHECK_TILE_STAGE=6_final CHECK_TOP_STAGE=6_final \
  CHECK_FLAT_MARGINS='--min-setup 29.8 --min-hold 9.6'

.PHONY: eco-checks
eco-checks: $(ECO_BUILT)
	$(MAKE) checks $(ECO_CHECK_VARS)

# POWER BREAKDOWN OF RELEASE 1.1
# Release 1.1's power by class, the baseline of the low-power build: the ECO tile's sign-off power
# run alone (its own folder, since a run empties its folder), the idle power check on the ECO tree,
# and the breakdown of both. The idle check runs without a full-load bound here.
.PHONY: eco-power-run eco-power-breakdown
eco-power-run: $(ECO_BUILT)
	$(SIGNOFF) run signoff/$(TILE)_eco.toml --only power --out $(ECO_SIGNOFF_DIR)/$(TILE).power

eco-power-breakdown:
	$(MAKE) power-breakdown $(ECO_CHECK_VARS) BREAKDOWN_DIR=$(ECO_DIR)/breakdown \
	  BREAKDOWN_TILE_RUN=$(ECO_SIGNOFF_DIR)/$(TILE).power BREAKDOWN_NAME="release 1.1"

# HAND-OFF OF THE ECO
# The release 1.0 hand-off rules, pointed at the ECO tile, its views and the merged top GDS.
ECO_HANDOFF_VARS := HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_TILE_DIR=$(ECO_TILE_DIR) \
  HANDOFF_VIEWS_DIR=$(ECO_VIEWS_DIR) HANDOFF_TOP_GDS=$(ECO_TOP_DIR)/6_final.gds

.PHONY: handoff-eco handoff-checks-eco
handoff-eco: $(ECO_BUILT)
	$(MAKE) handoff $(ECO_HANDOFF_VARS)

handoff-checks-eco: handoff-eco
	$(MAKE) handoff-checks $(ECO_HANDOFF_VARS)
