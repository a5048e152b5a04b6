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

# The same for the vectors of release 1.1's visit schedule.
regenerate_eco_cases() {
    rm -rf "$out/eco-cases"
    python3 model/make_cases.py --schedule 1.1 --out "$out/eco-cases" > "$out/eco-cases.txt" &&
        diff -r -q -x README.rst eco/cases "$out/eco-cases"
}
step eco_cases regenerate_eco_cases

# ------------------------------------------------------------------------------
# Function checks, beside the flow
# ------------------------------------------------------------------------------

verdict "$out/function.out" signoff run signoff/scd.toml --only lock,design,bench,coverage,mutants \
    -j "$jobs" --out "$out/signoff-function" &
function_pid=$!

# Release 1.1: the patch on a copy of the RTL, its lint against release
# 1.0's, and bench, coverage and mutants on the patched copy.
eco_function() {
    make --no-print-directory eco-rtl > "$out/eco-rtl.log" 2>&1 &&
        make --no-print-directory eco-rtl-lint > "$out/eco-rtl-lint.log" 2>&1 &&
        verdict "$out/eco-function.out" signoff run signoff/scd_eco.toml \
            --only lock,design,bench,coverage,mutants -j 4 --out "$out/signoff-eco-function"
}
eco_function > "$out/eco-function-job.out" 2>&1 &
eco_function_pid=$!

# ------------------------------------------------------------------------------
# Own simulation and schedule checks, beside the flow
# ------------------------------------------------------------------------------

# Register file pin access by orientation, four-state reset scenarios and
# the hard window's margins, the ECO patch's net matching and the register
# list of release 1.1's open equiv item, each with the faulty input that it
# must reject.
own_checks() {
    local status=0
    for target in macro-access reset-sim reset-sim-fault hard-window hard-window-fault \
            schedule-gate schedule-gate-fault hard-window-r11 hard-window-r11-fault \
            eco-cones-fault equiv-item-fault; do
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

# The checks of the placed design run side by side, each in a job of its
# own, and are collected in order.
declare -A job_pids
spawn() {
    local name=$1
    shift
    echo "=== $name: $* (started)"
    "$@" > "$out/$name.log" 2>&1 &
    job_pids[$name]=$!
}
collect() {
    local name=$1
    if wait "${job_pids[$name]}"; then
        echo "=== $name: PASS"
        passed=$((passed + 1))
    else
        echo "=== $name: FAIL (log $out/$name.log)"
        tail -n 25 "$out/$name.log"
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# Scan flush of the stitched chains, and of a copy with one chain broken,
# which it must reject. Both read one cell model, made first.
scan_cells() {
    make --no-print-directory "$PWD/build/scan/cells/liberty_cells.v"
}
step scan_cells scan_cells
spawn scan_flush make --no-print-directory scan-flush SCD_DB="$PWD/$placed"
spawn scan_flush_fault make --no-print-directory scan-flush-fault SCD_DB="$PWD/$placed"
spawn scan_flush_flop_fault make --no-print-directory scan-flush-flop-fault NUM_CORES=2 SCD_DB="$PWD/$placed"

spawn floorplan make --no-print-directory check-floorplan NUM_CORES=2 SCD_CHECK_ODB="$PWD/$placed"
spawn early verdict "$out/early.out" signoff run signoff/scd.toml --early "$placed" \
    -j "$jobs" --out "$out/signoff-early"

# The scan swap's bound check must fail on flops replaced without reading
# the constraints again.
spawn bounds_fault make --no-print-directory bounds-fault NUM_CORES=2

power_sources() {
    make --no-print-directory power-sources NUM_CORES=2 &&
        make --no-print-directory power-sources-fault NUM_CORES=2
}
spawn power_sources power_sources

# The kernel fanout check must fail on a feeder that drives 17 decode
# inputs through an inverter.
spawn chase_fault make --no-print-directory chase-report-fault NUM_CORES=2 SCD_DB="$PWD/$placed"

# The floorplan check must fail on a macro turned the wrong way.
floorplan_fault() {
    make --no-print-directory floorplan-fault NUM_CORES=2 SCD_FAULT_SOURCE="$PWD/$placed" &&
        ! make --no-print-directory check-floorplan NUM_CORES=2 \
            SCD_CHECK_ODB="$PWD/build/flow/results/asap7/scd/n4/fault_floorplan.odb"
}
spawn floorplan_fault floorplan_fault

# And on a plain flop left off the chains.
spawn floorplan_flop_fault make --no-print-directory floorplan-flop-fault NUM_CORES=2 \
    SCD_FAULT_SOURCE="$PWD/$placed"

for name in scan_flush scan_flush_fault scan_flush_flop_fault floorplan early bounds_fault floorplan_fault floorplan_flop_fault \
        power_sources chase_fault; do
    collect "$name"
done
grep -h -E "^scan-flush(-fault)?: (PASS|FAIL)" "$out/scan_flush.log" "$out/scan_flush_fault.log"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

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

if wait "$eco_function_pid"; then
    echo "=== eco_function: PASS"
    passed=$((passed + 1))
else
    echo "=== eco_function: FAIL (logs $out/eco-rtl.log, $out/eco-rtl-lint.log, $out/eco-function.out)"
    failed=$((failed + 1))
    failures+=("eco_function")
fi
cat "$out/eco-function-job.out"

if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
