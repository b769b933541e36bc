#!/usr/bin/env bash
# Break one rule of the pipeline model in a copy of the order path
#
# Usage: mutate.sh RULE DIR, where DIR holds copies of rtl/order/*.sv.
#   session  a way hits on its order ID alone
#   hold     a held way is freed at its verdict, before its restore is written
#   pass     a close never looks at the held entries of its bucket
#   claim    a sweep leaves the claims on held entries in place
#   wait     a waiting close counts the cycle of its read as a wait

set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 RULE DIR" >&2
    exit 2
fi
rule=$1
dir=$2

case $rule in
    session)
        file=$dir/sgr_inflight.sv
        old='way_match\[w\] = (way_rdata\[w\]\[63:0\] == lookup_key) & (way_rdata\[w\]\[114:112\] == lookup_session);'
        new='way_match[w] = (way_rdata[w][63:0] == lookup_key);'
        ;;
    hold)
        file=$dir/sgr_record_queue.sv
        old='assign held_valid = entry_hold;'
        new='assign held_valid = entry_hold \& ~entry_known;'
        ;;
    pass)
        file=$dir/sgr_record_queue.sv
        old='assign claim_valid = entry_claim;'
        new='assign claim_valid = '"'"'0;'
        ;;
    claim)
        file=$dir/sgr_record_queue.sv
        old='^                entry_claim <= '"'"'0;$'
        new='                entry_claim <= entry_claim;'
        ;;
    wait)
        file=$dir/sgr_inflight.sv
        old='lookup_delay <= lookup_delay + {1'"'"'b0, ~(close_read | sweep_write)};'
        new='lookup_delay <= lookup_delay + 2'"'"'d1;'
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
