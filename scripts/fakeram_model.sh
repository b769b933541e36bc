#!/usr/bin/env bash
# Simulation model of fakeram_256x128 with plain writes
#
# The kit model ORs each write into the old word. This script writes a copy
# with a plain write into OUTDIR, and stops if the kit line has changed. The
# specify block is dropped too, because Icarus cannot parse its path delay.

set -euo pipefail

if [ $# -ne 1 ]; then
    echo "usage: $0 OUTDIR" >&2
    exit 2
fi
outdir=$1

: "${FLOW_HOME:?FLOW_HOME is not set}"
source_model=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v
if [ ! -f "$source_model" ]; then
    echo "fakeram_model: $source_model not found" >&2
    exit 1
fi

# Find the write line
old_line='mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);'
count=$(grep -c "$old_line" "$source_model" || true)
if [ "$count" != "1" ]; then
    echo "fakeram_model: expected one OR-write line in $source_model, found $count" >&2
    exit 1
fi

# Rewrite it as a plain write
mkdir -p "$outdir"
target_model=$outdir/fakeram_256x128.v
sed -e "s/$old_line/mem[addr_in] <= wd_in;/" -e '/^ *specify/,/^ *endspecify/d' "$source_model" > "$target_model"

# Check the result
if grep -q "(wd_in) | (mem" "$target_model" || grep -q "specify" "$target_model" || ! grep -q "mem\[addr_in\] <= wd_in;" "$target_model"; then
    echo "fakeram_model: rewrite failed in $target_model" >&2
    rm -f "$target_model"
    exit 1
fi
echo "fakeram_model: wrote $target_model"
