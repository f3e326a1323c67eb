#!/usr/bin/env bash
# Clock tree of both levels

set -u
source "$(dirname "${BASH_SOURCE[0]}")/flat_timing.sh"

[[ $# -ge 2 ]] || { echo "usage: $0 LEVEL_DIR LEVEL_DIR"; exit 2; }
command -v sta >/dev/null || { echo "clock: ERROR sta is not on PATH"; exit 2; }
find_levels "$@" || exit 2
run_sessions "$root/checks/clock_tree.tcl" "${FLAT_OUT_ROOT:-$root/build/checks/clock_tree}" clock
status=$?

# Print the table
echo
printf '%-6s %-13s %9s %10s %8s %8s %22s  %s\n' mode corner registers insertion skew mean "SRAM against mean" verdict
for line in "${results[@]}"; do
    read -r -a field <<<"$line"
    if [[ ${field[2]} == ERROR ]]; then
        printf '%-6s %-13s %9s\n' "${field[0]}" "${field[1]}" ERROR
    else
        printf '%-6s %-13s %9s %10s %8s %8s %10s to %8s  %s\n' "${field[@]}"
    fi
done
echo "Latencies in ns, from the clock port, midway between early and late. Limits: insertion 4.0, skew 0.6."
# Let a miss that signoff/pending lists under the key clock_tree stand, as the project's rule for open items
# allows; a check that could not run still fails
pending_row=$(grep -E '^clock_tree[[:space:]]' "$root/signoff/pending" 2>/dev/null | head -1)
if [[ $status -eq 1 && -n $pending_row ]]; then
    echo "clock: the limits are missed, and signoff/pending lists it: $pending_row"
    status=0
fi
echo "clock: exit $status"
exit $status
