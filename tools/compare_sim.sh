#!/bin/bash
set -u

expected=""
if [ "$1" = "--expect-fail" ]; then
    expected=$2
    shift 2
fi
name=$1
run=$2
top=$3
cycles=$4
seed=$5

for input in $(cat "$run/files.f"); do
    if [ ! -s "$input" ]; then
        echo "COMPARE FAIL: $name: $input is missing"
        exit 1
    fi
done

# Poppy runs the bench in four states on one thread, with the cell models' timing off.
start=$(date +%s)
timeout "${COMPARE_TIMEOUT:-900}" poppy sim -f "$run/files.f" --top "$top" -nospecify --threads 1 --build-threads 1 \
    +cycles="$cycles" +seed="$seed" > "$run/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

first=$(grep -m1 -o "COMPARE FAIL: $name cycle .*" "$run/sim.log")
last=$(grep -E "^COMPARE (PASS|FAIL): $name," "$run/sim.log" | tail -1)
[ -n "$first" ] && echo "$first"
if [ $status -eq 124 ]; then
    last="COMPARE FAIL: $name: no result within ${COMPARE_TIMEOUT:-900} s"
elif [ $status -ne 0 ] && [ -z "$first" ]; then
    last="COMPARE FAIL: $name: the simulator stopped with status $status, see $run/sim.log"
    grep -m5 -iE 'error' "$run/sim.log"
elif [ -z "$last" ]; then
    last="COMPARE FAIL: $name: no verdict in $run/sim.log"
fi
echo "$last, $seconds s"

if [ -n "$expected" ]; then
    if [ $status -ne 0 ] && [ $status -ne 124 ] && grep -qF "$expected" "$run/sim.log"; then
        echo "COMPARE: $name failed as expected ($expected)"
        exit 0
    fi
    echo "COMPARE: $name, the expected failure ($expected) did not show"
    exit 1
fi
if [ $status -ne 0 ] || [[ "$last" != "COMPARE PASS: "* ]] || [ -n "$first" ]; then
    exit 1
fi
exit 0
