#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$root/build/model
mkdir -p "$build"
passed=0
failed=0

command -v rumur > /dev/null || { echo "FAIL rumur not found (apt package rumur)"; exit 1; }

# Generates, compiles and runs one verifier. EXPECT is "pass" or the message
# of the assertion that a mutant must trip.
check() {
  local name=$1 source=$2 deadlock=$3 expect=$4
  local status=0

  rumur --quiet --threads 2 --deadlock-detection "$deadlock" --output "$build/$name.c" "$source"
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread
  timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
  local summary
  summary=$(grep -E 'states, [0-9]+ rules fired' "$build/$name.log" | tr -s ' \t' ' ' || true)

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name ran past 300 s"
    failed=$((failed + 1))
  elif [ "$expect" = pass ] && [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "PASS $name:$summary"
    passed=$((passed + 1))
  elif [ "$expect" != pass ] && [ "$status" -ne 0 ] && grep -qF "$expect" "$build/$name.log"; then
    echo "PASS $name caught: $expect"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, see $build/$name.log)"
    failed=$((failed + 1))
  fi
}

# Writes a copy of SOURCE with one line changed, and fails if nothing changed.
mutate() {
  local source=$1 target=$2 from=$3 to=$4
  sed "s/$from/$to/" "$source" > "$target"
  if cmp -s "$source" "$target"; then
    echo "FAIL mutant $target not applied"
    exit 1
  fi
}

# MODELS

check pass_protocol "$here/pass_protocol.m" stuck pass
check bank_pipeline "$here/bank_pipeline.m" off pass

# MUTANTS

mutate "$here/pass_protocol.m" "$build/pass_protocol_every_last.m" \
  'tags\[tag_count\]\.last := last;' 'tags[tag_count].last := true;'
check pass_protocol_every_last "$build/pass_protocol_every_last.m" stuck \
  "ret_last before every lane returned"

mutate "$here/bank_pipeline.m" "$build/bank_pipeline_no_write_forward.m" \
  'return FROM_WRITE_REGISTER;' 'return FROM_MACRO;'
check bank_pipeline_no_write_forward "$build/bank_pipeline_no_write_forward.m" off \
  "old row differs from the sequential value"

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
