#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: $0 [--self-test] [--top-netlist V] [--top-spef SPEF] [--partition-netlist V] [--partition-spef SPEF]
       [--modes LIST] [--work DIR]"
slow_clock_net=tests/cases/flat_timing_slow_clock_net.tcl
unlinked_partition=tests/cases/flat_timing_unlinked_partition.sed
self_test=0
top_netlist=build/atu/final/6_final.v
top_spef=build/atu/final/6_final.spef
partition_netlist=build/atu_partition/final/6_final.v
partition_spef=build/atu_partition/final/6_final.spef
modes="func shift mbist"
kit_clock_gates=0
work=
while [ $# -gt 0 ]; do
  case "$1" in
    --self-test) self_test=1 ;;
    --top-netlist) top_netlist=${2:?$usage}; shift ;;
    --top-spef) top_spef=${2:?$usage}; shift ;;
    --partition-netlist) partition_netlist=${2:?$usage}; shift ;;
    --partition-spef) partition_spef=${2:?$usage}; shift ;;
    --modes) modes=${2:?$usage}; shift ;;
    --work) work=${2:?$usage}; shift ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
  shift
done
work=${work:-build/checks/flat/run}
[ "$self_test" -eq 0 ] || work=${work%/*}/self_test

fail() {
  echo "FLAT TIMING FAIL: $*"
  exit 1
}

# TOOLS AND INPUTS
command -v sta > /dev/null || fail "sta not found"
command -v tclsh > /dev/null || fail "tclsh not found"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
for file in "$top_netlist" "$top_spef" "$partition_netlist" "$partition_spef" scripts/flat_timing.tcl \
            $slow_clock_net $unlinked_partition $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib; do
  [ -f "$file" ] || fail "$file missing"
done
for mode in $modes; do
  [ -f "flow/constraints/atu_$mode.sdc" ] || fail "no constraints for mode $mode"
done
rm -rf "$work"
mkdir -p "$work"

# One session for each mode and corner, two at a time with two threads each. A session that runs for half an
# hour is stopped and fails.
run_session() {
  local mode=$1 corner=$2 folder=$3
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$folder/reports FLAT_TOP_NETLIST=$top_netlist \
    FLAT_TOP_SPEF=$top_spef FLAT_PARTITION_NETLIST=$partition_netlist FLAT_PARTITION_SPEF=$partition_spef \
    FLAT_KIT_CLOCK_GATES=$kit_clock_gates \
    timeout 1800 sta -no_splash -threads 2 -exit scripts/flat_timing.tcl > "$folder/${mode}_$corner.log" 2>&1 \
    && echo 0 > "$folder/${mode}_$corner.status" || echo $? > "$folder/${mode}_$corner.status"
}

# Every line of a session with the FLAT prefix must have one of these forms, and the counted ones must each
# appear exactly once. The status is 1 for a miss and 2 for a session that stopped or was not understood.
number='-?[0-9]+(\.[0-9]+)?'
check_session() {
  local mode=$1 corner=$2 log=$3/${1}_$2.log problem=
  [ "$(cat "$3/${1}_$2.status" 2> /dev/null)" = 0 ] || problem="sta stopped"
  local forms=(
    "^FLAT (SETUP|HOLD) $mode $corner wns_ps $number tns_ps $number (PASS|FAIL)$"
    "^FLAT PATH (setup|hold) $mode $corner slack_ps $number from [^ ]+ to [^ ]+$"
    "^FLAT REFERENCE $mode $corner [^ ]+ [^ ]+$"
    "^FLAT REGISTERS $mode $corner timed [0-9]+ unclocked [0-9]+ held_gates [0-9]+ (PASS|FAIL)$"
    "^FLAT ARRIVAL $corner [^ ]+ registers [0-9]+ early_ps $number $number late_ps $number $number spread_ps $number$"
    "^FLAT BUDGET $corner clk mean_all_ps $number mean_top_ps $number$"
    "^FLAT SKEW $corner report_clock_skew setup_ps $number hold_ps $number$"
    "^FLAT CLOCK $corner insertion_ps $number skew_ps $number (PASS|FAIL)$"
    "^FLAT DONE $mode $corner seconds [0-9]+$"
  )
  local counted=("^FLAT SETUP " "^FLAT HOLD " "^FLAT PATH setup " "^FLAT PATH hold " "^FLAT REGISTERS " "^FLAT DONE ")
  if [ "$mode" = func ]; then
    counted+=("^FLAT BUDGET " "^FLAT SKEW " "^FLAT CLOCK ")
    [ "$(grep -c "^FLAT ARRIVAL " "$log")" -eq 11 ] || problem=${problem:-"expected 11 arrival groups"}
  fi
  while IFS= read -r line; do
    local known=0 form
    for form in "${forms[@]}"; do
      if [[ $line =~ $form ]]; then
        known=1
      fi
    done
    [ "$known" -eq 1 ] || problem=${problem:-"line not understood: $line"}
  done < <(grep "^FLAT " "$log")
  local pattern
  for pattern in "${counted[@]}"; do
    [ "$(grep -c "$pattern" "$log")" -eq 1 ] || problem="${problem:-no single line ${pattern#^}}"
  done
  if [ -n "$problem" ]; then
    grep -A3 "^Error" "$log" || true
    echo "FLAT SESSION $mode $corner FAIL: ${problem}, see $log"
    return 2
  fi
  grep "^FLAT " "$log"
  if grep -q "^FLAT .* FAIL$" "$log"; then
    return 1
  fi
}

run_all() {
  local status=0 mode corner
  for mode in $modes; do
    run_session "$mode" slow "$work" &
    run_session "$mode" fast "$work" &
    wait || true
    for corner in slow fast; do
      check_session "$mode" "$corner" "$work" || status=1
    done
  done
  return $status
}

# SELF-TEST
# A partition instance bound to a cell that does not exist must stop the link. A partition SPEF with one leaf
# clock net slowed must fail on skew, and the kit's clock gate views as shipped must leave registers unclocked in
# shift, each in a session that otherwise runs through.
if [ "$self_test" -eq 1 ]; then
  mkdir -p "$work/unlinked" "$work/slow_clock_net" "$work/kit_clock_gates"
  sed -f $unlinked_partition "$top_netlist" > "$work/unlinked/top.v"
  cmp -s "$top_netlist" "$work/unlinked/top.v" && fail "$unlinked_partition changed nothing"
  tclsh $slow_clock_net "$partition_spef" "$work/slow_clock_net/partition.spef" || fail "$slow_clock_net stopped"

  top_netlist=$work/unlinked/top.v run_session func slow "$work/unlinked"
  status=0
  check_session func slow "$work/unlinked" || status=$?
  if [ "$status" -ne 2 ] || ! grep -q "^Error.*atu_partition" "$work/unlinked/func_slow.log"; then
    echo "SELF-TEST FAIL: the unlinked partition of $unlinked_partition went unnoticed"
    exit 1
  fi

  partition_spef=$work/slow_clock_net/partition.spef run_session func slow "$work/slow_clock_net" &
  kit_clock_gates=1 run_session shift slow "$work/kit_clock_gates" &
  wait || true

  # The top alone may miss the skew limit, so the slowed net must also show in the partitions' own spread.
  status=0
  check_session func slow "$work/slow_clock_net" || status=$?
  spread=$(awk '/^FLAT ARRIVAL slow u_partition_/ {print $NF}' "$work/slow_clock_net/func_slow.log" | sort -g | tail -1)
  if [ "$status" -ne 1 ] || ! grep -q "^FLAT CLOCK slow .* FAIL$" "$work/slow_clock_net/func_slow.log" \
     || ! awk -v spread="${spread:-0}" 'BEGIN {exit !(spread > 100)}'; then
    echo "SELF-TEST FAIL: the slowed clock net of $slow_clock_net went unnoticed"
    exit 1
  fi

  status=0
  check_session shift slow "$work/kit_clock_gates" || status=$?
  if [ "$status" -ne 1 ] || ! grep -Eq "^FLAT REGISTERS shift slow timed [0-9]+ unclocked [1-9][0-9]* held_gates [1-9][0-9]* FAIL$" \
       "$work/kit_clock_gates/shift_slow.log"; then
    echo "SELF-TEST FAIL: the registers behind the held clock gates went unnoticed with the kit's clock gate views"
    exit 1
  fi
  echo "SELF-TEST PASS: the check stops on the unlinked partition, fails on the slowed clock net and on the unclocked registers"
  exit 0
fi

# VERDICT
start=$SECONDS
if run_all; then
  echo "FLAT TIMING PASS: modes $modes, setup and hold met at both corners, every register clocked, clock skew and insertion within limits ($((SECONDS - start)) s)"
  exit 0
fi
echo "FLAT TIMING FAIL: see the lines above and $work ($((SECONDS - start)) s)"
exit 1
