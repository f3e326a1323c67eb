#!/usr/bin/env bash
# Offset between the clock pins that the block tolerates

set -u
source "$(dirname "${BASH_SOURCE[0]}")/flat_timing.sh"
modes=func

[[ $# -ge 2 ]] || { echo "usage: $0 LEVEL_DIR LEVEL_DIR"; exit 2; }
command -v sta >/dev/null || { echo "offset: ERROR sta is not on PATH"; exit 2; }
find_levels "$@" || exit 2
run_sessions "$root/checks/clock_offset.tcl" "${FLAT_OUT_ROOT:-$root/build/checks/clock_offset}" offset
status=$?

# Print the table
echo
printf '%-6s %-13s %12s %12s %12s %12s %14s %14s\n' mode corner "core>axi su" "core>axi ho" "axi>core su" \
    "axi>core ho" "axi late by" "axi early by"
for line in "${results[@]}"; do
    read -r -a field <<<"$line"
    printf '%-6s %-13s %12s %12s %12s %12s %14s %14s\n' "${field[@]}"
done
echo "Worst setup and hold slack of the paths between the clocks, flat over both levels, in ns. The last two"
echo "columns are the largest offset of clk_axi's pin from clk_core's, later or earlier, that keeps every one"
echo "of them at or above 0."
echo "offset: exit $status"
exit $status
