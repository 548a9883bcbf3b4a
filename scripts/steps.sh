# STEP RUNNER
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (last lines of $log_dir/$name.log follow)"
    tail -n 30 "$log_dir/$name.log"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

summary() {
  echo "${passed} passed, ${failed} failed"
  if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
    exit 1
  fi
}
