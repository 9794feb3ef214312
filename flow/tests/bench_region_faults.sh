#!/bin/bash
# The testbench against two one-bit slips of the region table's row fields in the range compare
# (rtl/sqp_region.sv), each seen at the ports of quinault_sqp only for a region whose base low word
# plus an odd length passes a 4 GiB boundary, with an access above it:
#   high_greater     the base's high word taken one bit up, for the greater-than compare
#   high_equal_less  the same for the compare with the address's high word minus one
# Each fault is applied to a copy of rtl/ and must change exactly one line. The vectors run and
# both random runs must pass on rtl/ and fail on each faulty copy.
# Usage: bench_region_faults.sh BUILD_DIR JOBS SOURCE...
set -u
build=$1
jobs=$2
shift 2
sources=("$@")
rm -rf "$build"
mkdir -p "$build"
declare -A faults=(
    [high_greater]='s/^\( *high_greater\[r\] = t2_address_q\[63:32\] > row_q\[128\*r + \)32\( +: 32\];\)$/\133\2/'
    [high_equal_less]='s/^\( *high_equal_less\[r\] = t2_high_less_q == row_q\[128\*r + \)32\( +: 32\];\)$/\133\2/'
)
compile() {
    local dir=$1
    shift
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module quinault_sqp_tb -j "$jobs" \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$dir/obj" -o bench "$@" > "$dir/build.log" 2>&1
}
status=0
mkdir -p "$build/clean"
if ! compile "$build/clean" "${sources[@]}"; then
    tail -n 20 "$build/clean/build.log"
    echo "FAIL bench_region_faults: the testbench on rtl/ did not build"
    exit 1
fi
for fault in high_greater high_equal_less; do
    dir=$build/$fault
    mkdir -p "$dir"
    cp -r rtl "$dir/rtl"
    sed -i "${faults[$fault]}" "$dir/rtl/sqp_region.sv"
    changed=$(diff rtl/sqp_region.sv "$dir/rtl/sqp_region.sv" | grep -c '^>')
    if [ "$changed" -ne 1 ]; then
        echo "FAIL $fault: the change did not apply to exactly one line ($changed changed)"
        status=1
        continue
    fi
    if ! compile "$dir" "${sources[@]/#rtl\//$dir/rtl/}"; then
        tail -n 20 "$dir/build.log"
        echo "FAIL $fault: the testbench did not build"
        status=1
    fi
done
for run in "vectors" "random +seed=1" "random +seed=2"; do
    name=$(echo "$run" | tr -c 'a-z0-9\n' _)
    for rtl in clean high_greater high_equal_less; do
        [ -x "$build/$rtl/obj/bench" ] || continue
        log=$build/$rtl/$name.log
        # shellcheck disable=SC2086
        "$build/$rtl/obj/bench" +test=$run +period_ns=1.0 > "$log" 2>&1
        code=$?
        passed=0
        if [ $code -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = 'BENCH PASS' ] && \
            ! grep -q -e '^ERROR' -e '^%Error' -e 'BENCH FAIL' "$log"; then
            passed=1
        fi
        if [ $rtl = clean ] && [ $passed -eq 1 ]; then
            echo "PASS +test=$run on rtl/: BENCH PASS"
        elif [ $rtl = clean ]; then
            grep -e '^ERROR' -e '^%Error' "$log" | head -n 10
            echo "FAIL +test=$run on rtl/ (exit $code), see $log"
            status=1
        elif [ $passed -eq 0 ]; then
            echo "PASS +test=$run with $rtl: caught ($(grep -m 1 -e '^ERROR' -e '^%Error' -e 'BENCH FAIL' "$log"))"
        else
            echo "FAIL +test=$run with $rtl: BENCH PASS, the fault was not caught, see $log"
            status=1
        fi
    done
done
[ $status -eq 0 ] && echo "PASS bench_region_faults" || echo "FAIL bench_region_faults"
exit $status
