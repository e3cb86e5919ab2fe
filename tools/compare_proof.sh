#!/bin/bash
set -u

expect_fail=0
if [ "$1" = "--expect-fail" ]; then
    expect_fail=1
    shift
fi
name=$1
work=$2
golden_top=$3
candidate_top=$4
kit=$(cd "$5" && pwd -P)

# The release 1.3 RTL is the reference, and this release's RTL is synthesized with the self-check
# of gatesyn, which ties the netlist to its RTL. eqcheck refuses paths through links and inputs in
# its own folder, so it runs in the real folder with every input one level below.
rm -rf "$work/in"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)
libraries=()
for group in SEQ INVBUF SIMPLE AO OA; do
    libraries+=(--lib "$kit/${group}_RVT_SS.lib")
done

start=$(date +%s)
if ! gatesyn ref --top "$golden_top" -o "$work/in/golden.v" $(cat "$work/golden.f") > "$work/ref.log" 2>&1; then
    echo "PROOF FAIL: $name: the reference of release 1.3 was not written, see $work/ref.log"
    exit 1
fi
if ! gatesyn --top "$candidate_top" "${libraries[@]}" --threads 4 --same-polarity -o "$work/in/candidate.v" \
    $(cat "$work/candidate.f") > "$work/synth.log" 2>&1 || ! grep -q 'PROOF-001.*proved' "$work/synth.log"; then
    echo "PROOF FAIL: $name: synthesis of this release did not finish with its self-check proved, see $work/synth.log"
    exit 1
fi

# JOB
# Registers are free, because the releases encode some state differently, and the designs are
# compared in every cycle after one cycle of reset.
list=$(printf "'%s', " "$kit"/SEQ_RVT_SS.lib "$kit"/INVBUF_RVT_SS.lib "$kit"/SIMPLE_RVT_SS.lib "$kit"/AO_RVT_SS.lib "$kit"/OA_RVT_SS.lib)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate.v', 'in/golden.v.boxes']
verilog_design1_top: '$golden_top'
verilog_design2_top: '$candidate_top'
liberty_files: [${list%, }]
mode: reset
golden_x: free
coarse_cells: true
clock: ['clock']
reset: {reset: 1}
reset_cycles: 1
budget_wall_s: ${COMPARE_TIMEOUT:-900}
threads: 4
JOB

status=0
(cd "$work" && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
grep -m1 -h 'Verdict' "$work/eqcheck.log" | sed 's/^.*\] //' | cut -c1-160
grep -m3 -h 'Found difference for PO' "$work/eqcheck.log" | sed 's/^.*\] //'

if [ $expect_fail -eq 1 ]; then
    if [ $status -eq 1 ]; then
        echo "PROOF: $name failed as expected on the planted change (not equivalent), $seconds s"
        exit 0
    fi
    echo "PROOF: $name, the expected failure did not show (exit $status), $seconds s"
    exit 1
fi
case $status in
    0) echo "PROOF PASS: $name, equal to release 1.3 at every port in every cycle after reset, $seconds s" ;;
    1) echo "PROOF FAIL: $name: not equivalent, see $work/eqcheck.log" ;;
    *) echo "PROOF FAIL: $name: no answer (exit $status), see $work/eqcheck.log" ;;
esac
exit $status
