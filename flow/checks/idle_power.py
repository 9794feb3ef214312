#!/usr/bin/env python3
"""Idle against full-load standard-cell power at TT, from gate-level activity of the testbench."""

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
import time

import gate_netlist
import idle_power_sim
import idle_power_split
import idle_power_vcd

LIMIT = 0.15
SIM_TIMEOUT = 5400
STA_TIMEOUT = 3600
# Bounds of a believable full-load figure for this block at 1.0 GHz, in watts
WORKLOAD_MIN_W = 1e-3
WORKLOAD_MAX_W = 5.0
ANNOTATED_MIN = 0.90
# Largest gap between the groups' standard-cell total and the sum over cells (input ports, rounding)
SPLIT_REST_MAX = 0.01
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--odb", default="")
parser.add_argument("--report", required=True)
parser.add_argument("--build", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--workload-vcd", default="", help="activity to use in place of the workload simulation")
parser.add_argument("--idle-vcd", default="", help="activity to use in place of the idle simulation")
args = parser.parse_args()
args.netlist = os.path.abspath(args.netlist)
args.build = os.path.abspath(args.build)
started = time.time()
os.makedirs(args.build, exist_ok=True)
lines = []


def fail(message):
    gate_netlist.write_report(args.report, lines, False, f"idle_power: {message}")
    sys.exit(1)


def elapsed(since):
    return f"{time.time() - since:.0f} s"


# Inputs and tools
for tool in ("verilator", "openroad"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not on the path")
if not os.path.isfile(args.netlist):
    fail(f"netlist {args.netlist} is missing")
if args.odb and not os.path.isfile(args.odb):
    fail(f"database {args.odb} is missing")
if bool(args.workload_vcd) != bool(args.idle_vcd):
    fail("--workload-vcd and --idle-vcd must be given together")
for given in (args.workload_vcd, args.idle_vcd):
    if given and not os.path.isfile(given):
        fail(f"activity file {given} is missing")
lines.append(f"netlist {os.path.abspath(args.netlist)}")
lines.append(f"database {os.path.abspath(args.odb) if args.odb else 'none, netlist only'}")

# Gate-level testbench build
step = time.time()
times = []
try:
    instances = gate_netlist.read_netlist(args.netlist)[2]
    classes, gates = idle_power_split.classify(instances)
    if not args.workload_vcd:
        binary, _ = idle_power_sim.build(args.netlist, args.build, args.threads,
                                         os.path.join(args.build, "sim_build.log"))
        times.append(f"build {elapsed(step)}")
except gate_netlist.NetlistError as error:
    fail(str(error))


def start(name, plusargs):
    log = os.path.join(args.build, f"{name}.log")
    out = open(log, "w")
    process = subprocess.Popen([binary] + plusargs, stdout=out, stderr=subprocess.STDOUT, cwd=args.build)
    return name, process, out, log, time.time()


def finish(run):
    """Wait for one simulation; return its FIGURE values, verdict, VCD lines and log."""
    name, process, out, log, begun = run
    try:
        code = process.wait(timeout=max(1, SIM_TIMEOUT - (time.time() - begun)))
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        code = None
    out.close()
    if code is None:
        fail(f"simulation {name} timed out after {SIM_TIMEOUT} s, see {log}")
    if code != 0:
        fail(f"simulation {name} exited with {code}, see {log}")
    figures, verdict, marks = idle_power_sim.read_log(log)
    with open(log, errors="replace") as text:
        problems = [line.strip() for line in text if line.startswith(("ERROR", "%Error"))]
    if problems:
        fail(f"simulation {name} reports {problems[0]}")
    times.append(f"{name} simulation {elapsed(begun)}")
    return figures, verdict, marks, log


tests = ("workload", "idle")
vcds = {}
windows = {}
counts = {}
if args.workload_vcd:
    vcds = {"workload": os.path.abspath(args.workload_vcd), "idle": os.path.abspath(args.idle_vcd)}
    figures = {}
else:
    # The workload dumps from the opening of its measurement window to its verdict, while the idle
    # run goes once for its window and once more to dump it.
    raw = {test: os.path.join(args.build, f"{test}_raw.vcd") for test in tests}
    for path in list(raw.values()) + [os.path.join(args.build, f"{test}.vcd") for test in tests]:
        if os.path.exists(path):
            os.remove(path)
    workload_run = start("workload", ["+test=workload", f"+vcd={raw['workload']}", "+vcd_at_window"])
    idle_figures, verdict, _, log = finish(start("idle", ["+test=idle"]))
    if verdict != "PASS":
        fail(f"testbench idle run reports {'no verdict' if verdict is None else 'BENCH FAIL'}, see {log}")
    for key in ("idle_start_ns", "idle_end_ns"):
        if key not in idle_figures:
            fail(f"the idle run printed no FIGURE {key}")
    idle_run = start("idle_window", ["+test=idle", f"+vcd={raw['idle']}",
                                     f"+vcd_from_ns={idle_figures['idle_start_ns']}",
                                     f"+vcd_to_ns={idle_figures['idle_end_ns']}"])
    figures, verdict, marks, log = finish(workload_run)
    if verdict != "PASS":
        fail(f"testbench workload run reports {'no verdict' if verdict is None else 'BENCH FAIL'}, see {log}")
    for key in ("workload_start_ns", "workload_end_ns", "output_beat_pct"):
        if key not in figures:
            fail(f"the workload run printed no FIGURE {key}")
    if "start" not in marks:
        fail(f"the workload run never opened its VCD, see {log}")
    repeat, _, idle_marks, log = finish(idle_run)
    if repeat.get("idle_start_ns") != idle_figures["idle_start_ns"] or "stop" not in idle_marks:
        fail(f"the idle window run does not repeat the idle run up to its window end, see {log}")
    figures.update(idle_figures)

    # Equal windows, each inside the stretch that the testbench reports
    begin = marks["start"]
    if not figures["workload_start_ns"] <= begin < figures["workload_end_ns"]:
        fail(f"the workload VCD starts at {begin:.1f} ns, outside the testbench window")
    length = figures["workload_end_ns"] - begin
    if figures["idle_end_ns"] - figures["idle_start_ns"] < length:
        fail(f"idle stretch of {figures['idle_end_ns'] - figures['idle_start_ns']:.1f} ns is shorter than the "
             f"{length:.1f} ns workload window")
    step = time.time()
    for test, end_ns in (("workload", begin + length), ("idle", figures["idle_start_ns"] + length)):
        vcds[test] = os.path.join(args.build, f"{test}.vcd")
        try:
            counts[test], first, last, _ = idle_power_vcd.write_window(raw[test], vcds[test], instances, end_ns)
        except idle_power_vcd.VcdError as error:
            fail(str(error))
        windows[test] = (first, last)
        if counts[test]["missing"] > 0.001 * sum(counts[test].values()):
            fail(f"{counts[test]['missing']} cell pins of the {test} run are on nets missing from its VCD")
        os.remove(raw[test])
    times.append(f"VCD windows {elapsed(step)}")

# Power at TT, one session a window
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_power_sta.tcl")
sessions = {}
step = time.time()
for test in tests:
    try:
        scope = "/".join(idle_power_vcd.read_header(vcds[test])[3])
    except idle_power_vcd.VcdError as error:
        fail(str(error))
    environment = dict(os.environ, POWER_ODB=os.path.abspath(args.odb) if args.odb else "",
                       POWER_NETLIST=os.path.abspath(args.netlist), POWER_VCD=vcds[test], POWER_SCOPE=scope,
                       POWER_CELLS=os.path.join(args.build, f"{test}_cells.txt"))
    log = os.path.join(args.build, f"{test}_power.log")
    out = open(log, "w")
    threads = max(1, args.threads // 2)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), script]
    sessions[test] = (subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, env=environment), out, log)
logs = {}
for test, (process, out, log) in sessions.items():
    try:
        code = process.wait(timeout=max(1, STA_TIMEOUT - (time.time() - step)))
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        code = None
    out.close()
    if code is None:
        fail(f"power analysis of the {test} window timed out after {STA_TIMEOUT} s, see {log}")
    if code != 0:
        fail(f"power analysis of the {test} window exited with {code}, see {log}")
    logs[test] = log
times.append(f"power analysis {elapsed(step)} (both windows side by side)")

number = r"(-?\d+\.\d+e[-+]\d+)"
group_pattern = re.compile(r"^(\w+)\s+" + r"\s+".join([number] * 4) + r"\s+(-?[\d.]+)%$")
instance_pattern = re.compile(r"^" + r"\s+".join([number] * 4) + r"\s+(\S+)$")


def read_power(log):
    """Groups {name: (internal, switching, leakage, total)}, macro totals, annotation and session facts."""
    groups = {}
    macro_totals = []
    facts = {}
    section = None
    with open(log, errors="replace") as text:
        for raw in text:
            line = raw.strip()
            if line.startswith("[ERROR") or line.startswith("Error"):
                fail(f"{line}, see {log}")
            match = re.search(r"vcd period ([\d.]+) differs from SDC clock period ([\d.]+)", line)
            if match and abs(float(match.group(1)) / float(match.group(2)) - 1) > 0.01:
                fail(f"VCD clock does not match the SDC: {line}")
            match = re.match(r"POWER (instances|macros|cells) (\d+)$", line)
            if match:
                facts[match.group(1)] = int(match.group(2))
                section = "instances" if match.group(1) == "macros" else None
                continue
            match = re.match(r"POWER constraints (\d+) period ([\d.]+)$", line)
            if match:
                facts["constraints"] = int(match.group(1))
                facts["period"] = float(match.group(2))
                continue
            match = re.match(r"POWER parasitics (\w+)$", line)
            if match:
                facts["parasitics"] = match.group(1)
                continue
            match = re.match(r"(vcd|unannotated)\s+(\d+)$", line)
            if match:
                facts[match.group(1)] = int(match.group(2))
                continue
            if line.startswith("Group") and "Internal" in line:
                section = "groups"
                continue
            if section == "groups":
                if line.startswith(("Power", "---")):
                    continue
                match = group_pattern.match(line)
                if match and match.group(1) in GROUPS:
                    groups[match.group(1)] = tuple(float(match.group(n)) for n in range(2, 6))
                    continue
                if re.match(r"^([\d.]+%\s*){3}$", line):
                    section = None
                    continue
                fail(f"unparsed power report line {line!r} in {log}")
            if section == "instances":
                if line.startswith(("Internal", "Power", "---")) or not line:
                    continue
                match = instance_pattern.match(line)
                if not match:
                    fail(f"unparsed macro power line {line!r} in {log}")
                macro_totals.append(float(match.group(4)))
                if len(macro_totals) == facts["macros"]:
                    section = None
    return groups, macro_totals, facts


results = {}
for test, log in logs.items():
    groups, macro_totals, facts = read_power(log)
    missing = [name for name in GROUPS if name not in groups]
    if missing:
        fail(f"power groups {', '.join(missing)} missing from {log}")
    for key in ("instances", "constraints", "macros", "parasitics", "vcd", "unannotated", "cells"):
        if key not in facts:
            fail(f"no {key} line in {log}")
    # The clock, the two test controls, the input driver and the output load
    if facts["constraints"] != 5:
        fail(f"{facts['constraints']} of the 5 expected clock, case, driver and load lines taken from the SDC")
    if facts["instances"] != len(instances):
        fail(f"the database holds {facts['instances']} instances, the netlist {len(instances)}")
    if len(macro_totals) != facts["macros"] or facts["macros"] == 0:
        fail(f"{len(macro_totals)} macro power lines for {facts['macros']} macros in {log}")
    # The macro group is subtracted, so it must be exactly the macro instances
    if abs(sum(macro_totals) - groups["Macro"][3]) > 1e-3 * max(groups["Macro"][3], 1e-9):
        fail(f"macro instances sum to {sum(macro_totals):.6e} W but the macro group is {groups['Macro'][3]:.6e} W")
    pins = facts["vcd"] + facts["unannotated"]
    share = facts["vcd"] / pins if pins else 0.0
    if share < ANNOTATED_MIN:
        fail(f"{test} VCD annotates {facts['vcd']} of {pins} pins ({100 * share:.1f}%), "
             f"under {100 * ANNOTATED_MIN:.0f}%")
    results[test] = (groups, facts, share)

# Report
lines.append(f"{len(instances)} instances, {results['workload'][1]['macros']} macros, "
             f"TT libraries (LVT and SLVT, macros typical)")
lines.append(f"functional SDC: clock period {results['workload'][1]['period']:.0f} ps as a virtual clock, so that "
             f"the clock tree keeps its VCD activity (its cells then count as sequential and combinational), "
             f"scan_en and test_mode at 0, input driver and output load")
lines.append("wire parasitics " + ("estimated from the placement" if results["workload"][1]["parasitics"] == "placement"
                                  else "not modelled (no database given)"))
for test in tests:
    if test not in windows:
        lines.append(f"{test} window: activity from {vcds[test]}, not simulated here")
        continue
    first, last = windows[test]
    lines.append(f"{test} window: {first:.1f} to {last:.1f} ns ({last - first:.0f} ns) of +test={test}, "
                 f"{counts[test]['given']} cell pins from the VCD, {counts[test]['port']} on bus ports, "
                 f"{counts[test]['constant']} tied or open")
if "output_beat_pct" in figures:
    lines.append(f"workload output beats in its window: {figures['output_beat_pct']:.2f}%")
lines.append("")
lines.append(f"{'group (mW)':<14} {'workload':>10} {'idle':>10}")
for name in GROUPS:
    lines.append(f"{name:<14} {1e3 * results['workload'][0][name][3]:>10.3f} {1e3 * results['idle'][0][name][3]:>10.3f}")
standard = {test: results[test][0]["Total"][3] - results[test][0]["Macro"][3] for test in tests}
lines.append(f"{'standard cells':<14} {1e3 * standard['workload']:>10.3f} {1e3 * standard['idle']:>10.3f}")
lines.append(f"{'pins from VCD':<14} {100 * results['workload'][2]:>9.1f}% {100 * results['idle'][2]:>9.1f}%")
lines.append("")

# Breakdown by clock branch
tables = {}
try:
    for test in tests:
        power, physical = idle_power_split.read_cells(os.path.join(args.build, f"{test}_cells.txt"))
        if len(power) != results[test][1]["cells"]:
            fail(f"{len(power)} cell power lines for the {results[test][1]['cells']} cells of the {test} session")
        tables[test], physical_watts = idle_power_split.split(classes, power, physical)
        rest = standard[test] - sum(row[0] for row in tables[test]["class"].values()) - physical_watts
        if abs(rest) > SPLIT_REST_MAX * abs(standard[test]):
            fail(f"the {test} cells sum to {1e3 * (standard[test] - rest):.3f} mW against the groups' "
                 f"{1e3 * standard[test]:.3f} mW")
        tables[test]["rest"] = rest + physical_watts
    gates_running, registers_running, idle_ns = idle_power_split.running(vcds["idle"], instances, classes)
except gate_netlist.NetlistError as error:
    fail(str(error))


def entry(test, table, key, column=0):
    return tables[test][table].get(key, [0.0, 0.0, 0])[column]


def share(test, watts):
    return f"{100 * watts / standard[test]:>6.1f}%" if standard[test] > 0 else f"{'':>7}"


def power_row(label, keys):
    idle = sum(entry("idle", "class", key) for key in keys)
    workload = sum(entry("workload", "class", key) for key in keys)
    leakage = sum(entry("idle", "class", key, 1) for key in keys)
    cells = sum(entry("idle", "class", key, 2) for key in keys)
    return (f"{label:<48} {cells:>6} {1e3 * idle:>8.3f} {share('idle', idle)} {1e3 * leakage:>8.3f} "
            f"{1e3 * workload:>9.3f} {share('workload', workload)}")


lines.append("standard-cell power by part of the clock tree (mW). A net's switching power counts with the cell that")
lines.append("drives it, so the clock pins on the free clock load its buffers while their internal power stays with")
lines.append("the gates and registers.")
lines.append(f"{'part':<48} {'cells':>6} {'idle':>8} {'share':>7} {'leakage':>8} {'workload':>9} {'share':>7}")
for label, members in idle_power_split.PARTS:
    lines.append(power_row(label, [key for key, _ in members]))
    if len(members) > 1:
        for key, sublabel in members:
            lines.append(power_row("  " + sublabel, [key]))
rest = {test: tables[test]["rest"] for test in tests}
lines.append(f"{'input ports, fillers and rounding':<48} {'':>6} {1e3 * rest['idle']:>8.3f} {share('idle', rest['idle'])} "
             f"{'':>8} {1e3 * rest['workload']:>9.3f} {share('workload', rest['workload'])}")
largest = max(idle_power_split.PARTS, key=lambda part: sum(entry("idle", "class", key) for key, _ in part[1]))
largest_watts = sum(entry("idle", "class", key) for key, _ in largest[1])
lines.append(f"largest idle part: {largest[0]}, {1e3 * largest_watts:.3f} mW, {share('idle', largest_watts).strip()} of idle")
lines.append("")

lines.append("gated branches by topmost gate (mW)")
lines.append(f"{'branch':<26} {'registers':>9} {'idle':>8} {'workload':>9} {'buffers':>8} {'idle':>8} {'workload':>9}")
branches = sorted({branch for _, branch in tables["workload"]["branch"]},
                  key=lambda name: -sum(entry("idle", "branch", (kind, name)) for kind in ("gated register", "branch buffer")))
for name in branches:
    registers = ("gated register", name)
    buffers = ("branch buffer", name)
    lines.append(f"{name:<26} {entry('idle', 'branch', registers, 2):>9} {1e3 * entry('idle', 'branch', registers):>8.3f} "
                 f"{1e3 * entry('workload', 'branch', registers):>9.3f} {entry('idle', 'branch', buffers, 2):>8} "
                 f"{1e3 * entry('idle', 'branch', buffers):>8.3f} {1e3 * entry('workload', 'branch', buffers):>9.3f}")
lines.append("")

lines.append("registers with no gate above, by unit (mW), with the number whose output changes in the idle window")
lines.append(f"{'unit':<26} {'registers':>9} {'changing':>9} {'idle':>8} {'workload':>9}")
free_units = collections.Counter(classes[name][2] for name in registers_running)
for key in sorted((key for key in tables["idle"]["unit"] if key[0] == "free register"),
                  key=lambda key: -entry("idle", "unit", key)):
    lines.append(f"{key[1]:<26} {entry('idle', 'unit', key, 2):>9} {free_units[key[1]]:>9} "
                 f"{1e3 * entry('idle', 'unit', key):>8.3f} {1e3 * entry('workload', 'unit', key):>9.3f}")
lines.append("")

period_ns = results["idle"][1]["period"] / 1000
cycles = idle_ns / period_ns
lines.append(f"gates whose clock runs in the idle window ({cycles:.0f} cycles): {len(gates_running)} of {len(gates)}")
if gates_running:
    lines.append(f"{'gate':<40} {'class':<10} {'branch':<24} {'edges/cycle':>11} {'registers':>9}  enable")
    for name in sorted(gates_running, key=lambda name: -gates[name][1] * gates_running[name]):
        lines.append(f"{name:<40} {classes[name][0]:<10} {classes[name][1]:<24} "
                     f"{gates_running[name] / 2 / cycles:>11.3f} {gates[name][1]:>9}  {gates[name][0]}")
lines.append("")
times.append(f"total {elapsed(started)}")
lines.append("run times: " + ", ".join(times))

if not WORKLOAD_MIN_W <= standard["workload"] <= WORKLOAD_MAX_W:
    fail(f"workload standard-cell power of {1e3 * standard['workload']:.3f} mW is outside "
         f"{1e3 * WORKLOAD_MIN_W:.0f} mW to {WORKLOAD_MAX_W:.0f} W")
if standard["idle"] <= 0:
    fail(f"idle standard-cell power of {1e3 * standard['idle']:.3f} mW is not positive")
ratio = standard["idle"] / standard["workload"]
lines.append(f"idle / workload standard-cell power {100 * ratio:.2f}%, limit {100 * LIMIT:.0f}%")
passed = ratio <= LIMIT
gate_netlist.write_report(args.report, lines, passed,
                          f"idle_power: idle {1e3 * standard['idle']:.3f} mW is {100 * ratio:.2f}% of workload "
                          f"{1e3 * standard['workload']:.3f} mW (limit {100 * LIMIT:.0f}%)")
sys.exit(0 if passed else 1)
