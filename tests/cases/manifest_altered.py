#!/usr/bin/env python3
"""Copy the hand-off manifest with one digest changed, for the hand-off check's bad case."""

import os
import sys


def main():
    source, target, name = sys.argv[1:4]
    root = os.path.relpath(os.path.dirname(source), os.path.dirname(target))
    with open(source) as handle:
        lines = handle.read().splitlines()
    heading = next(index for index, line in enumerate(lines) if line.split()[:1] == ["file"])
    changed = 0
    for index in range(heading + 1, len(lines)):
        fields = lines[index].split()
        if fields[0] == name:
            fields[2] = fields[2][::-1]
            changed += 1
        fields[0] = os.path.join(root, fields[0])
        lines[index] = "  ".join(fields)
    if changed != 1:
        sys.exit(f"manifest_altered: {source} lists {name} {changed} times, not once")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest_altered: {target} with the digest of {name} reversed")


if __name__ == "__main__":
    main()
