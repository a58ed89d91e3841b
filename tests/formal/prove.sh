#!/bin/bash
set -u

job=${1:-}
out=${2:-}
edit=${3:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal

if [ -z "$job" ] || [ -z "$out" ]; then
  echo "usage: $0 skid|victim OUT_DIR [EDIT.sed]"
  exit 1
fi
for tool in sby yosys yosys-smtbmc yices-smt2; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool is not on the path"
    exit 1
  fi
done

mkdir -p "$out"
out=$(cd "$out" && pwd)

# copy of an RTL file with an edit that must change it
edited_copy() {
  local source=$1 script=$2 target=$3
  sed -f "$script" "$source" > "$target" || return 1
  if cmp -s "$source" "$target"; then
    echo "FAIL: $script does not change $source"
    return 1
  fi
}

run_sby() {
  local name=$1
  echo "== $name"
  sby -f -d "$out/$name" "$out/$name.sby" > "$out/$name.log" 2>&1
  grep -E "summary:|DONE" "$out/$name.log" | sed 's/^SBY [0-9:]* \[[^]]*\] //'
  if ! grep -q "DONE (PASS, rc=0)" "$out/$name.log"; then
    echo "FAIL: $name, see $out/$name.log"
    return 1
  fi
}

prove_skid() {
  local mutation=${edit:-$here/skid_push.sed}
  edited_copy "$root/rtl/rmc_skid.sv" "$mutation" "$out/rmc_skid_edited.sv" || return 1
  sed 's/^module rmc_skid\b/module rmc_skid_mutant/' "$out/rmc_skid_edited.sv" > "$out/rmc_skid_mutant.sv"
  diff "$root/rtl/rmc_skid.sv" "$out/rmc_skid_edited.sv"

  # east skid at its full width
  cat > "$out/skid.sby" << EOF
[options]
mode prove
depth 12
multiclock on
timeout 1200

[engines]
smtbmc yices

[script]
read_slang rmc_skid.sv rmc_skid_mutant.sv rmc_clock_gate.sv icg_model.v skid_equiv.sv --top skid_equiv -G WIDTH=649
prep -top skid_equiv

[files]
$root/rtl/rmc_skid.sv
$out/rmc_skid_mutant.sv
$root/rtl/rmc_clock_gate.sv
$here/icg_model.v
$here/skid_equiv.sv
EOF
  run_sby skid
}

prove_victim() {
  local csc=$root/rtl/rmc_csc.sv

  # the victim-class function, as written and with the mutant
  {
    echo "module several_check import rmc_pkg::*; (input logic [CACHE_LINES-1:0] bits);"
    sed -n '/function automatic logic several/,/endfunction/p' "$csc" |
      sed 's/\bseveral\b/several_original/'
    sed -n '/function automatic logic several/,/endfunction/p' "$csc" |
      sed -e 's/\bseveral\b/several_mutant/' \
          -e 's/(any\[l\] & any\[l + step\])/((l == 28 \&\& step == 1 ? 1'"'"'b1 : any[l]) \& any[l + step])/'
    cat << 'EOF'
  always @* begin
    assert (several_original(bits) == several_mutant(bits) || bits == CACHE_LINES'(1) << 29);
    assert (!several_original(CACHE_LINES'(1) << 29) && several_mutant(CACHE_LINES'(1) << 29));
  end
endmodule
EOF
  } > "$out/several_check.sv"
  if ! grep -q "l == 28 && step == 1" "$out/several_check.sv"; then
    echo "FAIL: the victim-class term was not found in $csc"
    return 1
  fi
  cat > "$out/several.sby" << EOF
[options]
mode prove
depth 1
timeout 600

[engines]
smtbmc yices

[script]
read_slang rmc_pkg.sv several_check.sv --top several_check
prep -top several_check

[files]
$root/rtl/rmc_pkg.sv
$out/several_check.sv
EOF
  run_sby several || return 1

  if [ -n "$edit" ]; then
    edited_copy "$csc" "$edit" "$out/rmc_csc.sv" || return 1
    diff "$csc" "$out/rmc_csc.sv"
    csc=$out/rmc_csc.sv
  fi

  cat > "$out/victim.sby" << EOF
[options]
mode prove
depth 8
multiclock on
timeout 1200

[engines]
smtbmc yices

[script]
read_slang rmc_pkg.sv rmc_csc.sv rmc_sram_64x256.sv fakeram7_64x256.sv rmc_clock_gate.sv icg_model.v victim_free_lines.sv --top victim_free_lines
prep -top victim_free_lines
# the cache's own range assertion is checked by the bench runs, not by this proof
chformal -assert -remove a:src=rmc_csc.sv*

[files]
$root/rtl/rmc_pkg.sv
$csc
$root/rtl/rmc_sram_64x256.sv
$root/tb/macros/fakeram7_64x256.sv
$root/rtl/rmc_clock_gate.sv
$here/icg_model.v
$here/victim_free_lines.sv
EOF
  run_sby victim
}

case $job in
  skid) prove_skid ;;
  victim) prove_victim ;;
  *) echo "unknown proof $job"; exit 1 ;;
esac
status=$?
if [ $status -eq 0 ]; then
  echo "PROOF PASS: $job"
else
  echo "PROOF FAIL: $job"
  exit 1
fi
