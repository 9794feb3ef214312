# Gate-level netlist reading and simulation models, shared by the own checks

import hashlib
import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
STDCELL_DIR = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "../.."))
MACRO_MODELS = [os.path.join(ROOT, "models", name) for name in
                ("fakeregfile_128x64.v", "fakeram_256x64.v", "fakeram7_128x64.v", "fakeram7_64x256.v")]

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rdata_out", "rd_out"}

port_pattern = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", re.M)
instance_pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+\s|[A-Za-z_][\w\[\]]*)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
model_pattern = re.compile(r"^\s*module\s+(\w+)", re.M)


class NetlistError(Exception):
    pass


def fail(report, message):
    """Write a failing report and stop."""
    write_report(report, [], False, message)
    sys.exit(1)


def write_report(path, lines, passed, summary):
    """Report lines, then a last line of PASS or FAIL with the figure."""
    verdict = ("PASS " if passed else "FAIL ") + summary
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as out:
        for line in lines + [verdict]:
            out.write(line.rstrip() + "\n")
    for line in lines + [verdict]:
        print(line)


def read_netlist(path):
    """Ports {name: (direction, width)} and instances [(master, name, {pin: net})] of the top module."""
    if not os.path.isfile(path):
        raise NetlistError(f"netlist {path} is missing")
    with open(path) as source:
        text = source.read()
    modules = re.findall(r"^\s*module\s+(\S+)\s*\(", text, re.M)
    if len(modules) != 1:
        raise NetlistError(f"{path} holds {len(modules)} modules, expected one flat top")
    header_end = text.find(";")
    body_end = text.rfind("endmodule")
    if header_end < 0 or body_end < 0:
        raise NetlistError(f"{path} has no complete module")
    ports = {}
    instances = []
    for statement in text[header_end + 1:body_end].split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire ", "assign ")):
            continue
        declaration = port_pattern.match(statement + ";")
        if declaration:
            direction, msb, lsb, name = declaration.groups()
            ports[name] = (direction, abs(int(msb) - int(lsb)) + 1 if msb else 1)
            continue
        instance = instance_pattern.match(statement + ";")
        if not instance:
            raise NetlistError(f"{path}: unparsed statement {statement[:80]!r}")
        master, name, pins = instance.groups()
        connections = {}
        for pin, net in pin_pattern.findall(pins):
            connections[pin] = net.strip() if net else ""
        instances.append((master, name.strip(), connections))
    if not ports or not instances:
        raise NetlistError(f"{path}: no ports or no instances read")
    return modules[0], ports, instances


def platform_models():
    files = sorted(os.path.join(STDCELL_DIR, name) for name in os.listdir(STDCELL_DIR)
                   if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    files.append(os.path.join(STDCELL_DIR, "empty.v"))
    for path in files + MACRO_MODELS:
        if not os.path.isfile(path):
            raise NetlistError(f"model file {path} is missing")
    return files


def rvt_name(master):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", master)


def write_sim_netlist(source, target, masters):
    """Copy the netlist for zero-delay simulation.

    Every cell is mapped to the platform's RVT model of the same function. Flip-flop outputs get
    10 ps of delay, because a zero-delay clock gate passes its edge one delta late and its flops
    would otherwise take data that has already moved.
    """
    defined = set()
    for path in platform_models() + MACRO_MODELS:
        with open(path) as model:
            defined.update(model_pattern.findall(model.read()))
    missing = sorted({rvt_name(master) for master in masters} - defined)
    if missing:
        raise NetlistError("no simulation model for " + ", ".join(missing))
    with open(source) as netlist:
        text = netlist.read()
    body_end = text.rfind("endmodule")
    statements = text[:body_end].split(";")
    delayed = []
    for number, statement in enumerate(statements):
        instance = instance_pattern.match(statement.lstrip("\n") + ";")
        if instance:
            master, name, pins = instance.groups()
            head = statement[:statement.index(master)] + rvt_name(master) + statement[statement.index(master) + len(master):]
            if re.match(r"(SDF|DFF|DHL|DLL)", master):
                def delay(match):
                    delayed.append(match.group(2).strip())
                    return f".{match.group(1)}(check_q_{len(delayed)})"
                head = re.sub(r"\.(QN|Q)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", delay, head)
            statements[number] = head
    statements[0] += ";\n" + ";\n".join(f" wire check_q_{number}" for number in range(1, len(delayed) + 1))
    with open(target, "w") as out:
        out.write("// Generated by flow/checks/gate_netlist.py from " + os.path.abspath(source) + "\n")
        out.write(";".join(statements))
        for number, net in enumerate(delayed, 1):
            out.write(f" assign #0.01 {net} = check_q_{number};\n")
        out.write(text[body_end:])
    return len(delayed)


def run(command, log, timeout):
    """Run a command with its output in a log; return the exit code, or None on a time-out."""
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def build_verilator(top, sources, build, threads, log, trace=False):
    """Build a Verilator binary unless one from the same sources and options is there.

    Returns the binary, or raises NetlistError.
    """
    # Cell internals are not traced: Verilator 5.046 stops with an internal error in V3Localize
    # when it traces the platform's UDP-based models.
    config = os.path.join(build, "cells.vlt")
    with open(config, "w") as out:
        out.write("`verilator_config\n")
        out.write(f'tracing_off -file "{STDCELL_DIR}/*"\n')
    directory = os.path.join(build, "obj_" + top)
    binary = os.path.join(directory, "V" + top)
    # Optimising the C++ of a 100,000-cell netlist takes most of the build, so it is held low.
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-TIMESCALEMOD", "--timescale", "1ns/1ps", "--top-module", top, "-j", str(threads),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1", "--Mdir", directory, "-o", "V" + top]
    if trace:
        command.append("--trace")
    command += [config] + sources
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        with open(path, "rb") as source:
            digest.update(source.read())
    stamp = os.path.join(build, top + ".hash")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        return binary
    if os.path.exists(stamp):
        os.remove(stamp)
    code = run(command, log, 5400)
    if code != 0 or not os.path.isfile(binary):
        raise NetlistError(f"Verilator build of {top} failed ({'time-out' if code is None else code}), see {log}")
    with open(stamp, "w") as out:
        out.write(digest.hexdigest())
    return binary
