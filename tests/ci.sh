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
declare -A background_pid background_log background_start
background() {
  local name=$1
  local log=$2
  shift 2
  echo "ci: === $name (in the background, log $log)"
  "$@" > "$log" 2>&1 &
  background_pid[$name]=$!
  background_log[$name]=$log
  background_start[$name]=$SECONDS
}

# Wait for a background step and count it. A failed own check whose key stands in signoff/pending is a listed
# miss: it is printed and counted apart, and does not fail the run.
pending=0
collect() {
  local name=$1
  local key=${2:-}
  echo "ci: === $name (waiting)"
  if wait "${background_pid[$name]}"; then
    passed=$((passed + 1))
    tail -5 "${background_log[$name]}"
    echo "ci: $name passed in $((SECONDS - background_start[$name])) s"
  elif [[ -n $key ]] && grep -q "^$key " signoff/pending; then
    pending=$((pending + 1))
    tail -40 "${background_log[$name]}"
    echo "ci: $name FAILED after $((SECONDS - background_start[$name])) s, listed in signoff/pending:"
    grep "^$key " signoff/pending
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -40 "${background_log[$name]}"
    echo "ci: $name FAILED after $((SECONDS - background_start[$name])) s"
  fi
}

mkdir -p build/ci
step "model and unit checks" make unit
step "function sign-off, top" make function-kimono_acq
step "four-state simulation" make fourstate
step "register file bench, revisions A and C" make regfile-bench regfile-bench-revc
step "unit assertions on their faults" make assertion-faults

# Judge the partition while the top is built: its function sign-off beside the whole flow, and its early
# sign-off, flow gate and sign-off timing once it is routed
background "function sign-off, partition" build/ci/function_acq_refine.log make function-acq_refine
step "flow of the partition through routing, GDS and views" make route-acq_refine views-acq_refine
background "early sign-off, partition" build/ci/early_acq_refine.log make early-acq_refine
background "flow gate, partition" build/ci/flow_gate_acq_refine.log make check-flow-acq_refine
step "flow of the top through routing and GDS" make route-kimono_acq
background "sign-off timing, partition" build/ci/timing_acq_refine.log make timing-acq_refine
collect "function sign-off, partition"
collect "early sign-off, partition"
collect "flow gate, partition"

step "floorplan and scan check" make check-floorplan
step "floorplan check on its bad case" bash -c \
  'make check-floorplan-case > build/floorplan_bad_case.log 2>&1 && echo "the bad case was rejected; see build/floorplan_bad_case.log"'
# The top's early sign-off and the scan shift need only its layout: run them beside the steps below
background "early sign-off, top" build/ci/early_kimono_acq.log make early-kimono_acq
background "scan shift on the final netlists" build/ci/scan_shift.log make scan-shift
step "flow gate, top" make check-flow-kimono_acq
step "flow gate on its bad case" make check-flow-case
step "supply feed script on its bad cases" make check-power-sources-case
step "sign-off timing, top" make timing-kimono_acq
collect "sign-off timing, partition"
# Both flat checks read the sign-off timing folders, each in a session of its own
background "clock trees, flat" build/ci/clock_tree.log make clock-tree
background "flat timing" build/ci/flat_timing.log make flat-timing
step "last netlists" make netlists
step "equivalence, partition" make equivalence-acq_refine
step "equivalence, top" make equivalence-kimono_acq
collect "early sign-off, top"
collect "scan shift on the final netlists"
collect "clock trees, flat" clock-tree
collect "flat timing"

for name in "${failures[@]}"; do
  echo "ci: failed: $name"
done
echo "$passed passed, $failed failed, $pending failed and listed in signoff/pending"
[ "$failed" -eq 0 ]
