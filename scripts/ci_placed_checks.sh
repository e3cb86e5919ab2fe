#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLACED_DEF=${PLACED_DEF:-build/flow/placed.def}
export KIT=${KIT:-build/kit}
log=${PLACED_LOG:-build/ci/placed_checks.log}
mkdir -p build/ci
test -s "$PLACED_DEF" || { echo "no placed design at $PLACED_DEF"; exit 1; }

openroad -no_init -no_splash -threads 4 -exit scripts/ci_placed_checks.tcl > "$log" 2>&1
status=$?
grep -E '^FAIL|^macros checked|^unconnected|^placed checks' "$log"

# SDC FINDINGS
unmatched=$(grep -cE 'STA-03(6[0-9]|5[0-9]).* not found' "$log")
findings=$(grep -E 'There (are|is) [0-9]+ (unconstrained endpoint|unclocked register|combinational loop|register/latch pins with multiple)' "$log")
if [ "$unmatched" -gt 0 ]; then
    echo "FAIL constraints: $unmatched names in the SDC match nothing"
    grep -E 'STA-03.* not found' "$log" | head -5
    status=1
fi
if [ -n "$findings" ]; then
    echo "FAIL constraints: $findings"
    status=1
fi
exit $status
