#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
log_dir=build/make_signoff
# Every make below reads the routed partition's views. Without them, a check's prerequisites (the top's placed
# or final database) would write the top's abstract from the placed partition and rebuild the top from
# synthesis under the running sign-off, as the first run of this script did.
export TOP_VIEWS=build/atu_partition/views
mkdir -p $log_dir
source scripts/steps.sh

# A sign-off step passes only on SIGNOFF PASS. OPEN, with misses on the pending list, is still work to do.
# With SIGNOFF_RECORD=1 both runs write their figures to runs/signoff.csv, for a layout change that moves them.
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi
signoff_pass() {
  local cores=$1
  shift
  signoff run "$@" "${record[@]}" -j "$cores" | tee /dev/stderr | tail -n 1 | grep -q "^SIGNOFF PASS"
}

# A track is a list of steps that runs in the background; its counts are written for the summary.
track() {
  local name=$1
  shift
  (
    passed=0
    failed=0
    failures=()
    "$@"
    echo "$passed $failed ${failures[*]}" > "$log_dir/track.$name"
  ) > "$log_dir/track.$name.log" 2>&1 &
}

# BUILDS AND CHECKS
# The partition is built first, since the top reads its views and layout. Its sign-off run, IR check and own
# layout checks then run in the background on 3 cores while the top builds on 12, and the top's tracks follow
# its GDS. The top's run gets most of the cores, since its drc check (337 windows, about 3.8 core-minutes each)
# is the longest step.
partition_track() {
  step partition-signoff signoff_pass 3 signoff/atu_partition.toml
  touch "$log_dir/partition-signoff.done"
  step partition-ir make ir-partition
  step partition-floorplan make check-floorplan
  step partition-scan make check-scan-partition
}
# The top's levels check reads the partition's own run, which empties its folder as it starts, so the top's run
# waits for it.
top_track() {
  while [ ! -f "$log_dir/partition-signoff.done" ]; do
    sleep 30
  done
  step top-signoff signoff_pass 11 signoff/atu.toml
  step top-ir make ir-top
}
# The short checks come first and the top's scan check, about an hour, last.
layout_track() {
  step top-floorplan make check-top-floorplan
  step flat-timing make check-flat-timing
  step slvt make check-slvt
  step wells make check-wells
  step four-state make check-four-state
  step top-scan make check-scan-top
}
rm -f "$log_dir"/track.* "$log_dir/partition-signoff.done"
step partition-final make partition-final
track partition partition_track
# The top's tracks read its final database, so they start only after a good build and never on an older layout.
step top-final make top-final
if [ "$failed" -eq 0 ]; then
  track top top_track
  track layout layout_track
fi
wait

for name in partition top layout; do
  cat "$log_dir/track.$name.log"
  if [ ! -f "$log_dir/track.$name" ]; then
    echo "FAIL track $name left no result"
    failed=$((failed + 1))
    failures+=("track-$name")
    continue
  fi
  read -r track_passed track_failed track_failures < "$log_dir/track.$name"
  passed=$((passed + track_passed))
  failed=$((failed + track_failed))
  if [ -n "${track_failures:-}" ]; then
    failures+=($track_failures)
  fi
done
summary
