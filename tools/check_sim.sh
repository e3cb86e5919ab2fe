#!/bin/bash
set -u

expected=""
if [ "$1" = "--expect-fail" ]; then
    expected=$2
    shift 2
fi
label=$1
run=$2
bench=$3
netlist=$4
files=$5
shift 5

mkdir -p "$run"
for input in "$netlist" "$files" "tests/$bench.sv"; do
    if [ ! -s "$input" ]; then
        echo "$label FAIL: $input is missing"
        exit 1
    fi
done
{ cat "$files"; echo "$netlist"; echo "tests/$bench.sv"; } > "$run/files.f"

# The simulator runs in four states on one thread, with the cells' timing off.
start=$(date +%s)
timeout "${CHECK_TIMEOUT:-300}" poppy sim -f "$run/files.f" --top "$bench" -nospecify --threads 1 --build-threads 1 \
    -Itests -I"$run" "$@" > "$run/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E "^(chain [0-9]|[0-9]+ of [0-9]+ flops|$label (PASS|FAIL))" "$run/sim.log"
if [ $status -eq 124 ]; then
    echo "$label FAIL: no result within ${CHECK_TIMEOUT:-300} s"
elif [ $status -ne 0 ] && ! grep -q "^$label FAIL" "$run/sim.log"; then
    echo "$label FAIL: the simulator stopped with status $status, see $run/sim.log"
    grep -m5 -iE 'error' "$run/sim.log"
fi
echo "$label: $netlist, ${seconds} s"

if [ -n "$expected" ]; then
    if [ $status -ne 0 ] && [ $status -ne 124 ] && grep -qF "$expected" "$run/sim.log"; then
        echo "$label: failed as expected ($expected)"
        exit 0
    fi
    echo "$label: the expected failure ($expected) did not show"
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^$label PASS" "$run/sim.log" || grep -q "^$label FAIL" "$run/sim.log"; then
    exit 1
fi
exit 0
