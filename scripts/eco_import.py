#!/usr/bin/env python3
"""Write the logic edits of a functional ECO as Tcl lists for flow/eco/eco.tcl.

The changed registers take their data cones from the resynthesized netlist,
down to registers, macros, ports and named cells of the routed netlist. Cells
of the routed netlist that then drive nothing are listed for removal."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\S+?)\s*;", re.M)
GENERATED = re.compile(r"^_\d+_$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fake)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = {"rd_out", "rdata_out"}


def is_output(master, pin):
    if master.startswith("fake"):
        return pin.split("[")[0] in MACRO_OUTPUTS
    return pin in OUTPUT_PINS


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text.split(");", 1)[1]
        self.ports = {}
        for kind, width, name in PORT.findall(body):
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = kind
            else:
                self.ports[name] = kind
        self.cells = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in ("input", "output", "wire"):
                continue
            connections = {}
            for pin, net in PIN.findall(pins):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    connections[pin] = net.strip()
            self.cells[name.strip().lstrip("\\")] = (master, connections)
        self.driver = {}
        self.loads = {}
        for name in sorted(self.cells):
            master, connections = self.cells[name]
            for pin, net in sorted(connections.items()):
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def by_register(self, register):
        """The flop whose name is the register's, with or without the
        synthesis suffix after '$'."""
        for name in self.cells:
            if name == register or name.split("$")[0] == register:
                return name
        return None


def net_name(net):
    return net.strip().lstrip("\\")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new_netlist", help="resynthesized netlist")
    parser.add_argument("routed_netlist", help="netlist of the start database")
    parser.add_argument("registers", help="file with one changed or new register a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    new = Netlist(args.new_netlist)
    routed = Netlist(args.routed_netlist)
    registers = [line.split("#")[0].strip() for line in open(args.registers)]
    registers = [name for name in registers if name]

    created = {}        # new cell -> (master, {pin: net})
    mapped = {}         # net of the new netlist -> net of the layout
    new_flops = []

    def routed_port_net(port):
        loads = routed.loads.get(port, [])
        if len(loads) == 1:
            name, pin = loads[0]
            master, connections = routed.cells[name]
            if master.startswith("BUF"):
                return connections["Y"]
        return port

    def materialize(net):
        """The layout net that carries what `net` carries in the new netlist."""
        if net in mapped:
            return mapped[net]
        if net not in new.driver:
            if new.ports.get(net) != "input":
                sys.exit(f"eco_import: net {net} has no driver")
            mapped[net] = routed_port_net(net)
            return mapped[net]
        cell, pin = new.driver[net]
        master, connections = new.cells[cell]
        if cell in routed.cells and (SEQUENTIAL.match(master) or not GENERATED.match(cell)):
            routed_master, routed_connections = routed.cells[cell]
            if pin not in routed_connections:
                sys.exit(f"eco_import: {cell} has no pin {pin} in the layout")
            mapped[net] = routed_connections[pin]
            return mapped[net]
        if SEQUENTIAL.match(master):
            if cell.split("$")[0] not in registers:
                sys.exit(f"eco_import: register {cell} is missing from the layout and from the list")
            mapped[net] = "eco_" + net_name(net).strip("_")
            return mapped[net]
        name = "eco_" + cell.strip("_")
        mapped[net] = "eco_" + net_name(net).strip("_")
        pins = {}
        created[name] = (master, pins)
        for input_pin, input_net in sorted(connections.items()):
            if is_output(master, input_pin):
                pins[input_pin] = "eco_" + net_name(input_net).strip("_") if input_net != net else mapped[net]
            else:
                pins[input_pin] = materialize(input_net)
        return mapped[net]

    rewired = []
    for register in registers:
        cell = new.by_register(register)
        if cell is None:
            sys.exit(f"eco_import: register {register} is not in the new netlist")
        master, connections = new.cells[cell]
        data = materialize(connections["D"])
        if cell in routed.cells:
            rewired.append((cell, "D", data))
        else:
            clock = connections["CLK"]
            prefix = register.split(".")[0] + "."
            siblings = []
            for name, (other_master, other_connections) in sorted(new.cells.items()):
                if (name != cell and other_connections.get("CLK") == clock and name.startswith(prefix)
                        and name in routed.cells and routed.cells[name][0].startswith("SDF")):
                    siblings.append(name)
            if not siblings:
                sys.exit(f"eco_import: no register of {prefix} shares the clock of {cell}")
            output = materialize_output(new, cell, mapped)
            scan_master = re.sub(r"^DFFHQN", "SDFH", master)
            new_flops.append((cell, scan_master, data, output, siblings))

    # DEAD CELLS
    # The old data nets of the rewired pins lose a load each; cells left
    # driving nothing go, and so on up their cones.
    loads = {net: set(entries) for net, entries in routed.loads.items()}
    for cell, pin, _ in rewired:
        old = routed.cells[cell][1][pin]
        loads[old].discard((cell, pin))
    removed = []
    queue = [routed.cells[cell][1][pin] for cell, pin, _ in rewired]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in routed.ports or net not in routed.driver:
            continue
        cell, _ = routed.driver[net]
        master, connections = routed.cells[cell]
        # Named cells (the reset bypass, the scan output gates) are kept.
        if SEQUENTIAL.match(master) or PHYSICAL.match(master) or "." in cell:
            continue
        outputs = [n for p, n in connections.items() if is_output(master, p)]
        if any(loads.get(n) or n in routed.ports for n in outputs) or cell in removed:
            continue
        removed.append(cell)
        for pin, input_net in connections.items():
            if not is_output(master, pin):
                loads.get(input_net, set()).discard((cell, pin))
                queue.append(input_net)
    reused = sorted({net for net in mapped.values() if not net.startswith("eco_")})
    dead_nets = sorted({n for cell in removed for p, n in routed.cells[cell][1].items() if is_output(routed.cells[cell][0], p)})
    revived = [net for net in reused if net in dead_nets]
    if revived:
        sys.exit(f"eco_import: the new logic reads nets of removed cells: {revived[:5]}")

    with open(args.output, "w") as out:
        out.write("# Written by scripts/eco_import.py from the resynthesized netlist and the layout's netlist.\n")
        out.write("set eco_cells {\n")
        for name in sorted(created):
            master, pins = created[name]
            pin_list = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{name} {master} {{{pin_list}}}}}\n")
        out.write("}\n")
        out.write("set eco_flops {\n")
        for cell, master, data, output, siblings in new_flops:
            out.write(f"  {{{{{cell}}} {master} {{{data}}} {{{output}}} {{{' '.join('{' + s + '}' for s in siblings)}}}}}\n")
        out.write("}\n")
        out.write("set eco_rewired {\n")
        for cell, pin, net in rewired:
            out.write(f"  {{{{{cell}}} {pin} {{{net}}}}}\n")
        out.write("}\n")
        out.write("set eco_removed {\n")
        for cell in sorted(removed):
            out.write(f"  {{{cell}}}\n")
        out.write("}\n")
    print(f"eco_import: {len(created)} cells and {len(new_flops)} registers added, "
          f"{len(rewired)} registers rewired, {len(removed)} cells removed")


def materialize_output(new, cell, mapped):
    master, connections = new.cells[cell]
    net = connections["QN"]
    mapped.setdefault(net, "eco_" + net_name(net).strip("_"))
    return mapped[net]


if __name__ == "__main__":
    main()
