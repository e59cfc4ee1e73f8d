#!/usr/bin/env python3
"""Bad copies of the partition's pin order and black box"""

import sys


def move_to_north(source, target, port):
    lines = open(source).read().splitlines()
    head = [line for line in lines if line.startswith("#")]
    rows = [line.split() for line in lines if line.strip() and not line.startswith("#")]

    # Move the bit to the north edge at the same x
    moved = [row for row in rows if row[5] == port and row[0] == "S"]
    if len(moved) != 1:
        sys.exit(f"pin_order_bad: no pin {port} on the south edge of {source}")
    moved[0][0] = "N"

    # Count each edge again, so that the order column stays true to the positions
    out = head[:]
    for edge in "NESW":
        row = sorted((row for row in rows if row[0] == edge), key=lambda row: float(row[2]))
        if row:
            out.append("")
        for index, (_, _, position, layer, direction, name) in enumerate(row, 1):
            out.append(f"{edge:<6} {index:5d} {float(position):9.3f}  {layer:<5} {direction:<9}  {name}")
    open(target, "w").write("\n".join(out) + "\n")
    print(f"pin_order_bad: wrote {target} with {port} on the north edge")


def narrow(source, target, port):
    text = open(source).read()
    old = f"[23:0]  {port},"
    if old not in text:
        sys.exit(f"pin_order_bad: no 24-bit port {port} in {source}")
    open(target, "w").write(text.replace(old, f"[22:0]  {port},"))
    print(f"pin_order_bad: wrote {target} with {port} one bit narrower")


if __name__ == "__main__":
    case, source, target = sys.argv[1:4]
    if case == "edge":
        move_to_north(source, target, "line_data[5]")
    elif case == "width":
        narrow(source, target, "scan_in")
    else:
        sys.exit(f"pin_order_bad: unknown case {case}")
