"""Map the windows that sign-off DRC draws ran on (run r34).

Usage: $PYTHON_EXE runs/r34_drc_windows.py DRC_FOLDER [DRC_FOLDER ...]

Each DRC_FOLDER is the drc/ folder of one `signoff run` output. The command
cuts the die into 18 x 15 windows and writes each window it draws as
windowN.gds. This script places each window in that grid by the centre of
its V1 shapes (layer 45/0, M1 as a fallback), prints how often each window
was drawn (north row first, '.' for never) and the number of distinct
windows. It reads the command's output only and judges nothing.
"""
import collections
import glob
import sys

import klayout.db as db

DIE_W, DIE_H, COLS, ROWS = 174.96, 146.61, 18, 15


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    for layer in ((45, 0), (25, 0)):
        index = layout.find_layer(*layer)
        if index is None:
            continue
        box = top.dbbox_per_layer(index)
        if not box.empty():
            c = box.center()
            return int(c.x // (DIE_W / COLS)), int(c.y // (DIE_H / ROWS))
    raise SystemExit(f"{path}: no V1 or M1 shape to place the window")


def main(folders):
    if not folders:
        raise SystemExit(__doc__)
    count = collections.Counter()
    for folder in folders:
        files = sorted(glob.glob(f"{folder}/window*.gds"))
        if not files:
            raise SystemExit(f"{folder}: no window*.gds")
        drawn = {window_of(f) for f in files}
        count.update(drawn)
        print(f"{folder}: {len(files)} windows, {len(drawn)} distinct; {len(count)} distinct so far")
    for y in reversed(range(ROWS)):
        print("".join(f"{count[(x, y)]:3d}" if count[(x, y)] else "  ." for x in range(COLS)))
    print(f"{len(count)} of {COLS * ROWS} windows drawn at least once")


if __name__ == "__main__":
    main(sys.argv[1:])
