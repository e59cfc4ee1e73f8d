#!/usr/bin/env python3
"""Copy a GDS with one block's layout taken out, for the hand-off check's bad case."""

import sys

import klayout.db


def main():
    source, target, block = sys.argv[1:4]
    layout = klayout.db.Layout()
    layout.read(source)
    cell = layout.cell(block)
    if cell is None:
        sys.exit(f"gds_empty_block: {source} has no cell {block}")
    cell.prune_subcells()
    cell.clear()
    layout.write(target)
    print(f"gds_empty_block: {target} with {block} left empty")


if __name__ == "__main__":
    main()
