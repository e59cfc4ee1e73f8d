#!/usr/bin/env python3
"""Copy delivered constraints without the budgets of one port and with a stray clock."""

import sys


def main():
    source, target, port = sys.argv[1:4]
    with open(source) as handle:
        lines = handle.read().splitlines()
    mark = f"[get_ports {{{port}}}]"
    kept = [line for line in lines if not (line.startswith(("set_input_delay", "set_output_delay")) and line.endswith(mark))]
    if len(kept) == len(lines):
        sys.exit(f"sdc_without_port: {source} gives no budget for {port}")
    kept.append("set_clock_uncertainty -setup 10 [get_clocks {no_such_clock}]")
    with open(target, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    print(f"sdc_without_port: {target} without {len(lines) - len(kept) + 1} budgets of {port}, with a stray clock")


if __name__ == "__main__":
    main()
