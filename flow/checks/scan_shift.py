#!/usr/bin/env python3
"""Shift patterns through every scan chain of a gate-level netlist in Verilator."""

import argparse
import os
import random
import re
import sys
import time

import gate_netlist

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--build", required=True)
parser.add_argument("--threads", type=int, default=3)
args = parser.parse_args()
started = time.time()
os.makedirs(args.build, exist_ok=True)

try:
    top, ports, instances = gate_netlist.read_netlist(args.netlist)
except gate_netlist.NetlistError as error:
    gate_netlist.fail(args.report, f"scan_shift: {error}")

for name in ("clk", "scan_en", "test_mode", "rst_n", "scan_in", "scan_out"):
    if name not in ports:
        gate_netlist.fail(args.report, f"scan_shift: port {name} is missing from {args.netlist}")
chains = ports["scan_in"][1]
if ports["scan_out"][1] != chains:
    gate_netlist.fail(args.report, f"scan_shift: {chains} scan inputs but {ports['scan_out'][1]} scan outputs")

# Connectivity
loads = {}
for index, (master, name, pins) in enumerate(instances):
    for pin, net in pins.items():
        if net and pin not in gate_netlist.OUTPUT_PINS:
            loads.setdefault(net, []).append((index, pin))


def is_buffer(master):
    return re.match(r"(BUF|HB)", master) is not None


def is_inverter(master):
    return master.startswith("INV")


def reached_through_buffers(net):
    """Nets reached from net through buffers and inverters, each with its inversion."""
    reached = {net: 0}
    pending = [net]
    while pending:
        current = pending.pop()
        for index, pin in loads.get(current, []):
            master, _, pins = instances[index]
            if pin != "A" or not (is_buffer(master) or is_inverter(master)):
                continue
            out = pins.get("Y", "")
            if out and out not in reached:
                reached[out] = reached[current] ^ (1 if is_inverter(master) else 0)
                pending.append(out)
    return reached


# Chains: scan_in[i] through SI and QN to scan_out[i]
lines = []
problems = []
lengths = []
parities = []
on_chain = set()
for chain in range(chains):
    net = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    parity = 0
    length = 0
    ended = False
    while True:
        reached = reached_through_buffers(net)
        if end in reached and length > 0:
            parity ^= reached[end]
            ended = True
            break
        next_flops = [(index, reached[current]) for current in reached for index, pin in loads.get(current, [])
                      if pin == "SI" and instances[index][0].startswith("SDF")]
        if len(next_flops) != 1:
            problems.append(f"chain {chain}: {len(next_flops)} scan inputs follow flop {length}, expected 1")
            break
        index, inversion = next_flops[0]
        if index in on_chain:
            problems.append(f"chain {chain}: {instances[index][1]} is met a second time")
            break
        on_chain.add(index)
        length += 1
        parity ^= inversion ^ 1
        net = instances[index][2].get("QN", "")
        if not net:
            problems.append(f"chain {chain}: {instances[index][1]} has no QN net")
            break
    if not ended:
        problems.append(f"chain {chain}: does not reach {end} after {length} flops")
    lengths.append(length)
    parities.append(parity)

scan_flops = [index for index, (master, _, _) in enumerate(instances) if master.startswith("SDF")]
plain_flops = [name for master, name, _ in instances if re.match(r"(DFF|DHL|DLL)", master)]
off_chain = len(scan_flops) - len(on_chain & set(scan_flops))
if off_chain:
    problems.append(f"{off_chain} of {len(scan_flops)} scan flops are on no chain")
if plain_flops:
    problems.append(f"{len(plain_flops)} flip-flops or latches without scan, first {plain_flops[0]}")
lines.append(f"netlist {os.path.abspath(args.netlist)}")
lines.append(f"{chains} chains, {len(on_chain)} of {len(scan_flops)} scan flops on them, lengths {min(lengths)} to {max(lengths)}")
if problems:
    gate_netlist.write_report(args.report, lines + problems, False, f"scan_shift: {len(problems)} chain faults in the netlist")
    sys.exit(1)

# Stimulus: alternating, a walking one, a walking zero and random bits, each longer than the longest chain
segment = max(lengths) + 16
patterns = []
for chain in range(chains):
    offset = 7 * chain % segment
    generator = random.Random(chain)
    bits = [(n + chain) % 2 for n in range(segment)]
    bits += [1 if n == offset else 0 for n in range(segment)]
    bits += [0 if n == offset else 1 for n in range(segment)]
    bits += [generator.randint(0, 1) for n in range(segment)]
    bits += [0] * max(lengths)
    patterns.append(bits)
cycles = len(patterns[0])
digits = (chains + 3) // 4
stimulus = os.path.join(args.build, "scan_stimulus.hex")
with open(stimulus, "w") as out:
    for n in range(cycles):
        out.write(f"{sum(patterns[chain][n] << chain for chain in range(chains)):0{digits}x}\n")

# Testbench from the netlist's ports
bench = os.path.join(args.build, "scan_shift_tb.sv")
with open(bench, "w") as out:
    out.write("// Generated by flow/checks/scan_shift.py\n")
    out.write("`timescale 1ns / 1ps\nmodule scan_shift_tb;\n")
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            out.write(f"  logic {vector}{name} = '0;\n")
        else:
            out.write(f"  wire {vector}{name};\n")
    out.write(f"  logic [{chains - 1}:0] stimulus [{cycles}];\n")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(ports))
    out.write(f"  {top} dut (\n{connections}\n  );\n")
    out.write(f"""  initial begin
    $readmemh("{stimulus}", stimulus);
    scan_en = 1;
    test_mode = 1;
    rst_n = 1;
    scan_in = stimulus[0];
    for (int n = 0; n < {cycles}; n++) begin
      #5 clk = 1;
      #5 clk = 0;
      $display("OUT %0d %h", n, scan_out);
      if (n + 1 < {cycles}) scan_in = stimulus[n + 1];
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
""")

# Build and run
try:
    models = gate_netlist.platform_models()
    netlist = os.path.join(args.build, "netlist_rvt.v")
    gate_netlist.write_sim_netlist(args.netlist, netlist, {master for master, _, _ in instances})
except gate_netlist.NetlistError as error:
    gate_netlist.fail(args.report, f"scan_shift: {error}")
build_log = os.path.join(args.build, "scan_build.log")
try:
    binary = gate_netlist.build_verilator("scan_shift_tb", [bench, netlist] + models + gate_netlist.MACRO_MODELS,
                                          args.build, args.threads, build_log)
except gate_netlist.NetlistError as error:
    gate_netlist.fail(args.report, f"scan_shift: {error}")
built = time.time()
run_log = os.path.join(args.build, "scan_run.log")
code = gate_netlist.run([binary], run_log, 3600)
if code != 0:
    gate_netlist.fail(args.report, f"scan_shift: simulation failed ({'time-out' if code is None else code}), see {run_log}")

# Compare each chain at its length and inversion
observed = {}
done = False
with open(run_log) as log:
    for line in log:
        match = re.match(r"OUT (\d+) ([0-9a-fA-F]+)$", line.strip())
        if match:
            observed[int(match.group(1))] = int(match.group(2), 16)
        elif line.startswith("SHIFT DONE"):
            done = True
if not done or len(observed) != cycles:
    gate_netlist.fail(args.report, f"scan_shift: {len(observed)} of {cycles} cycles read from {run_log}")
lines.append(f"{cycles} shift cycles with scan_en = 1 and test_mode = 1: alternating, walking one, walking zero and random bits, {segment} each")
lines.append(f"{'chain':>5} {'flops':>6} {'inversion':>9} {'compared':>8} {'mismatches':>10}")
failed = 0
for chain in range(chains):
    length = lengths[chain]
    mismatches = 0
    compared = 0
    first = None
    for n in range(length - 1, cycles):
        expected = patterns[chain][n - length + 1] ^ parities[chain]
        got = (observed[n] >> chain) & 1
        compared += 1
        if got != expected:
            mismatches += 1
            if first is None:
                first = n
    if mismatches:
        failed += 1
    lines.append(f"{chain:>5} {length:>6} {parities[chain]:>9} {compared:>8} {mismatches:>10}"
                 + (f"  first at cycle {first}" if first is not None else ""))
lines.append(f"build {built - started:.0f} s, simulation {time.time() - built:.0f} s")
gate_netlist.write_report(args.report, lines, failed == 0,
                          f"scan_shift: {chains - failed} of {chains} chains shift correctly, longest {max(lengths)} flops")
sys.exit(1 if failed else 0)
