#!/usr/bin/env python3
"""Lists what a layout change touched: cells, nets and the layers of their wires."""
import argparse
import collections
import re
import sys

SECTIONS = ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "VIAS")
LEF_VIA = re.compile(r"VIA(\d)(\d)")


def read_def(path):
    sections = {}
    other = []
    current = None
    body = []
    with open(path) as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if current is None and word in SECTIONS:
                current = word
                body = []
                continue
            if current is not None and line.startswith("END " + current):
                sections[current] = body
                current = None
                continue
            if current is not None:
                body.append(line)
            else:
                other.append(line)
    if current is not None:
        sys.exit(f"layout_changes: {path}: section {current} has no end")
    for name in ("COMPONENTS", "NETS"):
        if name not in sections:
            sys.exit(f"layout_changes: {path}: no {name} section")
    return sections, other


def statements(lines):
    text = "".join(lines)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("- "):
            yield statement


def read_components(lines):
    cells = {}
    pattern = re.compile(r"^- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    for statement in statements(lines):
        match = pattern.match(statement)
        if not match:
            sys.exit(f"layout_changes: unplaced or unread component: {statement[:80]}")
        name, master, status, x, y, orient = match.groups()
        cells[name] = (master, status, int(x), int(y), orient)
    return cells


def via_layers(vias):
    layers = {}
    for statement in statements(vias):
        name = statement.split()[1]
        found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if found:
            layers[name] = list(found.groups())
        else:
            layers[name] = sorted(set(re.findall(r"\+ RECT (\S+)", statement)))
    return layers


def net_wiring(lines):
    nets = {}
    for statement in statements(lines):
        name = statement.split()[1]
        routed = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) | NEW ", statement)
        connections = routed[0]
        elements = collections.Counter(element.strip() for element in routed[1:])
        pins = tuple(sorted(re.findall(r"\( (\S+ \S+) \)", connections.split(" + ")[0])))
        nets[name] = (pins, elements)
    return nets


def element_layers(element, vias):
    words = element.split()
    layers = {words[0]}
    for word in words[1:]:
        if word in vias:
            layers.update(vias[word])
        else:
            match = LEF_VIA.match(word)
            if match:
                low, high = match.groups()
                layers.update({f"M{low}", f"V{low}", f"M{high}"})
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--list", action="store_true", help="print every changed net")
    args = parser.parse_args()

    start, start_other = read_def(args.start)
    final, final_other = read_def(args.final)

    start_cells = read_components(start["COMPONENTS"])
    final_cells = read_components(final["COMPONENTS"])
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    common = set(start_cells) & set(final_cells)
    resized = sorted(name for name in common if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in common if start_cells[name][1:] != final_cells[name][1:])

    vias = via_layers(start.get("VIAS", []) + final.get("VIAS", []))
    start_nets = net_wiring(start["NETS"])
    final_nets = net_wiring(final["NETS"])
    layer_shapes = collections.Counter()
    rewired = []
    rerouted = []
    for name in sorted(set(start_nets) | set(final_nets)):
        before = start_nets.get(name, ((), collections.Counter()))
        after = final_nets.get(name, ((), collections.Counter()))
        if before[0] != after[0]:
            rewired.append(name)
        if before[1] == after[1]:
            continue
        difference = (after[1] - before[1]) + (before[1] - after[1])
        layers = set()
        for element, count in difference.items():
            for layer in element_layers(element, vias):
                layer_shapes[layer] += count
                layers.add(layer)
        rerouted.append((name, sorted(layers), sum(difference.values())))

    special_same = start.get("SPECIALNETS") == final.get("SPECIALNETS")
    pins_same = start.get("PINS") == final.get("PINS")
    other_same = [line for line in start_other if not line.startswith("#")] == \
                 [line for line in final_other if not line.startswith("#")]

    print(f"cells: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved or restatused")
    for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:20]:
            print(f"  {title} {name}")
    print(f"nets: {len(rewired)} with other pins, {len(rerouted)} with other wires")
    print(f"special nets {'unchanged' if special_same else 'CHANGED'}, pins {'unchanged' if pins_same else 'CHANGED'}, "
          f"header and rows {'unchanged' if other_same else 'CHANGED'}")
    order = sorted(layer_shapes, key=lambda layer: (int(layer[1:]), layer[0] == "M"))
    print("layers with changed shapes: " + (", ".join(f"{layer} {layer_shapes[layer]}" for layer in order) or "none"))
    if args.list:
        for name, layers, count in rerouted:
            print(f"  net {name}: {count} elements on {' '.join(layers)}")


if __name__ == "__main__":
    main()
