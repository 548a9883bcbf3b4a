#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: $0 [--self-test] [--level NAME] [--limit PCT] [--workload-power TSV] [--partition-power TSV]
  [--partition-mbist-power TSV] [--work DIR] [ODB]"
bad_input=tests/cases/ir_drop_missing_pin.tcl
self_test=0
level=atu_partition
limit_pct=0.75
odb=
workload_power=
partition_power=
partition_mbist_power=
work=
while [ $# -gt 0 ]; do
  case "$1" in
    --self-test) self_test=1 ;;
    --level) level=${2:?$usage}; shift ;;
    --limit) limit_pct=${2:?$usage}; shift ;;
    --workload-power) workload_power=${2:?$usage}; shift ;;
    --partition-power) partition_power=${2:?$usage}; shift ;;
    --partition-mbist-power) partition_mbist_power=${2:?$usage}; shift ;;
    --work) work=${2:?$usage}; shift ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) odb=$1 ;;
  esac
  shift
done
odb=${odb:-build/$level/final/6_final.odb}
workload_power=${workload_power:-build/signoff/$level/power/instances.tsv}
work=${work:-build/ir/$level}
[ "$self_test" -eq 0 ] || work=${work}_missing_pin

fail() {
  echo "IR DROP FAIL: $*"
  exit 1
}

# TOOLS AND INPUTS
# The workload's power comes from the sign-off run's table. It must be newer than the database it describes.
for tool in openroad python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
stem=${odb%.odb}
for file in "$odb" "$stem.spef" "$stem.sdc" "$workload_power" scripts/ir_drop.tcl scripts/ir_power.tcl \
            scripts/ir_map.py $bad_input; do
  [ -f "$file" ] || fail "$file missing"
done
[ "$workload_power" -nt "$odb" ] || fail "$workload_power is older than $odb, run sign-off on it first"

# PARTITION POWER AT THE TOP
# Each partition instance is taken at the partition's own power for the load: the sum of its sign-off table for
# the workload, and of the March C- table that its own IR run writes.
if [ "$level" = atu ]; then
  partition_odb=build/atu_partition/final/6_final.odb
  partition_power=${partition_power:-build/signoff/atu_partition/power/instances.tsv}
  partition_mbist_power=${partition_mbist_power:-build/ir/atu_partition/mbist_power.tsv}
  for file in "$partition_odb" "$partition_power" "$partition_mbist_power"; do
    [ -f "$file" ] || fail "$file missing"
  done
  [ "$partition_power" -nt "$partition_odb" ] || fail "$partition_power is older than $partition_odb"
  [ "$partition_mbist_power" -nt "$partition_odb" ] \
    || fail "$partition_mbist_power is older than $partition_odb, run make ir-partition first"
fi
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$work"
mkdir -p "$work"

# MARCH C- POWER
# The self-test removes the VDD pins and needs one load only.
loads="workload mbist"
edit=
if [ "$self_test" -eq 1 ]; then
  loads=workload
  edit=$bad_input
else
  IR_ODB=$odb IR_SPEF=$stem.spef IR_SDC=$stem.sdc IR_TABLE=$work/mbist_power.tsv \
    openroad -no_splash -no_init -threads 4 -exit scripts/ir_power.tcl > "$work/mbist_power.log" 2>&1 \
    || fail "March C- power stopped, see $work/mbist_power.log"
  grep "^IR " "$work/mbist_power.log"
fi

# STATIC DROP PER LOAD
# Both loads are scaled by 1.25, the specification's margin over the virus loads.
status=0
for load in $loads; do
  table=$work/mbist_power.tsv
  block_power=
  if [ "$load" = workload ]; then
    table=$workload_power
    [ "$level" != atu ] || block_power="atu_partition $partition_power"
  elif [ "$level" = atu ]; then
    block_power="atu_partition $partition_mbist_power"
  fi
  mkdir -p "$work/$load"
  set +e
  IR_ODB=$odb IR_LOAD=$load IR_POWER=$table IR_BLOCK_POWER=$block_power IR_SCALE=1.25 IR_LIMIT_PCT=$limit_pct \
    IR_OUT=$work/$load IR_EDIT=$edit \
    openroad -no_splash -no_init -threads 4 -exit scripts/ir_drop.tcl > "$work/$load/drop.log" 2>&1
  run_status=$?
  set -e
  grep "^IR \|^\[ERROR\|^Error" "$work/$load/drop.log" || true
  if [ "$(grep -c "^IR DROP " "$work/$load/drop.log")" -ne 2 ]; then
    echo "IR DROP FAIL: $load analysis stopped, see $work/$load/drop.log"
    status=1
    continue
  fi
  [ "$run_status" -eq 0 ] || status=1

  # MAPS
  # The top's maps use bins of one M6 strap pair, because the partitions show only as the loads on their straps.
  map_bin=1.08
  [ "$level" != atu ] || map_bin=5.4
  read -r width height < <(awk '/^IR DIE /{print $3, $4}' "$work/$load/drop.log")
  for net in VDD VSS; do
    python3 scripts/ir_map.py "$work/$load/$net.csv" "$work/$load/$net.png" --net "$net" --supply 0.7 \
      --width "$width" --height "$height" --limit "$limit_pct" --bin "$map_bin" || fail "no map for $load $net"
  done
done

# VERDICT
if [ "$self_test" -eq 1 ]; then
  if [ "$status" -ne 0 ] && grep -q "VDD has no supply pin" "$work/workload/drop.log"; then
    echo "SELF-TEST PASS: the check stops on the missing VDD pins of $bad_input"
    exit 0
  fi
  echo "SELF-TEST FAIL: the missing VDD pins of $bad_input went unnoticed"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "IR DROP FAIL: over $limit_pct% at 1.25 times a virus load, or a run stopped"
  exit 1
fi
echo "IR DROP PASS: both rails under $limit_pct% at 1.25 times both virus loads"
