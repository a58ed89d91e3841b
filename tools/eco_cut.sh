#!/bin/bash
# Functional patch of a routed netlist, found and proved by rounds of the
# equivalence checker:
#   eco_cut.sh NEW.v ROUTED.v OUT_DIR PREFIX LIBERTY...
# Each round cuts the changed cones (scripts/eco_cut.py), proves every cut net
# equal in both netlists, and then proves the patched routed netlist equal to
# the new one, register by register. A refuted cut net or a point found
# changed goes into the next round. Only a round in which both proofs pass
# leaves OUT_DIR/patch.tcl.
set -u
new=$1
routed=$2
out=$3
prefix=$4
shift 4
libs=("$@")
tools=$(dirname "$0")
max_rounds=${ECO_ROUNDS:-20}

mkdir -p "$out"
out=$(realpath "$out")
rm -f "$out/patch.tcl" "$out/changed.txt" "$out/refuted.txt" "$out/cut_points.txt"
touch "$out/changed.txt" "$out/refuted.txt" "$out/cut_points.txt"
liberty=$(printf "'%s'," "${libs[@]}")
liberty=${liberty%,}
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# a job for eqcheck: golden, candidate, top
job() {
  local work=$1 top=$2 constants=$3
  sed -e "s|@LIBERTY@|$liberty|" -e "s|@TOP@|$top|g" "$tools/eqcheck/eco.yaml" > "$work/job.yaml"
  if [ -n "$constants" ]; then
    echo "clock: ['clk']" >> "$work/job.yaml"
    echo "constants: {$constants}" >> "$work/job.yaml"
  fi
}

# differences of an eqcheck report, one a line
differences() {
  python3 -c "
import json, sys
report = json.load(open(sys.argv[1]))
for difference in report['comparison']['differences']:
    print(difference['golden'])
" "$1"
}

# the witnesses of refuted cut nets become simulation patterns
witnesses=()
for round in $(seq 1 "$max_rounds"); do
  echo "round $round"
  work=$out/round_$round
  rm -rf "$work" && mkdir -p "$work/cut/in" "$work/patched/in"
  python3 scripts/eco_cut.py --new "$new" --routed "$routed" "${lib_args[@]}" --hold scan_en=0 \
    --prefix "$prefix" --tcl "$work/patch.tcl" --report "$work/report.txt" --cut "$work/cut.json" \
    --netlist-out "$work/patched.v" --changed "$out/changed.txt" --refuted "$out/refuted.txt" --cut-points "$out/cut_points.txt" \
    --proof-dir "$work/cut" "${witnesses[@]}" > "$work/eco_cut.log" 2>&1 || { cat "$work/eco_cut.log"; exit 1; }
  tail -1 "$work/eco_cut.log"

  # the cut nets, both sides as modules of the same ports
  cp "$work/cut/new.v" "$work/cut/in/golden.v"
  cp "$work/cut/routed.v" "$work/cut/in/netlist.v"
  job "$work/cut" cut_cones ""
  (cd "$work/cut" && eqcheck --config job.yaml > eqcheck.out 2>&1)
  status=$?
  grep -h "Verdict" "$work/cut/eqcheck.out" | sed 's/^.*Verdict/cut proof: Verdict/'
  if [ $status -eq 1 ]; then
    differences "$work/cut/report.json" | while read -r output; do
      awk -v name="$output" '$1 == name {print $2, $3}' "$work/cut/pairs.txt"
    done >> "$out/refuted.txt"
    witnesses+=(--witness "$work/cut/report.json:$work/cut/ports.json")
    echo "cut proof refuted $(differences "$work/cut/report.json" | wc -l) cut nets"
    continue
  elif [ $status -ne 0 ]; then
    echo "cut proof: eqcheck exit $status, see $work/cut/eqcheck.out"
    exit 1
  fi

  # the patched netlist against the new one
  tclsh "$tools/eqcheck/drop_ports.tcl" "$new" "$work/patched/in/golden.v" rmc scan_out
  tclsh "$tools/eqcheck/drop_ports.tcl" "$work/patched.v" "$work/patched/in/netlist.v" rmc scan_out
  job "$work/patched" rmc "scan_en: 0"
  (cd "$work/patched" && eqcheck --config job.yaml > eqcheck.out 2>&1)
  status=$?
  grep -h "Verdict" "$work/patched/eqcheck.out" | sed 's/^.*Verdict/patched netlist: Verdict/'
  if [ $status -eq 0 ]; then
    cp "$work/patch.tcl" "$work/report.txt" "$work/patched.v" "$out/"
    cp "$work/cut/pairs.txt" "$out/cut_pairs.txt"
    grep -h "Verdict" "$work/cut/eqcheck.out" > "$out/cut_proof.txt"
    grep -h "Verdict" "$work/patched/eqcheck.out" > "$out/patch_proof.txt"
    echo "patch proved in round $round"
    exit 0
  elif [ $status -eq 1 ]; then
    # a point found changed again is cut without substitution
    differences "$work/patched/report.json" | while read -r point; do
      if grep -qxF "$point" "$out/changed.txt"; then
        echo "$point" >> "$out/cut_points.txt"
      fi
    done
    differences "$work/patched/report.json" >> "$out/changed.txt"
    witnesses+=(--witness "$work/patched/report.json")
    echo "patched netlist differs at $(differences "$work/patched/report.json" | wc -l) points"
  else
    echo "patched netlist: eqcheck exit $status, see $work/patched/eqcheck.out"
    exit 1
  fi
done
echo "no proved patch after $max_rounds rounds"
exit 1
