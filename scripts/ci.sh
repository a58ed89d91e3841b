#!/bin/bash
# Checks run on every landing. Each step is counted, and the last line gives
# the totals, so a step that cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."

out=${BUILD:-build}/ci
mkdir -p "$out"
passed=0
failed=0
failed_steps=""

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "-- $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    tail -30 "$out/$name.log"
    echo "-- $name FAILED ($((SECONDS - start)) s), log in $out/$name.log"
  fi
}

# function: lock, sources, testbench, mutants
step function signoff run signoff/rmc.toml --only lock,design,bench,mutants --out "$out/signoff-function"

# layout flow through placement, with its own checks on constraints, macros and supplies
step place make place
step place-logs python3 tools/check_stage_logs.py "${BUILD:-build}/pnr/logs"
step place-logs-bad-input bash -c '! python3 tools/check_stage_logs.py tests/cases/bad_stage_logs'

# the placed netlist against the RTL
step equivalence make eq-place

# constraints and taps of the placed design at every corner
step early signoff run signoff/rmc.toml --early "${BUILD:-build}/pnr/4_place.def" --out "$out/signoff-early"

# floorplan and scan targets
step floorplan make check-floorplan

echo "ci:$failed_steps"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
