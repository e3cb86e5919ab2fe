#!/bin/bash
set -u

# ONE MUTANT
# A copy of the patched sources takes the mutant, and the bench's runs in design.json follow one
# after another. Only a run that ends by itself with the bench's own verdict counts, so a patch that
# does not apply, a compile error, a crash or a time-out is an error and never a catch.
mutant() {
    local patch=$1 name dir plusargs run log status first=""
    local -a caught=()
    local runs=0
    name=$(basename "$patch" .patch)
    dir=$out/$name
    rm -rf "$dir" && mkdir -p "$dir"
    verdict() { echo "MUTANT $name $1" > "$dir/verdict"; }

    cp -r "$source/rtl" "$source/tb" "$dir/"
    if ! patch -p1 -s -f -F0 -d "$dir" --no-backup-if-mismatch < "$patch" > "$dir/patch.log" 2>&1; then
        verdict "ERROR: the patch does not apply ($(grep -m1 . "$dir/patch.log"))"
        return
    fi

    { cat "$models"; jq -r '.files[], .bench.files[]' design.json | sed "s|^|$dir/|"; } > "$dir/files.f"
    if ! poppy sim -f "$dir/files.f" --top "$top" --timescale "$timescale" --lint-only --build-threads 1 \
        > "$dir/compile.log" 2>&1; then
        verdict "ERROR: does not compile ($(grep -m1 -E '(^|: )(error|ERROR):' "$dir/compile.log" || tail -1 "$dir/compile.log"))"
        return
    fi

    while read -r plusargs; do
        run=$(echo "$plusargs" | sed 's/+test=//; s/ +seed=/ /')
        log=$dir/${run// /_}.log
        runs=$((runs + 1))
        timeout "$seconds" poppy sim -f "$dir/files.f" --top "$top" --timescale "$timescale" \
            --threads 1 --build-threads 1 --seed 1 $plusargs > "$log" 2>&1
        status=$?
        if [ $status -eq 124 ]; then
            verdict "ERROR: run $run gave no verdict within $seconds s, see $log"
            return
        elif [ $status -ne 0 ]; then
            verdict "ERROR: run $run, the simulator stopped with status $status ($(grep -m1 -E '(^|: )(error|ERROR):' "$log" || tail -1 "$log")), see $log"
            return
        elif [ "$(grep -c '^bench: test ' "$log")" -ne 1 ]; then
            verdict "ERROR: run $run ended without the bench's summary, see $log"
            return
        elif grep -qx 'BENCH FAIL' "$log" && ! grep -qx 'BENCH PASS' "$log"; then
            caught+=("$run")
            [ -n "$first" ] || first=$(grep -m1 '^ERROR ' "$log" | sed 's/^ERROR //')
        elif ! grep -qx 'BENCH PASS' "$log" || grep -qx 'BENCH FAIL' "$log"; then
            verdict "ERROR: run $run ended without one verdict, see $log"
            return
        fi
    done < <(jq -r '.bench.plusargs[]' design.json)

    if [ $runs -eq 0 ]; then
        verdict "ERROR: design.json lists no bench runs"
    elif [ ${#caught[@]} -eq 0 ]; then
        verdict "SURVIVED: all $runs runs passed"
    else
        local list
        list=$(printf '%s, ' "${caught[@]}")
        verdict "caught by ${#caught[@]} of $runs runs (${list%, }): ${first:-no message}"
    fi
}

if [ "${1:-}" = "--one" ] && [ $# -eq 5 ]; then
    out=$2 source=$3 models=$4
    top=$(jq -r '.bench.top' design.json)
    timescale=$(jq -r '.bench.timescale' design.json)
    seconds=$(jq -r '.bench.seconds' design.json)
    mutant "$5"
    exit 0
fi

# EVERY MUTANT
if [ $# -lt 4 ]; then
    echo "MUTANTS FAIL: no mutant patches (eco_mutants.sh OUT SOURCE MODELS PATCH...)"
    exit 1
fi
out=$1 source=$2 models=$3
shift 3
for input in "$source/rtl" "$source/tb" "$models" design.json "$@"; do
    if [ ! -e "$input" ]; then
        echo "MUTANTS FAIL: $input is missing"
        exit 1
    fi
done

start=$(date +%s)
mkdir -p "$out"
printf '%s\n' "$@" | xargs -P "${ECO_MUTANT_JOBS:-4}" -I{} "$0" --one "$out" "$source" "$models" {}
seconds=$(( $(date +%s) - start ))

caught=0 survived=0 errors=0
for patch in "$@"; do
    name=$(basename "$patch" .patch)
    line=$(cat "$out/$name/verdict" 2>/dev/null)
    [ -n "$line" ] || line="MUTANT $name ERROR: no verdict in $out/$name"
    echo "$line"
    case "$line" in
        "MUTANT $name caught by "*) caught=$((caught + 1)) ;;
        "MUTANT $name SURVIVED"*) survived=$((survived + 1)) ;;
        *) errors=$((errors + 1)) ;;
    esac
done

summary="$caught of $# caught, $survived survived, $errors errors, $seconds s with ${ECO_MUTANT_JOBS:-4} side by side"
if [ $caught -eq $# ]; then
    echo "MUTANTS PASS: $summary"
    exit 0
fi
echo "MUTANTS FAIL: $summary"
exit 1
