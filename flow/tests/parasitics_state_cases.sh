#!/bin/bash
# Parasitics state on a small routed design (flow/tests/parasitics_state): the orders of edits and
# repair that the post-route stages use must let the hold repair complete, and the band stage's
# order without stage_parasitics, the bad input, must stop on EST-0104, as must a buffer inserted
# after a swap. The post-route stage scripts must call stage_parasitics between a swap and a repair.
# Usage: parasitics_state_cases.sh WORK_DIR
set -u
work=$1
rm -rf "$work"
mkdir -p "$work"
export PARASITICS_STATE_WORK=$work
if ! openroad -no_init -no_splash -exit -threads 1 flow/tests/parasitics_state/build.tcl > "$work/build.log" 2>&1 \
    || [ ! -s "$work/chain.odb" ] || [ ! -s "$work/chain.spef" ]; then
    tail -n 20 "$work/build.log"
    echo "FAIL parasitics_state_cases: the small design was not routed and extracted, see $work/build.log"
    exit 1
fi
status=0
# case, expected outcome (pass or EST-0104), what it stands for
while read -r case expect text; do
    log=$work/case_${case//,/_}.log
    PARASITICS_STATE_CASE=$case openroad -no_init -no_splash -exit -threads 1 \
        flow/tests/parasitics_state/cases.tcl > "$log" 2>&1
    code=$?
    if [ $code -eq 0 ] && grep -q "^hold repair completed" "$log"; then
        got=pass
    elif [ $code -ne 0 ] && grep -q "^\[ERROR EST-0104\]" "$log" && ! grep -q "^hold repair completed" "$log"; then
        got=EST-0104
    else
        got="other (exit $code)"
    fi
    if [ "$got" = "$expect" ]; then
        echo "PASS $case: $got, $text"
    else
        grep -e "ERROR" -e "^Error" "$log" | head -n 5
        echo "FAIL $case: expected $expect, got $got, $text; see $log"
        status=1
    fi
done <<'CASES'
none pass no edit
swap,reset pass the band stage: trials, stage_parasitics, hold repair
insert,swapnew,swap,reset pass the closing ECO: delay cells, swaps, stage_parasitics, hold repair
insert,swapnew pass the fix stage: slew buffers sized, hold repair
swap EST-0104 bad input: the band stage's trials and hold repair without stage_parasitics
swap,insert EST-0104 a buffer inserted after a swap without stage_parasitics
CASES
# The stage scripts, read as text from top to bottom: a repair_timing line after a swapMaster line
# needs a stage_parasitics line between them. Procedures of other files are not followed, and
# loops and branches are read as straight-line code.
scan() {
    awk '
        /^[ \t]*#/ { next }
        /swapMaster/ { swapped = FNR }
        /^[ \t]*stage_parasitics[ \t]/ { swapped = 0 }
        /repair_timing/ && swapped { print "line " FNR " repairs after the swap at line " swapped; swapped = 0 }
    ' "$1"
}
for script in flow/scripts/route_repair.tcl flow/scripts/route_eco.tcl flow/scripts/route_band.tcl \
    flow/scripts/route_fix.tcl eco/eco.tcl; do
    if [ ! -f "$script" ]; then
        echo "FAIL $script: not found"
        status=1
        continue
    fi
    found=$(scan "$script")
    if [ -n "$found" ]; then
        echo "FAIL $script: $found with no stage_parasitics between"
        status=1
    else
        echo "PASS $script: no repair_timing after a swapMaster without stage_parasitics"
    fi
done
# Bad input: the band stage's script without its stage_parasitics call must be found
grep -v "^[[:space:]]*stage_parasitics[[:space:]]" flow/scripts/route_band.tcl > "$work/route_band_without_reset.tcl"
found=$(scan "$work/route_band_without_reset.tcl")
if [ -n "$found" ]; then
    echo "PASS bad input: route_band.tcl without stage_parasitics is found ($found)"
else
    echo "FAIL bad input: route_band.tcl without stage_parasitics is not found"
    status=1
fi
if [ $status -eq 0 ]; then
    echo "PASS parasitics_state_cases: every order behaves as expected"
else
    echo "FAIL parasitics_state_cases"
fi
exit $status
