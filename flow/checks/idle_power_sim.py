# Gate-level testbench runs for the idle power check

import hashlib
import os
import re

import gate_netlist

ROOT = gate_netlist.ROOT
TOP = "idle_power_top"
BENCH = [os.path.join(ROOT, "tb", name) for name in ("sqp_tb_pkg.sv", "sqp_tb_bench_pkg.sv", "quinault_sqp_tb.sv")]
WRAPPER = os.path.join(ROOT, "flow", "checks", "idle_power_top.sv")
MACRO_DIR = os.path.join(ROOT, "models")
BUILD_TIMEOUT = 5400


def build(netlist, build_dir, threads, log):
    """Verilator binary of the testbench around the netlist, with VCD tracing; raises NetlistError."""
    top, ports, instances = gate_netlist.read_netlist(netlist)
    if top != "quinault_sqp":
        raise gate_netlist.NetlistError(f"{netlist} holds module {top}, expected quinault_sqp")
    for name in ("clk", "rst_n", "cmd_tvalid", "cap_tvalid", "scan_in", "scan_out"):
        if name not in ports:
            raise gate_netlist.NetlistError(f"port {name} is missing from {netlist}")
    sim_netlist = os.path.join(build_dir, "netlist_rvt.v")
    gate_netlist.write_sim_netlist(netlist, sim_netlist, {master for master, _, _ in instances})

    # Only the nets of the netlist are traced. Verilator 5.046 stops with an internal error in V3Localize
    # when it traces the platform's UDP-based cell models, and the macro internals carry no cell activity.
    config = os.path.join(build_dir, "idle_power_trace.vlt")
    with open(config, "w") as out:
        out.write("`verilator_config\n")
        out.write(f'tracing_off -file "{gate_netlist.STDCELL_DIR}/*"\n')
        out.write(f'tracing_off -file "{MACRO_DIR}/*"\n')
    sources = BENCH + [WRAPPER, sim_netlist] + gate_netlist.platform_models() + gate_netlist.MACRO_MODELS

    # Most nets of the netlist start with an underscore, which Verilator leaves out of a trace by default
    directory = os.path.join(build_dir, "obj_" + TOP)
    binary = os.path.join(directory, "V" + TOP)
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-TIMESCALEMOD", "--timescale", "1ns/1ps", "--top-module", TOP,
               "-j", str(threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "--Mdir", directory, "-o", "V" + TOP, config] + sources

    # Reuse a binary built from the same command and sources
    digest = hashlib.sha256(" ".join(command).encode())
    for path in [config] + sources:
        with open(path, "rb") as source:
            digest.update(source.read())
    stamp = os.path.join(build_dir, TOP + ".hash")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        return binary, len(instances)
    if os.path.exists(stamp):
        os.remove(stamp)
    code = gate_netlist.run(command, log, BUILD_TIMEOUT)
    if code != 0 or not os.path.isfile(binary):
        raise gate_netlist.NetlistError(f"Verilator build failed ({'time-out' if code is None else code}), see {log}")
    with open(stamp, "w") as out:
        out.write(digest.hexdigest())
    return binary, len(instances)


def read_log(path):
    """FIGURE values, the bench verdict and the VCD start and stop times of one run log."""
    figures = {}
    verdict = None
    marks = {}
    with open(path, errors="replace") as log:
        for line in log:
            line = line.strip()
            match = re.match(r"FIGURE (\w+) (-?[\d.]+)$", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
            elif line in ("BENCH PASS", "BENCH FAIL"):
                verdict = line.split()[1]
            match = re.match(r"VCD (START|STOP) (-?[\d.]+)$", line)
            if match:
                marks[match.group(1).lower()] = float(match.group(2))
    return figures, verdict, marks
