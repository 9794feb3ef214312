#!/bin/bash
# The fix stage's slew repair on a small placed design: the case must pass with the flow's settings,
# and must fail with the group radius opened up (1000 um), which leaves one buffer far from its loads.
# Usage: slew_repair_cases.sh WORK_DIR
set -u
work=$1
mkdir -p "$work/good" "$work/bad"
SLEW_CASE_WORK="$work/good" openroad -no_init -no_splash -exit -threads 1 flow/tests/slew_repair/cases.tcl > "$work/good.log" 2>&1
good=$?
FIX_GROUP_RADIUS=1000 SLEW_CASE_WORK="$work/bad" openroad -no_init -no_splash -exit -threads 1 flow/tests/slew_repair/cases.tcl > "$work/bad.log" 2>&1
bad=$?
passed=$(grep -c "^PASS" "$work/good.log")
grep -h "^FAIL" "$work/good.log"
if [ $good -eq 0 ] && [ "$passed" -gt 0 ] && [ $bad -ne 0 ] && grep -q "^FAIL slew_repair: .* serves loads within" "$work/bad.log"; then
    echo "PASS slew_repair_cases: $passed expectations pass, and the opened radius fails"
else
    echo "FAIL slew_repair_cases: case exit $good ($passed expectations passed), opened radius exit $bad"; exit 1
fi
