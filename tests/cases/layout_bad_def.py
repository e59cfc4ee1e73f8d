#!/usr/bin/env python3
"""Bad copies of a routed DEF for the layout checks."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^(\s*- )(\S+) (\S+)( .*)$")
PLACED = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--hold-upsize", action="store_true", help="every hold buffer becomes BUFx24")
    parser.add_argument("--all-slvt", action="store_true", help="every standard cell becomes SLVT")
    parser.add_argument("--drop-rows", type=int, default=0, help="rows taken off the top of the core")
    parser.add_argument("--move", nargs=2, metavar=("INSTANCE", "UM"), help="shift one instance east")
    arguments = parser.parse_args()

    units = None
    rows = []
    changed = {"hold": 0, "slvt": 0, "moved": 0}
    section = None
    with open(arguments.source) as source:
        lines = source.readlines()

    # Find the rows to drop, highest first
    for index, line in enumerate(lines):
        if line.startswith("ROW "):
            rows.append((int(line.split()[4]), index))
    dropped = {index for _, index in sorted(rows, reverse=True)[:arguments.drop_rows]}
    if len(dropped) != arguments.drop_rows:
        sys.exit(f"layout_bad_def: {len(rows)} rows, cannot drop {arguments.drop_rows}")

    with open(arguments.target, "w") as target:
        for index, line in enumerate(lines):
            if index in dropped:
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            match = COMPONENT.match(line) if section == "components" else None
            if match:
                head, name, master, rest = match.groups()
                if arguments.hold_upsize and name.startswith("hold") and VT_SUFFIX.search(master):
                    master = "BUFx24" + master[master.index("_ASAP7"):]
                    changed["hold"] += 1
                if arguments.all_slvt and VT_SUFFIX.search(master) and not master.endswith("_SL"):
                    master = VT_SUFFIX.sub("_ASAP7_75t_SL", master)
                    changed["slvt"] += 1
                if arguments.move and name == arguments.move[0]:
                    shift = round(float(arguments.move[1]) * units)
                    place = PLACED.search(rest)
                    rest = PLACED.sub(f"+ {place.group(1)} ( {int(place.group(2)) + shift} {place.group(3)} )",
                                      rest, count=1)
                    changed["moved"] += 1
                line = f"{head}{name} {master}{rest}\n"
            target.write(line)

    # Refuse a copy that changed nothing asked for
    print(f"layout_bad_def: {arguments.target}: {changed['hold']} hold buffers upsized, "
          f"{changed['slvt']} cells made SLVT, {len(dropped)} rows dropped, {changed['moved']} moved")
    if (arguments.hold_upsize and not changed["hold"]) or (arguments.all_slvt and not changed["slvt"]) \
            or (arguments.move and not changed["moved"]):
        sys.exit("layout_bad_def: an edit found nothing to change")


if __name__ == "__main__":
    main()
