#!/usr/bin/env bash
# ==============================================================================
# reset_x_run.sh    elaborate and run the four-state reset scenarios
# ==============================================================================

# Usage: tb/reset_x_run.sh RTL_DIR WORK_DIR, from the repository root.
# Exit 0 when every scenario passes, 1 when every scenario ran and one or
# more failed, and 2 when a tool failed or a run gave no verdict.

set -u -o pipefail

rtl_dir=$1
work_dir=$2
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
scenarios="both core apb"

rm -rf "$work_dir/run"
mkdir -p "$work_dir/run"

# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------

# Icarus 13 cannot elaborate the RTL as written: its packed-array localparam
# tables, and selects with variable indices in more than one packed
# dimension. Yosys elaborates the design, as synthesis does, into one flat
# Verilog module with its processes lowered to flip-flops and multiplexers.
files=$(python3 -c '
import json, os, sys
design = json.load(open("design.json"))
print(" ".join(os.path.join(sys.argv[1], os.path.basename(f)) for f in design["files"]))
' "$rtl_dir") || exit 2

start=$(date +%s)
yosys -q -l "$work_dir/run/elaborate.log" -p "
    read_liberty -lib $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
    read_liberty -lib $kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
    read_verilog -lib $rtl_dir/fakeregfile_128x64.v
    read_slang --threads 1 --top scd_top $files
    opt_clean
    write_verilog -noattr $work_dir/run/scd_top.v
" || { echo "reset-x: Yosys failed, see $work_dir/run/elaborate.log"; exit 2; }
echo "reset-x: elaborated in $(( $(date +%s) - start )) s"

# ------------------------------------------------------------------------------
# Compile
# ------------------------------------------------------------------------------

# The kit's cell files carry the clock gate and the latch primitive it uses,
# and the AND gates of the table selects.
start=$(date +%s)
iverilog -g2012 -s reset_x_tb -o "$work_dir/run/reset_x.vvp" \
    tb/reset_x_tb.sv \
    "$work_dir/run/scd_top.v" \
    "$rtl_dir/fakeregfile_128x64.v" \
    "$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$kit/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$kit/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    > "$work_dir/run/compile.log" 2>&1 \
    || { echo "reset-x: iverilog failed, see $work_dir/run/compile.log"; exit 2; }
echo "reset-x: compiled in $(( $(date +%s) - start )) s"

# ------------------------------------------------------------------------------
# Scenarios, one process each
# ------------------------------------------------------------------------------

start=$(date +%s)
declare -A process
for scenario in $scenarios; do
    timeout 900 vvp -n "$work_dir/run/reset_x.vvp" +scenario=$scenario \
        > "$work_dir/run/$scenario.log" 2>&1 &
    process[$scenario]=$!
done

status=0
for scenario in $scenarios; do
    wait "${process[$scenario]}"
    code=$?
    log=$work_dir/run/$scenario.log
    verdicts=$(grep -cE '^RESET-X (PASS|FAIL)$' "$log")
    if [ "$code" -ne 0 ] || [ "$verdicts" -ne 1 ]; then
        echo "reset-x: $scenario: vvp exit $code, $verdicts verdicts, see $log"
        status=2
        continue
    fi
    grep -E '^(ERROR|reset-x:)' "$log" | sed "s/^/  $scenario: /"
    if grep -qx 'RESET-X PASS' "$log"; then
        echo "reset-x: $scenario: PASS"
    else
        echo "reset-x: $scenario: FAIL"
        [ $status -eq 0 ] && status=1
    fi
done
echo "reset-x: scenarios ran in $(( $(date +%s) - start )) s"
exit $status
