#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit/bist
mkdir -p "$build"

# The bench simulates the kit's own clock gate cell.
kit_cells=${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}/platforms/asap7/verilog/stdcell
kit_cells=$kit_cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$kit_cells"

rtl=(
  "$root/rtl/atu_pkg.sv"
  "$root/rtl/atu_sync.sv"
  "$root/rtl/atu_sync_clear.sv"
  "$root/rtl/atu_reset_sync.sv"
  "$root/rtl/atu_clock_gate.sv"
  "$root/rtl/atu_clock_mux.sv"
  "$root/rtl/atu_apb.sv"
  "$root/rtl/atu_mbist_control.sv"
  "$root/rtl/atu_mbist.sv"
)
bench=(
  "$here/tb_memory.sv"
  "$here/tb_march_checker.sv"
  "$here/tb_bist.sv"
)
options=(-Wno-SPECIFYIGN -Wno-UNUSEDPARAM --timescale 1ns/1ps "$here/lint.vlt")

for top in atu_apb atu_mbist_control atu_mbist atu_reset_sync atu_sync_clear atu_clock_gate atu_clock_mux; do
  verilator --lint-only -Wall "${options[@]}" --top-module "$top" "${rtl[@]}" -v "$kit_cells" \
    > "$build/lint_$top.log"
done

verilator --binary --timing --no-sched-zero-delay -j 2 --Mdir "$build/obj" -o tb_bist \
  "${options[@]}" \
  --top-module tb_bist "${rtl[@]}" "${bench[@]}" -v "$kit_cells" > "$build/build.log"

"$build/obj/tb_bist" | tee "$build/run.log"
grep -q "^bist: [0-9]* passed, 0 failed$" "$build/run.log"

# Four-state run of the same bench
iverilog -g2012 -o "$build/tb_bist.vvp" -s tb_bist "${rtl[@]}" "${bench[@]}" -l "$kit_cells" \
  2> "$build/icarus_build.log"
vvp -n "$build/tb_bist.vvp" | tee "$build/icarus_run.log"
grep -q "^bist: [0-9]* passed, 0 failed$" "$build/icarus_run.log"
