#!/usr/bin/env bash
# Break one lane rule in a copy of the lane RTL
#
# Usage: mutate.sh RULE DIR, where DIR holds copies of rtl/lane/*.sv.
#   hunt       every header pair counts as valid while block lock hunts
#   write      the writer goes on writing through an rx reset
#   candidate  any other marker pattern replaces the candidate
#   overrun    the read side never registers an overrun

set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 RULE DIR" >&2
    exit 2
fi
rule=$1
dir=$2

# Replace exactly one line of a file
replace() {
    local file=$1
    local old=$2
    local new=$3
    local count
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
}

case $rule in
    hunt)
        replace "$dir/sgr_lane_block_lock.sv" \
            'if (&header_valid) begin' \
            'if (1'"'"'b1) begin'
        ;;
    write)
        replace "$dir/sgr_lane_write.sv" \
            'assign writing = !rx_reset && !writer_wait;' \
            'assign writing = 1'"'"'b1;'
        ;;
    candidate)
        replace "$dir/sgr_lane_marker_lock.sv" \
            '((state == CANDIDATE) && expected && !slot_match)' \
            '((state == CANDIDATE) \&\& !slot_match)'
        ;;
    overrun)
        # Both loads of the register, so that it stays at its hold value of 0
        replace "$dir/sgr_lane_read.sv" \
            'overrun <= guard_step;' \
            'overrun <= 1'"'"'b0;'
        replace "$dir/sgr_lane_read.sv" \
            'overrun <= guard_stay;' \
            'overrun <= 1'"'"'b0;'
        ;;
    *)
        echo "mutate: unknown rule $rule" >&2
        exit 2
        ;;
esac

echo "mutate: $rule applied in $dir"
