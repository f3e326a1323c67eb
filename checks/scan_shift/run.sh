#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 LEVEL NETLIST [DEF]" >&2
  exit 2
fi
level=$1
netlist=$(realpath -m "$2")
def=${3:+$(realpath "$3")}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
partition=acq_refine
threads=4
start=$(date +%s)

fail() {
  echo "scan: $*" >&2
  echo "SCAN SHIFT FAIL $level: $*"
  exit 1
}

# Check the tools and the cell models
kit=${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for tool in verilator python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" "$kit/sky130_fd_sc_hd__blackbox.v"; do
  [ -f "$file" ] || fail "no cell model $file"
done

work=$root/build/scan_shift/${level}_$(basename "$netlist" .v)
mkdir -p "$work"
echo "scan: level $level, work folder $work"

# Write a netlist from a placed DEF
write_netlist() {
  local from=$1 to=$2 lefs=$3 lef
  command -v openroad > /dev/null || fail "openroad is not installed"
  for lef in $lefs; do
    [ -f "$lef" ] || fail "no LEF $lef"
  done
  [ -f "$from" ] || fail "no DEF $from"
  mkdir -p "$(dirname "$to")"
  echo "scan: writing $to from $from"
  SCAN_LEFS="$lefs" SCAN_DEF=$from SCAN_NETLIST=$to \
    openroad -exit -no_splash -threads $threads "$here/write_netlist.tcl" > "$work/$(basename "$to" .v)_write.log" 2>&1 \
    || { tail -n 20 "$work/$(basename "$to" .v)_write.log"; fail "openroad could not write $to"; }
}

cell_lefs="${FLOW_HOME:-/nonexistent}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef ${FLOW_HOME:-/nonexistent}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"
if [ -n "$def" ]; then
  flow_build=$(dirname "$(dirname "$def")")
  lefs=$cell_lefs
  if [ "$level" != "$partition" ]; then
    lefs="$lefs $(echo "$flow_build"/views/*.lef) $flow_build/$partition/results/sky130hd/$partition/base/$partition.lef"
  fi
  write_netlist "$def" "$netlist" "$lefs"
fi
[ -f "$netlist" ] || fail "no netlist $netlist"

# Link the partition into the top
models=()
prepare_partition=()
if [ "$level" != "$partition" ]; then
  partition_netlist=${PARTITION_NETLIST:-}
  if [ -z "$partition_netlist" ] && [ -n "$def" ]; then
    partition_netlist=$work/${partition}_placed.v
    write_netlist "$flow_build/$partition/${partition}_placed.def" "$partition_netlist" "$cell_lefs"
  fi
  [ -n "$partition_netlist" ] || fail "the top needs PARTITION_NETLIST or a DEF beside the partition's"
  [ -f "$partition_netlist" ] || fail "no partition netlist $partition_netlist"
  for model in "$root"/tb/models/sky130_sram_*.v; do
    models+=("$model")
  done
  [ ${#models[@]} -gt 0 ] || fail "no SRAM models in tb/models"
  models+=("$partition_netlist")
  prepare_partition=(--partition "$partition_netlist")
  echo "scan: partition netlist $partition_netlist"
fi

# Trace the chains and write the pattern and testbench
python3 "$here/scan_chains.py" prepare --level "$level" --netlist "$netlist" "${prepare_partition[@]}" \
  --cells "$kit/sky130_fd_sc_hd__blackbox.v" "$root"/tb/models/sky130_sram_*.v --work "$work" \
  || fail "chain trace failed"

# Build the netlist with the kit's cell models
# The C++ is compiled without optimization and in small files, because at -Os the partition took 23 minutes
# to compile against half a minute, for a run of a few seconds.
echo "scan: building the simulation"
rm -rf "$work/obj"
verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= \
  --output-split 4000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift_tb \
  "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" "${models[@]}" "$netlist" "$work/scan_shift_tb.sv" \
  > "$work/build.log" 2>&1 || { tail -n 30 "$work/build.log"; fail "simulation build failed, see $work/build.log"; }
echo "scan: built in $(( $(date +%s) - start )) s"

# Shift from two random start states, so that a bit that depends on the start state shows as X
dumps=()
for seed in 1 2; do
  echo "scan: shifting from random start state $seed"
  "$work/obj/scan_shift_tb" +verilator+rand+reset+2 +verilator+seed+$seed \
    +pattern="$work/pattern.txt" +dump="$work/scan_out_$seed.txt" > "$work/run_$seed.log" 2>&1 \
    || { tail -n 20 "$work/run_$seed.log"; fail "simulation $seed failed"; }
  dumps+=("$work/scan_out_$seed.txt")
done

# Compare every scan output with its pattern
stitch_log=${STITCH_LOG:-}
if [ -z "$stitch_log" ] && [ -n "$def" ]; then
  candidate=$(dirname "$def")/logs/sky130hd/$level/base/3_3_place_gp.log
  [ -f "$candidate" ] && stitch_log=$candidate
fi
status=0
python3 "$here/scan_chains.py" check --work "$work" --dumps "${dumps[@]}" ${stitch_log:+--stitch-log "$stitch_log"} \
  | tee "$work/summary.txt" || status=1
echo "scan: finished in $(( $(date +%s) - start )) s"
exit $status
