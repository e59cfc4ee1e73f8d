# Windows of a sign-off DRC draw

import glob
import re
import sys

import klayout.db as db

# Cell layers only, since rails and straps run across the whole die
CELL_LAYERS = (1, 2, 12, 13, 16)
WINDOW_UM = 10


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = None
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in CELL_LAYERS:
            continue
        shapes = top.dbbox_per_layer(index)
        if not shapes.empty():
            box = shapes if box is None else box + shapes
    if box is None:
        raise SystemExit(f"windows: no cell layer in {path}")
    return int(box.center().x // WINDOW_UM), int(box.center().y // WINDOW_UM)


def main():
    folder = sys.argv[1]
    paths = glob.glob(f"{folder}/window*.gds")
    if not paths:
        raise SystemExit(f"windows: no window*.gds in {folder}")
    paths.sort(key=lambda path: int(re.findall(r"window(\d+)\.gds$", path)[0]))
    for path in paths:
        number = int(re.findall(r"window(\d+)\.gds$", path)[0])
        column, row = window_of(path)
        print(f"window {number}: column {column}, row {row} "
              f"(x {column * WINDOW_UM} to {(column + 1) * WINDOW_UM} um, y {row * WINDOW_UM} to {(row + 1) * WINDOW_UM} um)")
    print(f"windows: {len(paths)} drawn")


if __name__ == "__main__":
    main()
