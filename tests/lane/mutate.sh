#!/usr/bin/env bash
# Break one lane rule in a copy of the lane RTL
#
# Usage: mutate.sh RULE DIR, where DIR holds copies of rtl/lane/*.sv.
#   hunt       every header pair counts as valid while block lock hunts
#   write      the writer goes on writing through an rx reset
#   candidate  any other marker pattern replaces the candidate
#   overrun    the read side never registers an overrun
#   resume     the writer resumes at once after an rx reset
#   status     the block-lock status bit is lost in its first synchronizer stage
#   clear      an rx reset sets block lock instead of clearing it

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

# Replace the nearest line that holds OLD before or after the one line that
# holds ANCHOR, where OLD alone is not unique
replace_near() {
    local file=$1
    local side=$2
    local anchor=$3
    local old=$4
    local new=$5
    local count
    local line
    count=$(grep -cF "$anchor" "$file" || true)
    if [ "$count" != "1" ]; then
        echo "mutate: expected one anchor line for $rule in $file, found $count" >&2
        exit 1
    fi
    if [ "$side" = before ]; then
        line=$(awk -v anchor="$anchor" -v old="$old" 'index($0, old) { last = NR } index($0, anchor) { print last; exit }' "$file")
    else
        line=$(awk -v anchor="$anchor" -v old="$old" 'index($0, anchor) { found = 1 } found && index($0, old) { print NR; exit }' "$file")
    fi
    if [ -z "$line" ]; then
        echo "mutate: no line for $rule near the anchor in $file" >&2
        exit 1
    fi
    sed -i "${line}s/$old/$new/" "$file"
    if sed -n "${line}p" "$file" | grep -qF "$old"; then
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
    resume)
        replace "$dir/sgr_lane_write.sv" \
            'assign writing = !rx_reset && !writer_wait;' \
            'assign writing = !rx_reset;'
        ;;
    status)
        # Break a renamed copy of the synchronizer and give it only to the
        # level synchronizer of the status, because the other instances of
        # sgr_sync must stay intact
        cp "$(dirname "$0")/../../rtl/common/sgr_sync.sv" "$dir/sgr_sync_level.sv"
        replace "$dir/sgr_sync_level.sv" \
            'module sgr_sync #(' \
            'module sgr_sync_level #('
        replace "$dir/sgr_sync_level.sv" \
            'sync_q <= sync_meta;' \
            'sync_q <= {sync_meta[WIDTH-1:1], 1'"'"'b0};'
        replace_near "$dir/sgr_lane_status.sv" before ') u_level_sync (' \
            'sgr_sync #(' \
            'sgr_sync_level #('
        ;;
    clear)
        replace_near "$dir/sgr_lane_block_lock.sv" after 'if (rx_reset) begin' \
            "block_lock <= 1'b0;" \
            "block_lock <= 1'b1;"
        ;;
    *)
        echo "mutate: unknown rule $rule" >&2
        exit 2
        ;;
esac

echo "mutate: $rule applied in $dir"
