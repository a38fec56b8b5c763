#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import math
import os
import re
import sys
import tomllib

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
CLASSES = ("macro clock pins", "macro data pins", "fixed macro power", "clock tree",
           "sequential", "combinational", "leakage")
TOLERANCE_MW = 0.1
CLOCK_TREE_NAMES = r"^(clkbuf_|clkload|macro_clock_buffer_)"

TOP_GROUPS = (
    (r"^hold", "hold buffers"),
    (r"^(rebuffer|load_slew|input|output|scan_port_buffer)", "repair and port buffers"),
    (r"^(spare_|eco_)", "spare and ECO cells"),
    (r"^(ECOFILL|FILLER|TAP|PHY_|fill|tap)", "fill and taps"),
)


class BreakdownError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"{path}: no such file")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# RUN FILES
def read_power_script(run):
    path = os.path.join(run, "power", "power.tcl")
    with open_text(path) as handle:
        text = handle.read()
    here = re.search(r'set ::so::here "([^"]+)"', text)
    libs = re.search(r"set ::so::libs \[list ([^\]]*)\]", text)
    annotate = re.search(r'set ::so::annotate "([^"]*)"', text)
    if not (here and libs and annotate):
        raise BreakdownError(f"{path}: no ::so::here, ::so::libs or ::so::annotate")

    # A run that was copied or moved keeps its old absolute paths in the
    # script, so paths under the old run folder are taken from this one.
    old_root = os.path.dirname(here.group(1).rstrip("/"))

    def local(name):
        if not os.path.exists(name) and name.startswith(old_root + "/"):
            return os.path.join(run, name[len(old_root) + 1:])
        return name

    return [local(name) for name in re.findall(r'"([^"]+)"', libs.group(1))], local(annotate.group(1))


def read_instances(run):
    path = os.path.join(run, "power", "instances.tsv")
    rows = []
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise BreakdownError(f"{path}: missing column {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise BreakdownError(f"{path} line {number}: {len(fields)} fields, expected {len(header)}")
            try:
                values = [float(fields[index[column]]) for column in COLUMNS[2:]]
            except ValueError:
                raise BreakdownError(f"{path} line {number}: not a number in {line.strip()!r}")
            if not all(math.isfinite(value) for value in values):
                raise BreakdownError(f"{path} line {number}: not a finite number")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise BreakdownError(f"{path} line {number}: total_w is not the sum of the parts")
            rows.append((fields[index["instance"]], fields[index["cell"]], internal, switching, leakage, total))
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


def read_report(run):
    path = os.path.join(run, "report.json")
    with open_text(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise BreakdownError(f"{path}: {error}")
    figures = report.get("figures", {})
    needed = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "macro_power_mw", "leakage_power_mw")
    missing = [name for name in needed if name not in figures]
    if missing:
        raise BreakdownError(f"{path}: no figure {', '.join(missing)}")
    return report


def read_fixed_macro_power(config, seen=None):
    seen = seen or set()
    if config in seen:
        return {}
    seen.add(config)
    with open_text(config) as handle:
        try:
            data = tomllib.loads(handle.read())
        except tomllib.TOMLDecodeError as error:
            raise BreakdownError(f"{config}: {error}")
    fixed = {}
    includes = data.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        fixed.update(read_fixed_macro_power(name, seen))
    fixed.update(data.get("power", {}).get("macro_mw", {}))
    return fixed


def read_activity(path, wanted):
    activity = {}
    line_form = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open_text(path) as handle:
        for line in handle:
            match = line_form.match(line.strip())
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            if name in wanted:
                activity[name] = float(match.group(2))
    return activity


# LIBERTY
def block_body(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    raise BreakdownError("unbalanced braces in a Liberty group")


def table_value(body, kind, where):
    match = re.search(kind + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", body)
    if not match:
        raise BreakdownError(f"{where}: no {kind} table")
    values = [float(value) for value in match.group(1).split(",")]
    # A macro view's table that depends on slew would need the pin's slew here.
    if max(values) - min(values) > 0.01 * max(abs(value) for value in values):
        raise BreakdownError(f"{where}: {kind} depends on slew ({match.group(1)})")
    return sum(values) / len(values)


def read_liberty(paths, used_cells):
    cells = {}
    cell_start = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.eE+-]+)\s*,\s*(\w+)\s*\)", text)
        volts = re.search(r'voltage_unit\s*:\s*"?([\d.]+)\s*(m?V)', text)
        starts = list(cell_start.finditer(text))
        for number, match in enumerate(starts):
            name = match.group(1)
            if name not in used_cells or name in cells:
                continue
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            info = {
                "library": path,
                "clock_gate": "clock_gating_integrated_cell" in body,
                "sequential": bool(re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(|\bstatetable\s*\(", body)),
                "macro": bool(re.search(r"\bmemory\s*\(\s*\)|is_macro_cell\s*:\s*true", body)),
                "clock_pins": {},
            }
            if info["macro"]:
                if not (unit and volts):
                    raise BreakdownError(f"{path}: no capacitive_load_unit or voltage_unit")
                farads = float(unit.group(1)) * {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}[unit.group(2).lower()]
                scale = float(volts.group(1)) * (1e-3 if volts.group(2) == "mV" else 1.0)
                energy_unit = farads * scale * scale
                cell_text = block_body(text, match.end() - 1)
                for pin in re.finditer(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{", cell_text):
                    pin_body = block_body(cell_text, pin.end() - 1)
                    if not re.search(r"\bclock\s*:\s*true", pin_body):
                        continue
                    where = f"{path} cell {name} pin {pin.group(1)}"
                    info["clock_pins"][pin.group(1)] = (
                        table_value(pin_body, "rise_power", where) * energy_unit,
                        table_value(pin_body, "fall_power", where) * energy_unit,
                    )
                if not info["clock_pins"]:
                    raise BreakdownError(f"{path}: macro {name} has no clock pin with internal power")
            cells[name] = info
    return cells


# CLASSES AND UNITS
def unit_of(instance, is_clock_tree):
    if "." in instance:
        return re.sub(r"\[\d+\]$", "", instance.split(".")[0])
    if is_clock_tree:
        return "clock tree"
    for pattern, group in TOP_GROUPS:
        if re.match(pattern, instance):
            return group
    return "logic at the top"


def breakdown(run, config, clock_names):
    report = read_report(run)
    libs, activity_path = read_power_script(run)
    rows = read_instances(run)
    fixed_power = read_fixed_macro_power(config)
    cells = read_liberty(libs, {row[1] for row in rows})

    macro_pins = [f"{row[0]}.{pin}" for row in rows if cells.get(row[1], {}).get("macro")
                  for pin in cells[row[1]]["clock_pins"]]
    activity = read_activity(activity_path, set(macro_pins))
    missing = [pin for pin in macro_pins if pin not in activity]
    if missing:
        raise BreakdownError(f"{activity_path}: no activity for {', '.join(missing[:4])}")

    table = collections.defaultdict(lambda: collections.Counter())
    pin_rows = collections.defaultdict(list)
    no_liberty = set()
    for instance, cell, internal, switching, leakage, _ in rows:
        info = cells.get(cell)
        if info is None:
            no_liberty.add(cell)
            info = {"macro": False, "clock_gate": False, "sequential": False}
        dynamic = (internal + switching) * 1e3
        is_clock_tree = info["clock_gate"] or (
            "." not in instance and re.match(clock_names, instance) is not None)
        counts = table[unit_of(instance, is_clock_tree)]
        counts["leakage"] += leakage * 1e3
        if info["macro"]:
            counts["leakage of macro"] += leakage * 1e3
            clock_share = 0.0
            for pin, (rise, fall) in info["clock_pins"].items():
                edges = activity[f"{instance}.{pin}"]
                share = (rise + fall) / 2 * edges * 1e3
                pin_rows[(cell, pin)].append((edges, share))
                clock_share += share
            counts["macro clock pins"] += clock_share
            counts["macro data pins"] += dynamic - clock_share
            counts["fixed macro power"] += fixed_power.get(cell, 0.0)
        else:
            group = "clock tree" if is_clock_tree else "sequential" if info["sequential"] else "combinational"
            counts[group] += dynamic
            counts[f"leakage of {group}"] += leakage * 1e3
    return report, cells, table, pin_rows, no_liberty, fixed_power


# OUTPUT
def print_breakdown(run, report, cells, table, pin_rows, no_liberty, fixed_power):
    figures = report["figures"]
    classes = collections.Counter()
    for counts in table.values():
        classes.update(counts)
    total = sum(classes[name] for name in CLASSES)

    print(f"Run {run} ({report.get('name')}, verdict {report.get('verdict')}), "
          f"power_mw {figures['power_mw']:.2f} on the workload at TT")
    print()
    print("BY CLASS")
    print(f"{'class':28s} {'mW':>8s} {'share':>7s}")
    for name in CLASSES:
        share = 100 * classes[name] / total if total else 0.0
        print(f"{name:28s} {classes[name]:8.2f} {share:6.1f}%")
    print(f"{'sum':28s} {total:8.2f}")
    print(f"{'report power_mw':28s} {figures['power_mw']:8.2f}")
    print()

    print("MACRO CLOCK PINS")
    print("Energy per edge from the run's macro Liberty (internal power of the pin, in")
    print("capacitive_load_unit x voltage_unit squared), edges per second from the workload's activity.")
    print(f"{'cell':20s} {'pin':5s} {'pins':>4s} {'pJ/edge':>8s} {'edges/ns':>9s} {'mW/pin':>7s} {'mW':>7s}  view")
    for (cell, pin), entries in sorted(pin_rows.items()):
        rise, fall = cells[cell]["clock_pins"][pin]
        edges = sum(entry[0] for entry in entries) / len(entries)
        share = sum(entry[1] for entry in entries)
        energy = (rise + fall) / 2 * 1e12
        print(f"{cell:20s} {pin:5s} {len(entries):4d} {energy:8.3f} {edges * 1e-9:9.4f} "
              f"{share / len(entries):7.3f} {share:7.2f}  {os.path.basename(cells[cell]['library'])}")
    pins = sum(len(entries) for entries in pin_rows.values())
    print(f"{'all':26s} {pins:4d} {'':27s} {classes['macro clock pins']:7.2f}")
    fixed = ", ".join(f"{cell} {value:g}" for cell, value in sorted(fixed_power.items()))
    print(f"Fixed macro power per instance from the configuration's [power] macro_mw: {fixed or 'none'}.")
    print()

    print("BY UNIT (mW)")
    short = ("mclk", "mdata", "fixed", "clock", "seq", "comb", "leak")
    print(f"{'unit':26s} " + " ".join(f"{name:>7s}" for name in short) + f" {'total':>7s}")
    small = collections.Counter()
    small_units = 0
    for unit, counts in sorted(table.items(), key=lambda item: -sum(item[1][name] for name in CLASSES)):
        if sum(counts[name] for name in CLASSES) < 0.01:
            small.update(counts)
            small_units += 1
            continue
        print(f"{unit:26s} " + " ".join(f"{counts[name]:7.2f}" for name in CLASSES)
              + f" {sum(counts[name] for name in CLASSES):7.2f}")
    if small_units:
        print(f"{f'{small_units} under 0.01 mW each':26s} " + " ".join(f"{small[name]:7.2f}" for name in CLASSES)
              + f" {sum(small[name] for name in CLASSES):7.2f}")
    print(f"{'all':26s} " + " ".join(f"{classes[name]:7.2f}" for name in CLASSES) + f" {total:7.2f}")
    print()

    # The report's groups carry their own leakage, which the classes above
    # hold apart.
    print("AGAINST THE REPORT'S GROUPS (with their leakage)")
    print(f"{'figure':24s} {'here':>8s} {'report':>8s} {'diff':>7s}")
    groups = (
        ("macro_power_mw", ("macro clock pins", "macro data pins", "fixed macro power", "leakage of macro")),
        ("clock_power_mw", ("clock tree", "leakage of clock tree")),
        ("sequential_power_mw", ("sequential", "leakage of sequential")),
        ("combinational_power_mw", ("combinational", "leakage of combinational")),
        ("leakage_power_mw", ("leakage",)),
    )
    for figure, names in groups:
        value = sum(classes[name] for name in names)
        print(f"{figure:24s} {value:8.2f} {figures[figure]:8.2f} {value - figures[figure]:7.2f}")
    if no_liberty:
        print(f"Cells without Liberty in the run (counted as combinational): {', '.join(sorted(no_liberty))}")
    return total


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit and by class.")
    parser.add_argument("run", help="sign-off run folder, holding report.json and power/")
    parser.add_argument("--config", required=True,
                        help="sign-off configuration or limits file whose [power] macro_mw the run used")
    parser.add_argument("--clock-names", default=CLOCK_TREE_NAMES,
                        help="pattern of top-level clock tree instance names")
    args = parser.parse_args()
    try:
        report, cells, table, pin_rows, no_liberty, fixed_power = breakdown(args.run, args.config, args.clock_names)
        total = print_breakdown(args.run, report, cells, table, pin_rows, no_liberty, fixed_power)
    except BreakdownError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    difference = total - report["figures"]["power_mw"]
    if abs(difference) > TOLERANCE_MW:
        print(f"power_breakdown: classes sum to {total:.3f} mW, the report has "
              f"{report['figures']['power_mw']:.3f} mW ({difference:+.3f})", file=sys.stderr)
        return 1
    print(f"Classes sum to the report's total within {abs(difference):.3f} mW (limit {TOLERANCE_MW}).")
    return 0


if __name__ == "__main__":
    sys.exit(main())
