#!/bin/bash
set -u

mutant=0
if [ "$1" = "--mutant" ]; then
    mutant=1
    shift
fi
work=$1
rtl=$2
budget=${PROOF_TIMEOUT:-900}
threads=${PROOF_THREADS:-4}
proofs=$(cd "$(dirname "$0")" && pwd)

# The synthesis inside the prover runs abc, which can hang with a long TMPDIR.
export TMPDIR=/tmp

# SOURCES
rm -rf "$work"
mkdir -p "$work"
for file in zuera_rg_pkg.sv threshold_unit.sv register_file.sv; do
    if ! cp "$rtl/$file" "$work/$file"; then
        echo "PROOF FAIL: $rtl/$file is missing"
        exit 1
    fi
done
cp "$proofs/firm_datapath.sv" "$proofs/fills_stimulus.sv" "$proofs/firm_datapath.sby" "$work/"

# MUTANT
# The fills total saturates one bit short of its register, as it would at the width of release 1.6.
if [ $mutant -eq 1 ]; then
    sed -i 's/wide_fills\[WIDE_FILLS_WIDTH-2:FIRM_FILLS_WIDTH\]/wide_fills[WIDE_FILLS_WIDTH-2:FIRM_FILLS_WIDTH-1]/' \
        "$work/threshold_unit.sv"
    if cmp -s "$rtl/threshold_unit.sv" "$work/threshold_unit.sv"; then
        echo "PROOF FAIL: no fills saturation found in $rtl/threshold_unit.sv, no mutant written"
        exit 1
    fi
    tasks="fills fills_overflow"
else
    tasks="fills contracts delta trip fills_overflow"
fi

# RUN
# The prover takes its files relative to the folder that it runs in.
start=$(date +%s)
(cd "$work" && timeout "$budget" sby -f -j "$threads" firm_datapath.sby $tasks > sby.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -eq 124 ]; then
    echo "PROOF FAIL: firm datapath did not finish within $budget s, see $work/sby.log"
    exit 1
fi

# RESULTS
# A task passes only on its own DONE (PASS) line, and anything else is a failure.
log() {
    echo "$work/firm_datapath_$1/logfile.txt"
}
result() {
    sed -n 's/^.*DONE (\([A-Z]*\),.*$/\1/p' "$(log "$1")" 2>/dev/null | tail -1
}
task_seconds() {
    sed -n 's/^.*Elapsed clock time.*(\([0-9]*\))$/\1/p' "$(log "$1")" 2>/dev/null | tail -1
}
failed_assertions() {
    grep -h 'failed assertion' "$(log "$1")" 2>/dev/null | sed 's/^.*summary: *//'
}

if [ $mutant -eq 0 ]; then
    failures=0
    for task in $tasks; do
        outcome=$(result "$task")
        case $task in
            fills_overflow) kind="bounded, 70 cycles of the largest FILL increments" ;;
            *) kind="k-induction, depth 1" ;;
        esac
        if [ "$outcome" = PASS ]; then
            echo "PROOF PASS: firm datapath, $task ($kind), $(task_seconds "$task") s"
        else
            echo "PROOF FAIL: firm datapath, $task: ${outcome:-no result}, see $(log "$task")"
            failed_assertions "$task"
            failures=1
        fi
    done
    if [ $status -ne 0 ] && [ $failures -eq 0 ]; then
        echo "PROOF FAIL: the prover exited with $status, see $work/sby.log"
        failures=1
    fi
    echo "PROOF: firm datapath of $rtl, $seconds s in all on $threads threads"
    exit $failures
fi

# BAD CASE
# The proof must not pass on the mutant, and the bounded run from reset must end in a
# counterexample on the fills total. The prover reports a failed induction step as ERROR, because
# it cannot write the witness of a model that it synthesized, so the failed assertion is taken
# from its log.
failures=0
if [ "$(result fills)" != PASS ] && failed_assertions fills | grep -q 'firm_datapath_proof\.fills_'; then
    echo "PROOF: the proof of the fills total failed on the mutant as expected ($(result fills))"
    failed_assertions fills
else
    echo "PROOF FAIL: the proof of the fills total did not fail on the mutant ($(result fills))"
    failures=1
fi
trace="$work/firm_datapath_fills_overflow/engine_0/trace.vcd"
if [ "$(result fills_overflow)" = FAIL ] && [ -s "$trace" ] \
    && failed_assertions fills_overflow | grep -q 'firm_datapath_proof\.fills_total'; then
    echo "PROOF: the mutant gave a counterexample from reset as expected, $trace"
    failed_assertions fills_overflow
else
    echo "PROOF FAIL: the mutant gave no counterexample on the fills total ($(result fills_overflow))"
    failures=1
fi
echo "PROOF: bad case, $seconds s"
exit $failures
