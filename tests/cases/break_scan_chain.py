#!/usr/bin/env python3
"""Deliberate test bug: a copy of the netlist with one scan chain cut in the middle."""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import scan_chains  # noqa: E402

source, target = sys.argv[1], sys.argv[2]
chain = int(sys.argv[3]) if len(sys.argv) > 3 else 5

flops = scan_chains.chains(source)[chain][1]
victim = flops[len(flops) // 2]

text = open(source).read()
match = re.search(r"^\s*\w+\s+\\?" + re.escape(victim) + r"\s*\(", text, re.M)
if not match:
    sys.exit(f"{victim}: not in {source}")
start = match.start()
end = text.index(");", start)
cell, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"{victim}: no single SI pin")
with open(target, "w") as handle:
    handle.write(text[:start] + cell + text[end:])
print(f"chain {chain} cut before flop {len(flops) // 2} of {len(flops)} ({victim})")
