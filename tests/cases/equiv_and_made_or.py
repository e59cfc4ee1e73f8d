#!/usr/bin/env python3
# Deliberate test bug: one AND gate of a netlist made an OR

import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([^;]*);", re.M)
CELL = re.compile(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)")
LIB_PIN = re.compile(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)")


def read_libraries(paths):
    """Output pins of each cell, and the cells that hold state."""
    outputs = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                if "cell" in line and CELL.match(line):
                    cell = CELL.match(line).group(1)
                    outputs.setdefault(cell, set())
                    pin = None
                elif "pin" in line and LIB_PIN.match(line):
                    pin = LIB_PIN.match(line).group(1)
                elif cell and pin and "direction" in line and "output" in line:
                    outputs[cell].add(pin)
                elif cell and re.match(r"\s*(ff|latch)\s*\(", line):
                    sequential.add(cell)
    return outputs, sequential


def read_boxes(path, outputs):
    """Output ports of the black boxes of a reference."""
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"module\s+(\w+)\s*\(.*?\);(.*?)endmodule", text, re.S):
        ports = outputs.setdefault(name, set())
        for kind, names in PORT.findall(body):
            if kind == "output":
                ports.update(port.strip() for port in names.split(","))


def bus_name(net):
    return re.sub(r"\s*\[\d+\]$", "", net.strip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--from-cell", required=True, action="append")
    parser.add_argument("--to-cell", required=True, action="append")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--boxes", help="black boxes of the reference")
    args = parser.parse_args()

    outputs, sequential = read_libraries(args.lib)
    if args.boxes:
        read_boxes(args.boxes, outputs)
    # A name without a threshold flavour stands for every flavour, changed into the same one.
    # The pairs are tried in the order given.
    if len(args.from_cell) != len(args.to_cell):
        sys.exit("equiv_and_made_or: give as many --to-cell as --from-cell")
    def target(cell, from_cell, to_cell):
        if "_ASAP7_" in from_cell:
            return to_cell if cell == from_cell else None
        match = re.fullmatch(re.escape(from_cell) + r"_ASAP7_75t_(\w+)", cell)
        return f"{to_cell}_ASAP7_75t_{match.group(1)}" if match else None
    with open(args.netlist) as handle:
        text = handle.read()

    # Read the ports and the instances
    output_ports = set()
    for kind, names in PORT.findall(text):
        if kind == "output":
            output_ports.update(name.strip() for name in names.split(","))
    instances = []
    drivers = {}
    readers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        if cell not in outputs:
            sys.exit(f"equiv_and_made_or: cell {cell} of {name} is in no library")
        pins = [(pin, net.strip()) for pin, net in PIN.findall(body)]
        index = len(instances)
        instances.append((cell, name, pins, match))
        for pin, net in pins:
            if not net:
                continue
            if pin in outputs[cell]:
                drivers[net] = index
            else:
                readers.setdefault(net, []).append(index)
    print(f"equiv_and_made_or: {len(instances)} instances, {len(output_ports)} output ports")

    # Follow a net through buffers and inverters to an output port
    def port_behind(net, depth=0):
        if bus_name(net) in output_ports:
            return bus_name(net)
        if depth > 8:
            return None
        for index in readers.get(net, []):
            cell, _, pins, _ = instances[index]
            if not re.match(r"(BUF|INV)", cell):
                continue
            for pin, next_net in pins:
                if pin in outputs[cell]:
                    port = port_behind(next_net, depth + 1)
                    if port:
                        return port
        return None

    # Registers whose output reaches a port, by the net on their data pin
    port_of_data_net = {}
    for cell, name, pins, _ in instances:
        if cell not in sequential:
            continue
        pin_nets = dict(pins)
        for pin, net in pins:
            if pin in outputs[cell] and net:
                port = port_behind(net)
                if port and pin_nets.get("D"):
                    port_of_data_net[pin_nets["D"]] = (name, port)
    print(f"equiv_and_made_or: {len(port_of_data_net)} registers drive an output port")

    # Change the first gate of the cell that loads such a data pin
    # The fault then shows at the port one clock later, where the proof must find it.
    for from_cell, to_cell_name in zip(args.from_cell, args.to_cell):
        for cell, name, pins, match in instances:
            to_cell = target(cell, from_cell, to_cell_name)
            if to_cell is None:
                continue
            if to_cell not in outputs:
                sys.exit(f"equiv_and_made_or: no cell {to_cell} in the libraries")
            loaded = [port_of_data_net[net] for pin, net in pins if pin in outputs[cell] and net in port_of_data_net]
            if not loaded:
                continue
            register, port = loaded[0]
            start = match.start(1)
            changed = text[:start] + to_cell + text[start + len(cell):]
            with open(args.output, "w") as handle:
                handle.write(changed)
            print(f"equiv_and_made_or: {name} is now {to_cell}, before register {register} of port {port}")
            return 0
    sys.exit(f"equiv_and_made_or: no {', '.join(args.from_cell)} before a register of an output port in {args.netlist}")


if __name__ == "__main__":
    sys.exit(main())
