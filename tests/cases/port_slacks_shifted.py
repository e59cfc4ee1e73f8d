#!/usr/bin/env python3
"""Port timing of a model with one group made faster, for the hand-off check's bad case."""

import sys


def main():
    source, target, group, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    with open(source) as handle:
        lines = handle.read().splitlines()
    changed = 0
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 8 and fields[1] == group:
            for column in (3, 4):
                if fields[column] != "none":
                    fields[column] = f"{float(fields[column]) + shift:.1f}"
            lines[index] = " ".join(fields)
            changed += 1
    if changed != 1:
        sys.exit(f"port_slacks_shifted: {source} has {changed} lines of group {group}, not one")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"port_slacks_shifted: {target} with {group} {shift:+.1f} ps")


if __name__ == "__main__":
    main()
