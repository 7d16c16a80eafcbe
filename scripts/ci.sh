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

step "sign-off lock, design, bench, mutants" make check
step "flow through placement" make place
step "supplies and macros of the placed database" make check_place
step "early sign-off on the placed database" make early
step "floorplan and scan targets" make check_floorplan

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
