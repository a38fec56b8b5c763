#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and compare them with a shift simulation."""
import argparse
import re
import sys

CHAIN_END = re.compile(r"g_scan_out\[(\d+)\]\.u_gate\.u_and$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
SCAN_IN = re.compile(r"scan_in\[(\d+)\]$")
LOG_CHAIN = re.compile(r"^scan: chain (\d+) has (\d+) flops", re.M)
MEASURED = re.compile(r"^scan_shift: chain (\d+) length (\d+) inversion (\d)", re.M)


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    drivers = {}
    for master, name, pins in INSTANCE.findall(body):
        name = name.lstrip("\\")
        connections = dict(PIN.findall(pins))
        cells[name] = (master, connections)
        for port in ("Y", "QN", "Q"):
            if connections.get(port):
                drivers[connections[port]] = name
    return cells, drivers


def trace(cells, drivers, chain_end, latches=None):
    """Walk back from a chain's output gate to its scan input, counting the
    inverting cells on the way (every SDFH flop drives QN). The position of
    each lockup latch, as the number of flops ahead of it, goes to latches."""
    net = cells[chain_end][1]["A"]
    flops = []
    inversions = 0
    while not SCAN_IN.match(net):
        if net not in drivers:
            raise ValueError(f"net {net} has no driver")
        name = drivers[net]
        master, connections = cells[name]
        if master.startswith("SDFH"):
            flops.append(name)
            inversions += 1
            net = connections["SI"]
        elif master.startswith(("INV", "CKINV")):
            inversions += 1
            net = connections["A"]
        elif master.startswith(("BUF", "HB")):
            net = connections["A"]
        elif master.startswith("DLL"):
            # lockup latch between the clock domains of one chain
            if latches is not None:
                latches.append(len(flops))
            net = connections["D"]
        else:
            raise ValueError(f"chain passes through {master} {name}")
        if len(flops) > len(cells):
            raise ValueError("chain loops")
    if latches is not None:
        latches[:] = sorted(len(flops) - behind for behind in latches)
    return SCAN_IN.match(net).group(1), flops[::-1], inversions


def chains(path):
    cells, drivers = read_netlist(path)
    result = {}
    for name in cells:
        end = CHAIN_END.search(name)
        if end:
            result[int(end.group(1))] = trace(cells, drivers, name)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--log", help="stitch log with the chain lengths")
    parser.add_argument("--measured", help="log of the shift simulation")
    parser.add_argument("--list", help="write the flops of every chain here")
    parser.add_argument("--same-as", help="netlist whose chains must hold the same flops in the same order")
    arguments = parser.parse_args()

    try:
        traced = chains(arguments.netlist)
    except ValueError as fault:
        sys.exit(f"scan_chains: {fault}")
    faults = []
    for chain, (scan_in, flops, inversions) in sorted(traced.items()):
        if int(scan_in) != chain:
            faults.append(f"chain {chain} starts at scan_in[{scan_in}]")

    if arguments.same_as:
        try:
            reference = chains(arguments.same_as)
        except ValueError as fault:
            sys.exit(f"scan_chains: {arguments.same_as}: {fault}")
        for chain in sorted(set(traced) | set(reference)):
            ours = traced[chain][1] if chain in traced else []
            theirs = reference[chain][1] if chain in reference else []
            if ours == theirs:
                continue
            position = next((index for index, (a, b) in enumerate(zip(ours, theirs)) if a != b),
                            min(len(ours), len(theirs)))
            faults.append(f"chain {chain} differs from {arguments.same_as} at flop {position}"
                          f" ({len(ours)} against {len(theirs)} flops)")

    if arguments.list:
        with open(arguments.list, "w") as handle:
            for chain, (_, flops, _) in sorted(traced.items()):
                for position, flop in enumerate(flops):
                    handle.write(f"{chain} {position} {flop}\n")

    logged = {}
    if arguments.log:
        logged = {int(c): int(n) for c, n in LOG_CHAIN.findall(open(arguments.log).read())}
        if not logged:
            faults.append(f"{arguments.log} gives no chain lengths")

    measured = {}
    if arguments.measured:
        text = open(arguments.measured).read()
        measured = {int(c): (int(n), int(i)) for c, n, i in MEASURED.findall(text)}

    print(f"{'chain':>5} {'netlist':>8} {'log':>5} {'measured':>9} {'inverts':>8} {'seen':>5}")
    for chain in sorted(set(traced) | set(logged) | set(measured)):
        length = len(traced[chain][1]) if chain in traced else None
        inverts = traced[chain][2] % 2 if chain in traced else None
        log_length = logged.get(chain)
        seen_length, seen_inverts = measured.get(chain, (None, None))
        print(f"{chain:>5} {str(length):>8} {str(log_length):>5} {str(seen_length):>9}"
              f" {str(inverts):>8} {str(seen_inverts):>5}")
        if length is None:
            faults.append(f"chain {chain} is not in the netlist")
        if arguments.log and log_length != length:
            faults.append(f"chain {chain}: {length} flops in the netlist, {log_length} in the log")
        if arguments.measured and (seen_length, seen_inverts) != (length, inverts):
            faults.append(f"chain {chain}: netlist gives {length} flops and inversion {inverts},"
                          f" simulation {seen_length} and {seen_inverts}")

    for fault in faults:
        print(f"scan_chains: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
