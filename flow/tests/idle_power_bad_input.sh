#!/usr/bin/env bash
# The idle power check with the idle window's activity given for the workload too must fail on the ratio
# Usage: flow/tests/idle_power_bad_input.sh NETLIST ODB CHECK_BUILD WORK_DIR
set -u
netlist=$1
odb=$2
check_build=$3
work=$4
mkdir -p "$work"

# The idle VCD comes from a run of the check itself, whatever its verdict
if [ ! -s "$check_build/idle.vcd" ]; then
    python3 flow/checks/idle_power.py --netlist "$netlist" --odb "$odb" --report "$work/idle_power_good.rpt" \
        --build "$check_build" --threads 4 > "$work/idle_power_good.log" 2>&1
fi
if [ ! -s "$check_build/idle.vcd" ]; then
    echo "idle_power_bad_input: no idle VCD in $check_build, see $work/idle_power_good.log"
    exit 1
fi

if python3 flow/checks/idle_power.py --netlist "$netlist" --odb "$odb" --report "$work/idle_power_bad.rpt" \
    --build "$work/idle_power_bad" --threads 4 \
    --workload-vcd "$check_build/idle.vcd" --idle-vcd "$check_build/idle.vcd" > "$work/idle_power_bad.log" 2>&1; then
    echo "idle_power_bad_input: the check passed an idle window given as the workload"
    exit 1
fi
verdict=$(tail -n 1 "$work/idle_power_bad.rpt")
case "$verdict" in
    "FAIL idle_power: idle "*"100.00% of workload"*)
        echo "idle_power_bad_input: failed as expected: $verdict" ;;
    *)
        echo "idle_power_bad_input: failed for another reason: $verdict"
        exit 1 ;;
esac
