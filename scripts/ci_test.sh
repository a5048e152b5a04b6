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

verdict "$out/function.out" signoff run signoff/scd.toml --only lock,design,bench,coverage,mutants \
    -j "$jobs" --out "$out/signoff-function" &
function_pid=$!

# ------------------------------------------------------------------------------
# Own simulation and schedule checks, beside the flow
# ------------------------------------------------------------------------------

# Register file pin access by orientation, four-state reset scenarios and
# the hard window's margins, each with the faulty input that it must reject.
own_checks() {
    local status=0
    for target in macro-access reset-sim reset-sim-fault hard-window hard-window-fault; do
        if make --no-print-directory "$target" > "$out/$target.log" 2>&1; then
            echo "PASS  $target"
        else
            echo "FAIL  $target (log $out/$target.log)"
            status=1
        fi
    done
    return $status
}
own_checks > "$out/own.out" 2>&1 &
own_pid=$!

# ------------------------------------------------------------------------------
# Flow through global placement, with its constraint, macro and supply check
# ------------------------------------------------------------------------------

step flow make --no-print-directory global-place NUM_CORES="$cores" CI_PLACE=1

placed=build/flow/results/asap7/scd/n4/3_3_place_gp.odb

# Scan flush of the stitched chains, then of a copy with one chain broken,
# which it must reject, beside the checks below.
scan_checks() {
    local status=0
    make --no-print-directory scan-flush SCD_DB="$PWD/$placed" > "$out/scan-flush.log" 2>&1 || status=1
    make --no-print-directory scan-flush-fault SCD_DB="$PWD/$placed" > "$out/scan-flush-fault.log" 2>&1 || status=1
    tail -n 3 "$out/scan-flush.log" "$out/scan-flush-fault.log"
    return $status
}
scan_checks > "$out/scan.out" 2>&1 &
scan_pid=$!
step floorplan make --no-print-directory check-floorplan NUM_CORES="$cores" SCD_CHECK_ODB="$PWD/$placed"
step early verdict "$out/early.out" signoff run signoff/scd.toml --early "$placed" \
    -j "$jobs" --out "$out/signoff-early"

# The scan swap's bound check must fail on flops replaced without reading
# the constraints again.
step bounds_fault make --no-print-directory bounds-fault NUM_CORES="$cores"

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

if wait "$scan_pid"; then
    echo "=== scan: PASS"
    passed=$((passed + 1))
else
    echo "=== scan: FAIL (log $out/scan.out)"
    failed=$((failed + 1))
    failures+=("scan")
fi
cat "$out/scan.out"

if wait "$own_pid"; then
    echo "=== own: PASS"
    passed=$((passed + 1))
else
    echo "=== own: FAIL (log $out/own.out)"
    failed=$((failed + 1))
    failures+=("own")
fi
cat "$out/own.out"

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
