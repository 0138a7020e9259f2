#!/usr/bin/env python3
# ============================================================================
# drc_windows.py
# Die windows that sign-off DRC draws checked
# ============================================================================
"""Counts the distinct die windows that one or more sign-off DRC runs
checked. Each run's drc/windowN.gds holds the die's rows and straps in full,
but the cells and their lower metal only inside its window, so a window is
named by the centre of the shapes on the clipped layers, to 0.1 um. A run
folder without windows, or a window without shapes on those layers, fails.
Needs the klayout module."""

import argparse
import glob
import os
import sys

import klayout.db as db

CLIPPED_LAYERS = ((21, 0), (25, 0), (35, 0), (45, 0))


def window_centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.Box()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in CLIPPED_LAYERS:
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                box += region.bbox()
    if box.empty():
        raise ValueError("%s: no shapes on the clipped layers" % path)
    centre = box.to_dtype(layout.dbu).center()
    return round(centre.x, 1), round(centre.y, 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off run folders of one level")
    args = parser.parse_args()

    seen = set()
    for run in args.runs:
        paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not paths:
            sys.exit("drc_windows: %s holds no DRC windows" % run)
        try:
            centres = {window_centre(path) for path in paths}
        except ValueError as error:
            sys.exit("drc_windows: %s" % error)
        new = len(centres - seen)
        seen |= centres
        print("%-60s %4d windows, %4d not in the runs above" % (run, len(centres), new))
    print("distinct windows %d" % len(seen))


if __name__ == "__main__":
    main()
