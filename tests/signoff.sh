#!/usr/bin/env bash
# Sign-off of every level from a clean build
set -uo pipefail
cd "$(dirname "$0")/.."

# Extra flags of every sign-off run, such as --record or --release
flags=${SIGNOFF_FLAGS:-}
out=build/signoff
logs=build/signoff_logs
rm -rf "$logs"
mkdir -p "$logs" "$out"
verdicts=()
failed=0

# Record one verdict line
verdict() {
  verdicts+=("$(printf '%-34s %s' "$1" "$2")")
  [[ $2 == PASS* || $2 == "SIGNOFF PASS"* ]] || failed=$((failed + 1))
}

# Run one step, its output in a log of its own
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff: === $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "signoff: $name passed in $((SECONDS - start)) s"
    return 0
  fi
  tail -30 "$logs/$name.log"
  echo "signoff: $name FAILED after $((SECONDS - start)) s, log $logs/$name.log"
  return 1
}

# Judge a configuration with the sign-off command, and keep its verdict line
judge() {
  local config=$1
  local name
  name=$(basename "$config" .toml)
  echo "signoff: === sign-off of $name"
  # shellcheck disable=SC2086
  signoff run "$config" $flags --out "$out/$name" > "$logs/signoff-$name.log" 2>&1
  local line
  line=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$logs/signoff-$name.log" | tail -1)
  [[ -n $line ]] || line="SIGNOFF ERROR: no verdict line in $logs/signoff-$name.log"
  grep -E '^(FAIL|OPEN) ' "$logs/signoff-$name.log"
  echo "signoff: $line"
  verdict "sign-off $name" "${line%%:*}"
}

# Build the partition, then judge it while the top is built
if step partition-flow make route-acq_refine views-acq_refine; then
  judge signoff/acq_refine.toml &
  partition_job=$!
else
  verdict "flow acq_refine" FAIL
  partition_job=
fi
if step top-flow make route-kimono_acq; then
  top_built=1
else
  verdict "flow kimono_acq" FAIL
  top_built=0
fi
# Build revision B on a copy of the routed top
revb_built=0
if [[ $top_built == 1 ]]; then
  if step revision-b make revb; then
    revb_built=1
  else
    verdict "flow kimono_acq_revb" FAIL
  fi
fi
# Build revision C, the metal-only change, on revision B
revc_built=0
if [[ $revb_built == 1 ]]; then
  if step revision-c make revc; then
    revc_built=1
  else
    verdict "flow kimono_acq_revc" FAIL
  fi
fi
if [[ -n $partition_job ]]; then
  wait "$partition_job"
  # The verdict of a background job is lost with its shell, so read it again from the log
  line=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$logs/signoff-acq_refine.log" | tail -1)
  line=${line:-SIGNOFF ERROR: no verdict line}
  verdict "sign-off acq_refine" "${line%%:*}"
fi
[[ $top_built == 1 ]] && judge signoff/kimono_acq.toml
[[ $revb_built == 1 ]] && judge signoff/kimono_acq_revb.toml
[[ $revc_built == 1 ]] && judge signoff/kimono_acq_revc.toml

# Run the project's own checks on the final layouts
own() {
  local name=$1
  shift
  if step "$name" "$@"; then
    verdict "$name" PASS
  else
    verdict "$name" FAIL
  fi
}
own regfile-bench make regfile-bench
own floorplan-and-scan make check-floorplan
own scan-shift make scan-shift
own stitch-case make stitch-case
own clock-tree bash checks/clock_tree.sh "$out/acq_refine" "$out/kimono_acq"
own flat-timing bash checks/flat_timing.sh "$out/acq_refine" "$out/kimono_acq"
own view-insertion make view-insertion TIMING_FOLDERS="$out/acq_refine $out/kimono_acq"
own view-insertion-case make view-insertion-case VIEW_CASE_FOLDERS="$out/acq_refine $out/kimono_acq"
own last-netlists make netlists
own equivalence-acq_refine make equivalence-acq_refine
own equivalence-kimono_acq make equivalence-kimono_acq

# Run the own checks of revision B: its ECO limits and clock tree against revision A, equivalence, scan shift,
# and the clock trees and timing flat with its budgets
revb_def=build/flow/kimono_acq_revb/results/6_final.def
own revb-eco-report make eco-report ECO_REPORT_DEF_B=$revb_def ECO_REPORT_DIR=build/eco_report
own revb-equivalence make equivalence-revb

# Run each later revision's scan shift, and its clock trees and timing flat with revision B's budgets
for revision in revb revc; do
  [[ $revision == revc ]] && own revc-mutants make revc-mutants
  [[ $revision == revc ]] && own revc-regfile-bench make regfile-bench-revc
  [[ $revision == revc ]] && own revc-equivalence make equivalence-revc
  own $revision-scan-shift make $revision-scan-shift
  own $revision-clock-tree env FLAT_OUT_ROOT=build/checks/clock_tree_$revision \
    bash checks/clock_tree.sh "$out/acq_refine" "$out/kimono_acq_$revision"
  own $revision-flat-timing-func env FLAT_MODES=func FLAT_SDC="constraints/kimono_acq_revb_func.sdc constraints/func_case.sdc" \
    FLAT_OUT_ROOT=build/checks/flat_timing_$revision bash checks/flat_timing.sh "$out/acq_refine" "$out/kimono_acq_$revision"
  own $revision-flat-timing-shift env FLAT_MODES=shift FLAT_OUT_ROOT=build/checks/flat_timing_$revision \
    bash checks/flat_timing.sh "$out/acq_refine" "$out/kimono_acq_$revision"
done

# Write the hand-off views of every level and revision from their layouts and sign-off runs
own handoff-views make handoff

# Print one verdict line for each level and each check
echo
echo "signoff: verdicts (logs in $logs, reports in $out)"
for line in "${verdicts[@]}"; do
  echo "  $line"
done
if [[ $failed -eq 0 ]]; then
  echo "signoff: every level and every own check passed"
else
  echo "signoff: $failed of ${#verdicts[@]} failed"
fi
[[ $failed -eq 0 ]]
