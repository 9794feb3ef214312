#!/usr/bin/env python3
"""No control output of the RTL is unknown after a minimum-length reset (Icarus, four states)."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

import gate_netlist

# The specification (section Reset) sets the shortest reset at 8 cycles of rst_n.
RESET_CYCLES = 8
CHECK_CYCLES = 500

# Handshake and framing outputs are judged. Payload outputs are only reported, because they are
# defined only while their valid is 1, and scan_out only in scan shift.
CONTROL = ["cmd_tready", "cpl_ready", "rdreq_valid", "cap_tvalid", "cap_tlast", "cap_tuser", "cap_tkeep", "db_valid"]
DATA = ["rdreq_addr", "rdreq_len", "rdreq_tag", "cap_tdata", "cap_tdest", "db_qp", "db_count", "scan_out"]

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--build", required=True)
parser.add_argument("--sources", default=gate_netlist.ROOT, help="tree that holds design.json, rtl/ and models/")
args = parser.parse_args()
started = time.time()
os.makedirs(args.build, exist_ok=True)

design = os.path.join(args.sources, "design.json")
try:
    with open(design) as source:
        files = [os.path.join(args.sources, name) for name in json.load(source)["files"]]
except (OSError, ValueError, KeyError) as error:
    gate_netlist.fail(args.report, f"reset_x: {design} does not read: {error}")
models = [os.path.join(args.sources, "models", name) for name in
          ("ICGx1_ASAP7_75t_L.v", "fakeregfile_128x64.v", "fakeram_256x64.v", "fakeram7_128x64.v", "fakeram7_64x256.v")]
bench = os.path.join(gate_netlist.ROOT, "flow/checks/reset_x_tb.sv")
missing = [path for path in files + models + [bench] if not os.path.isfile(path)]
if missing:
    gate_netlist.fail(args.report, "reset_x: missing " + ", ".join(missing))

# Build and run
image = os.path.join(args.build, "reset_x.vvp")
build_log = os.path.join(args.build, "reset_x_build.log")
code = gate_netlist.run(["iverilog", "-g2012", "-o", image, "-s", "reset_x_tb"] + files + models + [bench],
                        build_log, 600)
if code != 0:
    gate_netlist.fail(args.report, f"reset_x: iverilog failed ({'time-out' if code is None else code}), see {build_log}")
run_log = os.path.join(args.build, "reset_x_run.log")
code = gate_netlist.run(["vvp", "-n", image, f"+reset_cycles={RESET_CYCLES}", f"+check_cycles={CHECK_CYCLES}"],
                        run_log, 1200)
if code != 0:
    gate_netlist.fail(args.report, f"reset_x: vvp failed ({'time-out' if code is None else code}), see {run_log}")

results = {}
done = None
with open(run_log) as log:
    for line in log:
        match = re.match(r"OUTPUT (\w+) (\d+) (-?\d+)$", line.strip())
        if match:
            results[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        match = re.match(r"RESET_X DONE (\d+)$", line.strip())
        if match:
            done = int(match.group(1))
if done != CHECK_CYCLES or set(results) != set(CONTROL + DATA):
    gate_netlist.fail(args.report, f"reset_x: incomplete results in {run_log}")

lines = [f"sources {os.path.abspath(args.sources)}, Icarus {subprocess.run(['iverilog', '-V'], capture_output=True, text=True).stdout.splitlines()[0]}",
         f"rst_n low for {RESET_CYCLES} cycles from an unknown state, every other input held at 0, "
         f"outputs sampled in each of {CHECK_CYCLES} cycles after rst_n rises",
         f"{'output':<12} {'kind':<8} {'unknown cycles':>14} {'first':>6}"]
bad = []
for name in CONTROL + DATA:
    count, first = results[name]
    kind = "control" if name in CONTROL else "data"
    lines.append(f"{name:<12} {kind:<8} {count:>14} {first if count else '-':>6}")
    if kind == "control" and count:
        bad.append(name)
lines.append(f"run {time.time() - started:.1f} s")
if bad:
    summary = f"reset_x: {len(bad)} of {len(CONTROL)} control outputs unknown after reset ({', '.join(bad)})"
else:
    summary = f"reset_x: all {len(CONTROL)} control outputs known in each of {CHECK_CYCLES} cycles"
gate_netlist.write_report(args.report, lines, not bad, summary)
sys.exit(1 if bad else 0)
