#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

# SETTINGS
# The layout and floorplan sessions and the LEF lists come from the make target.
BUILD=${BUILD:-build}
WORK=$BUILD/bad_inputs
STAGE=6_final
TRIALS=(tile-shape channels slvt-tile slvt-top scan-tile scan-top four-state clock-activity flat-timing
  flat-timing-bound clock-skew idle-power full-load-bound tile-floorplan top-floorplan top-clock-gates case-compare
  sdc-release reset-fanout)
# Release 1.4's trials damage its own layouts, so they are listed only in its tree
# (make spare-check-bad-inputs).
if [[ ${GRADE:-} == spare ]]; then
  TRIALS+=(spare-tile-floorplan spare-top-floorplan)
fi
# The cell area breakdown's trial and the chain trials are listed in every tree whose tile settings
# stitch the chains again on the clock tree (SCAN_RESTITCH, release 2.0 and its derivative). The
# other trees run them only when named, so that their whole runs keep the trials they had.
# lockup-clock needs a lockup latch in the tile, so it runs only when named.
NAMED_TRIALS=(cell-breakdown)
CHAIN_TRIALS=(chains-tile-loop chains-tile-cross scan-tile-loop chains-top-loop chains-top-cross scan-top-loop)
NAMED_TRIALS+=("${CHAIN_TRIALS[@]}" lockup-clock)
for variable in TILE_SETTINGS TOP_SETTINGS; do
  if [[ -z ${!variable:-} ]]; then
    echo "$variable is not set; run make check-bad-inputs"
    exit 1
  fi
done
RESTITCH=$(awk '$1 == "SCAN_RESTITCH" && $2 == "=" { value = $3 } END { print value + 0 }' $TILE_SETTINGS) || exit 1
if [[ $RESTITCH != 0 ]]; then
  TRIALS+=(cell-breakdown "${CHAIN_TRIALS[@]}")
fi
# The build comparison's trial runs only when named, in any tree.
NAMED_TRIALS+=(compare-builds)
KLAYOUT_PYTHON=${KLAYOUT_PYTHON:-${PYTHON_EXE:-python3}}
for variable in LAYOUT OPENROAD TECH_LEF CELL_LEFS; do
  if [[ -z ${!variable:-} ]]; then
    echo "$variable is not set; run make check-bad-inputs"
    exit 1
  fi
done
mkdir -p "$WORK"

# SCRATCH BUILD
# A folder shaped like the build, with links to the inputs of the stage. A trial removes the link
# it replaces before it writes there, so the real build is never written.
scratch() {
  local folder=$WORK/$1
  rm -rf "$folder"
  mkdir -p "$folder/rxbf_tile/reports" "$folder/rxbf_top/reports" "$folder/views"
  local level file
  for level in rxbf_tile rxbf_top; do
    for file in $STAGE.def $STAGE.odb $STAGE.spef reports/scan_chains.txt; do
      ln -s "$(realpath -e "$BUILD/$level/$file")" "$folder/$level/$file" || return 1
    done
  done
  for file in "$BUILD"/views/rxbf_tile.lef "$BUILD"/views/rxbf_tile_{SS,FF}.lib; do
    ln -s "$(realpath -e "$file")" "$folder/views/" || return 1
  done
}

# The bad copy must differ from the file it was made from.
changed() {
  if cmp -s "$1" "$2"; then
    echo "the edit left $2 unchanged"
    return 1
  fi
}

check() {
  make -s --no-print-directory "check-$1" BUILD="$2" CHECK_TILE_STAGE=$STAGE CHECK_TOP_STAGE=$STAGE "${@:3}"
}

damage_database() {
  env DATABASE="$1" BAD_DATABASE="$2" "${@:3}" $LAYOUT checks/bad_database.tcl
}

# TRIALS
# Each sets the bad input's description and the pattern of the failure line that shows the check
# measured it, then builds the input and runs the check.
tile_shape() {
  input="tile DEF with the die 0.54 um wider than high"
  expect="^CHECK tile_shape FAIL [0-9.]+ x [0-9.]+ um die"
  local folder=$WORK/tile-shape
  scratch tile-shape || return 1
  local def=$folder/rxbf_tile/$STAGE.def
  rm "$def"
  awk '/^DIEAREA/ { $7 += 540 } { print }' "$BUILD/rxbf_tile/$STAGE.def" > "$def"
  changed "$BUILD/rxbf_tile/$STAGE.def" "$def" && check tile-shape "$folder"
}

channels() {
  input="top DEF with u_tile_5 moved 0.54 um east"
  expect="^CHECK channels FAIL 24 channels of"
  local folder=$WORK/channels
  scratch channels || return 1
  local def=$folder/rxbf_top/$STAGE.def
  rm "$def"
  awk '$1 == "-" && $2 == "u_tile_5" && $5 == "FIXED" { $7 += 540 } { print }' \
    "$BUILD/rxbf_top/$STAGE.def" > "$def"
  changed "$BUILD/rxbf_top/$STAGE.def" "$def" && check channels "$folder"
}

# Standard cells in DEF order become SLVT until they are 29% of the level's cells.
slvt() {
  local level=$1 target=$2
  input="$level DEF with 29% of its standard cells changed to SLVT"
  expect="^CHECK slvt_share_${level#rxbf_} FAIL SLVT [0-9,]+ of [0-9,]+ cells \\(2[89]\\.[0-9]%"
  local folder=$WORK/$target
  scratch "$target" || return 1
  local def=$folder/$level/$STAGE.def
  rm "$def"
  awk '
    /^COMPONENTS/ { inside = 1 }
    /^END COMPONENTS/ { inside = 0 }
    inside && $1 == "-" && $3 ~ /_ASAP7_75t_(R|L)$/ && $3 !~ /^(TAPCELL|FILLER|DECAP)/ {
      if (NR == FNR) { cells++; next }
      if (changed < 0.29 * cells) { sub(/_(R|L)$/, "_SL", $3); changed++ }
    }
    NR != FNR { print }
  ' "$BUILD/$level/$STAGE.def" "$BUILD/$level/$STAGE.def" > "$def"
  changed "$BUILD/$level/$STAGE.def" "$def" && check "$target" "$folder"
}

slvt_tile() {
  slvt rxbf_tile slvt-tile
}

slvt_top() {
  slvt rxbf_top slvt-top
}

scan_tile() {
  input="tile database with the first flop of chain 0 left out of the chain"
  expect="^CHECK scan_shift_tile FAIL 3 of 4 chains .*0:[0-9]+ \\([0-9]+ of 64 bits wrong\\)"
  local folder=$WORK/scan-tile
  scratch scan-tile || return 1
  local database=$folder/rxbf_tile/$STAGE.odb
  rm "$database"
  damage_database "$BUILD/rxbf_tile/$STAGE.odb" "$database" FAULT=bypass_flop CHAIN=0 &&
    check scan-tile "$folder"
}

scan_top() {
  input="top chain report without the last flop of chain 3"
  expect="^CHECK scan_shift_top FAIL 15 of 16 chains .*3:[0-9]+ \\([0-9]+ of 64 bits wrong\\)"
  local folder=$WORK/scan-top
  scratch scan-top || return 1
  local report=$folder/rxbf_top/reports/scan_chains.txt
  rm "$report"
  awk '$1 == 3 { last = NR } { line[NR] = $0 } END { for (n = 1; n <= NR; n++) if (n != last) print line[n] }' \
    "$BUILD/rxbf_top/reports/scan_chains.txt" > "$report"
  changed "$BUILD/rxbf_top/reports/scan_chains.txt" "$report" && check scan-top "$folder"
}

# The unknown is forced through the first core reset and released with it, as in a register that
# the reset does not reach. An unknown smp_strobe would not serve, because the sequencer's if
# statements read it as 0 in the RTL and nothing unknown reaches the outputs.
four_state() {
  input="four-state bench that holds the gather's tile 5 valid register unknown through the first core reset"
  expect="^CHECK four_state FAIL [1-9][0-9,]* unknown control outputs"
  local folder=$WORK/four-state
  scratch four-state || return 1
  local bench=$folder/four_state_tb.sv
  local register=dut.u_gather.g_tile[5].valid
  sed "/^endmodule/ i\\
  initial begin\\
    force $register = 1'bx;\\
    wait (dut.core_rst_n === 1'b1);\\
    release $register;\\
  end\\
" checks/four_state_tb.sv > "$bench"
  changed checks/four_state_tb.sv "$bench" && check four-state "$folder" CHECK_FOUR_STATE_BENCH="$bench"
}

# The sequencer's clock plan registers lose their reset, as in the mutant that sign-off's bench
# cannot see. The design description is copied with that one file replaced.
clock_activity() {
  input="top RTL whose sequencer clock plan registers (gate_next and the rest) have no reset"
  expect="^CHECK clock_activity FAIL at most [0-9]+ edges of a tile clock"
  local folder=$WORK/clock-activity
  rm -rf "$folder"
  mkdir -p "$folder"
  local source=rtl/rxbf_top_sequencer.sv
  local copy=$folder/rxbf_top_sequencer.sv
  awk '/^  always_ff @\(posedge clk\) begin$/ { block = NR }
       NR == block + 1 && /if \(!rst_n\) begin/ && !done { getline next_line; if (next_line ~ /gate_next/) { sub(/!rst_n/, "1'"'"'b0"); done = 1 }
                                                        print; print next_line; next }
       { print }' "$source" > "$copy"
  changed "$source" "$copy" || return 1
  python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
design["files"] = [sys.argv[3] if path == sys.argv[2] else path for path in design["files"]]
json.dump(design, open(sys.argv[4], "w"))' designs/rxbf_top.json "$source" "$copy" "$folder/rxbf_top.json" &&
    check clock-activity "$folder" CHECK_CLOCK_ACTIVITY_DESIGN="$folder/rxbf_top.json"
}

flat_timing() {
  input="tile SPEF with every capacitance tripled (*C_UNIT 3 PF)"
  expect="^CHECK flat_timing FAIL worst setup -[0-9.]+ ps"
  local folder=$WORK/flat-timing
  scratch flat-timing || return 1
  local spef=$folder/rxbf_tile/$STAGE.spef
  rm "$spef"
  sed 's/^\*C_UNIT 1 PF$/*C_UNIT 3 PF/' "$BUILD/rxbf_tile/$STAGE.spef" > "$spef"
  changed "$BUILD/rxbf_tile/$STAGE.spef" "$spef" && check flat-timing "$folder"
}

# The release 1.0 layout against a setup bound 1 ps above its own flat figure, as the ECO tree is
# held to the Margins table.
flat_timing_bound() {
  input="release 1.0 layout held to 1 ps more setup slack than its flat figure"
  expect="^CHECK flat_timing FAIL worst setup [0-9.]+ ps .* at least [0-9.]+ and"
  local folder=$WORK/flat-timing-bound
  scratch flat-timing-bound || return 1
  local measured
  measured=$(check flat-timing "$folder" | sed -n 's/^CHECK flat_timing PASS worst setup \([0-9.]*\) ps.*/\1/p')
  [[ -n $measured ]] || { echo "no flat setup figure from the unchanged layout"; return 1; }
  check flat-timing "$folder" CHECK_FLAT_MARGINS="--min-setup $(python3 -c "print($measured + 1)")"
}

clock_skew() {
  input="top database with two buffers between u_tile_7/clk and its clock net"
  expect="^CHECK clock_skew FAIL tile clk pins spread"
  local folder=$WORK/clock-skew
  scratch clock-skew || return 1
  local database=$folder/rxbf_top/$STAGE.odb
  rm "$database"
  damage_database "$BUILD/rxbf_top/$STAGE.odb" "$database" FAULT=late_clock PATCH=7 BUFFERS=2 &&
    check clock-skew "$folder"
}

idle_power() {
  input="top database with the enables of the 16 tile clock gates tied high"
  expect="^CHECK idle_power FAIL idle [0-9.]+ mW against full load"
  local folder=$WORK/idle-power
  scratch idle-power || return 1
  local database=$folder/rxbf_top/$STAGE.odb
  rm "$database"
  damage_database "$BUILD/rxbf_top/$STAGE.odb" "$database" FAULT=tied_gates && check idle-power "$folder"
}

# The release 1.0 layout against the low-power build's bound on full load, which its own full load
# of about 71 mW exceeds.
full_load_bound() {
  input="layout held to a full load of at most 30 mW, under that of every build"
  expect="^CHECK idle_power FAIL idle [0-9.]+ mW against full load [0-9.]+ mW, .*full load at most 30 mW"
  local folder=$WORK/full-load-bound
  scratch full-load-bound || return 1
  check idle-power "$folder" CHECK_FULL_LOAD_LIMIT_MW=30
}

# FLOORPLAN CHECKS OF CI
# Run as CI runs them, on the stages that CI reads.
tile_floorplan() {
  input="tile global placement DEF with the clk pin moved to the north edge"
  expect="^FAIL pins/sides: clk on the north edge, wanted south"
  local folder=$WORK/tile-floorplan
  rm -rf "$folder"
  mkdir -p "$folder"
  local def=$folder/3_global_place.def
  local height
  height=$(awk '/^DIEAREA/ { print $8; exit }' "$BUILD/rxbf_tile/3_global_place.def")
  sed "/^ *- clk + NET clk /,/;\$/ s/( \([0-9]*\) 42 ) N/( \1 $((height - 42)) ) N/" \
    "$BUILD/rxbf_tile/3_global_place.def" > "$def"
  changed "$BUILD/rxbf_tile/3_global_place.def" "$def" &&
    CHECK_DEF=$def SETTINGS=flow/rxbf_tile.cfg $OPENROAD -no_init -no_splash -exit checks/tile_floorplan.tcl
}

top_floorplan() {
  input="top placement DEF with u_tile_5 in R0 instead of R180"
  expect="^FAIL tiles/order: u_tile_5 is R0, wanted R180"
  local folder=$WORK/top-floorplan
  rm -rf "$folder"
  mkdir -p "$folder"
  local def=$folder/4_place.def
  sed 's/^\( *- u_tile_5 rxbf_tile + FIXED ( [0-9]* [0-9]* )\) S ;/\1 N ;/' "$BUILD/rxbf_top/4_place.def" > "$def"
  changed "$BUILD/rxbf_top/4_place.def" "$def" &&
    CHECK_DEF=$def SETTINGS=flow/top/rxbf_top.cfg CELL_LEFS="$CELL_LEFS $BUILD/views/rxbf_tile.lef" \
    $OPENROAD -no_init -no_splash -exit checks/top_floorplan.tcl
}

# TOP FLOORPLAN CHECK ON THE ROUTED TOP
# The clock tree stands between the tile gates and the tile clk pins here. The check reads the
# damaged database written back as a DEF.
top_clock_gates() {
  input="routed top database with the clk nets of u_tile_3 and u_tile_5 swapped"
  expect="^FAIL clock_gates: .*in the place of the u_tile_3 gate, reaches u_tile_5/clk"
  local folder=$WORK/top-clock-gates
  rm -rf "$folder"
  mkdir -p "$folder"
  local def=$folder/$STAGE.def
  damage_database "$BUILD/rxbf_top/$STAGE.odb" "$folder/$STAGE.odb" FAULT=crossed_clocks PATCHES="3 5" \
    BAD_DEF="$def" &&
    CHECK_DEF=$def SETTINGS=$TOP_SETTINGS CELL_LEFS="$CELL_LEFS $BUILD/views/rxbf_tile.lef" \
    $OPENROAD -no_init -no_splash -exit checks/top_floorplan.tcl
}

# SPARE GROUPS OF RELEASE 1.4
# Pins given as instance/pin=net leave their nets in a DEF and join the named nets.
move_pins() {
  awk -v moves="$*" '
    BEGIN {
      count = split(moves, list, " ")
      for (n = 1; n <= count; n++) {
        split(list[n], part, "[/=]")
        token[n] = "( " part[1] " " part[2] " )"
        added[part[3]] = added[part[3]] " " token[n]
      }
    }
    /^NETS / { inside = 1 }
    /^END NETS/ { inside = 0 }
    inside {
      for (n = 1; n <= count; n++) {
        at = index($0, token[n])
        if (at) $0 = substr($0, 1, at - 1) substr($0, at + length(token[n]) + 1)
      }
      if ($1 == "-" && ($2 in added)) sub(/- [^ ]+/, "&" added[$2])
    }
    { print }'
}

# The floorplan check with the spare settings. Besides the trial's expected line, each damage must
# show in the failure line of its own spare item (given as a pattern after "FAIL spares/"), and a
# damage that no line shows makes the trial a miss.
spare_check() {
  local level=$1 def=$2 settings=$3 lefs=$4
  shift 4
  local log=${def%.def}.log pattern
  CHECK_DEF=$def SETTINGS=$settings CELL_LEFS=$lefs $OPENROAD -no_init -no_splash -exit \
    "checks/${level}_floorplan.tcl" > "$log" 2>&1
  local status=$?
  cat "$log"
  for pattern in "$@"; do
    if ! grep -qE "^FAIL spares/$pattern" "$log"; then
      echo "no line FAIL spares/$pattern"
      return 0
    fi
  done
  return $status
}

spare_tile_floorplan() {
  input="spare tile global placement DEF with spare_1_4_nand2x1_2/B on rst_n, spare_4_1_nor2x1_5/A on clk, spare_2_3_nor2x1_5 10 um east, spare_3_0_invx1_0 PLACED and spare_5_5 renamed spare_6_5"
  expect="^FAIL spares/tie_offs: .*spare_1_4_nand2x1_2/B on rst_n"
  local folder=$WORK/spare-tile-floorplan
  rm -rf "$folder"
  mkdir -p "$folder"
  local source=$BUILD/rxbf_tile/3_global_place.def
  local def=$folder/3_global_place.def
  move_pins spare_1_4_nand2x1_2/B=rst_n spare_4_1_nor2x1_5/A=clk < "$source" |
    awk '$1 == "-" && $2 == "spare_2_3_nor2x1_5" && $5 == "FIXED" { $7 += 10000 }
         $1 == "-" && $2 == "spare_3_0_invx1_0" && $5 == "FIXED" { $5 = "PLACED" }
         { print }' |
    sed 's/spare_5_5_/spare_6_5_/g' > "$def" || return 1
  changed "$source" "$def" &&
    spare_check tile "$def" "flow/rxbf_tile.cfg grades/lp_tile.cfg grades/spare_tile.cfg" "$CELL_LEFS" \
      "count: .*no spare_5_5" "grid: .*spare_2_3_nor2x1_5 1[0-9.]+ um from its point" \
      "content: .*spare_3_0_invx1_0 is PLACED" "scan_and_clock: .*spare_4_1_nor2x1_5/A on clock net clk"
}

spare_top_floorplan() {
  input="spare top placement DEF with spare_crossing_2_1_invx1_0 10 um north, spare_north_1_nand2x1_2/B on clk, spare_south_0_nor2x1_5/A on scan_en, spare_south_2_bufx4_13 a BUFx2 and spare_north_2 renamed spare_north_3"
  expect="^FAIL spares/places: .*spare_crossing_2_1_invx1_0 at [0-9.]+ [0-9.]+ um, outside crossing 2,1"
  local folder=$WORK/spare-top-floorplan
  rm -rf "$folder"
  mkdir -p "$folder"
  local source=$BUILD/rxbf_top/4_place.def
  local def=$folder/4_place.def
  move_pins spare_north_1_nand2x1_2/B=clk spare_south_0_nor2x1_5/A=scan_en < "$source" |
    awk '$1 == "-" && $2 == "spare_crossing_2_1_invx1_0" && $5 == "FIXED" { $8 += 10000 }
         $1 == "-" && $2 == "spare_south_2_bufx4_13" { sub(/^BUFx4_/, "BUFx2_", $3) }
         { print }' |
    sed 's/spare_north_2_/spare_north_3_/g' > "$def" || return 1
  changed "$source" "$def" &&
    spare_check top "$def" "flow/top/rxbf_top.cfg grades/lp_top.cfg grades/spare_top.cfg" \
      "$CELL_LEFS $BUILD/views/rxbf_tile.lef" "count: .*no spare_north_2" \
      "content: .*spare_south_2 has an extra BUFx2_" "tie_offs: .*spare_south_0_nor2x1_5/A on scan_en" \
      "scan_and_clock: .*spare_north_1_nand2x1_2/B on clock net clk.*spare_south_0_nor2x1_5/A on scan net scan_en"
}

# CELL AREA BREAKDOWN
# The tile's netlist after the scan swap, with the master of its first cell moved to a threshold
# voltage that no LEF holds. It needs only the floorplan stage, which CI builds.
cell_breakdown() {
  input="tile netlist of the floorplan stage with its first cell's master renamed to the Q threshold voltage, which no LEF holds"
  expect="^area_breakdown: no LEF size for [A-Za-z0-9]+_ASAP7_75t_Q "
  local folder=$WORK/cell-breakdown
  rm -rf "$folder"
  mkdir -p "$folder"
  local netlist=$folder/rxbf_tile.1_floorplan.v
  local bad=$folder/rxbf_tile.1_floorplan.bad.v
  DATABASE=$BUILD/rxbf_tile/1_floorplan.odb NETLIST=$netlist $LAYOUT checks/stage_netlist.tcl || return 1
  sed '0,/^\( *[A-Za-z0-9]*_ASAP7_75t_\)[RL] /s//\1Q /' "$netlist" > "$bad"
  changed "$netlist" "$bad" &&
    python3 checks/area_breakdown.py --level rxbf_tile --lef $CELL_LEFS --stage 1_floorplan "$bad" \
      --title "damaged floorplan netlist" --text "$folder/cell_area_tile.txt" --tsv "$folder/cell_area_tile.tsv"
}

# SCAN CHAINS STITCHED ON THE CLOCK TREE
# Two links trade the flops that they feed, in the level's database and its DEF. Within one chain
# the flops between the two links close on themselves and leave the chain. Across a clk and a
# ring_clk chain each chain ends at the other's port. Positions count the level's own flops.
swapped_links() {
  local level=$1 trial=$2 links=$3
  local folder=$WORK/$trial
  scratch "$trial" || return 1
  rm "$folder/$level/$STAGE.odb" "$folder/$level/$STAGE.def"
  damage_database "$BUILD/$level/$STAGE.odb" "$folder/$level/$STAGE.odb" FAULT=swapped_links LINKS="$links" \
    BAD_DEF="$folder/$level/$STAGE.def"
}

chains_tile_loop() {
  input="tile database with the links into flops 100 and 200 of chain 0 swapped"
  expect="^CHECK scan_chains_tile FAIL scan/coverage: 100 flops on no chain"
  swapped_links rxbf_tile chains-tile-loop "0 100 0 200" && check chains-tile "$WORK/chains-tile-loop"
}

chains_tile_cross() {
  input="tile database with the links into flop 100 of chain 0 (clk) and of chain 3 (ring_clk) swapped"
  expect="^CHECK scan_chains_tile FAIL scan/chains: chain 0 ends at scan_out\\[3\\]"
  swapped_links rxbf_tile chains-tile-cross "0 100 3 100" && check chains-tile "$WORK/chains-tile-cross"
}

scan_tile_loop() {
  input="tile database with the links into flops 100 and 200 of chain 0 swapped"
  expect="^CHECK scan_shift_tile FAIL 3 of 4 chains .*0:[0-9]+ \\([0-9]+ of 64 bits wrong\\)"
  swapped_links rxbf_tile scan-tile-loop "0 100 0 200" && check scan-tile "$WORK/scan-tile-loop"
}

chains_top_loop() {
  input="top database with the links into top flops 10 and 20 of chain 8 swapped"
  expect="^CHECK scan_chains_top FAIL scan/coverage: 10 flops on no chain"
  swapped_links rxbf_top chains-top-loop "8 10 8 20" && check chains-top "$WORK/chains-top-loop"
}

chains_top_cross() {
  input="top database with the links into top flop 5 of chain 0 (clk) and of chain 15 (ring_clk) swapped"
  expect="^CHECK scan_chains_top FAIL scan/chains: chain 0 ends at scan_out\\[15\\]"
  swapped_links rxbf_top chains-top-cross "0 5 15 5" && check chains-top "$WORK/chains-top-cross"
}

scan_top_loop() {
  input="top database with the links into top flops 10 and 20 of chain 8 swapped"
  expect="^CHECK scan_shift_top FAIL 15 of 16 chains .*8:[0-9]+ \\([0-9]+ of 64 bits wrong\\)"
  swapped_links rxbf_top scan-top-loop "8 10 8 20" && check scan-top "$WORK/scan-top-loop"
}

lockup_clock() {
  input="tile database with its first lockup latch on the clock net of the flop after it"
  expect="^CHECK scan_chains_tile FAIL scan/chains: lockup latch .* is not on the clock net of the flop before it"
  local folder=$WORK/lockup-clock
  scratch lockup-clock || return 1
  rm "$folder/rxbf_tile/$STAGE.odb" "$folder/rxbf_tile/$STAGE.def"
  damage_database "$BUILD/rxbf_tile/$STAGE.odb" "$folder/rxbf_tile/$STAGE.odb" FAULT=lockup_clock \
    BAD_DEF="$folder/rxbf_tile/$STAGE.def" && check chains-tile "$folder"
}

# CASE COMPARISON OF THE ECO
# One expected word of the regenerated workload case is changed in a sum without a clamped
# element-beam. The ECO's cases must be built first (make eco-cases).
case_compare() {
  input="regenerated workload case with one word changed in a sum without a clamp"
  expect="^CHECK case_compare_clamped FAIL .*workload"
  local folder=$WORK/case-compare
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r "build/eco/cases" "$folder/cases" || return 1
  local line
  line=$(python3 -c 'import sys
mapped = {int(l) for l in open(sys.argv[1]) if not l.startswith("#")}
print(next(n for n in range(len(mapped) + 1) if n not in mapped))' "build/eco/clamp_map/workload.txt") || return 1
  local expect_file=$folder/cases/workload/expect.hex
  rm "$expect_file"
  python3 -c 'import sys
lines = open(sys.argv[1]).read().split("\n")
number = int(sys.argv[3])
lines[number] = lines[number][:-1] + ("1" if lines[number][-1] == "0" else "0")
open(sys.argv[2], "w").write("\n".join(lines))' "build/eco/cases/workload/expect.hex" "$expect_file" "$line" || return 1
  changed "build/eco/cases/workload/expect.hex" "$expect_file" &&
    python3 checks/compare_cases.py --released tests/cases --regenerated "$folder/cases" \
      --clamp-map "build/eco/clamp_map" --changed limits tile_limits --new tile_clamp
}

sdc_release() {
  input="release 1.1 constraints with the tile's setup uncertainty at 28 ps in place of 27"
  expect="^CHECK sdc_release FAIL rxbf_tile\.func: differs"
  local folder=$WORK/sdc-release
  rm -rf "$folder"
  mkdir -p "$folder/released" "$folder/bad/constraints"
  git archive 3b8ecbf constraints | tar -x -C "$folder/released" || return 1
  cp "$folder"/released/constraints/*.sdc "$folder/bad/constraints/" || return 1
  sed 's/-setup 27/-setup 28/' "$folder/released/constraints/rxbf_tile.func.sdc" \
    > "$folder/bad/constraints/rxbf_tile.func.sdc"
  changed "$folder/released/constraints/rxbf_tile.func.sdc" "$folder/bad/constraints/rxbf_tile.func.sdc" &&
    make -s --no-print-directory check-sdc-release BUILD="$BUILD" SDC_RELEASE_TREE="$folder/bad"
}

# BUILD COMPARISON
# The tile and top trees are linked file by file into a copy of the build. The tile's final DEF
# gets one digit of its first placement changed and its GDS one shape moved 0.1 um east. The top's
# GDS is written again unchanged, which changes its header date only, so it must still count as
# identical by layout. Each damage must show in a line of its own.
compare_builds() {
  input="tile and top trees with one digit of the tile's final DEF changed, one shape of its GDS moved 0.1 um east and the top's GDS written again unchanged"
  expect="^COMPARE rxbf_tile,rxbf_top FAIL: [0-9]+ files identical in content, 1 GDS identical by layout, 2 differ, 0 missing"
  local folder=$WORK/compare-builds
  rm -rf "$folder"
  mkdir -p "$folder/build"
  local tree
  for tree in rxbf_tile rxbf_top; do
    cp -r --symbolic-link "$(realpath -e "$BUILD/$tree")" "$folder/build/$tree" || return 1
  done
  local copy=$folder/build/rxbf_tile
  rm "$copy/$STAGE.def" "$copy/$STAGE.gds" "$folder/build/rxbf_top/$STAGE.gds"
  python3 -c 'import re, sys
data = open(sys.argv[1], "rb").read()
position = re.search(rb"\+ (PLACED|FIXED) \( [0-9]+", data).end() - 1
digit = b"0123456789"[(data[position] - 47) % 10]
open(sys.argv[2], "wb").write(data[:position] + bytes([digit]) + data[position + 1:])' \
    "$BUILD/rxbf_tile/$STAGE.def" "$copy/$STAGE.def" || return 1
  changed "$BUILD/rxbf_tile/$STAGE.def" "$copy/$STAGE.def" || return 1
  $KLAYOUT_PYTHON checks/bad_gds.py "$BUILD/rxbf_tile/$STAGE.gds" "$copy/$STAGE.gds" --move-um 0.1 &&
    $KLAYOUT_PYTHON checks/bad_gds.py "$BUILD/rxbf_top/$STAGE.gds" "$folder/build/rxbf_top/$STAGE.gds" || return 1
  changed "$BUILD/rxbf_top/$STAGE.gds" "$folder/build/rxbf_top/$STAGE.gds" || return 1
  local log=$folder/compare.log pattern
  $KLAYOUT_PYTHON scripts/compare_builds.py --reference "$BUILD" --build "$folder/build" --tree rxbf_tile rxbf_top \
    > "$log" 2>&1
  local status=$?
  cat "$log"
  for pattern in "^DIFFER rxbf_tile/$STAGE.def: content" \
    "^DIFFER rxbf_tile/$STAGE.gds: layout, .*(box|path|polygon) at .* only in the reference"; do
    if ! grep -qE "$pattern" "$log"; then
      echo "no line $pattern"
      return 0
    fi
  done
  return $status
}

# The netlist is written from the top's database, and one gate input is moved onto the raw rst_n.
reset_fanout() {
  input="top netlist with the A input of one NAND2 gate moved onto the raw rst_n"
  expect="^CHECK reset_fanout FAIL rst_n reaches 1 pins outside u_core_reset_sync's reset pins"
  local folder=$WORK/reset-fanout
  scratch reset-fanout || return 1
  DATABASE="$BUILD/rxbf_top/$STAGE.odb" NETLIST="$folder/good.v" $LAYOUT checks/stage_netlist.tcl || return 1
  python3 -c 'import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"(NAND2xp5_ASAP7_75t_\w+\s+\S+\s*\(\s*\.A\()[^()]*\)", r"\1rst_n)", text, count=1)
open(sys.argv[2], "w").write(text)' "$folder/good.v" "$folder/bad.v" &&
    changed "$folder/good.v" "$folder/bad.v" &&
    check reset-fanout "$folder" CHECK_RESET_NETLIST="$folder/bad.v"
}

# RUN AND JUDGE
# A trial is caught when the check exits non-zero and prints the expected failure line. An exit
# of 0 is a miss, and any other failure means that the check did not measure the bad input.
caught=0
results=()
for trial in "${@:-${TRIALS[@]}}"; do
  if [[ " ${TRIALS[*]} ${NAMED_TRIALS[*]} " != *" $trial "* ]]; then
    echo "no trial $trial; trials: ${TRIALS[*]}, and when named: ${NAMED_TRIALS[*]}"
    exit 1
  fi
  function=${trial//-/_}
  input=""
  expect=""
  log=$WORK/$trial.log
  "$function" > "$log" 2>&1
  status=$?
  line=$(grep -m 1 -E "$expect" "$log")
  if [[ $status -eq 0 ]]; then
    verdict=MISSED
    line=$(grep -m 1 -E '^(CHECK |[0-9]+ passed)' "$log")
  elif [[ -n $expect && -n $line ]]; then
    verdict=CAUGHT
    caught=$((caught + 1))
  else
    verdict="NOT RUN"
    line=$(grep -E '^(CHECK |FAIL |Error|\[ERROR)' "$log" | head -n 1)
    line=${line:-$(tail -n 1 "$log")}
  fi
  if [[ $trial == *-floorplan ]]; then
    label=checks/$function.tcl
  elif [[ $trial == top-clock-gates ]]; then
    label="checks/top_floorplan.tcl, routed top"
  elif [[ $trial == case-compare ]]; then
    label=checks/compare_cases.py
  elif [[ $trial == cell-breakdown ]]; then
    label=checks/area_breakdown.py
  elif [[ $trial == sdc-release ]]; then
    label="make check-sdc-release"
  elif [[ $trial == flat-timing-bound ]]; then
    label="make check-flat-timing, with bounds"
  elif [[ $trial == full-load-bound ]]; then
    label="make check-idle-power, with a full-load bound"
  elif [[ $trial == *-loop || $trial == *-cross ]]; then
    label="make check-${trial%-*}, links swapped"
  elif [[ $trial == lockup-clock ]]; then
    label="make check-chains-tile, lockup latch clock"
  elif [[ $trial == compare-builds ]]; then
    label=scripts/compare_builds.py
  else
    label="make check-$trial"
  fi
  if [[ $trial == spare-*-floorplan ]]; then
    label="checks/${function#spare_}.tcl, spare settings"
  fi
  results+=("$verdict $label: $input: ${line:-no output}")
  echo "${results[-1]}"
done

printf '%s\n' "${results[@]}" > "$WORK/summary.txt"
echo "$caught of ${#results[@]} bad inputs caught" | tee -a "$WORK/summary.txt"
[[ $caught -eq ${#results[@]} ]]
