#!/usr/bin/env bash
# Gate models of the ASAP7 cells

set -euo pipefail

if [ $# -ne 1 ]; then
    echo "usage: $0 OUTDIR" >&2
    exit 2
fi
outdir=$1

: "${FLOW_HOME:?FLOW_HOME is not set}"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Find one typical Liberty file for each group and flavour
# The flow maps to LVT and repair adds SLVT, so RVT is left out. A cell
# without a model stops the compile.
libs=()
for vt in LVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        matches=("$lib_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*)
        if [ ${#matches[@]} -ne 1 ] || [ ! -f "${matches[0]}" ]; then
            echo "cell models: expected one $group $vt typical Liberty in $lib_dir, found ${#matches[@]}" >&2
            exit 1
        fi
        libs+=("${matches[0]}")
    done
done

# Write one module a cell
# ABC maps each cell's function to one expression an output, which runs a
# large netlist more than twice as fast in Icarus as the term-by-term form
# that read_liberty gives. The clock gates have no function in the Liberty
# and are skipped, so tests/models/ICGx1_ASAP7_75t_L.v stands in for them.
mkdir -p "$outdir"
script=""
for lib in "${libs[@]}"; do
    script+="read_liberty -ignore_miss_func $lib; "
done
script+="opt -full -purge; "
script+="abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX,AOI3,OAI3,AOI4,OAI4; "
script+="opt_clean -purge; "
script+="write_verilog -noattr $outdir/cells.v.tmp"
echo "cell models: reading ${#libs[@]} Liberty files with Yosys"
if ! yosys -q -l "$outdir/cells.log" -p "$script" > /dev/null; then
    echo "cell models: Yosys failed, see $outdir/cells.log" >&2
    exit 1
fi

# Check that the scan flop came through
count=$(grep -c '^module ' "$outdir/cells.v.tmp" || true)
if ! grep -q '^module SDFHx1_ASAP7_75t_L(' "$outdir/cells.v.tmp"; then
    echo "cell models: no SDFHx1_ASAP7_75t_L in the models" >&2
    exit 1
fi
mv "$outdir/cells.v.tmp" "$outdir/cells.v"
echo "cell models: wrote $count cells to $outdir/cells.v"
