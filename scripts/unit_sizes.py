#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import re
import subprocess
import sys
import tempfile

instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
outputs = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN", "rd_out", "rdata_out"}

ROWS = [
    ("ingest", {"u_ingest"}),
    ("xbar", {"u_xbar"}),
    ("predictor", {"u_predictor"}),
    ("replay", {"u_replay"}),
    ("relock", {"u_relock"}),
    ("drain", {"u_drain"}),
    ("regs, apb_bridge", {"u_regs", "u_apb_bridge"}),
]

# Layout kinds, by master or by the name that the flow gives an added cell
KINDS = [
    ("scan flops", lambda master, name: master.startswith(("SDFH", "SDFL"))),
    ("clock tree", lambda master, name: name.startswith(("clkbuf_", "macro_clock_buffer_"))),
    ("hold buffers", lambda master, name: re.match(r"hold\d+$", name) is not None),
    ("repair buffers", lambda master, name: re.match(r"(rebuffer|split|wire|max_cap|max_length|load_slew)\d+$", name) is not None),
    ("repair remaps", lambda master, name: re.match(r"remap\d+$", name) is not None),
    ("port buffers", lambda master, name: re.match(r"(input|output|scan_port_buffer_)\d+$", name) is not None),
    ("ECO cells", lambda master, name: name.startswith("eco_")),
]

RELOCK_PARTS = [
    ("branch metrics", "u_branch"),
    ("ACS", "u_acs"),
    ("correlations", "u_correlator"),
    ("fit divider", "u_fit.u_divider"),
    ("fit, rest", "u_fit"),
    ("restore divider", "u_restore.u_reciprocal"),
    ("restore, rest", "u_restore"),
    ("pattern FIFO", "u_pattern"),
    ("decision", "u_decide"),
    ("relock control", "control"),
]


def physical(master):
    return master.startswith(("FILLER", "TAPCELL", "DECAP"))


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    drives = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for master, name, pins in instance.findall(body):
        name = name.lstrip("\\")
        cells[name] = master
        for port, net in pin.findall(pins):
            if net:
                (drives if port in outputs else loads)[net].append(name)
    readers = collections.defaultdict(set)
    writers = collections.defaultdict(set)
    for net, drivers in drives.items():
        for driver in drivers:
            readers[driver].update(loads.get(net, []))
    for net, sinks in loads.items():
        for sink in sinks:
            writers[sink].update(drives.get(net, []))
    return cells, readers, writers


def assign_units(netlist, folder):
    unit_file = os.path.join(folder, os.path.basename(netlist) + ".units")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "unit_cells.py")
    subprocess.run([sys.executable, script, netlist, unit_file], check=True, stdout=subprocess.DEVNULL)
    units = {}
    for line in open(unit_file):
        name, unit = line.rsplit(" ", 1)
        units[name] = unit.strip()
    return units


def row_of(unit):
    for row, members in ROWS:
        if unit in members:
            return row
    return "other"


def relock_part(name):
    levels = name.split(".")
    if len(levels) < 3 or not levels[1].startswith("u_"):
        return "control"
    if levels[1] in ("u_fit", "u_restore") and len(levels) > 3 and levels[2].startswith("u_"):
        return levels[1] + "." + levels[2]
    return levels[1]


def split_relock(members, readers, writers):
    # Registers carry their submodule in their names. Gates take the part of
    # their neighbours inside relock, readers first, as unit_cells.py does.
    parts = {name: (relock_part(name) if "." in name else None) for name in members}
    for neighbours in (readers, writers):
        changed = True
        while changed:
            changed = False
            for name in sorted(parts):
                if parts[name] is not None:
                    continue
                votes = collections.Counter(parts[other] for other in sorted(neighbours[name]) if parts.get(other))
                if votes:
                    parts[name] = votes.most_common(1)[0][0]
                    changed = True
    return {name: part or "control" for name, part in parts.items()}


def count(netlist, folder, layout, masters):
    cells, readers, writers = read_netlist(netlist)
    units = assign_units(netlist, folder)
    missing = set(cells) - set(units)
    if missing:
        sys.exit(f"unit_sizes: {len(missing)} cells of {netlist} have no unit, such as {sorted(missing)[0]}")
    rows = collections.Counter()
    kinds = collections.defaultdict(collections.Counter)
    excluded = collections.Counter()
    relock = [name for name in cells if units[name] == "u_relock"]
    parts = split_relock(relock, readers, writers)
    relock_counts = collections.Counter()
    for name, master in cells.items():
        if master.startswith("fake"):
            excluded["macros"] += 1
            continue
        if physical(master):
            excluded["fill and tap cells"] += 1
            continue
        if name.startswith("spare_"):
            excluded["spare cells"] += 1
            continue
        if not fnmatch.fnmatchcase(master, masters):
            excluded[f"cells of other masters than {masters}"] += 1
            continue
        row = row_of(units[name])
        rows[row] += 1
        if row == "relock":
            relock_counts[parts[name]] += 1
        if layout:
            kind = next((label for label, test in KINDS if test(master, name)), "logic")
            kinds[row][kind] += 1
    for row, _ in ROWS:
        if rows[row] == 0 and masters == "*":
            sys.exit(f"unit_sizes: no cells of {row} in {netlist}; is it the flat netlist of the block?")
    return rows, kinds, excluded, relock_counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synthesis", help="flat netlist of synthesis")
    parser.add_argument("layout", help="routed netlist")
    parser.add_argument("--masters", default="*", help="count only cells of these masters, such as '*_SL'")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        synth_rows, _, synth_excluded, synth_relock = count(args.synthesis, folder, False, args.masters)
        layout_rows, layout_kinds, layout_excluded, layout_relock = count(args.layout, folder, True, args.masters)

    # UNITS
    names = [row for row, _ in ROWS] + ["other"]
    kind_names = [label for label, _ in KINDS] + ["logic"]
    print(f"{'unit':18s} {'synth':>7s} {'layout':>7s} " + " ".join(f"{label:>14s}" for label in kind_names))
    for row in names + ["total"]:
        if row == "total":
            synth, layout = sum(synth_rows.values()), sum(layout_rows.values())
            kinds = sum(layout_kinds.values(), collections.Counter())
        else:
            synth, layout, kinds = synth_rows[row], layout_rows[row], layout_kinds[row]
        print(f"{row:18s} {synth:7d} {layout:7d} " + " ".join(f"{kinds[label]:14d}" for label in kind_names))
    for label, excluded in (("synthesis", synth_excluded), ("layout", layout_excluded)):
        print(f"left out of {label}: " + ", ".join(f"{value} {key}" for key, value in sorted(excluded.items())))

    # RELOCK PARTS
    print()
    print(f"{'relock part':18s} {'synth':>7s} {'layout':>7s}")
    for label, part in RELOCK_PARTS:
        print(f"{label:18s} {synth_relock[part]:7d} {layout_relock[part]:7d}")
    print(f"{'relock':18s} {sum(synth_relock.values()):7d} {sum(layout_relock.values()):7d}")


if __name__ == "__main__":
    main()
