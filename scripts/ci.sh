#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p $log_dir
source scripts/steps.sh

# FUNCTION
step model-selftest python3 -m pytest -q tests/model tests/flow
step signoff-function signoff run signoff/atu.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j 8
step signoff-partition-design signoff run signoff/atu_partition.toml --only lock,design --out build/signoff/ci-partition-design

# PARTITION THROUGH GLOBAL PLACEMENT
step partition-place make partition-place
step partition-early signoff run signoff/atu_partition.toml --early build/atu_partition/place/3_place.odb --out build/signoff/ci-partition-early -j 8
step floorplan-check make check-floorplan

# TOP SYNTHESIS AND FLOORPLAN
step top-synth make top-synth
step top-early signoff run signoff/atu.toml --early build/atu/synth/1_synth.v --out build/signoff/ci-top-early -j 8
step top-floorplan-check make check-top-floorplan

summary
