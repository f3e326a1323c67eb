#!/usr/bin/env bash
# Partition's clock insertion in its timing view of each corner against the flat check of that corner
#
#   checks/view_insertion.sh PARTITION_SIGNOFF_DIR TOP_SIGNOFF_DIR VIEW_DIR
#
# The sign-off folders give the netlists and the sign-off's own parasitics of both levels; VIEW_DIR holds
# acq_refine_slow.lib, acq_refine_typ.lib and acq_refine_fast.lib. The flat clock tree check runs first in the
# functional mode at each corner (checks/clock_tree.sh), then checks/view_insertion.tcl reads the top with each
# corner's view. Exit 0 when every corner agrees within 20 ps, 1 when one doesn't, 2 when a step can't run.

set -u
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
[[ $# -eq 3 ]] || { echo "usage: $0 PARTITION_SIGNOFF_DIR TOP_SIGNOFF_DIR VIEW_DIR"; exit 2; }
command -v sta >/dev/null || { echo "view: ERROR sta is not on PATH"; exit 2; }
partition_dir=$1
top_dir=$(cd "$2" 2>/dev/null && pwd) || { echo "view: ERROR no folder $2"; exit 2; }
view_dir=$(cd "$3" 2>/dev/null && pwd) || { echo "view: ERROR no folder $3"; exit 2; }
out=$(mkdir -p "${VIEW_OUT_ROOT:-$root/build/checks/view_insertion}" && cd "${VIEW_OUT_ROOT:-$root/build/checks/view_insertion}" && pwd)
declare -A view_of=([ss_100C_1v60]=slow [tt_025C_1v80]=typ [ff_n40C_1v95]=fast)
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"

FLAT_NOMINAL=1 FLAT_MODES=func FLAT_CORNERS="$corners" FLAT_OUT_ROOT="$out/flat" bash "$root/checks/clock_tree.sh" "$partition_dir" "$top_dir" \
    > "$out/clock_tree.log" 2>&1
code=$?
if [[ $code -ne 0 && $code -ne 1 ]]; then
    tail -5 "$out/clock_tree.log"
    echo "view: ERROR the flat clock tree check ended with code $code (see $out/clock_tree.log)"
    exit 2
fi
echo "view: flat clock tree check done, log in $out/clock_tree.log"

status=0
results=()
for corner in $corners; do
    log=$out/$corner.log
    VIEW_CORNER=$corner VIEW_LIB=$view_dir/acq_refine_${view_of[$corner]}.lib VIEW_TOP_NETLIST=$top_dir/layout/final.v \
    VIEW_TOP_SPEF=$top_dir/parasitics/$corner.spef VIEW_FLAT_LATENCIES=$out/flat/func_$corner/latencies.tsv \
        timeout "${VIEW_TIMEOUT:-3600}" sta -no_init -no_splash -threads 4 -exit "$root/checks/view_insertion.tcl" > "$log" 2>&1
    code=$?
    grep -E '^view: ' "$log"
    line=$(grep -E '^view: RESULT ' "$log" | tail -1 | cut -d' ' -f3-)
    if [[ ($code -eq 0 || $code -eq 1) && -n $line ]]; then
        results+=("$line")
        (( code > status )) && status=$code
    else
        echo "view: ERROR $corner ended with code $code and no result (see $log)"
        results+=("$corner ERROR")
        status=2
    fi
done

echo
printf '%-13s %9s %9s %8s %9s %9s %8s  %s\n' corner "view min" "flat min" gap "view max" "flat max" gap verdict
for line in "${results[@]}"; do
    read -r -a field <<<"$line"
    printf '%-13s %9s %9s %8s %9s %9s %8s  %s\n' "${field[@]}"
done
echo "Latencies of the partition's earliest and latest registers from the clock port, in ns; tolerance 0.020."
echo "view: exit $status"
exit $status
