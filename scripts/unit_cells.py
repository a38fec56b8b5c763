#!/usr/bin/env python3
"""Count the cells of a flat netlist by unit, and list the unit of each cell.

Registers and macros carry their unit in their names. Gates get the unit
that most of their neighbours have, taken first from the cells they drive,
so logic belongs to the unit that reads it.
"""
import collections
import re
import sys

netlist, unit_file = sys.argv[1], sys.argv[2]
text = open(netlist).read()
body = text[text.index(");") + 2:]

instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
outputs = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN", "rd_out", "rdata_out"}

units = {}
drives = collections.defaultdict(list)
loads = collections.defaultdict(list)
for master, name, pins in instance.findall(body):
    name = name.lstrip("\\")
    head = name.split(".")[0] if "." in name else ""
    units[name] = head if head.startswith(("u_", "g_")) else None
    for port, net in pin.findall(pins):
        if not net:
            continue
        (drives if port in outputs else loads)[net].append(name)

readers = collections.defaultdict(set)
writers = collections.defaultdict(set)
for net, drivers in drives.items():
    for driver in drivers:
        readers[driver].update(loads.get(net, []))
for net, sinks in loads.items():
    for sink in sinks:
        writers[sink].update(drives.get(net, []))

for neighbours in (readers, writers):
    changed = True
    while changed:
        changed = False
        for name, unit in units.items():
            if unit is not None:
                continue
            # Neighbours in name order, so that a tie goes the same way in
            # every run: the order of a set changes from one process to the next.
            votes = collections.Counter(units[other] for other in sorted(neighbours[name]) if units.get(other))
            if votes:
                units[name] = votes.most_common(1)[0][0]
                changed = True

with open(unit_file, "w") as handle:
    for name, unit in sorted(units.items()):
        handle.write(f"{name} {unit or 'top'}\n")

counts = collections.Counter(unit or "top" for unit in units.values())
for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
    print(f"{unit:16s} {count:7d}")
print(f"{'total':16s} {sum(counts.values()):7d}")
