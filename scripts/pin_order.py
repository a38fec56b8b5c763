#!/usr/bin/env python3
"""Print the pin order of a routed block from its DEF."""
import argparse
import re
import sys

DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", re.M)
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;", re.M)
PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(.*?);\s*$", re.M | re.S)
DIRECTION = re.compile(r"\+ DIRECTION (\w+)")
SHAPE = re.compile(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
LOCATION = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")

EDGE_ORDER = ("north", "east", "south", "west", "core")


def pins_section(path):
    text = open(path).read()
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    return text[:start], text[start:end]


def read_pins(path):
    head, section = pins_section(path)
    scale = int(UNITS.search(head).group(1))
    die = [int(value) for value in DIE.search(head).groups()]
    shapes = []
    for name, body in PIN.findall(section):
        direction = DIRECTION.search(body).group(1).lower()
        x, y, orientation = LOCATION.search(body).groups()
        if orientation != "N":
            sys.exit(f"pin_order: {name} is placed {orientation}, only N is read")
        for layer, *corners in SHAPE.findall(body):
            left, bottom, right, top = (int(value) for value in corners)
            shapes.append((name, direction, layer,
                           (left + int(x), bottom + int(y), right + int(x), top + int(y))))
    return scale, die, shapes


def edge_of(box, die):
    left, bottom, right, top = box
    die_left, die_bottom, die_right, die_top = die
    if top == die_top and bottom > die_bottom:
        return "north"
    if bottom == die_bottom and top < die_top:
        return "south"
    if left == die_left:
        return "west"
    if right == die_right:
        return "east"
    return "core"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--output", help="write the table here instead of printing it")
    parser.add_argument("--header", help="comment line put above the table")
    arguments = parser.parse_args()

    scale, die, shapes = read_pins(arguments.def_file)
    rows = []
    for name, direction, layer, box in shapes:
        left, bottom, right, top = box
        edge = edge_of(box, die)
        # Edge pins run along their edge, supply straps along y.
        width = right - left if edge in ("north", "south", "core") else top - bottom
        along = (left + right) / 2 if edge in ("north", "south", "core") else (bottom + top) / 2
        rows.append([edge, along, name, direction, layer, (left + right) / 2, (bottom + top) / 2, width])

    rows.sort(key=lambda row: (EDGE_ORDER.index(row[0]), row[1], row[2]))
    counts = {}
    lines = []
    if arguments.header:
        lines.append(f"# {arguments.header}")
    lines.append(f"{'pin':<18} {'direction':<9} {'edge':<6} {'position':>8} {'layer':<5}"
                 f" {'x_um':>9} {'y_um':>9} {'width_um':>8}")
    for edge, _, name, direction, layer, x, y, width in rows:
        counts[edge] = counts.get(edge, 0) + 1
        lines.append(f"{name:<18} {direction:<9} {edge:<6} {counts[edge]:>8} {layer:<5}"
                     f" {x / scale:>9.3f} {y / scale:>9.3f} {width / scale:>8.3f}")

    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    summary = ", ".join(f"{counts[edge]} {edge}" for edge in EDGE_ORDER if edge in counts)
    print(f"pin_order: {len(rows)} pin shapes ({summary})", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
