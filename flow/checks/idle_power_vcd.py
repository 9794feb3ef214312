# VCD window of the netlist with its nets given to the cell pins, for OpenSTA

import os
import re

PORT_NAMES = {"clk", "rst_n", "cmd_tready", "cap_tvalid"}
TIMESCALES = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


class VcdError(Exception):
    pass


def read_header(path):
    """Header text, body offset, ns per time unit, and the scope holding the netlist's ports."""
    with open(path, "rb") as vcd:
        header = b""
        while b"$enddefinitions" not in header:
            chunk = vcd.read(1 << 20)
            if not chunk:
                raise VcdError(f"{path} has no $enddefinitions")
            header += chunk
    end = header.index(b"$enddefinitions")
    end = header.index(b"$end", end + len(b"$enddefinitions")) + len(b"$end")
    text = header[:end].decode(errors="replace")
    match = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", text)
    if not match or match.group(2) not in TIMESCALES:
        raise VcdError(f"{path}: no readable $timescale")
    unit_ns = int(match.group(1)) * TIMESCALES[match.group(2)]

    stack = []
    variables = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] == "$scope":
            stack.append(words[2])
        elif words and words[0] == "$upscope":
            stack.pop()
        elif len(words) >= 5 and words[0] == "$var":
            variables.setdefault(tuple(stack), {})[words[4]] = (words[3], int(words[2]))
    scopes = [scope for scope, names in variables.items() if PORT_NAMES <= set(names)]
    if not scopes:
        raise VcdError(f"{path}: no scope holds the netlist's ports")
    scope = max(scopes, key=len)
    return text, end, unit_ns, scope, variables[scope]


def cut_offset(path, start, end_time):
    """Offset of the first timestamp after end_time, by bisection over the time-ordered body."""
    size = os.path.getsize(path)
    stamp = re.compile(rb"\n#(\d+)\s")

    def first_stamp(offset):
        with open(path, "rb") as vcd:
            vcd.seek(offset)
            while True:
                chunk = vcd.read(1 << 16)
                if not chunk:
                    return None
                found = stamp.search(chunk)
                if found and found.end() < len(chunk):
                    return offset + found.start() + 1, int(found.group(1))
                offset += max(1, len(chunk) - 32)
                vcd.seek(offset)

    low, high = start, size
    while high - low > (1 << 16):
        middle = (low + high) // 2
        found = first_stamp(middle)
        if found is None or found[1] >= end_time:
            high = middle
        else:
            low = middle
    offset = low
    while True:
        found = first_stamp(offset)
        if found is None:
            return size, None
        if found[1] >= end_time:
            return found[0], found[1]
        offset = found[0]


def write_window(raw, target, instances, end_ns):
    """Copy raw up to end_ns with a scope for every cell, whose pins share their nets' codes.

    Returns the pin counts by kind, the start and end in ns and the scope in OpenSTA's form.
    """
    text, body, unit_ns, scope, names = read_header(raw)
    end_time = int(round(end_ns / unit_ns))
    with open(raw, "rb") as vcd:
        vcd.seek(body)
        head = vcd.read(1 << 16)
    first = re.search(rb"#(\d+)\s", head)
    if not first:
        raise VcdError(f"{raw}: no time stamp after the header")
    start_ns = int(first.group(1)) * unit_ns
    if end_time <= int(first.group(1)):
        raise VcdError(f"{raw} starts at {start_ns:.1f} ns, after the window end {end_ns:.1f} ns")
    cut, after = cut_offset(raw, body, end_time)
    if after is None:
        raise VcdError(f"{raw} ends before {end_ns:.1f} ns")

    # Cell scopes inside the netlist's scope
    lines = []
    counts = {"given": 0, "port": 0, "constant": 0, "missing": 0}
    for master, name, pins in instances:
        entries = []
        for pin, net in pins.items():
            net = net.lstrip("\\").strip()
            found = names.get(net)
            if found is not None and found[1] == 1:
                entries.append(f"$var wire 1 {found[0]} {pin} $end")
            elif re.match(r"(\d+'[bh][0-9a-fA-FxzXZ]+|)$", net):
                counts["constant"] += 1
            elif names.get(net.split("[")[0], ("", 1))[1] > 1:
                counts["port"] += 1
            else:
                counts["missing"] += 1
        if entries:
            counts["given"] += len(entries)
            lines.append(f"$scope module {name.lstrip(chr(92)).strip()} $end")
            lines.extend(entries)
            lines.append("$upscope $end")
    depth = 0
    insert = None
    stack = []
    header_lines = text.splitlines()
    for number, line in enumerate(header_lines):
        words = line.split()
        if len(words) >= 3 and words[0] == "$scope":
            stack.append(words[2])
            if tuple(stack) == scope:
                depth = len(stack)
        elif words and words[0] == "$upscope":
            if depth and len(stack) == depth and tuple(stack) == scope:
                insert = number
                break
            stack.pop()
    if insert is None:
        raise VcdError(f"{raw}: end of scope {'/'.join(scope)} not found")
    header_lines[insert:insert] = lines

    with open(target, "wb") as out, open(raw, "rb") as vcd:
        out.write(("\n".join(header_lines) + "\n").encode())
        vcd.seek(body)
        remaining = cut - body
        while remaining > 0:
            chunk = vcd.read(min(remaining, 1 << 24))
            if not chunk:
                break
            out.write(chunk)
            remaining -= len(chunk)
        out.write(f"\n#{end_time}\n".encode())
    return counts, start_ns, end_time * unit_ns, "/".join(scope)
