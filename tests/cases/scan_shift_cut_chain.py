#!/usr/bin/env python3
# Deliberate test bug: cut one scan chain of a placed netlist.
# The scan input of the flop halfway along the chain is tied low, so the scan shift check must
# fail on that chain and on no other.

import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def main():
    if len(sys.argv) != 4:
        print("usage: scan_shift_cut_chain.py NETLIST CUT_NETLIST PORT")
        return 1
    source, target, port = sys.argv[1], sys.argv[2], int(sys.argv[3])
    with open(source) as netlist:
        text = netlist.read()

    # Map nets to their drivers
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        for pin in ("Y", "QN", "Q"):
            if pins.get(pin):
                drivers[pins[pin]] = (cell, match, pins)

    # Walk back from the scan output to the scan input
    flops = []
    net = f"scan_out[{port}]"
    while net in drivers and net != f"scan_in[{port}]":
        cell, match, pins = drivers[net]
        if cell.startswith("SDFH"):
            flops.append(match)
            net = pins["SI"]
        else:
            net = pins.get("A", pins.get("D", ""))
    if not flops:
        print(f"scan_shift_cut_chain: no flops found behind scan_out[{port}]")
        return 1

    # Tie the middle flop's scan input low
    victim = flops[len(flops) // 2]
    instance = victim.group(0)
    cut = re.sub(r"\.SI\(\s*(\\\S+\s|[^()]*?)\s*\)", ".SI(1'b0)", instance)
    with open(target, "w") as netlist:
        netlist.write(text[:victim.start()] + cut + text[victim.end():])
    print(f"scan_shift_cut_chain: scan_out[{port}] cut at {victim.group(2).strip()}, "
          f"{len(flops) // 2 + 1} flops from the output of {len(flops)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
