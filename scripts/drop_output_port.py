#!/usr/bin/env python3
"""Turn an output port of a flat Verilog netlist into an internal wire."""
import re
import sys

source, target, port = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

header_end = text.index(");") + 2
header = text[:header_end]
body = text[header_end:]

names = [name.strip() for name in header[header.index("(") + 1:-2].split(",")]
if port not in names:
    sys.exit(f"{source}: no port {port}")
names.remove(port)
module = header[:header.index("(")]
header = module + "(" + ",\n    ".join(names) + ");"

body, count = re.subn(r"^(\s*)output(\s+\[[^]]+\])?\s+" + re.escape(port) + r"\s*;",
                      lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};",
                      body, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{source}: no output declaration of {port}")

with open(target, "w") as handle:
    handle.write(header + body)
