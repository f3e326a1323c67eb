#!/usr/bin/env bash
# FFT correlator unit tests: bank mapping, reference self-test, butterfly and correlator testbenches

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FFT_BUILD:-$root/build/fft/unit}
threads=${FFT_THREADS:-4}
mkdir -p "$build"

passed=0
failed=0

record() {
  if [ "$2" -eq 0 ]; then
    echo "PASS: $1"
    passed=$((passed + 1))
  else
    echo "FAIL: $1"
    failed=$((failed + 1))
  fi
}

# Check the bank mapping, the reference and the generated twiddle table
python3 "$root/tests/unit/fft_bank_map_check.py" > "$build/bank_map.log"
record "bank mapping" $?
python3 "$root/tests/unit/fft_reference.py" --self-test
record "reference self-test" $?
python3 "$root/rtl/acq_fft_quarter_cosine.py" --check
record "twiddle table up to date" $?

# Build both testbenches with the kit's clock gate model
rtl_files=(
  "$root/rtl/acq_pkg.sv" "$root/rtl/acq_fft.sv" "$root/rtl/acq_fft_ctrl.sv" "$root/rtl/acq_butterfly.sv"
  "$root/rtl/acq_fft_product.sv" "$root/rtl/acq_twiddle_rom.sv" "$root/rtl/acq_fft_quarter_cosine.sv"
  "$root/rtl/acq_averager.sv" "$root/rtl/acq_nco.sv" "$root/rtl/acq_fft_code_window.sv"
  "$root/rtl/acq_clock_gate.sv" "$root/tb/models/sky130_fd_sc_hd__sdlclkp_4.v"
)
echo "building acq_fft_tb"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-UNUSEDPARAM \
  --top-module acq_fft_tb -Mdir "$build/acq_fft_tb" -o acq_fft_tb \
  "${rtl_files[@]}" "$root/tests/unit/acq_fft_tb.sv" > "$build/acq_fft_tb.build.log" 2>&1
record "build acq_fft_tb" $?
echo "building acq_butterfly_tb"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-TIMESCALEMOD \
  --top-module acq_butterfly_tb -Mdir "$build/acq_butterfly_tb" -o acq_butterfly_tb \
  "$root/rtl/acq_butterfly.sv" "$root/rtl/acq_fft_product.sv" "$root/tests/unit/acq_butterfly_tb.sv" \
  > "$build/acq_butterfly_tb.build.log" 2>&1
record "build acq_butterfly_tb" $?

# Butterfly against the reference, saturation corners included
python3 "$root/tests/unit/fft_reference.py" --butterfly 20000 --seed 11 --out "$build/butterfly"
"$build/acq_butterfly_tb/acq_butterfly_tb" +case="$build/butterfly" > "$build/butterfly.log" 2>&1
status=$?
grep -E "vectors|PASSED|FAILED" "$build/butterfly.log"
record "butterfly vectors" $status

# Replica build and both sidebands of one bin for each case
for spec in "random 1" "random 2" "signal 5" "wrap 6" "extreme 7"; do
  set -- $spec
  folder="$build/$1_$2"
  python3 "$root/tests/unit/fft_reference.py" --kind "$1" --seed "$2" --out "$folder"
  "$build/acq_fft_tb/acq_fft_tb" +case="$folder" > "$folder/sim.log" 2>&1
  status=$?
  grep -E "replica:|sideband:|latency:|conflicts|FIGURE|PASSED|FAILED" "$folder/sim.log"
  record "correlator case $1 seed $2" $status
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
