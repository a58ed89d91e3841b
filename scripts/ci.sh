#!/bin/bash
# Checks run on every landing. Each step is counted, and the last line gives
# the totals, so a step that cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
out=$build/ci
pnr=$build/pnr
mkdir -p "$out"
passed=0
failed=0
failed_steps=""
declare -A started pids

count() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "-- $name passed ($((SECONDS - started[$name])) s)"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    tail -30 "$out/$name.log"
    echo "-- $name FAILED ($((SECONDS - started[$name])) s), log in $out/$name.log"
  fi
}

step() {
  local name=$1
  shift
  echo "== $name: $*"
  started[$name]=$SECONDS
  "$@" > "$out/$name.log" 2>&1
  count "$name" $?
}

# a long step runs beside the others, and is counted when it is collected
background() {
  local name=$1
  shift
  echo "== $name (in the background): $*"
  started[$name]=$SECONDS
  "$@" > "$out/$name.log" 2>&1 &
  pids[$name]=$!
}

collect() {
  local name=$1
  wait "${pids[$name]}"
  count "$name" $?
}

# function: lock, sources, the own testbench, coverage, mutants
step bench-source make bench-source
background function signoff run signoff/rmc.toml -j 6 --only lock,design,bench,coverage,mutants \
  --out "$out/signoff-function"

# the two mutants that the bench cannot catch, proved to change no transfer, and each proof
# seen to fail on a mutation that does
background formal-skid tests/formal/prove.sh skid "$out/formal/skid"
step formal-victim tests/formal/prove.sh victim "$out/formal/victim"
step formal-victim-bad-input bash -c "{ tests/formal/prove.sh victim $out/formal/victim-bad \
  tests/cases/formal/victim_turn_high.sed; test \$? -eq 1; } && grep -q 'counterexample trace \[basecase\]' $out/formal/victim-bad/victim.log"

# layout flow through placement, with its own checks on constraints, macros and supplies
step place make place
step place-logs python3 tools/check_stage_logs.py "$pnr/logs"
step place-logs-bad-input bash -c 'python3 tools/check_stage_logs.py tests/cases/bad_stage_logs; test $? -eq 1'

# the synthesized netlist against the RTL, its test enable edit gate to gate, the same edit
# proof on a netlist with one test enable moved, and the placed netlist against the
# synthesized one, register by register
step equivalence-rtl make eq-synth
step equivalence-edit-bad-input make eq-gates-edit-bad-input
step equivalence make eq-gates-place

# constraints and taps of the placed design at every corner
step early signoff run signoff/rmc.toml -j 4 --early "$pnr/4_place.def" --out "$out/signoff-early"

# floorplan and scan targets, and the same check on a placement with a turned macro and a pin off its layers
step floorplan make check-floorplan
step floorplan-bad-input bash -c "sed -f tests/cases/bad_floorplan/placed.sed $pnr/4_place.def > $out/bad_place.def && \
  { python3 scripts/check_floorplan.py --floorplan $pnr/1_floorplan.def --placed $out/bad_place.def \
  --chains $pnr/reports/scan_chains.rpt > $out/bad_place.txt; test \$? -eq 1; } && \
  grep 'MISS  macro orientation: remap.way\[1\]' $out/bad_place.txt && grep 'MISS  pin layers: west' $out/bad_place.txt"
step stage-report-bad-input bash -c "{ python3 scripts/check_stage_report.py eco tests/cases/bad_stage_report/eco.rpt \
  > $out/bad_eco.txt; test \$? -eq 1; } && grep 'MISS  eco: hold wns after -0.4' $out/bad_eco.txt && \
  grep 'MISS  eco: router violations 3' $out/bad_eco.txt && \
  { python3 scripts/check_stage_report.py route tests/cases/bad_stage_report/route.rpt > $out/bad_route.txt; \
  test \$? -eq 1; } && grep 'MISS  route: line 3: not understood' $out/bad_route.txt"
step cell-count make count-cells COUNT_DEF=$pnr/4_place.def
step cell-count-bad-input bash -c "{ make count-cells COUNT_DEF=$pnr/4_place.def MAX_HOLD_BUFFERS=5 MAX_CELL_AREA=1000 \
  > $out/bad_count.txt; test \$? -ne 0; } && grep 'hold buffers, over the limit of 5' $out/bad_count.txt && \
  grep 'of standard cells, over the limit of 1000.0' $out/bad_count.txt"
step vt-share-bad-input bash -c "{ python3 scripts/check_vt_share.py tests/cases/vt_share_over.v > $out/vt_share_over.txt; \
  test \$? -eq 1; } && grep 'SLVT share 66.67% is above 35.0%' $out/vt_share_over.txt"

step formal-skid-bad-input bash -c "{ tests/formal/prove.sh skid $out/formal/skid-bad \
  tests/cases/formal/skid_not_equivalent.sed; test \$? -eq 1; } && grep -q 'counterexample trace \[basecase\]' $out/formal/skid-bad/skid.log"
collect formal-skid
collect function

echo "ci:$failed_steps"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
