#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: $0 [--self-test] [--partition PARTITION_ODB] [--clock PORT] [--set PORT=VALUE]... [ODB]"
self_test=0
partition=
clocks=
settings=
odb=build/atu_partition/place/3_place.odb
while [ $# -gt 0 ]; do
  case "$1" in
    --self-test) self_test=1 ;;
    --partition) partition=${2:?$usage}; shift ;;
    --clock) clocks="$clocks ${2:?$usage}"; shift ;;
    --set) settings="$settings ${2:?$usage}"; shift ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) odb=$1 ;;
  esac
  shift
done
clocks=${clocks:-clk}
settings=${settings:-scan_en=1}
bad_input=tests/cases/scan_crossed_chains.tcl
[ -z "$partition" ] || bad_input=tests/cases/scan_crossed_top_chains.tcl

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in openroad iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_dir=$flow_home/platforms/asap7/verilog/stdcell
cell_models=$(ls "$cell_dir"/asap7sc7p5t_*_RVT_TT_*.v 2> /dev/null || true)
[ "$(echo "$cell_models" | grep -c .)" -eq 5 ] || fail "expected five ASAP7 cell model files in $cell_dir"
for file in "$odb" ${partition:+"$partition"} "$cell_dir/empty.v" tests/scan/scan_walk.tcl tests/scan/scan_chains.tcl \
            tests/scan/scan_chain_check.sv tb/fakeram_256x64.sv $bad_input; do
  [ -f "$file" ] || fail "$file missing"
done
work=build/checks/scan/$(echo "${odb%.odb}" | sed 's|^build/||; s|/|_|g')
[ "$self_test" -eq 0 ] || work=${work}_crossed
rm -rf "$work"
mkdir -p "$work"

# PARTITION NETLIST
# The top's database holds the partition as an abstract, so its netlist comes from the partition's own database.
netlists=$work/netlist.v
if [ -n "$partition" ]; then
  openroad -exit -no_init -log "$work/partition.log" <(echo "read_db $partition; write_verilog $work/partition.v") \
    > /dev/null 2>&1 || fail "could not write the partition's netlist, see $work/partition.log"
  netlists="$netlists $work/partition.v"
fi

# BAD INPUT
# The self-test crosses two chains in a copy of the database, and the check must then fail.
if [ "$self_test" -eq 1 ]; then
  SCAN_ODB=$odb SCAN_BROKEN_ODB=$work/crossed.odb openroad -exit -no_init -log "$work/crossed.log" $bad_input \
    > /dev/null 2>&1 || fail "could not write the crossed copy, see $work/crossed.log"
  grep "^CROSSED" "$work/crossed.log"
  odb=$work/crossed.odb
fi

# CHAINS AND BENCH
SCAN_ODB=$odb SCAN_PARTITION_ODB=$partition SCAN_WORK=$work SCAN_CLOCKS=$clocks SCAN_SETTINGS=$settings \
  openroad -exit -no_init -log "$work/chains.log" tests/scan/scan_chains.tcl > /dev/null 2>&1 \
  || fail "chain tracing stopped, see $work/chains.log"
grep "^SCAN " "$work/chains.log" || true
grep -q "^SCAN CHAIN " "$work/chains.log" || fail "no chain traced"

# SIMULATION
# The kit's models are RVT only. L and SL cells have the same function, so the copy names the RVT cell.
rvt_netlists=
for netlist in $netlists; do
  sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$netlist" > "${netlist%.v}_rvt.v"
  rvt_netlists="$rvt_netlists ${netlist%.v}_rvt.v"
done

# The kit's flops switch in zero time, so after clock tree synthesis a flop on a deeper branch of a tree takes its
# neighbour's new bit. A copy of the sequential models gives every flop 10 ps from clock to output to avoid that.
sequential=$(echo "$cell_models" | grep _SEQ_)
flop='^(\s*altos_dff(_r|_s|_sr_0|_sr_1)?) \('
sed -E "s/$flop/\1 #0.01 (/" "$sequential" > "$work/sequential_delayed.v"
if ! grep -q ' #0.01 (' "$work/sequential_delayed.v" || grep -qE "$flop" "$work/sequential_delayed.v"; then
  fail "could not add a flop delay to $sequential"
fi
libraries=$(for file in $(echo "$cell_models" | grep -v _SEQ_) "$work/sequential_delayed.v" "$cell_dir/empty.v"; do
  echo "-l $file"
done)
iverilog -g2012 -o "$work/scan_shift_tb.vvp" -s scan_shift_tb "$work/scan_shift_tb.sv" tests/scan/scan_chain_check.sv \
  $rvt_netlists tb/fakeram_256x64.sv $libraries > "$work/iverilog.log" 2>&1 \
  || { cat "$work/iverilog.log"; fail "Icarus could not build the bench"; }
if grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$work/iverilog.log" | grep -q .; then
  cat "$work/iverilog.log"
  fail "unexpected Icarus messages"
fi

start=$SECONDS
set +e
vvp -n "$work/scan_shift_tb.vvp" > "$work/sim.log" 2>&1
status=$?
set -e
grep -E "^(CHAIN|SCAN SHIFT)" "$work/sim.log" || true
echo "simulation took $((SECONDS - start)) s, log in $work/sim.log"

# VERDICT
# Every line of the log must be one that the bench prints.
if grep -v -E '^(CHAIN [0-9]+|SCAN SHIFT (PASS|FAIL)): |: \$finish called at ' "$work/sim.log"; then
  fail "lines above in $work/sim.log not understood"
fi
passed=0
if [ "$status" -eq 0 ] && ! grep -q "^SCAN FAULT" "$work/chains.log" \
   && [ "$(grep -c "^SCAN SHIFT " "$work/sim.log")" -eq 1 ] && grep -q "^SCAN SHIFT PASS" "$work/sim.log" \
   && [ "$(grep -c "^CHAIN .* PASS$" "$work/sim.log")" -eq "$(grep -c "^SCAN CHAIN " "$work/chains.log")" ]; then
  passed=1
fi
if [ "$self_test" -eq 1 ]; then
  if [ "$passed" -eq 0 ] && grep -q "^CHAIN .* FAIL$" "$work/sim.log"; then
    echo "SELF-TEST PASS: the check rejects the crossed chains of $bad_input"
    exit 0
  fi
  echo "SELF-TEST FAIL: the crossed chains of $bad_input went unnoticed"
  exit 1
fi
[ "$passed" -eq 1 ] || exit 1
