#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
log_dir=build/make_signoff
mkdir -p $log_dir
source scripts/steps.sh

# A sign-off step passes only on SIGNOFF PASS. OPEN, with misses on the pending list, is still work to do.
signoff_pass() {
  signoff run "$@" -j 8 | tee /dev/stderr | tail -n 1 | grep -q "^SIGNOFF PASS"
}

# PARTITION
step partition-final make partition-final
step partition-signoff signoff_pass signoff/atu_partition.toml
step partition-floorplan make check-floorplan
step partition-scan make check-scan-partition
step partition-ir make ir-partition

# TOP
step top-final make top-final TOP_VIEWS=build/atu_partition/views
step top-signoff signoff_pass signoff/atu.toml
step top-floorplan make check-top-floorplan
step top-scan make check-scan-top
step top-ir make ir-top

# ACROSS THE LEVELS
step flat-timing make check-flat-timing
step slvt make check-slvt
step four-state make check-four-state

summary
