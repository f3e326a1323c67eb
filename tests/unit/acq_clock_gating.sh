#!/usr/bin/env bash
# Clock gating unit test

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/clock_gating
seed=1
fault=""

usage() {
  echo "usage: $0 [--seed N] [--fault PATCH]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --seed)
      [ $# -ge 2 ] || usage
      seed=$2
      shift 2
      ;;
    --fault)
      [ $# -ge 2 ] || usage
      fault=$2
      shift 2
      ;;
    *)
      usage
      ;;
  esac
done

fail() {
  echo "acq_clock_gating: FAIL ($1)"
  exit 1
}

# Check the tools
for tool in verilator patch timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Copy the RTL and apply the fault, if one is given
rtl=$root/rtl
name=clean
if [ -n "$fault" ]; then
  [ -f "$fault" ] || fail "no patch $fault"
  fault=$(cd "$(dirname "$fault")" && pwd)/$(basename "$fault")
  name=fault_$(basename "$fault" .patch)
  rm -rf "${build:?}/$name"
  mkdir -p "$build/$name"
  cp -r "$root/rtl" "$build/$name/rtl"
  echo "applying $(basename "$fault"): $(head -n 1 "$fault" | sed 's/^# *//')"
  patch -p1 -d "$build/$name" < "$fault" > "$build/$name/patch.log" 2>&1 || {
    cat "$build/$name/patch.log"
    fail "patch does not apply"
  }
  rtl=$build/$name/rtl
fi
mkdir -p "$build/$name"

# Build the bench
sources=(
  "$rtl/acq_clock_gate.sv" "$rtl/acq_sram_512x32.sv" "$rtl/acq_sram_256x32.sv" "$rtl/acq_result_link.sv"
  "$root/tb/models/sky130_fd_sc_hd__sdlclkp_4.v" "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$root/tests/unit/acq_clock_gating_tb.sv"
)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
echo "building acq_clock_gating_tb ($name)"
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
  --top-module acq_clock_gating_tb -Mdir "$build/$name/obj" -o acq_clock_gating_tb \
  "${sources[@]}" > "$build/$name/build.log" 2>&1 || {
  tail -n 20 "$build/$name/build.log"
  fail "build, see $build/$name/build.log"
}

# Run the bench
# Lift the error limit so that an assertion in the RTL reports every miss and lets the bench finish with its own
# count; each assertion message is still counted as a failure below.
log=$build/$name/sim.log
echo "running acq_clock_gating_tb with seed $seed"
timeout 60 "$build/$name/obj/acq_clock_gating_tb" +seed="$seed" +verilator+error+limit+1000000 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Judge the run
result=$(grep -E "^acq_clock_gating_tb: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
assertions=$(grep -c "%Error: .*Assertion failed" "$log")
echo "RTL assertion failures: $assertions"
reasons=()

# The bench pushes into the full link on purpose, to see that the entries' gates stay shut, and the link's check
# that its sender never does so must fire at each such push and nowhere else. Every other assertion must hold.
full_line=$(grep -n 'assert (!(push && full));' "$rtl/acq_result_link.sv" | cut -d: -f1)
refused=$(grep -oE "[0-9]+ pushes refused" "$log" | tail -n 1 | cut -d' ' -f1)
if [ -z "$full_line" ] || [ -z "$refused" ]; then
  reasons+=("no full-push assertion in acq_result_link.sv or no count of refused pushes")
else
  full_pushes=$(grep -c "%Error: acq_result_link.sv:$full_line: Assertion failed" "$log")
  echo "pushes into the full link: $refused, its assertion fired $full_pushes times"
  [ "$full_pushes" -eq "$refused" ] || reasons+=("the full-push assertion fired $full_pushes times for $refused refused pushes")
  assertions=$((assertions - full_pushes))
fi
[ "$status" -ne 124 ] || reasons+=("time-out after 60 s")
if [ -z "$result" ]; then
  reasons+=("no result line")
else
  misses=$(echo "$result" | sed -E 's/.* ([0-9]+) failed$/\1/')
  [ "$misses" -eq 0 ] || reasons+=("$misses bench checks failed")
fi
[ "$assertions" -eq 0 ] || reasons+=("$assertions RTL assertion failures")
[ "$status" -eq 0 ] || reasons+=("exit status $status")
grep -q "^acq_clock_gating_tb: PASS$" "$log" || reasons+=("no PASS line")
if [ ${#reasons[@]} -ne 0 ]; then
  fail "$(IFS=';'; echo "${reasons[*]}" | sed 's/;/; /g')"
fi
echo "acq_clock_gating: PASS"
