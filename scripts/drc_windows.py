#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# drc_windows.py : die windows that sign-off's DRC runs have covered
# ------------------------------------------------------------------------------

"""Count the die windows that the sign-off DRC deck ran on.

Sign-off cuts the die into a grid of windows and runs the deck on a draw of
them; each drawn window is kept as windowN.gds in the run's drc folder. This
maps each window's extent to its place in the grid, for every run folder
given, and prints the windows of each run and their union. With --changed,
it also finds the windows that hold a difference between two DEFs of one
design (a cell added, moved or of another master, or a net wired anew) and
says how many of them the runs checked.
"""

import argparse
import pathlib
import re
import sys

import klayout.db as db
import numpy as np


# ==============================================================================
# Windows of the runs
# ==============================================================================

def window_places(drc_folder, die_um, grid, margin_um):
    places = set()
    step = die_um / grid
    files = sorted(pathlib.Path(drc_folder).glob("window*.gds"))
    if not files:
        sys.exit(f"drc_windows.py: no window GDS in {drc_folder}")
    for path in files:
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        boxes = []
        for layer in layout.layer_indexes():
            for found in top.begin_shapes_rec(layer).each():
                box = found.shape().dbbox().transformed(found.dtrans())
                boxes.append((box.left, box.bottom, box.right, box.top))
        if not boxes:
            sys.exit(f"drc_windows.py: {path} holds no shape")
        boxes = np.array(boxes)
        # A window file keeps every shape that touches its window grown by the
        # margin, so its place is the one whose grown window the most shapes
        # touch. The centres of the extents mislead where a macro fills most
        # of the window and the cells beside it hold most of the shapes.
        counts = {}
        for column in range(grid):
            for line in range(grid):
                left, bottom = column * step - margin_um, line * step - margin_um
                right, top_edge = left + step + 2 * margin_um, bottom + step + 2 * margin_um
                counts[(column, line)] = int(np.sum((boxes[:, 0] <= right) & (boxes[:, 2] >= left) &
                                                    (boxes[:, 1] <= top_edge) & (boxes[:, 3] >= bottom)))
        best = max(counts.values())
        chosen = [place for place, count in counts.items() if count == best]
        if len(chosen) != 1:
            sys.exit(f"drc_windows.py: {path} fits {len(chosen)} places equally")
        places.add(chosen[0])
    return places


# ==============================================================================
# Windows that hold a change
# ==============================================================================

def def_items(path):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    cells = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.M):
        name, master, x, y = match.groups()
        cells[name] = (master, int(x) / units, int(y) / units)

    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section, re.M | re.S):
        name, body = match.groups()
        segments = []
        # Each wire piece is a chain of points, where * repeats the previous
        # coordinate. RECT patches hold offsets, not points, and are skipped.
        for piece in re.split(r"\b(?:ROUTED|NEW)\b", body)[1:]:
            piece = re.sub(r"RECT\s*\([^)]*\)", "", piece)
            chain = []
            for x, y in re.findall(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)[^)]*\)", piece):
                last = chain[-1] if chain else (None, None)
                chain.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            if not chain or None in chain[0]:
                continue
            if len(chain) == 1:
                chain.append(chain[0])
            segments.extend(zip(chain, chain[1:]))
        nets[name] = (body, segments)
    return cells, nets


def changed_places(start, final, die_um, grid):
    step = die_um / grid
    start_cells, start_nets = def_items(start)
    final_cells, final_nets = def_items(final)

    boxes = []
    for name, cell in final_cells.items():
        if not name.startswith("FILLER") and start_cells.get(name) != cell:
            boxes.append((cell[1], cell[2], cell[1], cell[2]))
    for name, (body, segments) in final_nets.items():
        if name in start_nets and start_nets[name][0] == body:
            continue
        for (x1, y1), (x2, y2) in segments:
            boxes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    places = set()
    for left, bottom, right, top in boxes:
        for column in range(int(left // step), int(right // step) + 1):
            for row in range(int(bottom // step), int(top // step) + 1):
                places.add((min(column, grid - 1), min(row, grid - 1)))
    return places


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--die-um", type=float, required=True, help="die width, which equals its height")
    parser.add_argument("--grid", type=int, required=True, help="windows along each side")
    parser.add_argument("--margin-um", type=float, default=0.6, help="margin by which each window file is grown")
    parser.add_argument("--changed", nargs=2, metavar=("START_DEF", "FINAL_DEF"),
                        help="DEFs before and after a change, whose windows are counted")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()

    union = set()
    for folder in args.folders:
        places = window_places(folder, args.die_um, args.grid, args.margin_um)
        union |= places
        print(f"{folder}: {len(places)} windows")
    print(f"union: {len(union)} of {args.grid * args.grid} windows")
    missing = [(c, r) for r in range(args.grid) for c in range(args.grid) if (c, r) not in union]
    if missing:
        print("not checked: " + " ".join(f"{c},{r}" for c, r in missing))

    if args.changed:
        changed = changed_places(*args.changed, args.die_um, args.grid)
        print(f"changed: {len(changed)} windows hold a change, {len(changed & union)} of them checked")
        left = sorted(changed - union, key=lambda place: (place[1], place[0]))
        if left:
            print("changed and not checked: " + " ".join(f"{c},{r}" for c, r in left))


if __name__ == "__main__":
    main()
