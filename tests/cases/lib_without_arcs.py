#!/usr/bin/env python3
"""Copy a Liberty model without the timing groups of one pin, for the hand-off check's bad case."""

import re
import sys


# Index just past the brace that closes the group opened at start
def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("lib_without_arcs: unbalanced braces")


def main():
    source, target, pin = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    found = [match.start() for match in re.finditer(r'pin\("' + re.escape(pin) + r'"\)\s*\{', text)]
    if len(found) != 1:
        sys.exit(f"lib_without_arcs: {source} has {len(found)} pins named {pin}, not one")
    start, end = found[0], group_end(text, found[0])
    body = text[start:end]
    removed = 0
    while True:
        match = re.search(r"\n\s*timing\(\)\s*\{", body)
        if not match:
            break
        body = body[:match.start()] + body[group_end(body, match.start()):]
        removed += 1
    if not removed:
        sys.exit(f"lib_without_arcs: pin {pin} has no timing group")
    with open(target, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    print(f"lib_without_arcs: {target} without the {removed} timing groups of {pin}")


if __name__ == "__main__":
    main()
