#!/usr/bin/env bash
# Scan shift simulation of one level

set -uo pipefail

if [ $# -ne 5 ] && [ $# -ne 7 ]; then
    echo "usage: $0 sgr_lane OUTDIR MODELDIR LANE_NETLIST LANE_CHAINS" >&2
    echo "       $0 sgr_top OUTDIR MODELDIR LANE_NETLIST LANE_CHAINS TOP_NETLIST TOP_CHAINS" >&2
    exit 2
fi
level=$1
outdir=$2
model_dir=$3
lane_netlist=$4
lane_chains=$5
top_netlist=${6:-}
top_chains=${7:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
timeout_s=${SCAN_TIMEOUT_S:-600}

# Check the inputs
inputs=("$model_dir/cells.v" "$root/tests/models/ICGx1_ASAP7_75t_L.v" "$lane_netlist" "$lane_chains")
if [ "$level" = "sgr_top" ]; then
    inputs+=("$model_dir/fakeram_256x128.v" "$top_netlist" "$top_chains")
elif [ "$level" != "sgr_lane" ] || [ -n "$top_netlist" ]; then
    echo "scan shift: ERROR unknown level '$level' or arguments"
    exit 2
fi
for input in "${inputs[@]}"; do
    if [ ! -s "$input" ]; then
        echo "scan shift: ERROR $input is missing or empty"
        exit 1
    fi
done
mkdir -p "$outdir"
rm -f "$outdir/chains.table" "$outdir/scan_shift.vvp" "$outdir/run.log"

# Write the chain table
table_args=(--level "$level" --lane-netlist "$lane_netlist" --lane-chains "$lane_chains" --out "$outdir/chains.table")
if [ "$level" = "sgr_top" ]; then
    table_args+=(--top-netlist "$top_netlist" --top-chains "$top_chains")
fi
python3 "$root/tests/scan/chain_table.py" "${table_args[@]}" || exit 1

# Compile with Icarus
sources=("$model_dir/cells.v" "$root/tests/models/ICGx1_ASAP7_75t_L.v" "$lane_netlist")
defines=()
if [ "$level" = "sgr_top" ]; then
    sources+=("$model_dir/fakeram_256x128.v" "$top_netlist")
    defines+=(-DSCAN_TOP)
fi
sources+=("$root/tests/scan/scan_shift_tb.sv")
echo "scan shift: compiling $level with Icarus"
if ! iverilog -g2012 "${defines[@]}" -s scan_shift_tb -o "$outdir/scan_shift.vvp" "${sources[@]}" > "$outdir/build.log" 2>&1; then
    tail -20 "$outdir/build.log"
    echo "scan shift: ERROR the $level netlist does not compile, see $outdir/build.log"
    exit 1
fi

# Shift
# The SRAM model warns at every access with an unknown address, which is
# expected while the chains still hold X. Those lines stay in the log only.
echo "scan shift: shifting $level"
start=$(date +%s)
timeout "$timeout_s" vvp -n "$outdir/scan_shift.vvp" +chains="$outdir/chains.table" > "$outdir/run.log" 2>&1
status=$?
grep -v '^warning: ce_in=' "$outdir/run.log"
warnings=$(grep -c '^warning: ce_in=' "$outdir/run.log")
if [ "$warnings" -gt 0 ]; then
    echo "scan shift: $warnings SRAM warnings of an unknown address, in $outdir/run.log"
fi
echo "scan shift: $level took $(( $(date +%s) - start )) s"

# Judge
chains=$(wc -l < "$outdir/chains.table")
if [ "$status" -eq 124 ]; then
    echo "scan shift: ERROR time-out after $timeout_s s"
    exit 1
fi
if [ "$status" -ne 0 ] || ! grep -qx "$chains chains passed, 0 failed" "$outdir/run.log"; then
    echo "scan shift: $level FAILED"
    exit 1
fi
echo "scan shift: $level passed"
