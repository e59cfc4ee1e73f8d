#!/usr/bin/env python3
"""Netlist without one output port"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Find the module header
    header = re.compile(r"module\s+" + re.escape(args.module) + r"\s*\(([^;]*)\)\s*;", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"remove_port: no module {args.module} in {args.netlist}")

    # Drop the port from the header
    ports = [name.strip() for name in match.group(1).split(",")]
    if args.port not in ports:
        sys.exit(f"remove_port: {args.module} has no port {args.port}")
    ports.remove(args.port)
    new_header = f"module {args.module}({', '.join(ports)});"

    # Turn the declaration into a wire, so that its drivers stay and nothing reads them
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(args.port) + r"\s*;", re.M)
    body = text[match.end():]
    body, count = declaration.subn(r"\1wire\2" + args.port + ";", body, count=1)
    if count != 1:
        sys.exit(f"remove_port: no output declaration of {args.port} in {args.module}")

    with open(args.output, "w") as handle:
        handle.write(text[:match.start()] + new_header + body)
    print(f"remove_port: {args.output} is {args.module} without output {args.port}")


if __name__ == "__main__":
    main()
