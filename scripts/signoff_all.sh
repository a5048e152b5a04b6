#!/usr/bin/env bash
# ==============================================================================
# signoff_all.sh    make signoff: releases 1.0 and 1.1 to GDS, signed off
# ==============================================================================
# Every step runs even when an earlier one fails, so that each miss is known;
# a step that cannot run (missing tool, file or target) fails. The summary
# goes to build/signoff/summary.txt. With SIGNOFF_PART=eco only release
# 1.1's steps run, on a release 1.0 build already in build/ (make
# signoff-eco), and with eco-finish only those after the routing ECO, on
# its routed database; each part has a summary of its own.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
cores=${NUM_CORES:-8}
part=${SIGNOFF_PART:-all}
out=build/signoff
mkdir -p "$out"
case $part in
    all) summary=$out/summary.txt ;;
    eco | eco-finish) summary=$out/summary_$part.txt ;;
    *) echo "SIGNOFF_PART must be all, eco or eco-finish, not $part"; exit 2 ;;
esac
: > "$summary"
results=build/flow/results/asap7/scd/n4
final=$PWD/$results/6_final.odb

record() {
    echo "$*" | tee -a "$summary"
}

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        record "PASS  $name  ($((SECONDS - start)) s)"
    else
        record "FAIL  $name  ($((SECONDS - start)) s, log $out/$name.log)"
        tail -n 25 "$out/$name.log"
    fi
}

# A step started in the background: sign-off runs beside the views and the
# own checks that do not read its output, which saves about half an hour of
# each release's part. step_wait waits for it.
step_start() {
    step "$@" &
    started=$!
}

step_wait() {
    wait "$1" || true
}

record "commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown), part $part"

# Outside CI the run's main figures are written to runs/signoff.csv, which
# the record check of later runs compares against; commit it with the run.
record_flag=()
if [ -z "${CI:-}" ]; then
    record_flag=(--record)
fi

if [ "$part" = all ]; then

# ------------------------------------------------------------------------------
# Flow to GDS with the timing ECO, hand-off views and the layout picture;
# global placement stops on its constraint, macro and supply check
# ------------------------------------------------------------------------------

step flow_place make --no-print-directory place NUM_CORES="$cores"
step power_sources make --no-print-directory power-sources NUM_CORES="$cores"
step power_sources_fault make --no-print-directory power-sources-fault NUM_CORES="$cores"
step flow_gds make --no-print-directory gds NUM_CORES="$cores"
step eco_fault make --no-print-directory eco-fault NUM_CORES="$cores"

# ------------------------------------------------------------------------------
# Sign-off: every check, in func and shift, at SS and FF, extracted
# parasitics; it reads only the final database, GDS and netlists, which no
# later step writes, and runs beside the views and the own checks
# ------------------------------------------------------------------------------

signoff_verdict() {
    signoff run signoff/scd.toml -j "$jobs" --out "$out/full" "${record_flag[@]}" > "$out/full.out" 2>&1
    local status=$?
    grep -E "^(PASS|FAIL|OPEN)  |^SIGNOFF" "$out/full.out"
    return $status
}
step_start signoff signoff_verdict
signoff_pid=$started

step views make --no-print-directory views NUM_CORES="$cores"
step check_views make --no-print-directory check-views NUM_CORES="$cores"
step check_views_fault make --no-print-directory check-views-fault NUM_CORES="$cores"
step layout_picture make --no-print-directory layout-picture
step layout_units make --no-print-directory layout-units NUM_CORES="$cores"
step layout_units_fault make --no-print-directory layout-units-fault NUM_CORES="$cores"

# ------------------------------------------------------------------------------
# The project's own checks
# ------------------------------------------------------------------------------

step floorplan_rules make --no-print-directory check-floorplan NUM_CORES="$cores" SCD_CHECK_ODB="$final"
step place_figures make --no-print-directory place-figures NUM_CORES="$cores" SCD_DB="$final"
step chase_stages make --no-print-directory chase-report NUM_CORES="$cores" SCD_DB="$final"
step scan_flush make --no-print-directory scan-flush NUM_CORES="$cores" SCD_DB="$final"
step reset_sim make --no-print-directory reset-sim
step hard_window make --no-print-directory hard-window
# The estimate report reads sign-off's extracted parasitics.
step_wait "$signoff_pid"
step estimate_report make --no-print-directory estimate-report NUM_CORES="$cores" SCD_SPEF="$PWD/$out/full/parasitics/SS.spef"
step clock_ports make --no-print-directory clock-ports NUM_CORES="$cores" SCD_DB="$final"
step clock_ports_fault make --no-print-directory clock-ports-fault NUM_CORES="$cores" SCD_DB="$final"
fi

# ------------------------------------------------------------------------------
# Release 1.1: the functional ECO on release 1.0's final block, its views,
# sign-off and own checks (variant r11)
# ------------------------------------------------------------------------------

if [ ! -f "$final" ]; then
    record "FAIL  eco_input  (no release 1.0 database $results/6_final.odb)"
fi
eco_results=build/flow/results/asap7/scd/r11
eco_final=$PWD/$eco_results/6_final.odb
eco=(FLOW_VARIANT=r11 NUM_CORES="$cores")

if [ "$part" = eco-finish ]; then
    step eco_rtl make --no-print-directory eco-rtl
    step eco_function_finish make --no-print-directory eco-function-finish NUM_CORES="$cores"
else
    step eco_synth make --no-print-directory eco-synth NUM_CORES="$cores"
    step eco_function make --no-print-directory eco-function NUM_CORES="$cores"
fi

eco_signoff_verdict() {
    signoff run signoff/scd_eco.toml -j "$jobs" --out "$out/eco" "${record_flag[@]}" > "$out/eco.out" 2>&1
    local status=$?
    grep -E "^(PASS|FAIL|OPEN)  |^SIGNOFF" "$out/eco.out"
    return $status
}
step_start eco_signoff eco_signoff_verdict
eco_signoff_pid=$started

step eco_route_fault make --no-print-directory eco-route-fault ECO_ROUTE_VARIANT=r11 \
    ECO_ROUTE_IN=6_final_r10.odb ECO_ROUTE_OUT=5_route.odb ECO_ROUTE_SDC=6_final_r10.sdc
step eco_views make --no-print-directory views "${eco[@]}" VIEWS_DIR="$PWD/build/views_r11"
step eco_check_views make --no-print-directory check-views "${eco[@]}" VIEWS_DIR="$PWD/build/views_r11"
step eco_layout_picture make --no-print-directory layout-picture "${eco[@]}"
step eco_layout_units make --no-print-directory layout-units "${eco[@]}"

step eco_floorplan_rules make --no-print-directory check-floorplan "${eco[@]}" SCD_CHECK_ODB="$eco_final" \
    SCD_FLOORPLAN_ODB="$PWD/$results/2_floorplan.odb"
step eco_place_figures make --no-print-directory place-figures "${eco[@]}" SCD_DB="$eco_final"
step eco_chase_stages make --no-print-directory chase-report "${eco[@]}" SCD_DB="$eco_final"
step eco_chase_fault make --no-print-directory chase-report-fault "${eco[@]}" SCD_DB="$eco_final"
step eco_scan_flush make --no-print-directory scan-flush "${eco[@]}" SCD_DB="$eco_final"
step eco_reset_sim tb/reset_x_run.sh build/eco/rtl build/sim/reset_x_r11
step eco_linear_equiv make --no-print-directory linear-equiv
step eco_linear_equiv_fault make --no-print-directory linear-equiv-fault
step eco_hard_window make --no-print-directory hard-window-r11
step eco_clock_ports make --no-print-directory clock-ports "${eco[@]}" SCD_DB="$eco_final"
step_wait "$eco_signoff_pid"
step eco_equiv_item make --no-print-directory equiv-item EQUIV_ITEM_REPORT="$out/eco"
step eco_equiv_item_fault make --no-print-directory equiv-item-fault EQUIV_ITEM_FAULT_SOURCE="$out/eco"

echo "--- summary ($summary)"
cat "$summary"
! grep -q "^FAIL" "$summary"
