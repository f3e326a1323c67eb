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
# The checks that need only the sources run beside the flows, each with its own log, and are counted at the end
background "model and unit checks" build/ci/unit.log make unit
background "function sign-off, top" build/ci/function_kimono_acq.log make function-kimono_acq
background "function sign-off, partition" build/ci/function_acq_refine.log make function-acq_refine
background "four-state simulation" build/ci/fourstate.log make fourstate
background "register file bench, revisions A and C" build/ci/regfile.log make regfile-bench regfile-bench-revc
background "unit assertions on their faults" build/ci/assertion_faults.log make assertion-faults

# The partition first, since the top reads its views. Its early sign-off, flow gate, sign-off timing, last
# netlist and equivalence run beside the top's flow.
step "flow of the partition through routing, GDS and views" make route-acq_refine views-acq_refine
background "early sign-off, partition" build/ci/early_acq_refine.log make early-acq_refine
background "flow gate, partition" build/ci/flow_gate_acq_refine.log make check-flow-acq_refine
background "sign-off timing, partition" build/ci/timing_acq_refine.log make timing-acq_refine
background "equivalence, partition" build/ci/equivalence_acq_refine.log \
  bash -c 'make netlist-acq_refine && make equivalence-acq_refine'
step "flow of the top through routing and GDS" make route-kimono_acq

step "floorplan and scan check" make check-floorplan
step "floorplan check on its bad case" bash -c \
  'make check-floorplan-case > build/floorplan_bad_case.log 2>&1 && echo "the bad case was rejected; see build/floorplan_bad_case.log"'
# The top's early sign-off, scan shift, last netlist and equivalence need only its layout: run them beside the
# steps below
background "early sign-off, top" build/ci/early_kimono_acq.log make early-kimono_acq
background "scan shift on the final netlists" build/ci/scan_shift.log make scan-shift
background "equivalence, top" build/ci/equivalence_kimono_acq.log \
  bash -c 'make netlist-kimono_acq && make equivalence-kimono_acq'
step "flow gate, top" make check-flow-kimono_acq
step "flow gate on its bad case" make check-flow-case
step "supply feed script on its bad cases" make check-power-sources-case
step "flat checks' boundary merge on its cases" make stitch-case
step "sign-off timing, top" make timing-kimono_acq
collect "sign-off timing, partition"
# Both flat checks and the check of the partition's views read the sign-off timing folders, each in sessions of
# its own
background "clock trees, flat" build/ci/clock_tree.log make clock-tree
background "flat timing" build/ci/flat_timing.log make flat-timing
background "partition views against the flat check" build/ci/view_insertion.log make view-insertion
for name in "model and unit checks" "function sign-off, top" "function sign-off, partition" "four-state simulation" \
            "register file bench, revisions A and C" "unit assertions on their faults" "early sign-off, partition" \
            "flow gate, partition" "equivalence, partition" "early sign-off, top" "scan shift on the final netlists" \
            "equivalence, top"; do
  collect "$name"
done
collect "clock trees, flat" clock-tree
collect "flat timing"
collect "partition views against the flat check"

for name in "${failures[@]}"; do
  echo "ci: failed: $name"
done
echo "$passed passed, $failed failed, $pending failed and listed in signoff/pending"
[ "$failed" -eq 0 ]
