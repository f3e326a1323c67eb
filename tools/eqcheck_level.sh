#!/usr/bin/env bash
# Equivalence of one level's netlist to its RTL

set -uo pipefail

usage() {
  echo "usage: tools/eqcheck_level.sh acq_refine|kimono_acq NETLIST" >&2
  exit 1
}

fail() {
  echo "FAIL: $*"
  exit 1
}

[ $# -eq 2 ] || usage
level=$1
[ -f "$2" ] || fail "no netlist $2"
netlist=$(realpath "$2")

root=$(cd "$(dirname "$0")/.." && pwd)
threads=${EQCHECK_THREADS:-4}
budget=${EQCHECK_BUDGET_S:-3600}
partition=acq_refine

case "$level" in
  acq_refine) design=$root/designs/acq_refine.json ;;
  kimono_acq) design=$root/design.json ;;
  *) usage ;;
esac
# Another revision's description, such as revision C's
design=${EQCHECK_DESIGN:-$design}

for tool in gatesyn eqcheck; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# Work in the real folder, because the checker refuses paths through a symbolic link
work=$(realpath "$root/build")/verify/eqcheck/${EQCHECK_NAME:-$level}
rm -rf "$work"
mkdir -p "$work/in"
echo "checking $level: $netlist"
echo "work folder $work"

# Read the level's files, clocks and macros
read_design() {
  python3 - "$design" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
if sys.argv[2] == "clocks":
    print("\n".join(clock["port"] for clock in design["clocks"]))
else:
    print("\n".join(design[sys.argv[2]]))
EOF
}
mapfile -t files < <(read_design files)
mapfile -t clocks < <(read_design clocks)
mapfile -t macros < <(read_design macros | grep . | grep -vx "$partition")
[ ${#files[@]} -gt 0 ] && [ ${#clocks[@]} -gt 0 ] || fail "no files or clocks in $design"

# Copy the netlist, since a synthesis run may rewrite it while the check runs
cp "$netlist" "$work/in/net.v"
for file in "${files[@]}"; do
  if [ "$root/$file" -nt "$netlist" ]; then
    echo "note: $file is newer than the netlist"
  fi
done

# Collect the cell and SRAM libraries
libraries=("$(realpath "$PDK_ROOT")/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
for macro in "${macros[@]}"; do
  libraries+=("$(realpath "$PDK_ROOT")/sky130A/libs.ref/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib")
done
for library in "${libraries[@]}"; do
  [ -f "$library" ] || fail "no library $library"
done

reference_options=()
for library in "${libraries[@]}"; do
  reference_options+=(--lib "$library")
done
if [ "$level" != "$partition" ]; then
  reference_options+=(--blackbox "$partition")
fi

# Leave the scan outputs out once the chains are stitched, and hold scan_en at 0
extra_keys=()
if grep -q "sky130_fd_sc_hd__sdf" "$work/in/net.v"; then
  echo "scan flops found: scan_en held at 0, scan_out left out on both sides"
  python3 - "$work/in/net.v" "$level" <<'EOF' || fail "scan_out could not be taken off the netlist"
import re, sys
path, top = sys.argv[1], sys.argv[2]
text = open(path).read()
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
ports.remove("scan_out")
text = text[:header.start()] + "module %s(%s);" % (top, ", ".join(ports)) + text[header.end():]
text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)
if count != 1:
    sys.exit("no output declaration of scan_out")
open(path, "w").write(text)
EOF
  reference_options+=(--remove-port scan_out)
  extra_keys+=("constants: {scan_en: 0}")
fi

# Write the reference from the RTL
echo "writing the reference from ${#files[@]} files"
start=$SECONDS
if ! (cd "$root" && gatesyn ref --top "$level" "${reference_options[@]}" --threads "$threads" \
      --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${files[@]}") > "$work/reference.log" 2>&1; then
  tail -20 "$work/reference.log"
  fail "no reference, log in $work/reference.log"
fi
echo "reference written in $((SECONDS - start)) s"

# Show the findings that decide how an x of the reference is read
if grep -qE "^stop " "$work/in/findings.txt"; then
  grep -E "^stop " "$work/in/findings.txt"
  fail "the reference was refused"
fi
grep -E "^(x|z|undriven|latch|async|full_case|parallel_case|init) " "$work/in/findings.txt" | sed 's/^/finding: /'

# Write the job
clock_list=$(printf "'%s', " "${clocks[@]}")
library_list=$(printf "'%s', " "${libraries[@]}")
if [ ${#clocks[@]} -gt 1 ]; then
  extra_keys+=("control_rule: off")
fi
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
for key in "${extra_keys[@]}"; do
  echo "$key" >> "$work/job.yaml"
done
echo "job:"
sed 's/^/  /' "$work/job.yaml"

# Run the check
echo "running the check (budget $budget s, $threads threads)"
start=$SECONDS
(cd "$work" && eqcheck --config job.yaml) 2>&1 | tee "$work/eqcheck.out" | \
  grep --line-buffered -E "at work|Found difference|diagnosis|Verdict" | sed -E 's/^\[[^]]*\] \[info\] \[eqcheck\] //'
status=${PIPESTATUS[0]}
elapsed=$((SECONDS - start))

case $status in
  0) echo "PASS: $level is equivalent to its RTL ($elapsed s)" ;;
  1) echo "FAIL: $level differs from its RTL ($elapsed s)" ;;
  2) echo "FAIL: $level, no answer within the budget ($elapsed s)" ;;
  *) echo "FAIL: $level, the check could not run, exit $status ($elapsed s)" ;;
esac
exit $status
