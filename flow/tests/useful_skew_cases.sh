#!/bin/bash
# Useful skew on two small gated trees: both cases must pass with the flow's settings, and the
# hold-bound case must fail with the hold guard opened up (floor at -1000 ps).
# Usage: useful_skew_cases.sh WORK_DIR
set -u
work=$1
mkdir -p "$work"
run() {
    USEFUL_SKEW_CASE=$1 openroad -no_init -no_splash -exit -threads 1 flow/tests/useful_skew/cases.tcl > "$work/$2.log" 2>&1
}
run hold_bound hold_bound; hold=$?
run launch_bound launch_bound; launch=$?
USEFUL_SKEW_HOLD_FLOOR=-1000 run hold_bound hold_bound_bad; bad=$?
grep -h "^PASS\|^FAIL\|ENA" "$work/hold_bound.log" "$work/launch_bound.log" "$work/hold_bound_bad.log"
if [ $hold -eq 0 ] && [ $launch -eq 0 ] && [ $bad -ne 0 ] && grep -q "^FAIL hold_bound: inner enable" "$work/hold_bound_bad.log"; then
    echo "PASS useful_skew_cases: both cases pass, and the opened hold guard fails"
else
    echo "FAIL useful_skew_cases: hold_bound exit $hold, launch_bound exit $launch, opened guard exit $bad"; exit 1
fi
