#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends on a count.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# The bench checks and the flow share no files, so they run side by side.
mkdir -p build
make check > build/ci_check.log 2>&1 &
check_pid=$!

step "flow through placement" make place
step "supplies and macros of the placed database" make check_place
step "early sign-off on the placed database" make early
step "floorplan and scan targets" make check_floorplan

check_result() {
  local status=0
  wait "$check_pid" || status=$?
  cat build/ci_check.log
  return "$status"
}
step "sign-off lock, design, bench, coverage, mutants" check_result

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
