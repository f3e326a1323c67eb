#!/usr/bin/env bash
# Revision C mutants against the bench
set -euo pipefail
cd "$(dirname "$0")/.."

sources=build/revc
work=build/revc_mutant
design=designs/kimono_acq_revc.json
logs=build/tb/revc_mutants
mkdir -p "$logs"

mutants=(eco/revc/mutants/*.patch)
if [ ! -e "${mutants[0]}" ] || [ ! -d "$sources/rtl" ]; then
  echo "no mutants in eco/revc/mutants or no sources in $sources (make revc-sources)" >&2
  exit 1
fi

# Copy the patched sources, apply one mutant, and point a design description at the copy
prepare() {
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$sources/rtl" "$sources/tb" "$sources/tests" "$work/"
  if [ -n "$1" ]; then
    patch --no-backup-if-mismatch -s -p1 -d "$work" < "$1"
  fi
  sed "s#\"build/revc/#\"$work/#" "$design" > "$work/kimono_acq_revc_mutant.json"
}

bench=build/tb/kimono_acq_revc_mutant
run_count=$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")

# Run the bench on the copy from an empty folder, so that no log of an earlier build is read
run_bench() {
  rm -rf "$bench"
  bash tb/run_bench.sh --design "$work/kimono_acq_revc_mutant.json" > "$1" 2>&1 || true
}

# List each run's verdict, error lines and replay count, without the run times. The replay prints only its
# first ten mismatches, so its count shows a mutant whose mismatches come after those of a listed miss.
signature() {
  if [ -f "$bench/summary.txt" ]; then sed -E 's/ +[0-9]+ ms  / /' "$bench/summary.txt"; fi
  for log in "$bench"/logs/*.log; do
    [ -e "$log" ] || continue
    { grep -h 'ERROR \|FULL replay: ' "$log" || true; } | sed "s#^#$(basename "$log" .log): #"
  done
}

# Count the runs that ended with a verdict
finished() {
  if [ -f "$bench/summary.txt" ]; then
    grep -c '^PASS \|^FAIL ' "$bench/summary.txt" || true
  else
    echo 0
  fi
}

# Baseline without a mutant
echo "revc-mutants: baseline"
prepare ""
run_bench "$logs/baseline.log"
if [ "$(finished)" -ne "$run_count" ]; then
  tail -n 15 "$logs/baseline.log"
  echo "revc-mutants: the bench did not finish its $run_count runs without a mutant" >&2
  exit 1
fi
signature | LC_ALL=C sort -u > "$logs/baseline.signature"

# A run that fails without a mutant is a listed miss. A mutant is then caught only by an error line or a
# verdict that the baseline does not have.
misses=$(grep -c '^FAIL ' "$bench/summary.txt" || true)
if [ "$misses" -gt 0 ]; then
  echo "revc-mutants: $misses runs fail without a mutant, judged against their own errors:"
  grep '^FAIL ' "$bench/summary.txt" | sed -E 's/ +[0-9]+ ms  / /; s/^/  /'
fi

caught=0
survivors=()
for mutant in "${mutants[@]}"; do
  name=$(basename "$mutant" .patch)
  prepare "$mutant"
  log=$logs/$name.log
  run_bench "$log"
  signature | LC_ALL=C sort -u > "$logs/$name.signature"

  # A mutant that does not build is not caught
  new=$(LC_ALL=C comm -13 "$logs/baseline.signature" "$logs/$name.signature")
  failed=$(grep -c '^FAIL ' "$bench/summary.txt" 2>/dev/null || true)
  if [ "$(finished)" -eq "$run_count" ] && [ -n "$new" ]; then
    caught=$((caught + 1))
    printf 'caught   %-26s %2d runs failed, %3d new lines, first: %s\n' "$name" "$failed" \
      "$(echo "$new" | wc -l)" "$(echo "$new" | head -n 1 | sed 's/  */ /g')"
  else
    survivors+=("$name")
    printf 'SURVIVED %-26s %s\n' "$name" "$(tail -n 1 "$log")"
  fi
done

echo "revc-mutants: $caught of ${#mutants[@]} mutants caught"
[ ${#survivors[@]} -eq 0 ]
