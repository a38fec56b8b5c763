#!/usr/bin/env python3
"""Compare port slack read from the hand-off timing models with the flat block."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PORT_SCRIPT = os.path.join(ROOT, "scripts", "port_slack.tcl")
ROLES = {"SS": "slow", "FF": "fast"}
CHECKS = ("setup", "hold")
LIBRARIES = re.compile(r"^set ::so::libs \[list (.*)\]$", re.M)
PIN = re.compile(r'\bpin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;')
BIT = re.compile(r"^(\w+)\[(\d+)\]$")


class Unreadable(Exception):
    pass


def signoff_libraries(signoff_dir, mode, corner):
    script = os.path.join(signoff_dir, "timing", mode, corner, "sta.tcl")
    found = LIBRARIES.search(open(script).read())
    if not found:
        raise Unreadable(f"{script}: no library list")
    return re.findall(r'"([^"]+)"', found.group(1))


def write_wrapper(model, path):
    pins = PIN.findall(open(model).read())
    if not pins:
        raise Unreadable(f"{model}: no pins")
    ports = {}
    for name, direction in pins:
        bit = BIT.match(name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        ports.setdefault(base, [direction, set()])[1].add(index)
    lines = ["module channel_top (" + ", ".join(ports) + ");"]
    for base, (direction, indices) in ports.items():
        width = f" [{max(indices)}:0]" if None not in indices else ""
        lines.append(f"  {direction}{width} {base};")
    connections = ", ".join(f".{base}({base})" for base in ports)
    lines.append(f"  rdc u_rdc ({connections});")
    lines.append("endmodule")
    with open(path, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")


def run_session(environment, log):
    timer = "openroad" if environment["PORT_SIDE"] == "flat" else "sta"
    command = [timer, "-no_splash", "-exit", "-threads", "1", PORT_SCRIPT]
    with open(log, "w") as output:
        status = subprocess.call(command, stdout=output, stderr=subprocess.STDOUT,
                                 env={**os.environ, **environment})
    if status != 0:
        raise Unreadable(f"timer session failed with exit {status}, see {log}")


def read_table(path):
    table = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
        values = []
        for field in fields[2:]:
            if field == "-":
                values.append(None)
                continue
            try:
                values.append(float(field))
            except ValueError:
                raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
        table[fields[0]] = (fields[1], values)
    if not table:
        raise Unreadable(f"{path}: no ports")
    return table


def interface(port):
    for prefix, name in (("eq_", "equalizer"), ("dr_", "drain"), ("ls_", "loop state"),
                         ("fmt_", "formatter"), ("apb_", "APB"), ("scan_", "scan")):
        if port.startswith(prefix):
            return name
    return "reset" if port in ("rst_n", "presetn") else "other"


def flat_side(arguments, mode, corner):
    stem = os.path.join(arguments.out, f"flat_{mode}_{corner}")
    if not (arguments.reuse_flat and os.path.exists(stem + ".tsv") and os.path.exists(stem + ".ref")):
        libraries = signoff_libraries(arguments.signoff, mode, corner)
        spef = os.path.join(arguments.signoff, "parasitics", f"{corner}.spef")
        database = arguments.database or os.path.join(arguments.signoff, "layout", "final.odb")
        run_session({"PORT_GRADE": arguments.grade, "PORT_SIDE": "flat", "PORT_MODE": mode, "PORT_LIBS": " ".join(libraries),
                     "PORT_DB": database, "PORT_SPEF": spef, "PORT_OUT": stem + ".tsv.new",
                     "PORT_REFERENCE": stem + ".ref"}, stem + ".log")
        os.replace(stem + ".tsv.new", stem + ".tsv")
    return stem


def model_side(arguments, mode, corner, flat_stem):
    name = arguments.model_name[mode].format(role=ROLES[corner])
    model = os.path.join(arguments.models, name)
    if not os.path.exists(model):
        raise Unreadable(f"{model}: no such model")
    stem = os.path.join(arguments.out, f"model_{mode}_{corner}")
    write_wrapper(model, stem + ".v")
    libraries = signoff_libraries(arguments.signoff, mode, corner)
    driver_library = [path for path in libraries if "_INVBUF_RVT_" in os.path.basename(path)]
    margin = {"PORT_MARGIN": "setup 0 hold 0"} if arguments.no_margin else {}
    run_session({**margin, "PORT_GRADE": arguments.grade, "PORT_SIDE": "model", "PORT_MODE": mode,
                 "PORT_LIBS": " ".join(driver_library + [model]), "PORT_WRAPPER": stem + ".v",
                 "PORT_REFERENCE": flat_stem + ".ref", "PORT_OUT": stem + ".tsv.new"},
                stem + ".log")
    os.replace(stem + ".tsv.new", stem + ".tsv")
    return stem


def compare_case(arguments, mode, corner):
    flat_stem = flat_side(arguments, mode, corner)
    model_stem = model_side(arguments, mode, corner, flat_stem)
    flat = read_table(flat_stem + ".tsv")
    model = read_table(model_stem + ".tsv")
    rows, faults = [], []
    for port in sorted(set(flat) | set(model)):
        if port not in flat or port not in model:
            faults.append(f"{mode} {corner} {port}: missing from the {'flat' if port not in flat else 'model'} side")
            continue
        direction, flat_values = flat[port]
        for check, flat_slack, model_slack in zip(CHECKS, flat_values, model[port][1]):
            if flat_slack is None and model_slack is None:
                continue
            if flat_slack is None or model_slack is None:
                side = "flat" if flat_slack is None else "model"
                faults.append(f"{mode} {corner} {port} {check}: not timed on the {side} side")
                continue
            difference = model_slack - flat_slack
            rows.append((mode, corner, port, direction, check, flat_slack, model_slack, difference))
            if difference > arguments.limit:
                faults.append(f"{mode} {corner} {port} {check}: model {difference:+.2f} ps optimistic")
    return rows, faults


def summary(rows):
    groups = {}
    for mode, corner, port, direction, check, _, _, difference in rows:
        key = (mode, corner, interface(port), f"{direction} {check}")
        low, high = groups.get(key, ((difference, port), (difference, port)))
        groups[key] = (min(low, (difference, port)), max(high, (difference, port)))
    lines = [f"{'mode':<6}{'corner':<7}{'interface':<12}{'check':<14}{'count':>6}  "
             f"{'min (ps)':>8} {'port':<18} {'max (ps)':>8} port"]
    counts = {}
    for mode, corner, port, direction, check, *_ in rows:
        key = (mode, corner, interface(port), f"{direction} {check}")
        counts[key] = counts.get(key, 0) + 1
    for key in sorted(groups):
        (low, low_port), (high, high_port) = groups[key]
        lines.append(f"{key[0]:<6}{key[1]:<7}{key[2]:<12}{key[3]:<14}{counts[key]:>6}  "
                     f"{low:+8.2f} {low_port:<18} {high:+8.2f} {high_port}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, help="folder of the Liberty models")
    parser.add_argument("--signoff", required=True,
                        help="sign-off output folder with layout/, parasitics/ and timing/")
    parser.add_argument("--database", help="routed database of the flat run (default: the sign-off's)")
    parser.add_argument("--out", required=True, help="folder for the timer sessions and tables")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--func-model", default="rdc_{role}.lib")
    parser.add_argument("--shift-model", default="rdc_shift_{role}.lib")
    parser.add_argument("--limit", type=float, default=1.0, help="optimism allowed, in ps")
    parser.add_argument("--reuse-flat", action="store_true",
                        help="keep the flat tables of an earlier run in --out")
    parser.add_argument("--no-margin", action="store_true",
                        help="leave out the margins that the integration notes add at the top")
    parser.add_argument("--grade", default="rdc", help="speed grade whose period and port budgets apply")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    arguments.model_name = {"func": arguments.func_model, "shift": arguments.shift_model}
    os.makedirs(arguments.out, exist_ok=True)

    cases = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    rows, faults = [], []
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = {pool.submit(compare_case, arguments, *case): case for case in cases}
        for future in concurrent.futures.as_completed(futures):
            try:
                case_rows, case_faults = future.result()
            except (Unreadable, OSError) as error:
                faults.append(f"{' '.join(futures[future])}: {error}")
                continue
            rows += case_rows
            faults += case_faults
    rows.sort()

    with open(os.path.join(arguments.out, "difference.tsv"), "w") as table:
        table.write("mode\tcorner\tport\tdirection\tcheck\tflat\tmodel\tmodel_minus_flat\n")
        for row in rows:
            table.write("\t".join(row[:5]) + "\t" + "\t".join(f"{value:.3f}" for value in row[5:]) + "\n")
    print(f"{'mode':<6}{'corner':<7}{'port':<20}{'check':<7}{'flat':>10}{'model':>10}{'model-flat':>11}")
    for mode, corner, port, direction, check, flat_slack, model_slack, difference in rows:
        print(f"{mode:<6}{corner:<7}{port:<20}{check:<7}{flat_slack:10.2f}{model_slack:10.2f}{difference:+11.2f}")
    print()
    print("\n".join(summary(rows)))
    print()
    for fault in sorted(faults):
        print(f"FAIL {fault}")
    print(f"{len(rows)} checks compared, {len(faults)} faults, limit {arguments.limit:.1f} ps optimistic")
    return 1 if faults or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
