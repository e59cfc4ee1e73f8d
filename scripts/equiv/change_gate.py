#!/usr/bin/env python3
"""Netlist copy with one gate changed"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--from-cell", required=True)
    parser.add_argument("--to-cell", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Swap the first instance of the cell
    instance = re.compile(r"^(\s*)" + re.escape(args.from_cell) + r"(\s+)(\S+)", re.M)
    match = instance.search(text)
    if not match:
        sys.exit(f"change_gate: no {args.from_cell} in {args.netlist}")
    changed = text[:match.start()] + match.group(1) + args.to_cell + match.group(2) + match.group(3) + text[match.end():]

    with open(args.output, "w") as handle:
        handle.write(changed)
    print(f"change_gate: {match.group(3)} is now {args.to_cell} in {args.output}")


if __name__ == "__main__":
    main()
