#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# drc_windows.py : die windows that sign-off's DRC runs have covered
# ------------------------------------------------------------------------------

"""Count the die windows that the sign-off DRC deck ran on.

Sign-off cuts the die into a grid of windows and runs the deck on a draw of
them; each drawn window is kept as windowN.gds in the run's drc folder. This
maps each window's extent to its place in the grid, for every run folder
given, and prints the windows of each run and their union.
"""

import argparse
import pathlib
import sys

import klayout.db as db


def window_places(drc_folder, die_um, grid):
    places = set()
    step = die_um / grid
    files = sorted(pathlib.Path(drc_folder).glob("window*.gds"))
    if not files:
        sys.exit(f"drc_windows.py: no window GDS in {drc_folder}")
    for path in files:
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        # Some layers, such as the outline and the straps, keep more than the
        # window, so only extents under two windows wide and high count. The
        # place that most of them centre on is taken.
        votes = {}
        for layer in layout.layer_indexes():
            extent = db.Region(top.begin_shapes_rec(layer)).bbox().to_dtype(layout.dbu)
            if extent.empty() or extent.width() > 2 * step or extent.height() > 2 * step:
                continue
            center = extent.center()
            place = (int(center.x // step), int(center.y // step))
            votes[place] = votes.get(place, 0) + 1
        if not votes:
            sys.exit(f"drc_windows.py: {path} is empty")
        place = max(votes, key=votes.get)
        places.add(place)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--die-um", type=float, required=True, help="die width, which equals its height")
    parser.add_argument("--grid", type=int, required=True, help="windows along each side")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()

    union = set()
    for folder in args.folders:
        places = window_places(folder, args.die_um, args.grid)
        union |= places
        print(f"{folder}: {len(places)} windows")
    print(f"union: {len(union)} of {args.grid * args.grid} windows")
    missing = [(c, r) for r in range(args.grid) for c in range(args.grid) if (c, r) not in union]
    if missing:
        print("not checked: " + " ".join(f"{c},{r}" for c, r in missing))


if __name__ == "__main__":
    main()
