#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."
# ABC inside the sign-off runs can hang on a long TMPDIR.
export TMPDIR=/tmp

CI=build/ci
LOGS=$CI/logs
rm -rf "$CI/lanes"
mkdir -p "$LOGS" "$CI/lanes"
started=$SECONDS

# Each step is counted, and a failed step does not stop the ones after it. A lane writes its lines
# to its own file, which is printed when every lane has ended.
step() {
  local name=$1
  shift
  local begun=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - begun)) s)"
  else
    echo "FAIL $name ($((SECONDS - begun)) s), last lines of $LOGS/$name.log:"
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

# Release 1.5's cases are read by two lanes and written once.
round_cases() {
  flock "$CI/round-cases.lock" make round-cases
}

make_value() {
  make -s --no-print-directory --eval "print-value: ; @echo \$($1)" print-value
}

tile_floorplan_check() {
  local tree=$1
  shift
  CHECK_DEF=build/$tree/rxbf_tile/3_global_place.def SETTINGS="flow/rxbf_tile.cfg $*" \
    TECH_LEF="$(make_value TECH_LEF)" CELL_LEFS="$(make_value CELL_LEFS)" \
    openroad -no_init -no_splash -exit checks/tile_floorplan.tcl
}

top_floorplan_check() {
  CHECK_DEF=build/area/rxbf_top/4_place.def \
    SETTINGS="flow/top/rxbf_top.cfg grades/lp_top.cfg grades/spare_top.cfg grades/area_top.cfg" \
    TECH_LEF="$(make_value TECH_LEF)" CELL_LEFS="$(make_value CELL_LEFS) build/area/views/rxbf_tile.lef" \
    openroad -no_init -no_splash -exit checks/top_floorplan.tcl
}

AREA_TILE_SETTINGS="grades/lp_tile.cfg grades/spare_tile.cfg grades/area_tile.cfg"

# SOURCES
# The patched copies that later steps read are written once, before the lanes start.
step sources make eco-src round-src d16-src > "$CI/lanes/0-sources.txt"

# LANE 1: RELEASE 2.0'S CASES AND THE TOP'S BENCH WITH COVERAGE AND MUTANTS
lane_top_bench() {
  step round-cases round_cases
  step area-top-bench signoff_step signoff/rxbf_top_area.toml --only lock,design,bench,coverage,mutants \
    --out "$CI/rxbf_top_area.bench"
}

# LANE 2: RELEASE 2.0'S FLOW THROUGH GLOBAL PLACEMENT, ITS EQUIVALENCE AND THE EARLY RUNS OF BOTH
# LEVELS, THEN THE D16 TILE THROUGH GLOBAL PLACEMENT
# The layout trees need no cases, so make runs them in their grades directly.
lane_flow() {
  step area-global-place make GRADE=area global-place
  step area-tile-equivalence make GRADE=area equivalence
  step area-tile-early signoff_step signoff/rxbf_tile_area.toml --early build/area/rxbf_tile/3_global_place.def \
    --out "$CI/rxbf_tile_area.early"
  step area-tile-floorplan tile_floorplan_check area $AREA_TILE_SETTINGS
  step area-top-place make GRADE=area views top-place VIEW_STAGE=4_place
  step area-top-early signoff_step signoff/rxbf_top_area.toml --early build/area/rxbf_top/4_place.def \
    --out "$CI/rxbf_top_area.early"
  step area-top-floorplan top_floorplan_check
  step d16-global-place make GRADE=d16 global-place
  step d16-tile-floorplan tile_floorplan_check d16 $AREA_TILE_SETTINGS grades/d16_tile.cfg
}

# LANE 3: MODELS, THE D16 CASES AND TILE BENCH, RELEASE 2.0'S TILE BENCH WITH COVERAGE AND MUTANTS,
# AND THE SIMULATION CHECKS OF THE TOP'S PARTS
lane_models() {
  step model model_tests
  step eco-model make eco-model-tests
  step round-model make round-model-tests
  step grade-model python3 -m pytest -q tests/test_grade_timing.py
  step status-crossing make check-status-crossing
  step status-crossing-bad make check-status-crossing-bad
  step status-crossing-mutant make check-status-crossing-mutant
  step tracker-equivalence make GRADE=lp tracker-equivalence
  step tracker-mutant make GRADE=lp tracker-equivalence-mutant
  step d16-model make d16-model-tests
  step d16-cases make d16-cases
  step d16-tile-bench signoff_step signoff/rxbf_tile_d16.toml --only lock,design,bench \
    --out "$CI/rxbf_tile_d16.bench"
  step round-cases-ready round_cases
  step area-tile-bench signoff_step signoff/rxbf_tile_area.toml --only lock,design,bench,coverage,mutants \
    --out "$CI/rxbf_tile_area.bench"
  step clock-activity make GRADE=area check-clock-activity
}

lane_top_bench > "$CI/lanes/1-top-bench.txt" 2>&1 &
lane_flow > "$CI/lanes/2-flow.txt" 2>&1 &
lane_models > "$CI/lanes/3-models.txt" 2>&1 &
wait

cat "$CI"/lanes/*.txt
passed=$(cat "$CI"/lanes/*.txt | grep -c '^PASS ')
failed=$(cat "$CI"/lanes/*.txt | grep -c '^FAIL ')
echo "$passed passed, $failed failed in $((SECONDS - started)) s"
[[ $failed -eq 0 && $passed -gt 0 ]]
