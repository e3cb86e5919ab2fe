#!/bin/bash
set -euo pipefail

netlist=$1
hints=$2
work=$3
shift 3
top=zuera_rg
kit=$(cd build/kit && pwd -P)

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder
# with every input one level below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)
cp -r "$hints" "$work/in/hints"

# REFERENCE
libraries=()
for lib in "$kit"/*.lib; do libraries+=(--lib "$lib"); done
gatesyn ref --top $top "${libraries[@]}" --remove-port scan_out --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# The scan outputs carry the chains only while scan_en is high, so they are taken off both designs.
perl -0pe 's/,\s*scan_out\b(?=[^;]*\);)//; s/\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;/wire $1scan_out;/' \
    "$netlist" > "$work/in/netlist.v"

# JOB
# Taps, fill and decaps have no logic and no Liberty view, so the checker drops them.
list=$(printf "'%s', " "$kit"/*.lib)
physical=$({ grep -oE '^\s*(TAPCELL|FILLER|DECAP)\w*' "$work/in/netlist.v" || true; } | sort -u | sed "s/^ *//; s/.*/'&'/" | paste -sd, -)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/hints']
ignored_cells: [$physical]
budget_wall_s: 1800
threads: 4
JOB

cd "$work"
start=$SECONDS
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -h 'Verdict' eqcheck.log || tail -5 eqcheck.log
echo "equivalence of $netlist: exit $status after $((SECONDS - start)) s"
exit $status
