#!/usr/bin/env python3
"""Pin order and black-box check of a level"""

import argparse
import sys

from layout_pins import ReadError, bit_key, edge_order, read_def_pins, read_lef_pins, read_module_ports, read_pin_order

TOLERANCE = 0.001
SHOWN = 20


class Check:
    def __init__(self, level):
        self.level = level
        self.passed = 0
        self.failed = 0

    def report(self, name, faults, what):
        if faults:
            self.failed += 1
            for fault in faults[:SHOWN]:
                print(f"FAIL {name} {self.level} {fault}")
            if len(faults) > SHOWN:
                print(f"FAIL {name} {self.level}: {len(faults) - SHOWN} more differences")
        else:
            self.passed += 1
            print(f"PASS {name} {self.level}: {what}")

    def cannot(self, name, error):
        self.failed += 1
        print(f"FAIL {name} {self.level}: {error}")


def compare_ports(box_ports, net_ports):
    faults = []
    box = {port.name: port for port in box_ports}
    net = {port.name: port for port in net_ports}
    for name in sorted(box.keys() - net.keys()):
        faults.append(f"{name}: in the black box, not in the netlist")
    for name in sorted(net.keys() - box.keys()):
        faults.append(f"{name}: in the netlist, not in the black box")
    for name in sorted(box.keys() & net.keys()):
        ours, theirs = box[name], net[name]
        if ours.direction != theirs.direction:
            faults.append(f"{name}: {ours.direction} in the black box, {theirs.direction} in the netlist")
        if len(ours.bits()) != len(theirs.bits()) or set(ours.bits()) != set(theirs.bits()):
            faults.append(f"{name}: {ours.width() or 'one bit'} in the black box, "
                          f"{theirs.width() or 'one bit'} in the netlist")
    return faults


def compare_bits(pins, net_ports):
    faults = []
    net = {bit: port.direction for port in net_ports for bit in port.bits()}
    for name in sorted(pins.keys() - net.keys(), key=bit_key):
        faults.append(f"{name}: in the pin order, not in the netlist")
    for name in sorted(net.keys() - pins.keys(), key=bit_key):
        faults.append(f"{name}: in the netlist, not in the pin order")
    for name in sorted(pins.keys() & net.keys(), key=bit_key):
        if pins[name].direction != net[name]:
            faults.append(f"{name}: {pins[name].direction} in the pin order, {net[name]} in the netlist")
    return faults


def compare_layout(pins, layout, source):
    faults = []
    for name in sorted(pins.keys() - layout.keys(), key=bit_key):
        faults.append(f"{name}: in the pin order, not in the {source}")
    for name in sorted(layout.keys() - pins.keys(), key=bit_key):
        faults.append(f"{name}: in the {source}, not in the pin order")
    for name in sorted(pins.keys() & layout.keys(), key=bit_key):
        ours, theirs = pins[name], layout[name]
        for field in ("direction", "edge", "layer"):
            if getattr(ours, field) != getattr(theirs, field):
                faults.append(f"{name}: {field} {getattr(ours, field)} in the pin order, "
                              f"{getattr(theirs, field)} in the {source}")
        if ours.edge == theirs.edge and abs(ours.position - theirs.position) > TOLERANCE:
            faults.append(f"{name}: position {ours.position:.3f} um in the pin order, "
                          f"{theirs.position:.4f} um in the {source}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--blackbox", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="def_path")
    args = parser.parse_args()
    check = Check(args.level)
    if not args.lef and not args.def_path:
        check.cannot("layout", "no LEF or DEF to compare with")

    # Read the routed netlist
    print(f"check_pins: {args.level}: reading {args.netlist}")
    try:
        net_ports = read_module_ports(args.netlist, args.level)
    except ReadError as error:
        check.cannot("netlist", error)
        net_ports = None

    # Compare the black box with the netlist
    print(f"check_pins: {args.level}: reading {args.blackbox}")
    try:
        box_ports = read_module_ports(args.blackbox, args.level)
        if net_ports is not None:
            check.report("blackbox", compare_ports(box_ports, net_ports),
                         f"{len(box_ports)} ports as in the netlist")
    except ReadError as error:
        check.cannot("blackbox", error)

    # Check the order column against the positions, and the pins against the netlist
    print(f"check_pins: {args.level}: reading {args.pins}")
    try:
        pins, orders = read_pin_order(args.pins)
    except ReadError as error:
        check.cannot("pin_order", error)
        pins = None
    if pins is not None:
        faults = [f"{name}: order {orders[name]} on edge {pins[name].edge}, {place} by position"
                  for name, place in sorted(edge_order(pins).items(), key=lambda item: bit_key(item[0]))
                  if orders[name] != place]
        check.report("pin_order", faults, f"{len(pins)} pins, each edge in order of position")
        if net_ports is not None:
            check.report("pin_netlist", compare_bits(pins, net_ports),
                         f"{len(pins)} pins, each bit of the netlist with its direction")

    # Compare the pin order with the LEF and the DEF
    for source, path in (("LEF", args.lef), ("DEF", args.def_path)):
        if not path:
            continue
        print(f"check_pins: {args.level}: reading {path}")
        try:
            layout = read_lef_pins(path, args.level) if source == "LEF" else read_def_pins(path)[0]
        except ReadError as error:
            check.cannot(f"pin_{source.lower()}", error)
            continue
        if pins is not None:
            check.report(f"pin_{source.lower()}", compare_layout(pins, layout, source),
                         f"{len(layout)} pins on the same edge, layer and position (within {TOLERANCE} um)")

    print(f"check_pins {args.level}: {check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
