#!/usr/bin/env bash
# Top-level testbench runs
set -euo pipefail

cd "$(dirname "$0")/.."

# design description, design.json unless --design FILE comes first
design=design.json
build=build/tb/bench
if [ "${1:-}" = "--design" ]; then
  design=$2
  build=build/tb/$(basename "$design" .json)
  shift 2
fi
logs=$build/logs
mkdir -p "$logs"

# read the design description
read_json() {
  python3 -c 'import json, sys
design = json.load(open(sys.argv[2]))
bench = design["bench"] or {}
key = sys.argv[1]
if key == "period":
    print(design["clocks"][0]["period_ns"])
elif key == "rtl":
    print("\n".join(design["files"]))
else:
    print("\n".join(bench.get(key, [])))' "$1" "$design"
}

period_ns=$(read_json period)
mapfile -t rtl_files < <(read_json rtl)
mapfile -t bench_files < <(read_json files)
# run the entries given (such as "+test=errors +seed=4"), or all of them
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(read_json plusargs)
fi
if [ ${#rtl_files[@]} -eq 0 ] || [ ${#bench_files[@]} -eq 0 ] || [ ${#runs[@]} -eq 0 ]; then
  echo "$design lists no RTL, bench files or runs" >&2
  exit 1
fi

# build once
echo "building the testbench of $design with ${#rtl_files[@]} RTL files"
rm -rf "$build/obj"
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module kimono_acq_tb -j 4 \
     --Mdir "$build/obj" -o kimono_acq_tb "${rtl_files[@]}" "${bench_files[@]}" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "build failed, see $build/build.log" >&2
  exit 1
fi

# run each entry, four at a time
run_one() {
  local plusargs=$1
  local name log start milliseconds line verdict
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$logs/$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  ./"$build"/obj/kimono_acq_tb $plusargs "+period_ns=$period_ns" > "$log" 2>&1 || true
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))

  # The simulator closes with lines of its own that begin with "- ".
  line=$(grep -v '^- ' "$log" | tail -n 1)
  verdict=FAIL
  [ "$line" = "BENCH PASS" ] && verdict=PASS
  printf '%-4s %-30s %6d ms  %s\n' "$verdict" "$name" "$milliseconds" "$line"
}
export -f run_one
export build logs period_ns

echo "running ${#runs[@]} runs"
printf '%s\n' "${runs[@]}" | xargs -P 4 -I{} bash -c 'run_one "$@"' _ {} | tee "$build/summary.txt"

passed=$(grep -c '^PASS ' "$build/summary.txt" || true)
echo "$passed of ${#runs[@]} runs passed"
[ "$passed" -eq ${#runs[@]} ]
