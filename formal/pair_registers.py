#!/usr/bin/env python3
import re
import sys

CHUNK = re.compile(r"(\\\S+|\$\S+)(?:\s+\[(\d+)(?::(\d+))?\])?|(\d+'[01xz-]+)")


def sigspec_width(sigspec, widths):
    text = sigspec.strip()
    if text.startswith("{"):
        text = text[1:-1]
    total = 0
    for match in CHUNK.finditer(text):
        if match.group(4):
            total += int(match.group(4).split("'")[0])
        elif match.group(2) is None:
            total += widths[match.group(1)]
        elif match.group(3) is None:
            total += 1
        else:
            total += int(match.group(2)) - int(match.group(3)) + 1
    return total


def partner(sigspec):
    if "original." not in sigspec:
        return None
    return sigspec.replace("\\original.", "\\mutant.")


def compare(label, left, right, width):
    return f"""  wire \\{label}.equal
  cell $eq \\{label}.compare
    parameter \\A_SIGNED 0
    parameter \\B_SIGNED 0
    parameter \\A_WIDTH {width}
    parameter \\B_WIDTH {width}
    parameter \\Y_WIDTH 1
    connect \\A {{ {left} }}
    connect \\B {{ {right} }}
    connect \\Y \\{label}.equal
  end
"""


# Registers are paired by name between the copies under original. and
# mutant. A pair that the mutant may make differ (the pattern) starts equal
# and is then free. Every other pair is shared: the mutant copy reads the
# original register, and its own next value is asserted equal to the
# original's in every step, so the sharing is proved and not assumed. Shared
# logic then merges, and the solver never compares two copies of a datapath.
def main(source, target, top, differ):
    pattern = re.compile(differ) if differ else None
    lines = open(source).read().split("\n")
    widths = {}
    cells = []
    module = None
    current = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            module = words[1]
        elif module != "\\" + top:
            continue
        elif words[0] == "wire":
            widths[words[-1]] = int(words[words.index("width") + 1]) if "width" in words else 1
        elif words[0] == "cell":
            current = {"type": words[1], "name": words[2], "ports": {}, "parameters": {}}
        elif words[0] == "parameter" and current is not None:
            current["parameters"][words[1]] = " ".join(words[2:])
        elif words[0] == "connect" and current is not None:
            current["ports"][words[1]] = (number, line.split(words[1], 1)[1].strip())
        elif words[0] == "end" and current is not None:
            cells.append(current)
            current = None

    for cell in cells:
        if cell["type"] not in ("$dff", "$anyinit") and cell["type"].startswith(("$dff", "$sdff", "$adff", "$aldff", "$dlatch", "$ff", "$sr")):
            sys.exit(f"pair_registers: {cell['name']} is a {cell['type']}; run dffunmap first")

    registers = {cell["ports"]["\\Q"][1]: cell for cell in cells if cell["type"] == "$dff"}
    start_left, start_right, start_width = [], [], 0
    next_left, next_right, next_width = [], [], 0
    rewired = {}
    extra_cells = []
    connects = []
    shared = 0
    for q_original, original in registers.items():
        q_mutant = partner(q_original)
        if q_mutant is None or q_mutant not in registers:
            continue
        mutant = registers[q_mutant]
        width = sigspec_width(q_original, widths)
        if pattern is not None and pattern.search(q_original):
            start_left.append(q_original)
            start_right.append(q_mutant)
            start_width += width
            continue
        number, _ = mutant["ports"]["\\Q"]
        free = f"\\pair_registers.unused{len(rewired)}"
        widths[free] = width
        rewired[number] = (free, width)
        connects.append(f"  connect {q_mutant} {q_original}")
        next_left.append(original["ports"]["\\D"][1])
        next_right.append(mutant["ports"]["\\D"][1])
        next_width += width
        shared += width

    # A multiplier of the mutant copy whose inputs equal those of its partner
    # in the original gives the partner's product. The mutant's own product is
    # still used when the inputs differ, so the circuit is unchanged, but the
    # solver no longer compares two multipliers bit by bit in the cycles in
    # which a register that may differ holds the same value in both copies.
    originals = {}
    for cell in cells:
        if cell["type"] == "$mul" and "\\original." in cell["ports"]["\\A"][1] + cell["ports"]["\\B"][1]:
            key = (cell["ports"]["\\A"][1], cell["ports"]["\\B"][1], tuple(sorted(cell["parameters"].items())))
            originals[key] = cell
    bypassed = 0
    for cell in cells:
        if cell["type"] != "$mul":
            continue
        a_mutant, b_mutant = cell["ports"]["\\A"][1], cell["ports"]["\\B"][1]
        key = (a_mutant.replace("\\mutant.", "\\original."), b_mutant.replace("\\mutant.", "\\original."),
               tuple(sorted(cell["parameters"].items())))
        if "\\mutant." not in a_mutant + b_mutant or key not in originals:
            continue
        a_original, b_original = originals[key]["ports"]["\\A"][1], originals[key]["ports"]["\\B"][1]
        y_original = originals[key]["ports"]["\\Y"][1]
        label = f"pair_registers.product{bypassed}"
        width = int(cell["parameters"]["\\Y_WIDTH"])
        input_width = int(cell["parameters"]["\\A_WIDTH"]) + int(cell["parameters"]["\\B_WIDTH"])
        number, y_mutant = cell["ports"]["\\Y"]
        own = f"\\{label}.own"
        widths[own] = width
        rewired[number] = (own, width)
        extra_cells.append(compare(f"{label}.inputs", f"{a_mutant} {b_mutant}",
                                   f"{a_original} {b_original}", input_width))
        extra_cells.append(f"""  cell $mux \\{label}.select
    parameter \\WIDTH {width}
    connect \\A {own}
    connect \\B {y_original}
    connect \\S \\{label}.inputs.equal
    connect \\Y {y_mutant}
  end
""")
        bypassed += 1

    declarations = [f"  wire width {width} {free}" for free, width in rewired.values()]
    paired = {partner(q) for q in registers if partner(q) in registers}
    alone = [q for q in registers if ("\\original." in q and partner(q) not in registers)
             or ("\\mutant." in q and q not in paired)]
    if alone:
        sys.exit(f"pair_registers: registers without a partner: {' '.join(alone[:5])}")

    added = ""
    if start_width:
        added += compare("pair_registers.start", " ".join(start_left), " ".join(start_right), start_width)
        added += """  wire \\pair_registers.first
  cell $initstate \\pair_registers.initstate
    connect \\Y \\pair_registers.first
  end
  cell $assume \\pair_registers.start_assume
    connect \\A \\pair_registers.start.equal
    connect \\EN \\pair_registers.first
  end
"""
    if next_width:
        added += compare("pair_registers.next", " ".join(next_left), " ".join(next_right), next_width)
        added += """  cell $assert \\pair_registers.next_assert
    connect \\A \\pair_registers.next.equal
    connect \\EN 1'1
  end
"""
    added += "".join(extra_cells)
    added += "\n".join(connects)

    output = []
    module = None
    for number, line in enumerate(lines):
        words = line.split()
        if words and words[0] == "module":
            module = words[1]
        if number in rewired:
            port = words[1]
            line = f"    connect {port} {rewired[number][0]}"
        if line == "end" and module == "\\" + top:
            output.append(added)
            module = None
        output.append(line)
        if words and words[0] == "module" and module == "\\" + top:
            output.extend(declarations)
    open(target, "w").write("\n".join(output))
    print(f"pair_registers: {shared} register bits shared, {start_width} paired at the start only, "
          f"{bypassed} multipliers bypassed")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4] if len(sys.argv) > 4 else "")
