#!/usr/bin/env bash
# Runs the floorplan and SLVT scripts on known-bad databases; passes only when each script fails.
# The base's final database is bad for the ECO revision's pin edges, since its rdreq_* stay south.
# Usage: flow/tests/own_checks_bad_inputs.sh GOOD.odb FLOORPLAN.odb WORK_DIR
set -u
good=$1
floorplan=$2
work=$3
mkdir -p "$work"
status=0

make_bad() {
    CHECK_DESIGN=$good CHECK_CASE=$1 CHECK_OUT=$work/$1.odb \
        openroad -no_init -no_splash -exit -threads 4 flow/tests/own_checks_bad_inputs.tcl > "$work/$1.make.log" 2>&1 \
        || { echo "could not build case $1"; status=1; }
}

expect_fail() {
    local name=$1
    shift
    if "$@" > "$work/$name.log" 2>&1; then
        echo "$name: the check passed a bad input"
        status=1
    else
        echo "$name: failed as expected: $(grep -h '^FAIL' "$work/$name.rpt" | head -1)"
    fi
}

make_bad pin_east
expect_fail pin_east env CHECK_DESIGN=$work/pin_east.odb CHECK_FLOORPLAN=$floorplan CHECK_REPORT=$work/pin_east.rpt \
    openroad -no_init -no_splash -exit -threads 4 flow/checks/floorplan_final.tcl

expect_fail eco_pins_on_base env CHECK_DESIGN=$good CHECK_FLOORPLAN=$floorplan CHECK_REVISION=quinault_sqp_eco \
    CHECK_REPORT=$work/eco_pins_on_base.rpt openroad -no_init -no_splash -exit -threads 4 flow/checks/floorplan_final.tcl

make_bad slvt_over
expect_fail slvt_over env CHECK_DESIGN=$work/slvt_over.odb CHECK_REPORT=$work/slvt_over.rpt \
    openroad -no_init -no_splash -exit -threads 4 flow/checks/slvt_share.tcl

expect_fail missing_design env CHECK_DESIGN=$work/none.odb CHECK_REPORT=$work/missing_design.rpt \
    openroad -no_init -no_splash -exit -threads 4 flow/checks/slvt_share.tcl

exit $status
