#!/usr/bin/env python3
"""Windows of the die that DRC draws checked"""

import argparse
import glob
import os
import sys

import klayout.db as db


def window_centre(path):
    """Place a window by the supply straps that it holds: M9 runs upright and M8 across, over the whole die."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    spans = {}
    for name, layer in (("M8", 80), ("M9", 90)):
        region = db.Region(top.begin_shapes_rec(layout.layer(layer, 0)))
        if region.is_empty():
            sys.exit(f"drc windows: {path} has no {name} straps to place it by")
        spans[name] = region.bbox().to_dtype(layout.dbu)
    return die, db.DPoint(spans["M9"].center().x, spans["M8"].center().y)


def main():
    parser = argparse.ArgumentParser(description="Find which windows of the die each DRC draw checked")
    parser.add_argument("--grid", type=int, default=17, help="windows along each side of the die")
    parser.add_argument("draws", nargs="+", help="name=folder of a sign-off run's drc check")
    args = parser.parse_args()

    union = set()
    for draw in args.draws:
        name, folder = draw.split("=", 1)
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            sys.exit(f"drc windows: no window layouts in {folder}")
        cells = set()
        for path in files:
            die, centre = window_centre(path)
            column = int(centre.x / (die.width() / args.grid))
            row = int(centre.y / (die.height() / args.grid))
            cells.add((column, row))
        if len(cells) != len(files):
            sys.exit(f"drc windows: {name} has {len(files)} windows but they fall on {len(cells)} grid cells")
        new = cells - union
        union |= cells
        print(f"drc windows: draw {name}, {len(cells)} windows, {len(new)} not checked by an earlier draw: "
              + " ".join(f"{c},{r}" for c, r in sorted(cells)))
    total = args.grid * args.grid
    print(f"drc windows: {len(union)} of {total} windows checked by {len(args.draws)} draws, {100 * len(union) / total:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
