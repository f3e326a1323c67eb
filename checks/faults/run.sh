#!/usr/bin/env bash
# Deliberate faults for the flat checks

set -u
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
work=${FAULT_DIR:-$root/build/checks/faults}
[[ $# -ge 2 ]] || { echo "usage: $0 LEVEL_DIR LEVEL_DIR"; exit 2; }
rm -rf "$work"
mkdir -p "$work"
export FLAT_MODES=func FLAT_CORNERS=ss_100C_1v60
missed=0

# Run one case and require the exit status and message that the fault must give
expect() {
    local name=$1 status=$2 message=$3
    shift 3
    echo "fault $name: running"
    FLAT_OUT_ROOT=$work/$name "$@" > "$work/$name.log" 2>&1
    local code=$?
    if [[ $code -eq $status ]] && grep -q -- "$message" "$work/$name.log"; then
        echo "fault $name: caught, exit $code, $(grep -m1 -- "$message" "$work/$name.log")"
    else
        echo "fault $name: NOT CAUGHT, exit $code (see $work/$name.log)"
        missed=1
    fi
}

# Write the functional constraints with clk_core at 3 ns
# Deliberate test bug: the period is far below the specification's 10 ns.
sed 's/^create_clock -name clk_core -period 10.0 /create_clock -name clk_core -period 3.0 /' \
    "$root/constraints/kimono_acq_func.sdc" > "$work/tight_period.sdc"
grep -q 'period 3.0' "$work/tight_period.sdc" || { echo "fault tight_period: can't write the bad constraint"; exit 2; }
FLAT_SDC="$work/tight_period.sdc constraints/func_case.sdc" \
    expect tight_period 1 'setup: worst -' "$root/checks/flat_timing.sh" "$@"

# Write the functional constraints with 1 ns of source latency on clk_axi
# Deliberate test bug: the AXI registers then sit 1 ns behind the core's, beyond the skew limit.
{ cat "$root/constraints/kimono_acq_func.sdc"; echo 'set_clock_latency -source 1.0 [get_clocks clk_axi]'; } > "$work/late_axi.sdc"
FLAT_SDC="$work/late_axi.sdc constraints/func_case.sdc" \
    expect late_axi 1 'MISS skew' "$root/checks/clock_tree.sh" "$@"

# Copy the levels with one loaded net taken out of the partition's parasitics
# Deliberate test bug: the net's loads are then timed without wires.
levels=()
for dir in "$@"; do
    dir=$(cd "$dir" && pwd)
    netlist=$(ls "$dir/layout/final.v" "$dir/6_final.v" 2>/dev/null | head -1)
    module=$(grep -m1 -oE '^module [A-Za-z_][A-Za-z0-9_]*' "$netlist" | cut -d' ' -f2)
    if [[ $module != acq_refine ]]; then
        levels+=("$dir")
        continue
    fi
    spef=$(ls "$dir/parasitics/ss_100C_1v60.spef" "$dir/6_final.spef" "$dir"/parasitics/*.spef 2>/dev/null | head -1)
    mkdir -p "$work/acq_refine/layout" "$work/acq_refine/parasitics"
    ln -sf "$netlist" "$work/acq_refine/layout/final.v"
    awk '
        /^\*D_NET/ { held = $0 "\n"; inside = 1; loads = 0; port = 0; next }
        inside { held = held $0 "\n" }
        inside && /^\*I .* I( |$)/ { loads++ }
        inside && /^\*P / { port = 1 }
        inside && /^\*END/ {
            inside = 0
            if (!done && loads > 0 && !port) { done = 1; split(held, first, "\n"); print "// Deliberate test bug: " first[1] " removed" > "/dev/stderr"; next }
            printf "%s", held; next
        }
        !inside { print }
    ' "$spef" > "$work/acq_refine/parasitics/ss_100C_1v60.spef" 2> "$work/removed_net.txt"
    grep -q 'removed' "$work/removed_net.txt" || { echo "fault missing_net: can't write the bad parasitics"; exit 2; }
    echo "fault missing_net: $(cat "$work/removed_net.txt")"
    levels+=("$work/acq_refine")
done
expect missing_net 2 'loaded nets have no parasitics' "$root/checks/flat_timing.sh" "${levels[@]}"

echo "faults: $([[ $missed -eq 0 ]] && echo 'every fault caught' || echo 'some fault NOT caught')"
exit $missed
