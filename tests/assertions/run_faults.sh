#!/usr/bin/env bash
# Unit assertions against their faults
set -uo pipefail
cd "$(dirname "$0")/../.."

started=$SECONDS
work=build/assertions
mkdir -p "$work"

# Fault, file of the assertion it must fire, text of that assertion's line, bench run
faults=(
  "feed_ready_before_reads_return|acq_refine_feed.sv|if (start) assert (|+test=wrap"
  "feed_refill_tag_stage|acq_refine_feed.sv|assert (next_full);|+test=noise"
  "combiner_write_both_sidebands|acq_combiner.sv|assert (!(read_request && write_request));|+test=workload"
  "combiner_bin_at_search_start|acq_combiner.sv|assert (bin == point_bin);|+test=workload"
  "combiner_pair_rank_reversed|acq_peak_tracker.sv|assert (first_metric >= second_metric);|+test=workload"
  "sequencer_push_ignores_full|acq_result_link.sv|assert (!(push && full));|+test=backpressure +seed=3"
  "refine_copy_before_readout|acq_sequencer.sv|assert (record_free);|+test=backpressure +seed=3"
)

# Keep only the faults named on the command line
if [ $# -gt 0 ]; then
  chosen=()
  for name in "$@"; do
    entry=$(printf '%s\n' "${faults[@]}" | grep "^$name|")
    if [ -z "$entry" ]; then
      echo "assertion faults: no fault named $name" >&2
      exit 2
    fi
    chosen+=("$entry")
  done
  faults=("${chosen[@]}")
fi

# Copy the sources, apply a patch and point a design description at the copy
prepare() {
  local name=$1 patch=$2
  local copy=$work/$name
  rm -rf "$copy" "build/tb/assertion_$name"
  mkdir -p "$copy/tests"
  cp -r rtl tb "$copy/"
  cp -r tests/models "$copy/tests/"
  if [ -n "$patch" ] && ! patch --no-backup-if-mismatch -s -p1 -d "$copy" < "$patch"; then
    echo "assertion faults: $patch does not apply" >&2
    return 1
  fi
  sed -E "s#\"(rtl|tb|tests/models)/#\"$copy/\1/#" design.json > "$copy/assertion_$name.json"

  # Refuse a description that still reads a source from the tree
  python3 - "$copy/assertion_$name.json" "$copy" <<'EOF'
import json, os, sys
design = json.load(open(sys.argv[1]))
files = design["files"] + design["bench"]["files"]
outside = [name for name in files if not name.startswith(sys.argv[2] + "/") or not os.path.isfile(name)]
for name in outside:
    print(f"assertion faults: {name} is not a file of the copy", file=sys.stderr)
sys.exit(1 if outside or not files else 0)
EOF
}

# Unpatched copy, every run of the bench
echo "assertion faults: unpatched copy, every run of the bench"
base_passed=no
run_total=$(python3 -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))')
if prepare unpatched ""; then
  bash tb/run_bench.sh --design "$work/unpatched/assertion_unpatched.json" > "$work/unpatched/bench.log" 2>&1
  status=$?
  sed -n 's/^\(PASS\|FAIL\) /  &/p' "$work/unpatched/bench.log"
  run_passed=$(grep -c '^PASS ' "$work/unpatched/bench.log")
  fired=$(grep -l 'Assertion failed' build/tb/assertion_unpatched/logs/*.log 2>/dev/null)
  if [ $status -eq 0 ] && [ "$run_passed" -eq "$run_total" ] && [ -z "$fired" ]; then
    base_passed=yes
  else
    echo "assertion faults: the unpatched copy fails, see $work/unpatched/bench.log" >&2
    [ -n "$fired" ] && echo "assertion faults: assertions fired in" $fired >&2
  fi
else
  run_passed=0
fi

# Each fault must fire its own assertion
hits=0
misses=()
for entry in "${faults[@]}"; do
  IFS='|' read -r name file text run <<< "$entry"
  patch=tests/assertions/faults/$name.patch
  copy=$work/$name
  echo "assertion faults: $name, $run"
  if [ ! -f "$patch" ] || ! prepare "$name" "$patch"; then
    echo "  MISSED, no patched copy from $patch"
    misses+=("$name")
    continue
  fi

  # Find the assertion's line in the patched copy, since a patch can move it
  line=$(grep -nF "$text" "$copy/rtl/$file" | cut -d: -f1)
  if [ "$(echo "$line" | grep -c .)" -ne 1 ]; then
    echo "  MISSED, no single line of $file holds \"$text\""
    misses+=("$name")
    continue
  fi

  # The run is expected to fail, so only its log is judged
  bash tb/run_bench.sh --design "$copy/assertion_$name.json" "$run" > "$copy/bench.log" 2>&1
  log=build/tb/assertion_$name/logs/$(echo "$run" | sed 's/^+//; s/ +/,/g').log
  message=$(grep -m 1 -F "$file:$line: Assertion failed" "$log" 2>/dev/null)
  if [ -n "$message" ]; then
    hits=$((hits + 1))
    echo "  fired $file:$line, $message"
  else
    misses+=("$name")
    echo "  MISSED, no $file:$line in ${log}, last line: $(tail -n 1 "$copy/bench.log")"
  fi
done

echo "assertion faults: $hits of ${#faults[@]} faults fired their assertion, unpatched copy $run_passed of" \
     "$run_total runs passed, $((SECONDS - started)) s"
[ ${#misses[@]} -gt 0 ] && echo "assertion faults: missed ${misses[*]}"
[ "$base_passed" = yes ] && [ ${#misses[@]} -eq 0 ]
