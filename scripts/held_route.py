#!/usr/bin/env python3
"""Routes an ECO's changed nets with every other wire held: the scratch DEF and the splice."""
import argparse
import json
import os
import re
import subprocess
import sys

WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
LEF_VIA = re.compile(r"^VIA(\d)(\d)$")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*) \)")


def split_def(path):
    """Returns the text before NETS, the net statements and the text after."""
    text = open(path).read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"held_route: {path}: no NETS section")
    body = text[start.end():end.start()]
    nets = []
    for statement in body.split(";"):
        if statement.strip().startswith("- "):
            nets.append(statement.strip())
    return text[:start.start()], nets, text[end.end():]


def parse_net(statement):
    """Name, connection text, property text and routing elements of a net."""
    name = statement.split()[1]
    parts = re.split(r"\s\+ (ROUTED|FIXED|COVER)\s", statement, maxsplit=1)
    head = parts[0]
    elements = []
    if len(parts) > 1:
        routing = parts[2]
        tail = ""
        # Properties may follow the routing.
        more = re.split(r"\s\+ (?=[A-Z])", routing, maxsplit=1)
        routing = more[0]
        if len(more) > 1:
            tail = " + " + more[1]
        head = head + tail
        elements = [" ".join(element.split()) for element in re.split(r"\sNEW\s", routing)]
    pins = re.findall(r"\( (\S+) (\S+) \)", head.split(" + ")[0])
    return name, head, elements, pins


def element_shapes(element):
    """Rectangles (layer, x1, y1, x2, y2) and vias (name, x, y) of a regular wiring element."""
    words = element.split()
    layer = words[0]
    if layer not in WIDTHS:
        sys.exit(f"held_route: unknown layer in: {element}")
    half = WIDTHS[layer] // 2
    rest = element[len(layer):].replace("TAPER", "")
    rects = []
    vias = []
    points = []
    position = 0
    tokens = re.findall(r"\( [^()]* \)|\S+", rest)
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token.startswith("("):
            values = token.strip("()").split()
            if len(values) != 2:
                sys.exit(f"held_route: unread point {token} in: {element}")
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
        elif token == "RECT":
            box = tokens[index + 1].strip("()").split()
            x, y = points[-1]
            dx1, dy1, dx2, dy2 = (int(value) for value in box)
            rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
            index += 1
        elif token.startswith("MASK"):
            sys.exit(f"held_route: masks are not handled: {element}")
        else:
            x, y = points[-1]
            vias.append((token, x, y))
        index += 1
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if x1 != x2 and y1 != y2:
            sys.exit(f"held_route: diagonal segment in: {element}")
        rects.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return rects, vias


def special_wiring(elements):
    lines = []
    for element in elements:
        rects, vias = element_shapes(element)
        for layer, x1, y1, x2, y2 in rects:
            lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        for name, x, y in vias:
            layer = via_bottom(name)
            lines.append(f"      + ROUTED {layer} 0 ( {x} {y} ) {name}")
    return lines


def via_bottom(name):
    match = LEF_VIA.match(name)
    if match:
        return f"M{match.group(1)}"
    sys.exit(f"held_route: via {name} is not a library via")


VIA_ENCLOSURES_ALL = {
    "VIA12": {"M1": (-9, -11, 9, 11), "M2": (-14, -9, 14, 9)},
    "VIA23": {"M2": (-14, -9, 14, 9), "M3": (-9, -14, 9, 14)},
    "VIA34": {"M3": (-9, -17, 9, 17), "M4": (-20, -12, 20, 12)},
    "VIA45": {"M4": (-23, -12, 23, 12), "M5": (-12, -23, 12, 23)},
    "VIA56": {"M5": (-12, -14, 12, 14), "M6": (-16, -16, 16, 16)},
    "VIA67": {"M6": (-16, -16, 16, 16), "M7": (-16, -16, 16, 16)},
    "VIA78": {"M7": (-16, -16, 16, 16), "M8": (-20, -20, 20, 20)},
    "VIA89": {"M8": (-20, -20, 20, 20), "M9": (-20, -20, 20, 20)},
}
VIA_ENCLOSURES = {
    "VIA12": {"M1": (-9, -11, 9, 11), "M2": (-14, -9, 14, 9)},
    "VIA23": {"M2": (-14, -9, 14, 9), "M3": (-9, -14, 9, 14)},
}


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


def at_pin(element, pin_shapes):
    """True for an element whose M1 or M2 shape touches a shape of one of the pins."""
    layer = element.split()[0]
    if layer not in ("M1", "M2"):
        return False
    rects, vias = element_shapes(element)
    shapes = [(shape_layer, (x1, y1, x2, y2)) for shape_layer, x1, y1, x2, y2 in rects]
    for name, x, y in vias:
        for via_layer, (dx1, dy1, dx2, dy2) in VIA_ENCLOSURES.get(name, {}).items():
            shapes.append((via_layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
    for shape_layer, box in shapes:
        for pin_layer, pin_box in pin_shapes:
            if shape_layer == pin_layer and overlaps(box, pin_box):
                return True
    return False


def read_macros(paths, masters):
    """Pin shapes on M1 and M2 of the named masters, in database units from the cell origin."""
    pins = {}
    sizes = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] if words[1] in masters else None
                pin = None
            elif macro and words[0] == "SIZE":
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "LAYER":
                layer = words[1]
            elif macro and pin and words[0] == "RECT" and layer in ("M1", "M2"):
                box = tuple(round(float(value) * 1000) for value in words[1:5])
                pins.setdefault((macro, pin), []).append((layer, box))
            elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins, sizes


def placed_shapes(shapes, size, x, y, orient):
    width, height = size
    placed = []
    for layer, (x1, y1, x2, y2) in shapes:
        if orient == "N":
            box = (x + x1, y + y1, x + x2, y + y2)
        elif orient == "FS":
            box = (x + x1, y + height - y2, x + x2, y + height - y1)
        elif orient == "S":
            box = (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
        elif orient == "FN":
            box = (x + width - x2, y + y1, x + width - x1, y + y2)
        else:
            sys.exit(f"held_route: orientation {orient} is not handled")
        placed.append((layer, box))
    return placed


def read_components(text):
    cells = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for match in pattern.finditer(text):
        name, master, x, y, orient = match.groups()
        cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
    return cells


def element_pieces(element):
    """The metal shapes of an element, with the vias' enclosures on both metals."""
    rects, vias = element_shapes(element)
    pieces = [(layer, (x1, y1, x2, y2)) for layer, x1, y1, x2, y2 in rects]
    for name, x, y in vias:
        for via_layer, (dx1, dy1, dx2, dy2) in VIA_ENCLOSURES_ALL.get(name, {}).items():
            pieces.append((via_layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
    return pieces


def touches(first, second):
    return first[0] <= second[2] and first[2] >= second[0] and first[1] <= second[3] and first[3] >= second[1]


def remove_islands(elements, pin_shapes, layers):
    """Removes the pieces of wire that no longer reach a pin, where they lie on the given layers."""
    pieces = [element_pieces(element) for element in elements]

    def linked(index, other):
        return any(layer == other_layer and touches(box, other_box)
                   for layer, box in pieces[index] for other_layer, other_box in pieces[other])

    reached = {index for index in range(len(elements))
               if any(layer == pin_layer and touches(box, pin_box)
                      for layer, box in pieces[index] for pin_layer, pin_box in pin_shapes)}
    frontier = list(reached)
    while frontier:
        index = frontier.pop()
        for other in range(len(elements)):
            if other not in reached and linked(index, other):
                reached.add(other)
                frontier.append(other)
    kept = []
    removed = []
    for index, element in enumerate(elements):
        if index in reached or not all(layer in layers for layer, _ in pieces[index]):
            kept.append(element)
        else:
            removed.append(element)
    return kept, removed


MIN_AREA = 666  # nm2 on M1 to M3, from the technology LEF


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if any(box[0] <= x1 and box[2] >= x2 and box[1] <= y1 and box[3] >= y2 for box in boxes):
                area += (x2 - x1) * (y2 - y1)
    return area


def remove_small_pieces(elements, pin_shapes, layers):
    """Removes the elements that leave a piece of metal below the minimum area on the given layers.

    A piece that touches one of the net's pins is never small, since the pin's metal counts.
    """
    removed = []
    while True:
        pieces = [element_pieces(element) for element in elements]
        small = None
        for layer in layers:
            shapes = [(index, box) for index, element_pieces_ in enumerate(pieces)
                      for piece_layer, box in element_pieces_ if piece_layer == layer]
            shapes += [(None, box) for pin_layer, box in pin_shapes if pin_layer == layer]
            seen = set()
            for start in range(len(shapes)):
                if start in seen:
                    continue
                island = {start}
                frontier = [start]
                while frontier:
                    current = frontier.pop()
                    for other in range(len(shapes)):
                        if other not in island and touches(shapes[current][1], shapes[other][1]):
                            island.add(other)
                            frontier.append(other)
                seen |= island
                owners = {shapes[item][0] for item in island}
                if None not in owners and union_area([shapes[item][1] for item in island]) < MIN_AREA:
                    if all(all(piece_layer in layers for piece_layer, _ in pieces[owner]) for owner in owners):
                        small = owners
                        break
            if small:
                break
        if not small:
            return elements, removed
        removed += [elements[index] for index in sorted(small)]
        elements = [element for index, element in enumerate(elements) if index not in small]


def read_pins(path):
    boxes = {}
    for line in open(path):
        net, inst, pin, box = line.rstrip("\n").split("\t")
        boxes[(inst.replace("\\", ""), pin)] = [int(value) for value in box.split()]
    return boxes


def prepare(args, quiet=False):
    _, start_nets, _ = split_def(args.start)
    before, nets, after = split_def(args.edited)
    start = {}
    for statement in start_nets:
        name, _, elements, pins = parse_net(statement)
        start[name] = (set(pins), elements)
    boxes = read_pins(args.pins)
    cells = read_components(before)
    macros, sizes = read_macros(args.lef, {master for master, _, _, _ in cells.values()})

    def shapes_of(pins):
        found = []
        for inst, pin in pins:
            master, x, y, orient = cells[inst.replace("\\", "")]
            if (master, pin) not in macros:
                sys.exit(f"held_route: no shapes for {master}/{pin}")
            found.extend(placed_shapes(macros[(master, pin)], sizes[master], x, y, orient))
        return found

    plan = {}
    routed = []
    held = []
    for statement in nets:
        name, head, elements, pins = parse_net(statement)
        pins_now = set(pins)
        if name in start and start[name][0] == pins_now:
            held.append((name, head, elements))
            continue
        old_pins, _ = start.get(name, (set(), []))
        added = sorted(pins_now - old_pins)
        removed = sorted(old_pins - pins_now)
        kept = sorted(pins_now & old_pins)
        removed_shapes = shapes_of(removed)
        cut = [element for element in elements if at_pin(element, removed_shapes)]
        left = [element for element in elements if element not in cut]
        if removed:
            left, trimmed = remove_islands(left, shapes_of(kept), args.trim_layers)
            cut += trimmed
            left, trimmed = remove_small_pieces(left, shapes_of(kept), args.trim_layers)
            cut += trimmed
        entry = {"added": added, "removed": removed, "cut": cut, "left": left}
        if added:
            anchor = []
            kept = [pin for pin in kept if f"{pin[0].replace(chr(92), '')}/{pin[1]}" not in args.exclude]
            if kept:
                centre_x = sum((boxes[(i.replace("\\", ""), p)][0]) for i, p in added) / len(added)
                centre_y = sum((boxes[(i.replace("\\", ""), p)][1]) for i, p in added) / len(added)
                anchor = [min(kept, key=lambda pin: abs(boxes[(pin[0].replace("\\", ""), pin[1])][0] - centre_x)
                              + abs(boxes[(pin[0].replace("\\", ""), pin[1])][1] - centre_y))]
            entry["anchor"] = anchor
            # The anchor's own first via is left out of the scratch, so that
            # the router can reach the pin; the final wiring keeps it.
            anchor_shapes = [shape for shape in shapes_of(anchor) if shape[0] == "M1"]
            opened = [element for element in left
                      if element.split()[0] == "M1" and at_pin(element, anchor_shapes)]
            entry["opened"] = opened
            connections = " ".join(f"( {inst} {pin} )" for inst, pin in anchor + added)
            routed.append(f"- {name} {connections} + USE SIGNAL")
        scratch_left = [element for element in left if element not in entry.get("opened", [])]
        if scratch_left:
            held.append((name + "__held", f"- {name}__held", scratch_left))
        plan[name] = entry
    special = []
    for name, head, elements in held:
        connections = head if not name.endswith("__held") else f"- {name}"
        connections = re.sub(r"\s+\+ (ROUTED|FIXED|COVER).*", "", connections)
        connections = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", connections)
        lines = [connections] + special_wiring(elements)
        special.append("\n".join(lines) + " ;")
    text = before
    text = text.replace("END SPECIALNETS\n", "\n".join(special) + "\nEND SPECIALNETS\n", 1)
    count = re.search(r"^SPECIALNETS (\d+) ;", text, re.M)
    text = text.replace(count.group(0), f"SPECIALNETS {int(count.group(1)) + len(special)} ;", 1)
    text += f"NETS {len(routed)} ;\n" + "".join(f"{statement} ;\n" for statement in routed) + "END NETS\n" + after
    open(args.scratch, "w").write(text)
    json.dump(plan, open(args.plan, "w"), indent=1)
    print(f"held_route: {len(held)} nets held, {len(routed)} routed, {sum(len(e['cut']) for e in plan.values())} "
          f"elements cut at removed pins")
    return plan


def splice(args):
    before, nets, after = split_def(args.edited)
    _, routed_nets, _ = split_def(args.routed)
    plan = json.load(open(args.plan))
    routed = {}
    for statement in routed_nets:
        name, _, elements, _ = parse_net(statement)
        routed[name] = elements
    out = []
    for statement in nets:
        name, head, elements, pins = parse_net(statement)
        if name not in plan:
            out.append(statement)
            continue
        entry = plan[name]
        wiring = entry["left"] + routed.get(name, [])
        if entry["added"] and name not in routed:
            sys.exit(f"held_route: net {name} was not routed")
        connections = re.sub(r"\s+\+ (ROUTED|FIXED|COVER).*", "", head)
        if wiring:
            statement = connections + "\n      + ROUTED " + "\n      NEW ".join(wiring)
        else:
            statement = connections
        out.append(statement)
    text = before + f"NETS {len(out)} ;\n" + "".join(f"    {statement} ;\n" for statement in out) + "END NETS\n" + after
    open(args.final, "w").write(text)
    print(f"held_route: {len(plan)} nets spliced")


def route(args):
    """Prepares, routes and checks until the new wires touch no other net, then splices."""
    args.exclude = list(args.exclude)
    for attempt in range(1, args.attempts + 1):
        plan = prepare(args)
        log = f"{args.work}/route_{attempt}.log"
        command = f"{args.router} {args.script} > {log} 2>&1"
        status = subprocess.run(command, shell=True, env=dict(os.environ, ECO_SCRATCH=args.scratch,
                                ECO_ROUTED=args.routed, ECO_DRC=args.drc)).returncode
        text = open(log).read()
        shut = sorted(set(re.findall(r"No access point for (\S+) ", text)))
        touching = []
        if status == 0:
            for block in open(args.drc).read().split("violation type:")[1:]:
                nets = re.findall(r"net:(\S+)", block)
                routed = [net for net in nets if net in plan]
                others = [net for net in nets if net not in plan and not net.endswith("__held")]
                if routed and others:
                    touching.append(block.split("\n")[0].strip() + " " + " ".join(routed + others))
                    for net in routed:
                        shut.extend(f"{inst.replace(chr(92), '')}/{pin}" for inst, pin in plan[net].get("anchor", []))
        shut = sorted(set(shut) - set(args.exclude))
        print(f"held_route: attempt {attempt}: router status {status}, {len(touching)} violations against other "
              f"nets, anchors given up: {' '.join(shut) or 'none'}")
        for line in touching:
            print(f"  {line}")
        if status == 0 and not touching:
            args.final_plan = plan
            break
        if not shut:
            sys.exit("held_route: the route fails and no anchor is left to change")
        args.exclude.extend(shut)
    else:
        sys.exit(f"held_route: no clean route in {args.attempts} attempts")
    args.edited_def = args.edited
    splice(argparse.Namespace(edited=args.edited, routed=args.routed, plan=args.plan, final=args.final))
    for name, entry in sorted(args.final_plan.items()):
        if entry.get("anchor"):
            inst, pin = entry["anchor"][0]
            print(f"held_route: {name} joined at {inst.replace(chr(92), '')}/{pin}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--start", required=True)
    first.add_argument("--edited", required=True)
    first.add_argument("--pins", required=True)
    first.add_argument("--scratch", required=True)
    first.add_argument("--plan", required=True)
    first.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the pin shapes")
    first.add_argument("--exclude", nargs="*", default=[], help="pins (CELL/PIN) not to take as anchors")
    first.add_argument("--trim-layers", nargs="*", default=["M1", "M2", "M3"])
    second = commands.add_parser("splice")
    second.add_argument("--edited", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--plan", required=True)
    second.add_argument("--final", required=True)
    third = commands.add_parser("route")
    for option in ("--start", "--edited", "--pins", "--scratch", "--plan", "--routed", "--drc", "--final",
                   "--router", "--script", "--work"):
        third.add_argument(option, required=True)
    third.add_argument("--lef", nargs="+", required=True)
    third.add_argument("--exclude", nargs="*", default=[])
    third.add_argument("--attempts", type=int, default=8)
    third.add_argument("--trim-layers", nargs="*", default=["M1", "M2", "M3"])
    args = parser.parse_args()
    {"prepare": prepare, "splice": splice, "route": route}[args.command](args)


if __name__ == "__main__":
    main()
