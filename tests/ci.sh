#!/usr/bin/env bash
# Steps of continuous integration
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: === $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED after $((SECONDS - start)) s"
  fi
}

# Start a step in the background, its output in a log of its own
background() {
  local name=$1
  local log=$2
  shift 2
  echo "ci: === $name (in the background, log $log)"
  "$@" > "$log" 2>&1 &
  background_pid=$!
  background_name=$name
  background_log=$log
  background_start=$SECONDS
}

# Wait for the background step and count it
collect() {
  echo "ci: === $background_name (waiting)"
  if wait "$background_pid"; then
    passed=$((passed + 1))
    tail -5 "$background_log"
    echo "ci: $background_name passed in $((SECONDS - background_start)) s"
  else
    failed=$((failed + 1))
    failures+=("$background_name")
    tail -40 "$background_log"
    echo "ci: $background_name FAILED after $((SECONDS - background_start)) s"
  fi
}

mkdir -p build
step "model and unit checks" make unit
step "function sign-off, top" make function-kimono_acq
step "four-state simulation" make fourstate

# The partition's function sign-off runs beside the flow, so that its mutants cost no time
background "function sign-off, partition" build/function_acq_refine.log make function-acq_refine
step "flow through routing and GDS" make flow
collect
step "floorplan and scan check" make check-floorplan
step "floorplan check on its bad case" bash -c \
  'make check-floorplan-case > build/floorplan_bad_case.log 2>&1 && echo "the bad case was rejected; see build/floorplan_bad_case.log"'
step "early sign-off, partition" make early-acq_refine
step "early sign-off, top" make early-kimono_acq
step "flow gate, partition" make check-flow-acq_refine
step "flow gate, top" make check-flow-kimono_acq
step "flow gate on its bad case" make check-flow-case
step "supply feed script on its bad cases" make check-power-sources-case
step "sign-off timing, partition" make timing-acq_refine
step "sign-off timing, top" make timing-kimono_acq
step "scan shift on the final netlists" make scan-shift
step "clock trees, flat" make clock-tree
step "flat timing" make flat-timing
step "last netlists" make netlists
step "equivalence, partition" make equivalence-acq_refine
step "equivalence, top" make equivalence-kimono_acq

for name in "${failures[@]}"; do
  echo "ci: failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
