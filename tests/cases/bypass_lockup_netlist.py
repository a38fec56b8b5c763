#!/usr/bin/env python3
"""Copy a netlist with the lockup latch of a chain bypassed: the latch output
is left open and its loads take the latch input net."""
import re
import sys

source, target, latch = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
cell = re.search(r"\b\w+\s+" + re.escape(latch) + r"\s*\((.*?)\);", text, re.S)
if not cell:
    sys.exit(f"bypass_lockup_netlist: no cell {latch}")
pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", cell.group(1)))
data, output = pins["D"], pins["Q"]
head = text[:cell.start()]
body = cell.group(0).replace(f".Q({output})", ".Q()")
tail = text[cell.end():]
escaped = re.escape(output)
head = re.sub(r"\.(\w+)\(" + escaped + r"\)", lambda m: f".{m.group(1)}({data})", head)
tail = re.sub(r"\.(\w+)\(" + escaped + r"\)", lambda m: f".{m.group(1)}({data})", tail)
open(target, "w").write(head + body + tail)
print(f"bypass_lockup_netlist: loads of {output} moved to {data}")
