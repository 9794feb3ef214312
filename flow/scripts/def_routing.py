#!/usr/bin/env python3
"""Regular-net routing in a DEF: list its patch rectangles, or splice routed nets into another DEF.

    def_routing.py patches IN.def OUT.txt
        one line per patch rectangle (RECT) of a regular net: net layer x1 y1 x2 y2, in database units
    def_routing.py splice BASE.def ROUTED.def NETS.txt OUT.def
        BASE.def with the statement of every net named in NETS.txt taken from ROUTED.def

Any statement or routing token that cannot be read stops the script with an error.
"""
import re
import sys

TOKEN = re.compile(r'\(|\)|[^\s()]+')


def net_statements(path):
    """Yield (name, text) for every statement of the NETS section, and check that the section ends."""
    in_nets = False
    lines = []
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                if line.startswith('NETS '):
                    in_nets = True
                continue
            if line.startswith('END NETS'):
                if lines:
                    raise SystemExit(f'{path}: NETS ends inside a statement')
                return
            lines.append(line)
            if line.rstrip().endswith(';'):
                text = ''.join(lines)
                lines = []
                fields = text.split()
                if fields[0] != '-':
                    raise SystemExit(f'{path}: unparsed net statement {fields[:3]}')
                yield fields[1], text
    raise SystemExit(f'{path}: no complete NETS section')


def patches(def_path, out_path):
    count = 0
    with open(out_path, 'w') as out:
        for net, text in net_statements(def_path):
            tokens = TOKEN.findall(text)
            layer = None
            last = None
            routing = False
            i = 2
            while i < len(tokens):
                token = tokens[i]
                if token in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD', 'NEW') and (tokens[i - 1] == '+' or token == 'NEW'):
                    routing = True
                    layer = tokens[i + 1]
                    last = None
                    i += 2
                    continue
                if not routing or token in ('+', ';'):
                    if token == '+' and tokens[i + 1] not in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
                        routing = False
                    i += 1
                    continue
                if token == 'RECT':
                    if tokens[i + 1] != '(' or tokens[i + 6] != ')' or last is None:
                        raise SystemExit(f'{def_path}: unparsed RECT in {net}')
                    box = [int(value) for value in tokens[i + 2:i + 6]]
                    out.write(f'{net} {layer} {last[0] + box[0]} {last[1] + box[1]} {last[0] + box[2]} {last[1] + box[3]}\n')
                    count += 1
                    i += 7
                    continue
                if token in ('(', 'VIRTUAL'):
                    start = i + 1 if token == '(' else i + 2
                    if token == 'VIRTUAL' and tokens[i + 1] != '(':
                        raise SystemExit(f'{def_path}: unparsed VIRTUAL in {net}')
                    x, y = tokens[start], tokens[start + 1]
                    if last is None and '*' in (x, y):
                        raise SystemExit(f'{def_path}: unparsed point in {net}')
                    last = (last[0] if x == '*' else int(x), last[1] if y == '*' else int(y))
                    i = tokens.index(')', i) + 1
                    continue
                if token in ('MASK', 'STYLE', 'TAPERRULE'):
                    i += 2
                    continue
                # via names, TAPER, widths
                i += 1
    print(f'{count} patch rectangles')


def splice(base_path, routed_path, nets_path, out_path):
    with open(nets_path) as handle:
        wanted = {line.strip() for line in handle if line.strip()}
    routed = {name: text for name, text in net_statements(routed_path) if name in wanted}
    missing = wanted - routed.keys()
    if missing:
        raise SystemExit(f'{routed_path} lacks {len(missing)} nets, such as {sorted(missing)[0]}')
    for name, text in routed.items():
        if ' ROUTED ' not in text and '+ ROUTED' not in text:
            raise SystemExit(f'{routed_path}: net {name} has no routing')
    replaced = 0
    in_nets = False
    lines = []
    with open(base_path) as handle, open(out_path, 'w') as out:
        for line in handle:
            if not in_nets:
                out.write(line)
                in_nets = line.startswith('NETS ')
                continue
            if line.startswith('END NETS'):
                in_nets = False
                out.write(line)
                continue
            lines.append(line)
            if not line.rstrip().endswith(';'):
                continue
            text = ''.join(lines)
            lines = []
            name = text.split()[1]
            if name in routed:
                out.write(routed[name])
                replaced += 1
            else:
                out.write(text)
    if replaced != len(routed):
        raise SystemExit(f'{base_path}: {replaced} of {len(routed)} nets replaced')
    print(f'{replaced} nets spliced')


if __name__ == '__main__':
    if len(sys.argv) == 4 and sys.argv[1] == 'patches':
        patches(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 6 and sys.argv[1] == 'splice':
        splice(*sys.argv[2:])
    else:
        raise SystemExit(__doc__)
