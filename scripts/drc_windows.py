#!/usr/bin/env python3
"""Count the DRC windows that two draws of the top checked, alone and together.

Each draw leaves one clipped GDS a window in its drc folder. A window is
known by the bounding box of every layer in its clip, so the same window in
two draws gives the same key and two different windows never do.

    $PYTHON_EXE scripts/drc_windows.py FIRST_DRC_FOLDER SECOND_DRC_FOLDER
"""

import glob
import os
import sys

import klayout.db as db


def window_key(path):
    """The sorted bounding boxes of each layer of one window's clip."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        info = layout.get_info(index)
        boxes.append((info.layer, info.datatype, round(box.left, 3), round(box.bottom, 3),
                      round(box.right, 3), round(box.top, 3)))
    if not boxes:
        raise SystemExit(f"drc_windows: FAIL: {path} holds no shapes")
    return tuple(sorted(boxes))


def draw_keys(folder):
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        raise SystemExit(f"drc_windows: FAIL: no window GDS in {folder}")
    keys = [window_key(path) for path in paths]
    if len(set(keys)) != len(keys):
        raise SystemExit(f"drc_windows: FAIL: {folder} holds {len(keys)} windows "
                         f"but only {len(set(keys))} different ones")
    return set(keys)


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    first = draw_keys(sys.argv[1])
    second = draw_keys(sys.argv[2])
    print(f"drc_windows: first draw {len(first)}, second draw {len(second)}, "
          f"in both {len(first & second)}, together {len(first | second)} windows")


if __name__ == "__main__":
    main()
