#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit/top}
seed=${SEED:-1}
mkdir -p "$build"

# The clock gates are simulated with the kit's own cell model.
kit_cells=${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}/platforms/asap7/verilog/stdcell
kit_cells=$kit_cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$kit_cells"

rtl=(
  "$root/rtl/atu_pkg.sv"
  "$root/rtl/atu_clock_gate.sv"
  "$root/rtl/atu_request_buffer.sv"
  "$root/rtl/atu_group.sv"
  "$root/rtl/atu_serializer.sv"
  "$root/rtl/atu_return.sv"
)
options=(--timescale 1ns/1ps -Wno-SPECIFYIGN -Wno-UNUSEDPARAM "$root/tests/unit/top/lint.vlt")

# Lint the front end on its own
for top in atu_request_buffer atu_group atu_serializer atu_return; do
  verilator --lint-only -Wall "${options[@]}" --top-module "$top" "${rtl[@]}" -v "$kit_cells" \
    > "$build/lint_$top.log"
done

# Every tree size that the sizing allows
for inputs in 2 3 4; do
  verilator --binary --timing -j 2 --unroll-count 4 -CFLAGS -O1 "${options[@]}" \
    -GGROUP_LANES="$inputs" --top-module front_end_tb --Mdir "$build/n$inputs" -o front_end_tb \
    "${rtl[@]}" "$root/tests/unit/top/front_end_tb.sv" -v "$kit_cells" > "$build/n$inputs.build.log"
  "$build/n$inputs/front_end_tb" +verilator+seed+"$seed" > "$build/n$inputs.log" 2>&1 || true
  grep -E "^(ERROR|directed|spread|cases|PASS|FAIL)" "$build/n$inputs.log"
  grep -q "^PASS front_end_tb" "$build/n$inputs.log"
done

# One wrong select bit in pass 100 must be caught
"$build/n4/front_end_tb" +verilator+seed+"$seed" +inject=100 > "$build/inject.log" 2>&1 || true
if grep -q "^PASS" "$build/inject.log" || ! grep -q "^FAIL" "$build/inject.log"; then
  echo "FAIL the checker missed an injected wrong pass"
  exit 1
fi
grep -m 2 "^ERROR" "$build/inject.log"
echo "PASS injected wrong pass detected"
