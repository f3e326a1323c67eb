#!/usr/bin/env bash
# Top-level testbench runs in Poppy
set -euo pipefail

cd "$(dirname "$0")/.."
work=build/tb/poppy
mkdir -p "$work/logs" "$work/cache"

# file list and runs from design.json
python3 -c 'import json
design = json.load(open("design.json"))
print("\n".join(design["files"] + design["bench"]["files"]))' > "$work/files.f"
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# run the entries given (such as "+test=errors +seed=4"), or all of them
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

passed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$work/logs/$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  poppy sim -f "$work/files.f" --timescale 1ns/1ps --top kimono_acq_tb --seed 1 --threads 4 --build-threads 4 \
    --cache "$work/cache" $plusargs "+period_ns=$period_ns" > "$log" 2>&1 && status=0 || status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  line=$(tail -n 1 "$log")
  verdict=FAIL
  if [ "$status" -eq 0 ] && [ "$line" = "BENCH PASS" ]; then
    verdict=PASS
    passed=$((passed + 1))
  fi
  printf '%-4s %-30s %6d ms  exit %d  %s\n' "$verdict" "$name" "$milliseconds" "$status" "$line"
done

echo "$passed of ${#runs[@]} runs passed in Poppy"
[ "$passed" -eq ${#runs[@]} ]
