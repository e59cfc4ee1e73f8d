#!/usr/bin/env python3
"""Copy a LEF abstract without one pin, for the hand-off check's bad case."""

import re
import sys


def main():
    source, target, pin = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    block = re.compile(r"^  PIN " + re.escape(pin) + r"\n.*?^  END " + re.escape(pin) + r"\n", re.M | re.S)
    text, count = block.subn("", text)
    if count != 1:
        sys.exit(f"lef_missing_pin: {source} has {count} pins named {pin}, not one")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"lef_missing_pin: {target} without pin {pin}")


if __name__ == "__main__":
    main()
