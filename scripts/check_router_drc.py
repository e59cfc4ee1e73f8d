#!/usr/bin/env python3
"""Router DRC report check"""

import re
import sys

PATTERNS = [
    re.compile(r"^violation type: (?P<type>.+)$"),
    re.compile(r"^\s*srcs:.*$"),
    re.compile(r"^\s*(congestion information|comment):.*$"),
    re.compile(r"^\s*bbox = .* on Layer \S+$"),
]


def main():
    if len(sys.argv) != 2:
        print("usage: check_router_drc.py REPORT")
        return 2
    path = sys.argv[1]
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"FAIL router_drc: cannot read {path}: {error}")
        return 1

    # Count violations by type, and refuse any line that is not understood
    counts = {}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = next((m for m in (p.match(line) for p in PATTERNS) if m), None)
        if match is None:
            print(f"FAIL router_drc: unparsed line {number} of {path}: {line}")
            return 1
        if "type" in match.groupdict():
            kind = match.group("type").strip()
            counts[kind] = counts.get(kind, 0) + 1

    total = sum(counts.values())
    if total:
        summary = ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))
        print(f"FAIL router_drc: {total} violations in {path} ({summary})")
        return 1
    print(f"PASS router_drc: {path} lists no violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
