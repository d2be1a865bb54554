#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."
# ABC inside the sign-off runs can hang on a long TMPDIR.
export TMPDIR=/tmp

LOGS=build/ci/logs
mkdir -p "$LOGS"
passed=0
failed=0

# Each step is counted, and a failed step does not stop the ones after it.
step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - started)) s), last lines of $LOGS/$name.log:"
    tail -n 25 "$LOGS/$name.log"
  fi
}

# A sign-off run passes when it prints its verdict and that is not FAIL or ERROR.
signoff_step() {
  local log
  log=$(mktemp)
  signoff run "$@" 2>&1 | tee "$log"
  local status=$?
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1)
  rm -f "$log"
  [[ $status -eq 0 && $verdict =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

# The pytest of the model counts as failed when it finds no test.
model_tests() {
  python3 -m pytest -q tests/test_model.py
}

make_value() {
  make -s --no-print-directory --eval "print-value: ; @echo \$($1)" print-value
}

floorplan_check() {
  CHECK_DEF=build/rxbf_tile/3_global_place.def SETTINGS=flow/rxbf_tile.cfg \
    TECH_LEF="$(make_value TECH_LEF)" CELL_LEFS="$(make_value CELL_LEFS)" \
    openroad -no_init -no_splash -exit checks/tile_floorplan.tcl
}

top_floorplan_check() {
  CHECK_DEF=build/rxbf_top/4_place.def SETTINGS=flow/top/rxbf_top.cfg \
    TECH_LEF="$(make_value TECH_LEF)" CELL_LEFS="$(make_value CELL_LEFS) build/views/rxbf_tile.lef" \
    openroad -no_init -no_splash -exit checks/top_floorplan.tcl
}

area_floorplan_check() {
  CHECK_DEF=build/area/rxbf_tile/3_global_place.def \
    SETTINGS="flow/rxbf_tile.cfg grades/lp_tile.cfg grades/spare_tile.cfg grades/area_tile.cfg" \
    TECH_LEF="$(make_value TECH_LEF)" CELL_LEFS="$(make_value CELL_LEFS)" \
    openroad -no_init -no_splash -exit checks/tile_floorplan.tcl
}

d16_floorplan_check() {
  CHECK_DEF=build/d16/rxbf_tile/3_global_place.def \
    SETTINGS="flow/rxbf_tile.cfg grades/lp_tile.cfg grades/spare_tile.cfg grades/area_tile.cfg grades/d16_tile.cfg" \
    TECH_LEF="$(make_value TECH_LEF)" CELL_LEFS="$(make_value CELL_LEFS)" \
    openroad -no_init -no_splash -exit checks/tile_floorplan.tcl
}

spare_floorplan_check() {
  CHECK_DEF=build/spare/rxbf_tile/3_global_place.def \
    SETTINGS="flow/rxbf_tile.cfg grades/lp_tile.cfg grades/spare_tile.cfg" \
    TECH_LEF="$(make_value TECH_LEF)" CELL_LEFS="$(make_value CELL_LEFS)" \
    openroad -no_init -no_splash -exit checks/tile_floorplan.tcl
}

# MODEL
step model model_tests

# RTL AND BENCHES
for level in rxbf_tile rxbf_top; do
  step "$level-bench" signoff_step "signoff/$level.toml" --only lock,design,bench,coverage,mutants \
    --out "build/ci/$level.bench"
done

step clock-activity make check-clock-activity

# RELEASE 1.1 ECO: PATCHED MODEL, ITS CASES (RELEASES 1.1 TO 1.4) AND THE TILE'S BENCH ON THE
# PATCHED RTL
step eco-model make eco-model-tests
step eco-cases make eco-cases
step eco-tile-bench signoff_step signoff/rxbf_tile_eco.toml --only lock,design,bench \
  --out build/ci/rxbf_tile_eco.bench

# 40 MS/s GRADE: MODEL TIMING AND THE TILE'S BENCH ON THE GRADE'S CASES
step grade-model python3 -m pytest -q tests/test_grade_timing.py
step grade-tile-cases make g40-cases GRADE_CASE_NAMES="tile_workload tile_limits tile_ring tile_clamp"
step grade-tile-bench signoff_step signoff/rxbf_tile_g40.toml --only lock,design,bench \
  --out build/ci/rxbf_tile_g40.bench

# LOW-POWER BUILD: THE TILE'S BENCH ON ITS RTL WITH RELEASE 1.1'S CASES (WRITTEN ABOVE), AND ITS
# TRACKER AGAINST RELEASE 1.1'S, WHICH MUST ALSO FAIL ON THE TOP'S SURVIVING TRACKER MUTANT
step lp-tile-bench signoff_step signoff/rxbf_tile_lp.toml --only lock,design,bench \
  --out build/ci/rxbf_tile_lp.bench
step lp-tracker-equivalence make lp-tracker-equivalence
step lp-tracker-mutant make lp-tracker-equivalence-mutant

# RELEASE 1.4: THE TILE WITH SPARE GROUPS THROUGH GLOBAL PLACEMENT, ITS FLOORPLAN CHECK, AND THAT
# CHECK AND THE CELL AREA BREAKDOWN ON DAMAGED COPIES
step spare-global-place make spare-global-place
step spare-tile-floorplan spare_floorplan_check
step spare-bad-input make spare-check-bad-inputs BAD_INPUTS="spare-tile-floorplan cell-breakdown"

# RELEASE 1.5: THE PATCHED MODEL, ITS CASES AGAINST RELEASE 1.4'S AND ON A DAMAGED COPY, THE
# TILE'S BENCH ON THE PATCHED RTL AND THE MUTANTS OF THE TIE GATE
step round-model make round-model-tests
step round-cases make round-cases
step round-compare-cases make round-compare-cases
step round-compare-bad make round-compare-cases-bad
step round-tile-bench signoff_step signoff/rxbf_tile_metal.toml --only lock,design,bench \
  --out build/ci/rxbf_tile_metal.bench
step round-mutants make round-mutants

# RELEASE 2.0: THE AREA TILE THROUGH GLOBAL PLACEMENT AND ITS FLOORPLAN CHECK
step area-global-place make area-global-place
step area-tile-floorplan area_floorplan_check

# D16 DERIVATIVE: THE MODEL AT DEPTH 16, ITS CASES, THE TILE'S BENCH ON THEM, AND ITS TILE THROUGH
# GLOBAL PLACEMENT WITH THE FLOORPLAN CHECK, WHICH SHOWS A WRONG SIDE
step d16-model make d16-model-tests
step d16-cases make d16-cases
step d16-tile-bench signoff_step signoff/rxbf_tile_d16.toml --only lock,design,bench \
  --out build/ci/rxbf_tile_d16.bench
step d16-global-place make d16-global-place
step d16-tile-floorplan d16_floorplan_check

# TILE FLOW THROUGH GLOBAL PLACEMENT
step tile-global-place make global-place
step tile-equivalence make equivalence
step tile-early signoff_step signoff/rxbf_tile.toml --early build/rxbf_tile/3_global_place.def \
  --out build/ci/rxbf_tile.early
step tile-floorplan floorplan_check

# TOP THROUGH PLACEMENT ON THE PLACED TILE'S VIEWS
step top-place make views top-place VIEW_STAGE=4_place
step top-early signoff_step signoff/rxbf_top.toml --early build/rxbf_top/4_place.def \
  --out build/ci/rxbf_top.early
step top-floorplan top_floorplan_check

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
