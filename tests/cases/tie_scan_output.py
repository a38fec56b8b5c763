#!/usr/bin/env python3
"""Deliberate test bug: a copy of the netlist with the test-mode input of one scan output gate tied low."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
chain = int(sys.argv[3]) if len(sys.argv) > 3 else 13
gate = f"g_scan_out[{chain}].u_gate.u_and"

text = open(source).read()
match = re.search(r"^\s*\w+\s+\\" + re.escape(gate) + r"\s*\(", text, re.M)
if not match:
    sys.exit(f"{gate}: not in {source}")
start = match.start()
end = text.index(");", start)
cell, count = re.subn(r"\.B\([^()]*\)", ".B(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"{gate}: no single B pin")
with open(target, "w") as handle:
    handle.write(text[:start] + cell + text[end:])
print(f"chain {chain}: scan_mode input of {gate} tied low")
