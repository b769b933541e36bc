#!/usr/bin/env bash
# Break one ring rule in a copy of the top RTL
#
# Usage: mutate.sh RULE DIR, where DIR holds copies of rtl/top/*.sv.
#   header  a ring node finds a header only after an idle word

set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 RULE DIR" >&2
    exit 2
fi
rule=$1
dir=$2

case $rule in
    header)
        file=$dir/sgr_ring_node.sv
        old='if (!in_valid | (word_index == 3'"'"'d4)) begin'
        new='if (!in_valid | 1'"'"'b0) begin'
        ;;
    *)
        echo "mutate: unknown rule $rule" >&2
        exit 2
        ;;
esac

# Replace exactly one line
count=$(grep -c "$old" "$file" || true)
if [ "$count" != "1" ]; then
    echo "mutate: expected one line for $rule in $file, found $count" >&2
    exit 1
fi
sed -i "s/$old/$new/" "$file"
if grep -q "$old" "$file"; then
    echo "mutate: $rule left $file unchanged" >&2
    exit 1
fi
echo "mutate: $rule applied to $file"
