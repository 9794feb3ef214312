# Standard-cell power of the idle check split by clock branch, from the netlist and each cell's power

import collections
import os
import re

import gate_netlist
import idle_power_vcd

ROOT_GATE = re.compile(r"^u_[a-z]+\.u_gate\.u_icg$")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|CKINV|INV)")
MACRO = re.compile(r"^fake")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TOP_RTL = os.path.join(gate_netlist.ROOT, "rtl", "quinault_sqp.sv")

# Report rows: parts of the power and the cell classes in each
PARTS = (
    ("always-clocked clock tree", (("tree", "buffers, inverters and delay cells"),
                                   ("tree load", "dummy loads of the tree builder"))),
    ("clock gates", (("root gate", "root gates"),
                     ("side gate", "leaf gates on the free clock"),
                     ("leaf gate", "leaf gates behind another gate"))),
    ("registers with no gate above", (("free register", ""),)),
    ("registers behind gates", (("gated register", ""),)),
    ("clock buffers of gated branches", (("branch buffer", ""),)),
    ("logic", (("logic", ""),)),
)
GATES = ("root gate", "side gate", "leaf gate")


def base(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def clean(name):
    return name.lstrip("\\").strip()


def rtl_drivers():
    """Unit instance that drives each top-level signal, from the top RTL and its units' output ports."""
    try:
        with open(TOP_RTL) as source:
            top = source.read()
        units = re.findall(r"^\s*(sqp_\w+)\s*(?:#\s*\([^;]*?\)\s*)?(u_\w+)\s*\((.*?)\);", top, re.M | re.S)
        if not units:
            raise gate_netlist.NetlistError(f"no unit instance found in {TOP_RTL}")
        drivers = {}
        for module, name, connections in units:
            with open(os.path.join(gate_netlist.ROOT, "rtl", module + ".sv")) as source:
                outputs = set(re.findall(r"^\s*output\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", source.read(), re.M))
            for port, signal in re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", connections):
                if port in outputs:
                    drivers[signal] = name
    except OSError as error:
        raise gate_netlist.NetlistError(f"unit names: {error}")
    return drivers


def unit_of(name, drivers):
    """Unit of a cell from its name, or from the top-level signal that it drives."""
    first = re.split(r"[.\[$]", name)[0]
    if first.startswith("u_"):
        return first
    return drivers.get(first, "unnamed" if re.match(r"_\d+_$", name) else "top level")


def classify(instances):
    """Class, branch and unit of every netlist cell, and the enable net and registers of every gate.

    The branch of a cell behind gates is its topmost gate: a root gate, or the unit of a leaf gate
    on the free clock. Raises NetlistError where the clock reaches a pin that is not a clock input,
    or a register or gate is not reached.
    """
    cells = {clean(name): (base(master), pins) for master, name, pins in instances}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in gate_netlist.OUTPUT_PINS:
                loads[clean(net)].append((name, pin))
    if not loads["clk"]:
        raise gate_netlist.NetlistError("the clk port drives no cell")

    # Tree walk from the port, with the gates above each net
    found = {}
    above = {}
    stack = [("clk", ())]
    while stack:
        net, chain = stack.pop()
        for name, pin in loads[net]:
            master, pins = cells[name]
            if name in found and not MACRO.match(master):
                raise gate_netlist.NetlistError(f"{name} is reached twice from the clock port")
            above[name] = chain
            if GATE.match(master) and pin == "CLK":
                if chain:
                    found[name] = "leaf gate"
                else:
                    found[name] = "root gate" if ROOT_GATE.match(name) else "side gate"
                stack.append((clean(pins["GCLK"]), chain + (name,)))
            elif BUFFER.match(master) and pin == "A":
                output = clean(pins.get("Y", ""))
                if chain:
                    found[name] = "branch buffer"
                else:
                    found[name] = "tree" if output else "tree load"
                # The tree builder's dummy loads leave their output open
                if output:
                    stack.append((output, chain))
            elif REGISTER.match(master) and pin == "CLK":
                found[name] = "gated register" if chain else "free register"
            elif MACRO.match(master):
                found[name] = "macro"
            else:
                raise gate_netlist.NetlistError(f"the clock reaches pin {pin} of {name} ({master})")

    for name, (master, pins) in cells.items():
        if (REGISTER.match(master) or GATE.match(master)) and name not in found:
            raise gate_netlist.NetlistError(f"the clock port does not reach {name} ({master}), "
                                            f"whose clock pin is on {clean(pins.get('CLK', ''))}")

    # Registers behind each gate, and the units that most of them belong to
    drivers = rtl_drivers()
    behind = collections.Counter()
    votes = collections.defaultdict(collections.Counter)
    for name, kind in found.items():
        if kind == "gated register":
            for gate in above[name]:
                behind[gate] += 1
            votes[above[name][0]][unit_of(name, drivers)] += 1

    def branch_of(gate):
        if found[gate] == "root gate":
            return gate.split(".")[0] + " root gate"
        unit = unit_of(gate, drivers)
        if votes[gate] and unit in ("unnamed", "top level"):
            unit = votes[gate].most_common(1)[0][0]
        return unit + " leaf gates"

    classes = {}
    gates = {}
    for name, (master, pins) in cells.items():
        kind = found.get(name) or ("macro" if MACRO.match(master) else "logic")
        chain = above.get(name, ())
        if kind in GATES:
            gates[name] = (clean(pins.get("ENA", "")), behind[name])
            chain = chain + (name,)
        branch = branch_of(chain[0]) if chain else ""
        unit = unit_of(name, drivers) if kind.endswith("register") else ""
        classes[name] = (kind, branch, unit)
    return classes, gates


def read_cells(path):
    """Power of each cell {name: (internal, switching, leakage, total)} and the set of physical cells."""
    power = {}
    physical = set()
    with open(path) as text:
        for line in text:
            words = line.split()
            try:
                if len(words) != 6:
                    raise ValueError
                power[clean(words[0])] = tuple(float(word) for word in words[2:])
            except ValueError:
                raise gate_netlist.NetlistError(f"unparsed cell power line {line.strip()!r} in {path}")
            if PHYSICAL.match(words[1]):
                physical.add(clean(words[0]))
    return power, physical


def split(classes, power, physical):
    """Power in watts and cell counts by class, by (class, branch) and by (class, unit).

    Each table maps a key to [total, leakage, cells]. Raises NetlistError where the netlist and
    the cell power disagree.
    """
    missing = [name for name in classes if name not in power]
    if missing:
        raise gate_netlist.NetlistError(f"{len(missing)} netlist cells have no power line, the first {missing[0]}")
    extra = [name for name in power if name not in classes and name not in physical]
    if extra:
        raise gate_netlist.NetlistError(f"{len(extra)} cells with power are not in the netlist, the first {extra[0]}")
    tables = {"class": {}, "branch": {}, "unit": {}}
    for name, (kind, branch, unit) in classes.items():
        if kind == "macro":
            continue
        keys = {"class": kind, "branch": (kind, branch) if branch else None, "unit": (kind, unit) if unit else None}
        for table, key in keys.items():
            if key is not None:
                entry = tables[table].setdefault(key, [0.0, 0.0, 0])
                entry[0] += power[name][3]
                entry[1] += power[name][2]
                entry[2] += 1
    physical_watts = sum(power[name][3] for name in physical)
    return tables, physical_watts


def running(vcd_path, instances, classes):
    """Changes of each gate's clock output and each free register's output in a VCD window.

    Returns {gate: changes}, {register: changes}, both without the nets that never change, and
    the window length in ns. The first value of a net in the dump is not a change.
    """
    _, body, unit_ns, _, names = idle_power_vcd.read_header(vcd_path)
    watched = {}
    for master, name, pins in instances:
        name = clean(name)
        kind = classes[name][0]
        if kind in GATES:
            net = clean(pins.get("GCLK", ""))
        elif kind == "free register":
            net = clean(pins.get("QN", pins.get("Q", "")))
        else:
            continue
        if net not in names:
            raise gate_netlist.NetlistError(f"net {net} of {name} is missing from {vcd_path}")
        watched.setdefault(names[net][0].encode(), []).append(name)
    values = collections.Counter()
    first = last = None
    with open(vcd_path, "rb") as vcd:
        vcd.seek(body)
        for line in vcd:
            lead = line[:1]
            if lead and lead in b"01xzXZ":
                code = line[1:].strip()
                if code in watched:
                    values[code] += 1
            elif lead == b"#":
                stamp = int(line[1:])
                first = stamp if first is None else first
                last = stamp
    if first is None or last <= first:
        raise gate_netlist.NetlistError(f"{vcd_path} holds no time window")
    gates = {}
    registers = {}
    for code, count in values.items():
        for name in watched[code]:
            if count > 1:
                target = registers if classes[name][0] == "free register" else gates
                target[name] = count - 1
    return gates, registers, (last - first) * unit_ns
