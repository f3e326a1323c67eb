#!/usr/bin/env bash
# Flat timing of both levels

set -u
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-ss_100C_1v60 ff_n40C_1v95}
threads=4

# Find each level's netlist and parasitics in a sign-off folder (layout/, parasitics/) or a flow results folder
find_levels() {
    top_netlist='' partition_netlist=''
    declare -gA spef_dir=()
    local dir netlist module
    for dir in "$@"; do
        dir=$(cd "$dir" 2>/dev/null && pwd) || { echo "flat: ERROR no folder $dir"; return 2; }
        netlist=''
        for candidate in "$dir/layout/final.v" "$dir/6_final.v"; do
            [[ -f $candidate ]] && { netlist=$candidate; break; }
        done
        [[ -n $netlist ]] || { echo "flat: ERROR no layout/final.v or 6_final.v in $dir"; return 2; }
        module=$(grep -m1 -oE '^module [A-Za-z_][A-Za-z0-9_]*' "$netlist" | cut -d' ' -f2)
        case $module in
            kimono_acq) top_netlist=$netlist; spef_dir[top]=$dir ;;
            acq_refine) partition_netlist=$netlist; spef_dir[partition]=$dir ;;
            *) echo "flat: ERROR $netlist holds module '$module', which is neither level"; return 2 ;;
        esac
        echo "flat: $module from $netlist"
    done
    [[ -n $top_netlist && -n $partition_netlist ]] || { echo "flat: ERROR give the folders of both levels"; return 2; }
}

# Print the SPEF of a level at a corner. One extraction for every corner is used only when no corner's own exists.
find_spef() {
    local dir=${spef_dir[$1]} corner=$2 found
    if [[ -f $dir/parasitics/$corner.spef ]]; then
        echo "$dir/parasitics/$corner.spef"
        return 0
    fi
    found=$(ls "$dir"/6_final.spef "$dir"/parasitics/*.spef 2>/dev/null | head -2)
    if [[ $(echo "$found" | grep -c .) -ne 1 ]]; then
        echo "flat: ERROR no parasitics for $corner in $dir" >&2
        return 2
    fi
    echo "flat: note $1 at $corner uses $found, the only extraction there" >&2
    echo "$found"
}

# Run one sta session per mode and corner, and collect the last line of each
run_sessions() {
    local script=$1 out_root=$2 tag=$3
    shift 3
    local status=0 mode corner out code
    results=()
    for mode in $modes; do
        for corner in $corners; do
            out=$out_root/${mode}_$corner
            mkdir -p "$out"
            echo "$tag: running $mode at $corner, log in $out/sta.log"
            top_spef=$(find_spef top "$corner") && partition_spef=$(find_spef partition "$corner") || { status=2; results+=("$mode $corner ERROR"); continue; }
            FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out \
            FLAT_TOP_NETLIST=$top_netlist FLAT_PARTITION_NETLIST=$partition_netlist \
            FLAT_TOP_SPEF=$top_spef FLAT_PARTITION_SPEF=$partition_spef \
                timeout "${FLAT_TIMEOUT:-3600}" sta -no_init -no_splash -threads $threads -exit "$script" 2>&1 \
                | tee "$out/sta.log" | grep --line-buffered -E "^(flat|$tag): "
            code=${PIPESTATUS[0]}
            line=$(grep -E "^$tag: RESULT " "$out/sta.log" | tail -1 | cut -d' ' -f3-)
            if [[ $code -eq 0 || $code -eq 1 ]] && [[ -n $line ]]; then
                results+=("$line")
                (( code > status )) && status=$code
            else
                echo "$tag: ERROR $mode at $corner ended with code $code and no result (see $out/sta.log)"
                results+=("$mode $corner ERROR")
                status=2
            fi
        done
    done
    return $status
}

if [[ ${BASH_SOURCE[0]} == "$0" ]]; then
    [[ $# -ge 2 ]] || { echo "usage: $0 LEVEL_DIR LEVEL_DIR"; exit 2; }
    command -v sta >/dev/null || { echo "flat: ERROR sta is not on PATH"; exit 2; }
    find_levels "$@" || exit 2
    run_sessions "$root/checks/flat_timing.tcl" "${FLAT_OUT_ROOT:-$root/build/checks/flat_timing}" flat
    status=$?

    # Print the table
    echo
    printf '%-6s %-13s %9s %12s %9s %12s %15s %14s  %s\n' mode corner "setup" "setup TNS" "hold" "hold TNS" "boundary setup" "boundary hold" verdict
    for line in "${results[@]}"; do
        read -r -a field <<<"$line"
        if [[ ${field[2]} == ERROR ]]; then
            printf '%-6s %-13s %9s\n' "${field[0]}" "${field[1]}" ERROR
        else
            printf '%-6s %-13s %9s %12s %9s %12s %15s %14s  %s\n' "${field[@]}"
        fi
    done
    echo "Slacks and totals in ns."
    echo "flat: exit $status"
    exit $status
fi
