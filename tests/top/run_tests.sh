#!/usr/bin/env bash
# Unit tests of the top's own units

set -uo pipefail

if [ $# -lt 1 ]; then
    echo "usage: $0 BUILD_DIR [TEST ...]" >&2
    exit 2
fi
build_dir=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
    tests=(inbound seqcheck ring host resetpair)
fi

mkdir -p "$build_dir"

# Take the top's RTL from another folder when asked, such as a mutated copy
rtl_dir=${SGR_TOP_RTL_DIR:-$root/rtl/top}

declare -A units
units[inbound]="sgr_merge sgr_frame_align sgr_fcs sgr_fields"
units[seqcheck]="sgr_seqcheck"
units[ring]="sgr_ring_node sgr_config"
units[host]="sgr_host_out"
units[resetpair]="sgr_ring_node sgr_config sgr_core_reset"

# Sources beyond the top's own units
declare -A extra_sources
extra_sources[resetpair]="rtl/common/sgr_reset_sync.sv"

# Turn one expected value wrong when asked, to see each test fail
plusargs=()
if [ "${SGR_INJECT_FAULT:-0}" = "1" ]; then
    plusargs=(+inject_fault)
fi

passed=0
failed=0
for test in "${tests[@]}"; do
    echo "top unit: building $test"
    sources=("$root/rtl/common/sgr_sync.sv" "$root/rtl/common/sgr_icg.sv" "$root/tests/models/ICGx1_ASAP7_75t_L.v")
    for unit in ${units[$test]}; do
        sources+=("$rtl_dir/$unit.sv")
    done
    for extra in ${extra_sources[$test]:-}; do
        sources+=("$root/$extra")
    done
    sources+=("$root/tests/top/${test}_tb.sv")
    obj="$build_dir/obj_$test"
    if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
            --top-module "${test}_tb" -Mdir "$obj" "${sources[@]}" > "$build_dir/$test.build.log" 2>&1; then
        echo "top unit: $test FAILED to build, see $build_dir/$test.build.log"
        failed=$((failed + 1))
        continue
    fi
    echo "top unit: running $test"
    log="$build_dir/$test.log"
    timeout 60 "$obj/V${test}_tb" "${plusargs[@]}" > "$log" 2>&1
    status=$?
    cat "$log"
    summary=$(grep -E "^$test: [0-9]+ passed, [0-9]+ failed" "$log" | tail -1)
    if [ $status -ne 0 ] || [ -z "$summary" ]; then
        echo "top unit: $test FAILED (exit $status, summary '${summary}')"
        failed=$((failed + 1))
    elif echo "$summary" | grep -q " 0 failed"; then
        echo "top unit: $test passed"
        passed=$((passed + 1))
    else
        echo "top unit: $test FAILED"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
