#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: $0 [--patch FILE | --self-test]"
bad_input=tests/cases/four_state_phase_without_reset.patch
patch_file=
self_test=0
case "${1:-}" in
  "") ;;
  --patch) patch_file=${2:?$usage} ;;
  --self-test) patch_file=$bad_input; self_test=1 ;;
  *) echo "$usage" >&2; exit 2 ;;
esac

fail() {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in yosys iverilog vvp python3 patch; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_lib=$flow_home/platforms/asap7/lib/NLDM
cell_models=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench=tests/four_state/atu_four_state_tb.sv
for file in design.json $bench tb/fakeram_256x64.sv $cell_models $kit_lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
            $kit_lib/fakeram_256x64.lib ${patch_file:+$patch_file}; do
  [ -f "$file" ] || fail "$file missing"
done

# SOURCES
# A patched run works on its own copy of the listed RTL files.
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
[ -n "$rtl" ] || fail "design.json lists no RTL files"
work=build/checks/four_state
source_dir=.
if [ -n "$patch_file" ]; then
  work=build/checks/four_state_patched
  source_dir=$work/source
fi
rm -rf "$work"
mkdir -p "$work"
if [ -n "$patch_file" ]; then
  for file in $rtl; do
    mkdir -p "$source_dir/$(dirname "$file")"
    cp "$file" "$source_dir/$file"
  done
  patch -p1 --batch --forward -d "$source_dir" < "$patch_file" > "$work/patch.log" || fail "$patch_file does not apply"
fi
sources=$(for file in $rtl; do echo "$source_dir/$file"; done)

# ELABORATION
# Icarus cannot take the RTL's multi-dimensional packed arrays with variable indices on the left, so Yosys
# elaborates it into plain Verilog first. Only proc runs, which keeps every flop without a reset unknown at start.
yosys -q -l "$work/yosys.log" -p "
  read_liberty -lib $kit_lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  read_liberty -lib $kit_lib/fakeram_256x64.lib
  read_slang --top $top $(echo $sources)
  hierarchy -check -top $top
  proc
  opt_clean
  write_verilog -noattr $work/$top.v
" > /dev/null || fail "Yosys could not elaborate the RTL, see $work/yosys.log"

# SIMULATION
# The kit's clock gate model is read as a library. Icarus only says sorry for its specify paths, which a
# zero-delay run does not use.
iverilog -g2012 -o "$work/atu_four_state_tb.vvp" -s atu_four_state_tb $bench "$work/$top.v" tb/fakeram_256x64.sv \
  -l "$cell_models" > "$work/iverilog.log" 2>&1 || { cat "$work/iverilog.log"; fail "Icarus could not build the bench"; }
if grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$work/iverilog.log" | grep -q .; then
  cat "$work/iverilog.log"
  fail "unexpected Icarus messages"
fi

start=$SECONDS
set +e
vvp -n "$work/atu_four_state_tb.vvp" > "$work/sim.log" 2>&1
status=$?
set -e
grep -E "^(UNKNOWN|STALL|FOUR-STATE)" "$work/sim.log" || true
echo "simulation took $((SECONDS - start)) s, log in $work/sim.log"

# VERDICT
# Every line of the log must be one that the bench prints. A self-test passes only when the check rejects
# the bad input for an unknown output.
if grep -v -E '^(UNKNOWN|STALL|FOUR-STATE) |: \$finish called at ' "$work/sim.log"; then
  fail "lines above in $work/sim.log not understood"
fi
passed=0
if [ "$status" -eq 0 ] && [ "$(grep -c "^FOUR-STATE " "$work/sim.log")" -eq 1 ] \
   && grep -q "^FOUR-STATE PASS" "$work/sim.log"; then
  passed=1
fi
if [ "$self_test" -eq 1 ]; then
  if [ "$passed" -eq 0 ] && grep -q "^UNKNOWN " "$work/sim.log" && grep -q "^FOUR-STATE FAIL" "$work/sim.log"; then
    echo "SELF-TEST PASS: the check rejects $patch_file"
    exit 0
  fi
  echo "SELF-TEST FAIL: the check did not report an unknown output for $patch_file"
  exit 1
fi
[ "$passed" -eq 1 ] || exit 1
