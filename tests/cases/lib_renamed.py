#!/usr/bin/env python3
"""Copy a Liberty model under another library name, for the hand-off check's bad case."""

import re
import sys


def main():
    source, target, name = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    renamed, count = re.subn(r"^library \(\S+\)", f"library ({name})", text, count=1, flags=re.MULTILINE)
    if not count:
        sys.exit(f"lib_renamed: {source} has no library line")
    with open(target, "w") as handle:
        handle.write(renamed)
    print(f"lib_renamed: {target} as library {name}")


if __name__ == "__main__":
    main()
