#!/usr/bin/env bash
# Copy of a source with a short marker spacing
#
# The short-marker build needs AM_INTERVAL at 256 in every lane and in the
# bench's lane transmitter. Both take it from one declaration with a fixed
# value (the lane's parameter default, the bench package's localparam), and
# the installed Verilator cannot reach a lane inside sgr_top with a defparam.
# This script writes a copy of SOURCE into OUTDIR with that one declaration
# changed, and stops unless exactly one line differs.

set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 SOURCE OUTDIR AM_INTERVAL" >&2
    exit 2
fi
source_file=$1
outdir=$2
interval=$3

# Find the declaration
pattern='^\( *\(local\)\{0,1\}param\(eter\)\{0,1\} int AM_INTERVAL = \)[0-9][0-9]*\([;,]\{0,1\}\)$'
count=$(grep -c "$pattern" "$source_file" || true)
if [ "$count" != "1" ]; then
    echo "short_interval: expected one AM_INTERVAL declaration in $source_file, found $count" >&2
    exit 1
fi

# Write the copy with the short spacing
mkdir -p "$outdir"
target_file=$outdir/$(basename "$source_file")
sed -e "s/$pattern/\1$interval\4/" "$source_file" > "$target_file.new"

# Check the result
changed=$(diff "$source_file" "$target_file.new" | grep -c '^[<>]' || true)
if [ "$changed" != "2" ] || ! grep -q "int AM_INTERVAL = $interval[;,]\{0,1\}$" "$target_file.new"; then
    echo "short_interval: rewrite of $source_file failed ($changed lines differ)" >&2
    rm -f "$target_file.new"
    exit 1
fi

# Keep an unchanged copy as it is, so that the build is not redone
if cmp -s "$target_file.new" "$target_file"; then
    rm -f "$target_file.new"
    echo "short_interval: $target_file is up to date"
else
    mv "$target_file.new" "$target_file"
    echo "short_interval: wrote $target_file with AM_INTERVAL = $interval"
fi
