#!/usr/bin/env bash
# Four-state reset check of both levels

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/verify/fourstate
threads=${FOURSTATE_THREADS:-4}
fault=""

while [ $# -gt 0 ]; do
  case "$1" in
    --fault) fault=$2; shift 2 ;;
    *) echo "usage: tools/fourstate.sh [--fault PATCH]" >&2; exit 2 ;;
  esac
done

if ! command -v poppy > /dev/null; then
  echo "FAIL: poppy is not on PATH"
  exit 1
fi

# Read the RTL from the tree, or from a patched copy of it
source_root=$root
if [ -n "$fault" ]; then
  fault=$(realpath "$fault")
  source_root=$work/fault
  rm -rf "$source_root"
  mkdir -p "$source_root"
  cp -r "$root/rtl" "$source_root/rtl"
  echo "applying $(basename "$fault") to a copy of rtl/ in $source_root"
  if ! patch -p1 -d "$source_root" < "$fault"; then
    echo "FAIL: $fault does not apply"
    exit 2
  fi
fi
mkdir -p "$work"

# Write the file list of one level
file_list() {
  local design=$1 list=$2
  python3 - "$design" "$source_root" > "$list" <<'EOF' || return 1
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(f"{sys.argv[2]}/{name}")
EOF
  for model in "$root"/tb/models/*.v "$root"/tests/models/*.v; do
    echo "$model" >> "$list"
  done
}

passed=0
failed=0

# Run one bench and require both its exit status and its own verdict
run_bench() {
  local bench=$1 design=$2
  local list=$work/$bench.f log=$work/$bench.log
  if ! file_list "$design" "$list"; then
    echo "FAIL: $bench, no file list from $design"
    failed=$((failed + 1))
    return
  fi
  echo "$root/tests/fourstate/$bench.sv" >> "$list"
  echo "running $bench"
  local start=$SECONDS
  poppy sim -f "$list" --top "$bench" --seed 1 --timescale 1ns/1ps \
    --threads "$threads" --build-threads "$threads" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  if [ $status -eq 0 ] && grep -q "^$bench: PASSED" "$log"; then
    echo "PASS: $bench ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL: $bench, exit $status ($((SECONDS - start)) s), log in $log"
    failed=$((failed + 1))
  fi
}

run_bench acq_refine_fourstate_tb "$root/designs/acq_refine.json"
run_bench kimono_acq_fourstate_tb "$root/design.json"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
