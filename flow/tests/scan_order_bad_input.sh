#!/bin/bash
# The scan order guard must stop a restitch that moves a buffer shared with functional loads.
# A copy of flow/scripts/scan_order.tcl without the walk's stop at shared buffers (the walk before
# the fix of run r21) is run on the tree stage's database and must fail; the script itself must pass.
# Usage: scan_order_bad_input.sh CTS_ODB WORK_DIR
set -u
odb=$1; work=$2
mkdir -p "$work"
grep -v 'getBTerms\]\] > 1} break' flow/scripts/scan_order.tcl > "$work/scan_order_bad.tcl"
if cmp -s flow/scripts/scan_order.tcl "$work/scan_order_bad.tcl"; then
    echo "FAIL scan_order_bad_input: the bad copy could not be made"; exit 1
fi
run() {
    cat > "$work/run.tcl" <<TCL
source flow/settings.tcl
read_db $odb
source $1
TCL
    openroad -no_init -no_splash -exit -threads 1 "$work/run.tcl" > "$2" 2>&1
}
run flow/scripts/scan_order.tcl "$work/good.log"; good=$?
run "$work/scan_order_bad.tcl" "$work/bad.log"; bad=$?
grep -h "Scan order\|scan order" "$work/good.log" "$work/bad.log"
if [ $good -eq 0 ] && [ $bad -ne 0 ] && grep -q "pins off the scan paths changed their driver" "$work/bad.log"; then
    echo "PASS scan_order_bad_input: the guard passes the script and stops the bad copy"
else
    echo "FAIL scan_order_bad_input: script exit $good, bad copy exit $bad"; exit 1
fi
