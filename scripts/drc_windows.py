#!/usr/bin/env python3
"""Which of the die's windows each sign-off DRC run read, and their union.

usage: drc_windows.py [--want FILE] DIE_WIDTH DIE_HEIGHT SEED=FOLDER [SEED=FOLDER ...]

Each FOLDER is the drc folder of a sign-off run (signoff run ... --only drc
--seed SEED --out OUT: OUT/drc), which holds the window*.gds that its deck
read. The die is split into windows of about 10 um, as many as fit in each
direction rounded up. A window file is placed by the median of the centres
of its shapes that are under 3 um on each side: it also holds whole shapes
that reach in from around it, such as straps, pins and the die's outline. Prints, for each seed, the windows read (column
and row from the lower left) and how many were new, then the union and the
windows that no run read. Exits 1 if a folder has no window, or a window
can't be placed. With --want, FILE lists windows (column and row, one pair a
line) that must all have been read, such as those that an ECO changed, and
the script exits 1 while any is unread.
"""

import glob
import math
import os
import statistics
import re
import sys

import klayout.db as db


def fail(text):
    print("FAIL: " + text)
    sys.exit(1)


def window_of(path, step_x, step_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs = []
    ys = []
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            if box.width() * layout.dbu < 3.0 and box.height() * layout.dbu < 3.0:
                centre = box.center()
                xs.append(centre.x * layout.dbu)
                ys.append(centre.y * layout.dbu)
            shapes.next()
    if not xs:
        fail("no shape under 3 um in %s" % path)
    return int(statistics.median(xs) // step_x), int(statistics.median(ys) // step_y)


def main():
    arguments = sys.argv[1:]
    wanted = None
    if arguments[:1] == ["--want"] and len(arguments) > 1:
        wanted = []
        with open(arguments[1]) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 2 or not all(field.isdigit() for field in fields):
                    fail("%s:%d can't be read: %s" % (arguments[1], number, line.strip()))
                wanted.append((int(fields[0]), int(fields[1])))
        if not wanted:
            fail("%s lists no window" % arguments[1])
        arguments = arguments[2:]
    if len(arguments) < 3:
        fail("usage: drc_windows.py [--want FILE] DIE_WIDTH DIE_HEIGHT SEED=FOLDER ...")
    sys.argv = [sys.argv[0]] + arguments
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = math.ceil(width / 10.0), math.ceil(height / 10.0)
    step_x, step_y = width / columns, height / rows
    union = set()
    for item in sys.argv[3:]:
        seed, folder = item.split("=", 1)
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                       key=lambda name: int(re.search(r"window(\d+)\.gds$", name).group(1)))
        if not files:
            fail("no window in %s" % folder)
        read = set(window_of(name, step_x, step_y) for name in files)
        new = read - union
        union |= read
        print("seed %s: %d windows, %d new: %s" % (seed, len(read), len(new),
                                                  " ".join("%d,%d" % w for w in sorted(read))))
    missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - union)
    print("union: %d of %d windows (%d columns by %d rows of %.3f by %.3f um)"
          % (len(union), columns * rows, columns, rows, step_x, step_y))
    print("not read: %s" % (" ".join("%d,%d" % w for w in missing) if missing else "none"))
    if wanted is not None:
        unread = sorted(set(wanted) - union)
        print("wanted: %d of %d read; unread: %s" % (len(set(wanted)) - len(unread), len(set(wanted)),
                                                   " ".join("%d,%d" % w for w in unread) if unread else "none"))
        if unread:
            sys.exit(1)


main()
