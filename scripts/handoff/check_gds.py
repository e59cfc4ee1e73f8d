#!/usr/bin/env python3
"""Read-back of a level's GDS"""

import argparse
import re
import sys

import klayout.db


class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def add(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# Width and height of the DEF's die, in um
def die_size(path):
    units = 1000
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
            if line.startswith("COMPONENTS"):
                break
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("CELL", "COUNT"),
                        help="a block that the level places COUNT times and whose layout it must hold")
    arguments = parser.parse_args()

    verdicts = Verdicts()

    def finish():
        print(f"check_gds {arguments.level}: {verdicts.passed} passed, {verdicts.failed} failed")
        return 1 if verdicts.failed else 0

    die = None
    try:
        die = die_size(arguments.def_file)
        layout = klayout.db.Layout()
        layout.read(arguments.gds)
    except (OSError, RuntimeError) as error:
        verdicts.add(False, "gds_read", f"cannot run: {error}")
        return finish()
    if die is None:
        verdicts.add(False, "gds_read", f"cannot run: no DIEAREA rectangle in {arguments.def_file}")
        return finish()

    # Find the one top cell and its extent
    tops = [cell.name for cell in layout.top_cells()]
    shown = " ".join(tops[:10]) + (f" and {len(tops) - 10} more" if len(tops) > 10 else "")
    verdicts.add(tops == [arguments.level], "gds_top", f"top cells {shown or 'none'}")
    if arguments.level not in tops:
        return finish()
    top = layout.cell(arguments.level)
    box = top.dbbox()
    size = (box.width(), box.height())
    fits = all(abs(a - b) < 2 * layout.dbu for a, b in zip(size, die))
    verdicts.add(fits, "gds_size", f"layout {size[0]:.3f} x {size[1]:.3f} um, die {die[0]:.3f} x {die[1]:.3f} um")

    # Check that each block is placed and carries its layout
    for name, count in arguments.block:
        cell = layout.cell(name)
        placed = sum(1 for instance in top.each_inst() if cell and instance.cell_index == cell.cell_index())
        layers = 0
        if cell:
            layers = sum(1 for index in layout.layer_indexes() if not cell.begin_shapes_rec(index).at_end())
        verdicts.add(placed == int(count) and layers > 0, "gds_blocks",
                     f"{name} placed {placed} times of {count}, with shapes on {layers} layers")

    # Name the cells without any shape, such as macros whose views have no layout
    empty = [cell.name for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and cell.bbox().empty()]
    print(f"check_gds: {len(empty)} cells without shapes{': ' + ' '.join(sorted(empty)[:10]) if empty else ''}")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
