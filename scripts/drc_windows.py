"""DRC windows read by sign-off runs"""

import glob
import math
import os
import sys
from concurrent.futures import ProcessPoolExecutor

import klayout.db as kdb

WINDOW_UM = 10.0


def windows_of(folder, columns, rows, width, height):
    """Return the grid cells of every window that one run's DRC read."""
    paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not paths:
        sys.exit(f"drc windows: no window layouts in {folder}/drc")
    cells = set()
    for path in paths:
        layout = kdb.Layout()
        layout.read(path)
        # Take the window from its small shapes, since rails and wires cross it whole
        top = layout.top_cell()
        box = kdb.DBox()
        for layer in layout.layer_indexes():
            for shape in top.shapes(layer).each():
                shape_box = shape.dbbox()
                if shape_box.width() < 2 and shape_box.height() < 2:
                    box += shape_box
        if box.empty():
            sys.exit(f"drc windows: {path} holds no small shape")
        centre = box.center()
        cells.add((min(int(centre.x // (width / columns)), columns - 1),
                   min(int(centre.y // (height / rows)), rows - 1)))
    return cells


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drc_windows.py DIE_WIDTH_UM DIE_HEIGHT_UM RUN_FOLDER...")
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    total = columns * rows
    folders = sys.argv[3:]
    # Each folder is read in a process of its own; the union is taken in the given order
    with ProcessPoolExecutor(max_workers=min(len(folders), os.cpu_count() or 1)) as pool:
        found = list(pool.map(windows_of, folders, [columns] * len(folders), [rows] * len(folders),
                              [width] * len(folders), [height] * len(folders)))
    union = set()
    for folder, cells in zip(folders, found):
        new = cells - union
        union |= cells
        print(f"drc windows: {os.path.basename(folder.rstrip('/'))} read {len(cells)}, "
              f"{len(new)} not read before, {len(union)} of {total} so far")
    print(f"drc windows: {len(union)} of {total} windows read, {total - len(union)} unchecked")


main()
