#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
MACRO_MASTER = re.compile(r"^(fakeram7_\d+x\d+|fakeregfile_\d+x\d+)$")
GATE_MASTER = re.compile(r"^ICG\w+_ASAP7_75t_\w+$")
BUFFER_MASTER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_\w+$")
DRIVER_PINS = ("GCLK", "Y", "Q", "QN", "CON", "SN")
REPORT = re.compile(r"^activity: (\S+) (\w+) gate (\S+) cycles (\d+) accesses (\d+) pulses (\d+)"
                    r" faults (\d+) gated (\d)$", re.M)
FAULT = re.compile(r"^activity: \S+ \w+ \(gate \S+\): .*$", re.M)

# Each clock pin of a macro and the enable pin that it samples.
MACRO_PORTS = {
    "fakeram7": (("clk", "ce_in"),),
    "fakeregfile": (("rclk", "ren_in"), ("wclk", "wen_in")),
}

# Signal pins, read data and wires of a macro are not modelled; they came to
# 2 to 6 uW a macro in the 1.2 run.
TOLERANCE_MW = 0.05


class CheckError(Exception):
    pass


def macro_ports(master):
    return MACRO_PORTS[master.split("_")[0]]


def escaped(net):
    """Give an escaped identifier its closing space, so that a bit select or
    the end of the connection does not join it."""
    if net.startswith("\\"):
        name, _, rest = net.partition(" ")
        return f"{name} {rest}".rstrip() + " "
    return net


# NETLIST
def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such netlist")
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    drivers = {}
    for master, name, pins in INSTANCE.findall(body):
        connections = {pin: net for pin, net in PIN.findall(pins)}
        cells[name.lstrip("\\")] = (master, connections)
        for pin in DRIVER_PINS:
            if connections.get(pin):
                drivers[connections[pin]] = (name.lstrip("\\"), pin)
    return cells, drivers


def gate_of(cells, drivers, net, where):
    """Walk back from a macro clock pin through clock buffers to its gate."""
    path = []
    while True:
        if net not in drivers:
            raise CheckError(f"{where}: net {net} has no driving cell, so the pin is not gated")
        name, pin = drivers[net]
        master, connections = cells[name]
        if GATE_MASTER.match(master) and pin == "GCLK":
            return name, connections["CLK"], path
        if not BUFFER_MASTER.match(master):
            raise CheckError(f"{where}: driven by {master} {name}, which is neither a clock gate nor a buffer")
        path.append(name)
        net = connections["A"]
        if len(path) > 8:
            raise CheckError(f"{where}: more than 8 buffers between the pin and its gate")


def write_bind(netlist, output):
    cells, drivers = read_netlist(netlist)
    lines = []
    found = 0
    for name, (master, connections) in sorted(cells.items()):
        if not MACRO_MASTER.match(master):
            continue
        for clock_pin, access_pin in macro_ports(master):
            where = f"{name}.{clock_pin}"
            if not connections.get(clock_pin) or not connections.get(access_pin):
                raise CheckError(f"{where}: pin {clock_pin} or {access_pin} is not connected")
            gate, clock, buffers = gate_of(cells, drivers, connections[clock_pin], where)
            print(f"activity_check: {where} <- {' <- '.join(buffers + [gate])} ({cells[gate][0]})")
            lines += [
                f"bind rdc sram_port_activity #(",
                f"  .PORT  (\"{clock_pin}\"),",
                f"  .MACRO (\"{name}\"),",
                f"  .GATE  (\"{gate}\")",
                f") u_activity_{found} (",
                f"  .clk    ({escaped(clock)}),",
                f"  .gclk   ({escaped(connections[clock_pin])}),",
                f"  .access ({escaped(connections[access_pin])})",
                f");",
                "",
            ]
            found += 1
    if not found:
        raise CheckError(f"{netlist}: no SRAM macro found")
    with open(output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"activity_check: {found} macro clock pins of {netlist}, each behind its gate")


# SIMULATION LOGS
def read_counts(path):
    """The checker lines of one workload run, by macro and clock pin."""
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such log")
    text = open(path).read()
    if "BENCH PASS" not in text:
        raise CheckError(f"{path}: the workload did not pass, so its counts are not taken")
    counts = {}
    for macro, port, gate, cycles, accesses, pulses, faults, gated in REPORT.findall(text):
        macro = re.sub(r"^rdc_tb\.dut\.", "", macro)
        gate = re.sub(r"^rdc_tb\.dut\.", "", gate)
        counts[(macro, port)] = dict(gate=gate, cycles=int(cycles), accesses=int(accesses),
                                     pulses=int(pulses), faults=int(faults), gated=gated == "1")
    if not counts:
        raise CheckError(f"{path}: no activity lines")
    if any(entry["cycles"] == 0 for entry in counts.values()):
        raise CheckError(f"{path}: a checker counted no clock cycle")
    return counts, [message.replace("rdc_tb.dut.", "") for message in FAULT.findall(text)]


def check_counts(reference_path, run_paths):
    reference, _ = read_counts(reference_path)
    faults = []
    runs = {}
    for path in run_paths:
        counts, messages = read_counts(path)
        runs[path] = counts
        faults += [f"{path}: {message}" for message in messages]
        for (macro, port), entry in sorted(counts.items()):
            if not entry["gated"]:
                faults.append(f"{path}: {macro} {port} was counted as ungated")
            if entry["faults"]:
                faults.append(f"{path}: gate {entry['gate']} ({macro} {port}): {entry['faults']} cycles"
                              f" where pulse and access disagree")
            if entry["pulses"] != entry["accesses"]:
                faults.append(f"{path}: gate {entry['gate']} ({macro} {port}): {entry['pulses']} pulses"
                              f" for {entry['accesses']} accesses")
        for key in sorted(set(reference) ^ set(counts)):
            faults.append(f"{path}: {' '.join(key)} is only in {reference_path if key in reference else path}")

    for (macro, port), entry in sorted(reference.items()):
        if entry["accesses"] == 0:
            faults.append(f"{reference_path}: {macro} {port} has no access, so nothing is compared")

    labels = [os.path.basename(os.path.dirname(path)) or path for path in run_paths]
    header = f"{'macro':<42} {'pin':<5} {'1.2':>7}" + "".join(f" {label:>12}" for label in labels)
    print(header + f" {'per cycle':>10}")
    for key in sorted(reference, key=sort_key):
        macro, port = key
        expected = reference[key]["accesses"]
        row = f"{macro:<42} {port:<5} {expected:>7}"
        for path in run_paths:
            entry = runs[path].get(key)
            if entry is None:
                row += f" {'-':>12}"
                continue
            row += f" {entry['accesses']:>12}"
            if entry["accesses"] != expected:
                faults.append(f"{path}: {macro} {port}: {entry['accesses']} accesses, 1.2 RTL {expected}")
        print(row + f" {expected / reference[key]['cycles']:>10.4f}")
    cycles = {reference[key]["cycles"] for key in reference}
    print(f"cycles {', '.join(str(c) for c in sorted(cycles))} in {reference_path}")
    return faults


def sort_key(key):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", " ".join(key))]


# POWER
def groups(text, keyword):
    """Name and body of every Liberty group of one kind, by its braces."""
    for found in re.finditer(r"\b" + keyword + r"\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        depth = 1
        position = found.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        yield found.group(1), text[found.end():position - 1]


def read_liberty(path):
    """Leakage in mW and, for each clock pin, the energy of a rise and a fall
    in pJ (pF times V squared)."""
    text = open(path).read()
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not cell:
        raise CheckError(f"{path}: no cell")
    units = (re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text),
             re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text),
             re.search(r'voltage_unit\s*:\s*"1V"', text))
    if not all(units) or units[1].group(1).lower() != "pf":
        raise CheckError(f"{path}: units other than pF and V, or none stated")
    leakage_scale = {"nW": 1e-6, "uW": 1e-3, "mW": 1.0}.get(units[0].group(1))
    leakage = re.search(r"\bcell_leakage_power\s*:\s*([\d.eE+-]+)", text)
    if leakage_scale is None or not leakage:
        raise CheckError(f"{path}: no cell leakage in a known unit")
    clocks = {}
    for pin, block in groups(text, "pin"):
        if not re.search(r"\bclock\s*:\s*true", block):
            continue
        energy = 0.0
        for edge in ("rise_power", "fall_power"):
            values = re.search(edge + r"\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]+)\"", block, re.S)
            if not values:
                raise CheckError(f"{path}: clock pin {pin} has no {edge}")
            numbers = [float(value) for value in values.group(1).split(",")]
            energy += sum(numbers) / len(numbers)
        clocks[pin] = energy
    if not clocks:
        raise CheckError(f"{path}: no clock pin with internal power")
    return cell.group(1), float(leakage.group(1)) * leakage_scale, clocks


def read_clock_rate(run):
    """Clock cycles a second in the run's own activity."""
    path = os.path.join(run, "activity", "activity.tcl")
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    with open(path) as handle:
        for line in handle:
            found = re.match(r'set "::so::activity\(clk\)" \{([\d.eE+-]+) ', line)
            if found:
                return float(found.group(1)) / 2
    raise CheckError(f"{path}: no activity of clk")


def read_instances(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file; the sign-off power check must run first")
    opener = gzip.open if path.endswith(".gz") else open
    power = {}
    with opener(path, "rt") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise CheckError(f"{path}: unknown columns {header}")
        total = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if not MACRO_MASTER.match(fields[1] if len(fields) > 1 else ""):
                continue
            try:
                power[fields[0]] = (fields[1], float(fields[total]) * 1e3)
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number}: cannot read {line.strip()!r}")
    return power


def check_power(counts_path, run):
    counts, _ = read_counts(counts_path)
    power = read_instances(os.path.join(run, "power", "instances.tsv"))
    libraries = {}
    for name in sorted(os.listdir(os.path.join(run, "power"))):
        if name.endswith(".lib"):
            cell, leakage, clocks = read_liberty(os.path.join(run, "power", name))
            libraries[cell] = (leakage, clocks)
    frequency = read_clock_rate(run)
    faults = []

    macros = sorted({macro for macro, _ in counts}, key=lambda name: sort_key((name,)))
    print(f"clock {frequency / 1e9:.4f} GHz; tolerance {TOLERANCE_MW} mW a macro")
    print(f"{'instance':<42} {'kind':<20} {'accesses':>9} {'pulses':>7} {'expected':>9} {'power':>7}")
    print(f"{'':<42} {'':<20} {'/cycle':>9} {'/cycle':>7} {'mW':>9} {'mW':>7}")
    for macro in macros:
        if macro not in power:
            faults.append(f"{macro}: no line in the power table")
            continue
        kind, measured = power[macro]
        if kind not in libraries:
            faults.append(f"{macro}: no Liberty view of {kind} in the run")
            continue
        leakage, clocks = libraries[kind]
        expected = leakage
        accesses = pulses = 0.0
        for clock_pin, _ in macro_ports(kind):
            entry = counts.get((macro, clock_pin))
            if entry is None or clock_pin not in clocks:
                faults.append(f"{macro}: no count or no clock energy for pin {clock_pin}")
                continue
            accesses += entry["accesses"] / entry["cycles"]
            rate = entry["pulses"] / entry["cycles"]
            pulses += rate
            expected += rate * frequency * clocks[clock_pin] * 1e-9
        print(f"{macro:<42} {kind:<20} {accesses:>9.4f} {pulses:>7.4f} {expected:>9.3f} {measured:>7.3f}")
        if abs(measured - expected) > TOLERANCE_MW:
            faults.append(f"{macro}: {measured:.3f} mW, but {pulses:.4f} clock pulses a cycle explain"
                          f" {expected:.3f} mW")
    for macro in sorted(set(power) - set(macros)):
        faults.append(f"{macro}: in the power table but not counted")
    total = sum(power[macro][1] for macro in macros if macro in power)
    print(f"macros {total:.2f} mW in {len(macros)} instances")
    return faults


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    bind = commands.add_parser("bind", help="bind a checker to each macro clock pin of a netlist")
    bind.add_argument("netlist")
    bind.add_argument("output")
    counts = commands.add_parser("counts", help="pulses against accesses, and accesses against 1.2")
    counts.add_argument("--reference", required=True, help="workload log of the 1.2 RTL")
    counts.add_argument("runs", nargs="+", help="workload logs of the gated design")
    power = commands.add_parser("power", help="each macro's power line against its clock pulses")
    power.add_argument("--counts", required=True, help="workload log whose counts explain the power")
    power.add_argument("--run", required=True, help="sign-off run folder with power/ and activity/")
    arguments = parser.parse_args()

    try:
        if arguments.command == "bind":
            write_bind(arguments.netlist, arguments.output)
            return 0
        if arguments.command == "counts":
            faults = check_counts(arguments.reference, arguments.runs)
        else:
            faults = check_power(arguments.counts, arguments.run)
    except CheckError as fault:
        print(f"activity_check: {fault}")
        return 1
    for fault in faults:
        print(f"activity_check: {fault}")
    if not faults:
        print(f"activity_check: {arguments.command} pass")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
