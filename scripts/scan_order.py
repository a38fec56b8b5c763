#!/usr/bin/env python3
"""Print the scan chain order of a routed netlist with the clock of every flop."""
import argparse
import sys

from scan_chains import CHAIN_END, read_netlist, trace

CLOCK_PORTS = ("clk", "pclk")
# Output and input pin of every cell that passes a clock on
CLOCK_STAGES = {"GCLK": "CLK", "Y": "A"}


def clock_drivers(cells):
    drivers = {}
    for name, (_, connections) in cells.items():
        for output in CLOCK_STAGES:
            if connections.get(output):
                drivers[connections[output]] = name
    return drivers


def clock_of(flop, cells, drivers):
    net = cells[flop][1]["CLK"]
    for _ in range(len(cells)):
        if net in CLOCK_PORTS:
            return net
        if net not in drivers:
            raise ValueError(f"clock of {flop} stops at net {net}")
        _, connections = cells[drivers[net]]
        output = next(pin for pin in CLOCK_STAGES if connections.get(pin) == net)
        net = connections[CLOCK_STAGES[output]]
    raise ValueError(f"clock of {flop} loops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--output", help="write the table here instead of printing it")
    parser.add_argument("--header", help="comment line put above the table")
    arguments = parser.parse_args()

    cells, drivers = read_netlist(arguments.netlist)
    clocks = clock_drivers(cells)
    lines = []
    if arguments.header:
        lines.append(f"# {arguments.header}")
    lines.append(f"{'chain':>5} {'position':>8} {'clock':<5} flop")
    lengths = {}
    try:
        for name in sorted(cells):
            end = CHAIN_END.search(name)
            if not end:
                continue
            chain = int(end.group(1))
            latches = []
            scan_in, flops, _ = trace(cells, drivers, name, latches)
            if int(scan_in) != chain:
                raise ValueError(f"chain {chain} starts at scan_in[{scan_in}]")
            lengths[chain] = (flops, [clock_of(flop, cells, clocks) for flop in flops], latches)
    except ValueError as fault:
        sys.exit(f"scan_order: {fault}")

    # A chain may change clock only behind a lockup latch, which the table
    # lists as a row of its own without a position, since it holds no bit
    # in shift.
    mixed = []
    for chain, (flops, domains, latches) in sorted(lengths.items()):
        for position in range(1, len(flops)):
            if domains[position] != domains[position - 1] and position not in latches:
                mixed.append(chain)
        for position, (flop, clock) in enumerate(zip(flops, domains)):
            if position in latches:
                lines.append(f"{chain:>5} {'-':>8} {'latch':<5} lockup latch from {domains[position - 1]} to {clock}")
            lines.append(f"{chain:>5} {position:>8} {clock:<5} {flop}")

    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    total = sum(len(flops) for flops, _, _ in lengths.values())
    print(f"scan_order: {len(lengths)} chains, {total} flops", file=sys.stderr)
    for chain in sorted(set(mixed)):
        print(f"scan_order: chain {chain} changes clock without a lockup latch", file=sys.stderr)
    return 1 if mixed else 0


if __name__ == "__main__":
    sys.exit(main())
