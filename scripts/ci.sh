#!/usr/bin/env bash
# Checks run on every landing; prints one line a step and a closing count.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (last lines of build/ci/$name.log follow)"
    tail -n 30 "build/ci/$name.log"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# FUNCTION
step model-selftest python3 -m pytest -q tests/model
step signoff-function signoff run signoff/atu.toml --only lock,design,bench,mutants --out build/signoff/ci-function -j 8
step signoff-partition-design signoff run signoff/atu_partition.toml --only lock,design --out build/signoff/ci-partition-design

# PARTITION THROUGH GLOBAL PLACEMENT
step partition-place make partition-place
step partition-early signoff run signoff/atu_partition.toml --early build/atu_partition/place/3_place.odb --out build/signoff/ci-partition-early -j 8
step floorplan-check make check-floorplan

# TOP SYNTHESIS AND FLOORPLAN
step top-synth make top-synth
step top-early signoff run signoff/atu.toml --early build/atu/synth/1_synth.v --out build/signoff/ci-top-early -j 8
step top-floorplan-check make check-top-floorplan

echo "${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
