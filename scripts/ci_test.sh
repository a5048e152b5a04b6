#!/usr/bin/env bash
# ==============================================================================
# ci_test.sh    checks of every landing, through global placement
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-6}
cores=${NUM_CORES:-8}
out=build/ci
mkdir -p "$out"

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" > "$out/$name.log" 2>&1; then
        echo "=== $name: PASS"
        passed=$((passed + 1))
    else
        echo "=== $name: FAIL (log $out/$name.log)"
        tail -n 25 "$out/$name.log"
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# The verdict line of a signoff run, so that a partial or open run is seen.
verdict() {
    local log=$1
    shift
    "$@" > "$log" 2>&1
    local status=$?
    grep -E "^(PASS|FAIL|OPEN)  |^SIGNOFF" "$log"
    return $status
}

# ------------------------------------------------------------------------------
# Model and generated vectors
# ------------------------------------------------------------------------------

step model python3 model/scd_model.py --selftest

# The committed vectors must be what the generator writes today.
regenerate_cases() {
    rm -rf "$out/cases"
    python3 model/make_cases.py --out "$out/cases" > "$out/cases.txt" &&
        diff -r -q -x README.rst tests/cases "$out/cases"
}
step cases regenerate_cases

# ------------------------------------------------------------------------------
# Function checks, beside the flow
# ------------------------------------------------------------------------------

verdict "$out/function.out" signoff run signoff/scd.toml --only lock,design,bench,mutants \
    -j "$jobs" --out "$out/signoff-function" &
function_pid=$!

# ------------------------------------------------------------------------------
# Flow through global placement, with its constraint, macro and supply check
# ------------------------------------------------------------------------------

step flow make --no-print-directory global-place NUM_CORES="$cores" CI_PLACE=1

placed=build/flow/results/asap7/scd/n4/3_3_place_gp.odb
step floorplan make --no-print-directory check-floorplan NUM_CORES="$cores" SCD_CHECK_ODB="$PWD/$placed"
step early verdict "$out/early.out" signoff run signoff/scd.toml --early "$placed" \
    -j "$jobs" --out "$out/signoff-early"

# The floorplan check must fail on a macro turned the wrong way.
floorplan_fault() {
    make --no-print-directory floorplan-fault NUM_CORES="$cores" SCD_FAULT_SOURCE="$PWD/$placed" &&
        ! make --no-print-directory check-floorplan NUM_CORES="$cores" \
            SCD_CHECK_ODB="$PWD/build/flow/results/asap7/scd/n4/fault_floorplan.odb"
}
step floorplan_fault floorplan_fault

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if wait "$function_pid"; then
    echo "=== function: PASS"
    passed=$((passed + 1))
else
    echo "=== function: FAIL (log $out/function.out)"
    failed=$((failed + 1))
    failures+=("function")
fi
cat "$out/function.out"

if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
