#!/usr/bin/env bash
# The idle power check must fail on the idle window given as the workload, and on a register off the clock tree
# Usage: flow/tests/idle_power_bad_input.sh NETLIST ODB CHECK_BUILD WORK_DIR
set -u
netlist=$1
odb=$2
check_build=$3
work=$4
threads=${FLOW_THREADS:-4}
mkdir -p "$work"

# The idle VCD comes from a run of the check itself, whatever its verdict
if [ ! -s "$check_build/idle.vcd" ]; then
    python3 flow/checks/idle_power.py --netlist "$netlist" --odb "$odb" --report "$work/idle_power_good.rpt" \
        --build "$check_build" --threads "$threads" > "$work/idle_power_good.log" 2>&1
fi
if [ ! -s "$check_build/idle.vcd" ]; then
    echo "idle_power_bad_input: no idle VCD in $check_build, see $work/idle_power_good.log"
    exit 1
fi

# Idle window as the workload
if python3 flow/checks/idle_power.py --netlist "$netlist" --odb "$odb" --report "$work/idle_power_bad.rpt" \
    --build "$work/idle_power_bad" --threads "$threads" \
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

# One register's clock pin moved to a net that no clock cell drives
sed -E '0,/^ *SDFH[^ ]* [^(]*\(\.CLK\(/s//&idle_power_open_clock_/' "$netlist" > "$work/idle_power_open_clock.v"
if cmp -s "$netlist" "$work/idle_power_open_clock.v"; then
    echo "idle_power_bad_input: no register clock pin found to move in $netlist"
    exit 1
fi
if python3 flow/checks/idle_power.py --netlist "$work/idle_power_open_clock.v" --odb "$odb" \
    --report "$work/idle_power_open_clock.rpt" --build "$work/idle_power_open_clock" --threads "$threads" \
    --workload-vcd "$check_build/workload.vcd" --idle-vcd "$check_build/idle.vcd" \
    > "$work/idle_power_open_clock.log" 2>&1; then
    echo "idle_power_bad_input: the check passed a register whose clock the port does not reach"
    exit 1
fi
verdict=$(tail -n 1 "$work/idle_power_open_clock.rpt")
case "$verdict" in
    "FAIL idle_power: the clock port does not reach "*)
        echo "idle_power_bad_input: failed as expected: $verdict" ;;
    *)
        echo "idle_power_bad_input: failed for another reason: $verdict"
        exit 1 ;;
esac
