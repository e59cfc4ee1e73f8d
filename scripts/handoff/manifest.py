#!/usr/bin/env python3
"""Manifest of the hand-off views"""

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--sdc-corner", required=True)
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar=("RUN", "FILE"),
                        help="the routed run and the files of one level")
    arguments = parser.parse_args()

    root = os.path.dirname(arguments.out)
    rows = []
    for run, *files in arguments.level:
        for path in files:
            if not os.path.isfile(path):
                print(f"manifest: {path} is missing")
                return 1
            rows.append((os.path.relpath(path, root), os.path.getsize(path), digest(path), run))

    lines = [
        "# generated-by: scripts/handoff/manifest.py",
        "Chamaeleon-IWF hand-off views",
        "",
        f"commit: {arguments.commit}",
        "",
        "Each level has one SPEF, because the platform has one extraction rule file",
        "(rcx_patterns.rules). The Liberty models NAME_MODE_CORNER.lib are written one mode",
        "and one corner a session, from the constraints of that mode without their driving",
        "cells, so time each mode with its own model. The top's models hold the partition's",
        "model of the same mode. The SDC of each mode is written at "
        f"{arguments.sdc_corner}. Its port",
        "budgets count from the register nearest the mean clock arrival at that corner, and",
        "another corner can pick another register. The .pg.v netlists carry the supply pins",
        "for LVS, the .v netlists do not. The top's GDS holds its four partitions. Its SRAM",
        "cells are empty, because the kit's SRAM views have no layout.",
        "",
    ]
    widths = [max(len(str(row[column])) for row in rows) for column in range(4)]
    lines.append("  ".join(title.ljust(width) for title, width in
                           zip(("file", "bytes", "sha256", "run"), widths)).rstrip())
    for row in rows:
        lines.append("  ".join((str(row[0]).ljust(widths[0]), str(row[1]).rjust(widths[1]),
                                row[2], row[3])))
    text = "\n".join(lines) + "\n"

    # Keep the file, and its time, where nothing has changed
    if os.path.exists(arguments.out) and open(arguments.out).read() == text:
        print(f"manifest: {arguments.out} unchanged, {len(rows)} files")
        return 0
    with open(arguments.out + ".new", "w") as handle:
        handle.write(text)
    os.replace(arguments.out + ".new", arguments.out)
    print(f"manifest: {arguments.out}, {len(rows)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
