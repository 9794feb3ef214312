#!/bin/bash
# DEF patch list and splice of the closing ECO on small hand-written DEFs: the good cases must pass
# and give the expected output, and each bad input must stop the script.
set -u
out=${1:-build/checks/def_routing_cases}
tool=$(dirname "$0")/../scripts/def_routing.py
python=${PYTHON_EXE:-python3}
mkdir -p "$out"
failures=0

write_def() {
    # name, then the statements of its NETS section
    local file=$1
    shift
    {
        echo 'VERSION 5.8 ;'
        echo 'DESIGN case ;'
        echo 'UNITS DISTANCE MICRONS 1000 ;'
        echo "NETS $# ;"
        for statement in "$@"; do
            printf '%s\n' "$statement"
        done
        echo 'END NETS'
        echo 'END DESIGN'
    } > "$file"
}

expect() {
    # label, wanted exit (pass or fail), command
    local label=$1 wanted=$2
    shift 2
    if "$@" > "$out/$label.log" 2>&1; then got=pass; else got=fail; fi
    if [ "$got" = "$wanted" ]; then
        echo "ok      $label ($got)"
    else
        echo "FAILED  $label: expected $wanted, got $got"
        cat "$out/$label.log"
        failures=$((failures + 1))
    fi
}

routed_a='- a ( u1 Y ) ( u2 A ) + USE SIGNAL
  + ROUTED M2 ( 100 200 ) ( 300 * ) RECT ( -10 -5 10 5 ) NEW M3 ( 300 200 ) V2_0 ( * 400 ) ;'
routed_b='- b\[1\] ( u3 Y ) ( u4 A ) + USE SIGNAL
  + ROUTED M2 ( 0 0 ) ( 50 * ) ;'
open_b='- b\[1\] ( u3 Y ) ( u4 A ) + USE SIGNAL ;'
open_c='- c ( u5 Y ) ( u6 A ) + USE SIGNAL ;'

# Patches: one rectangle, relative to the point before it
write_def "$out/patch.def" "$routed_a" "$routed_b"
expect patches pass "$python" "$tool" patches "$out/patch.def" "$out/patch.txt"
if [ "$(cat "$out/patch.txt" 2>/dev/null)" != "a M2 290 195 310 205" ]; then
    echo "FAILED  patches: wrong rectangles: $(cat "$out/patch.txt" 2>/dev/null)"
    failures=$((failures + 1))
fi

# Splice: b takes its wiring from the routed DEF, a and c stay as they are
write_def "$out/base.def" "$routed_a" "$open_b" "$open_c"
write_def "$out/routed.def" "$routed_b" "$open_c"
echo 'b\[1\]' > "$out/nets.txt"
expect splice pass "$python" "$tool" splice "$out/base.def" "$out/routed.def" "$out/nets.txt" "$out/spliced.def"
write_def "$out/wanted.def" "$routed_a" "$routed_b" "$open_c"
if ! cmp -s "$out/spliced.def" "$out/wanted.def"; then
    echo "FAILED  splice: output differs from the expected DEF"
    failures=$((failures + 1))
fi

# Bad inputs
echo c > "$out/unrouted.txt"
expect splice-unrouted-net fail "$python" "$tool" splice "$out/base.def" "$out/routed.def" "$out/unrouted.txt" "$out/bad.def"
echo d > "$out/missing.txt"
expect splice-missing-net fail "$python" "$tool" splice "$out/base.def" "$out/routed.def" "$out/missing.txt" "$out/bad.def"
write_def "$out/bad_rect.def" '- a ( u1 Y ) ( u2 A ) + ROUTED M2 RECT ( 0 0 1 1 ) ;'
expect patch-without-point fail "$python" "$tool" patches "$out/bad_rect.def" "$out/bad.txt"
head -n 5 "$out/patch.def" > "$out/cut.def"
expect patches-cut-section fail "$python" "$tool" patches "$out/cut.def" "$out/bad.txt"

if [ $failures -ne 0 ]; then
    echo "def_routing cases: $failures failed"
    exit 1
fi
echo "def_routing cases: all passed"
