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

# Baseline without a mutant
echo "revc-mutants: baseline"
prepare ""
if ! bash tb/run_bench.sh --design "$work/kimono_acq_revc_mutant.json" > "$logs/baseline.log" 2>&1; then
  tail -n 15 "$logs/baseline.log"
  echo "revc-mutants: the bench fails without a mutant" >&2
  exit 1
fi

caught=0
survivors=()
for mutant in "${mutants[@]}"; do
  name=$(basename "$mutant" .patch)
  prepare "$mutant"
  log=$logs/$name.log
  bash tb/run_bench.sh --design "$work/kimono_acq_revc_mutant.json" > "$log" 2>&1 || true

  # A mutant that does not build is not caught
  failed=$(grep -c '^FAIL ' "$log" || true)
  if [ "$failed" -gt 0 ]; then
    caught=$((caught + 1))
    printf 'caught   %-24s %2d runs failed, first: %s\n' "$name" "$failed" \
      "$(grep -m 1 '^FAIL ' "$log" | sed 's/  */ /g')"
  else
    survivors+=("$name")
    printf 'SURVIVED %-24s %s\n' "$name" "$(tail -n 1 "$log")"
  fi
done

echo "revc-mutants: $caught of ${#mutants[@]} mutants caught"
[ ${#survivors[@]} -eq 0 ]
