#!/usr/bin/env python3
# Writes a copy of a scan netlist with the SE pin of its first scan flop tied low, for the scan shift check
# Usage: scan_shift_bad_input.py GOOD.v BAD.v
import re
import sys

with open(sys.argv[1]) as source:
    text = source.read()
match = re.search(r"SDFH\w+\s+\S+\s*\((?:[^;]*?)\.SE\(([^)]*)\)", text)
if not match:
    sys.exit("no scan flop with an SE pin found")
start, end = match.span(1)
text = text[:start] + "1'b0" + text[end:]
with open(sys.argv[2], "w") as bad:
    bad.write(text)
print(f"SE of the first scan flop tied low in {sys.argv[2]}")
