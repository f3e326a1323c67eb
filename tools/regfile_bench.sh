#!/usr/bin/env bash
# Register file bench runs in Poppy

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
sources=$root
taps=""
threads=4
jobs=2
limit=900

usage() {
  echo "usage: tools/regfile_bench.sh [--sources DIR] [--taps N]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --sources) [ $# -ge 2 ] || usage; sources=$2; shift 2 ;;
    --taps) [ $# -ge 2 ] || usage; taps=$2; shift 2 ;;
    *) usage ;;
  esac
done

if [ -n "$taps" ] && ! [[ "$taps" =~ ^[0-9]+$ ]]; then
  echo "FAIL: --taps $taps is not a number"
  exit 1
fi
if ! command -v poppy > /dev/null; then
  echo "FAIL: poppy is not on PATH"
  exit 1
fi
if [ ! -d "$sources/rtl" ] || [ ! -d "$sources/tb/models" ] || [ ! -d "$sources/tests/models" ]; then
  echo "FAIL: $sources lacks rtl/, tb/models or tests/models"
  exit 1
fi
sources=$(cd "$sources" && pwd)

label=tree
[ "$sources" != "$root" ] && label=$(basename "$sources")
[ -n "$taps" ] && label=$label-taps$taps
work=$root/build/regfile/$label
rm -rf "$work"
mkdir -p "$work"

# Set the tap count in a copy of the RTL
rtl=$sources/rtl
if [ -n "$taps" ]; then
  rtl=$work/rtl
  cp -r "$sources/rtl" "$rtl"
  sed -i -E "s/^(\s*localparam int TAPS = )[0-9]+;/\1$taps;/" "$rtl/acq_pkg.sv"
  if ! grep -qE "^\s*localparam int TAPS = $taps;" "$rtl/acq_pkg.sv"; then
    echo "FAIL: no TAPS line to set in $sources/rtl/acq_pkg.sv"
    exit 1
  fi
  echo "TAPS set to $taps in $rtl"
fi

# Write the file list: the RTL of design.json, the models and the bench
list=$work/files.f
if ! python3 - "$root/design.json" "$rtl" > "$list" <<'EOF'
import json, os, sys
for name in json.load(open(sys.argv[1]))["files"]:
    if not name.startswith("rtl/"):
        sys.exit(f"{name} is not under rtl/")
    path = os.path.join(sys.argv[2], name[len("rtl/"):])
    if not os.path.isfile(path):
        sys.exit(f"{path} is missing")
    print(path)
EOF
then
  echo "FAIL: no file list for $sources"
  exit 1
fi
for model in "$sources"/tb/models/*.v "$sources"/tests/models/*.v; do
  echo "$model" >> "$list"
done
for bench in "$root"/tests/regfile/*.sv; do
  echo "$bench" >> "$list"
done

runs=(
  "+test=write_beside_reads"
  "+test=write_beside_reads_random +seed=11"
  "+test=read_beside_writes"
  "+test=read_beside_writes_random +seed=12"
  "+test=arbitration_order"
  "+test=capture_done"
  "+test=refine_done"
  "+test=reset_done"
)

# Run one test and leave its exit status and time beside its log
run_test() {
  local plusargs=$1 name=$2
  local start=$SECONDS
  # shellcheck disable=SC2086
  timeout "$limit" poppy sim -f "$list" --top kimono_acq_regfile_tb --seed 1 --timescale 1ns/1ps \
    --threads "$threads" --build-threads "$threads" $plusargs > "$work/$name.log" 2>&1
  echo "$? $((SECONDS - start))" > "$work/$name.status"
}

echo "running ${#runs[@]} tests on $sources, logs in $work"
start=$SECONDS
names=()
for plusargs in "${runs[@]}"; do
  name=${plusargs%% *}
  name=${name#+test=}
  names+=("$name")
  while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do
    wait -n
  done
  echo "started $name"
  run_test "$plusargs" "$name" &
done
wait

# Require the exit status, the verdict line and, with --taps, the tap count
passed=0
failed=0
for name in "${names[@]}"; do
  log=$work/$name.log
  read -r status seconds < "$work/$name.status" 2>/dev/null || { status=none; seconds=0; }
  verdict=FAIL
  if [ "$status" = 0 ] && [ "$(tail -n 1 "$log")" = "$name: PASSED" ]; then
    verdict=PASS
  fi
  if [ $verdict = PASS ] && [ -n "$taps" ] && ! grep -q "powered on, ID .*, $taps taps$" "$log"; then
    verdict=FAIL
    echo "$name: the design did not report $taps taps"
  fi
  if [ $verdict = PASS ]; then
    passed=$((passed + 1))
    printf 'PASS %-28s %4d s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    first=$(grep -m 1 -E '^ERROR|error:' "$log" | cut -c 1-220)
    printf 'FAIL %-28s %4d s  exit %s  %s\n' "$name" "$seconds" "$status" "$(grep -m 1 "^$name: " "$log")"
    [ -n "$first" ] && echo "     $first"
  fi
done

echo "regfile bench, $label: $passed passed, $failed failed in $((SECONDS - start)) s"
[ $failed -eq 0 ]
