#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds.py : final GDS from the DEF and the kit's cell layouts
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream the final DEF to GDS with the cells' layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--empty", action="append", default=[], help="masters that may stay without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Reader options and layer map
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    # The final folder also holds the block's own abstract, which must not be read.
    lefdef.read_lef_with_def = False
    # Placement blockages and regions have no mask layer.
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")
    top = layout.cell(args.top)

    # The reader fills each master with its LEF view. Those views are emptied,
    # so that only the kit's layouts fill them once merged. Via cells stay.
    masters = {layout.cell(index).name: layout.cell(index) for index in top.each_child_cell()}
    for cell in masters.values():
        if not cell.name.startswith("VIA"):
            cell.clear()

    # Cells of the same name are merged on reading.
    for gds in args.gds:
        layout.read(gds)

    # Every master now has a layout, unless it is a macro allowed to stay empty.
    missing = [name for name, cell in masters.items()
               if not name.startswith("VIA") and cell.is_empty() and cell.child_cells() == 0
               and not any(fnmatch.fnmatch(name, pattern) for pattern in args.empty)]
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} masters: {' '.join(sorted(missing)[:20])}")

    # The kit's files bring many cells that the design does not place.
    unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for index in unused:
        layout.delete_cell_rec(index)
    if len(layout.top_cells()) != 1:
        sys.exit(f"gds: {len(layout.top_cells())} top cells are left, not one")

    # No time stamps, so that the same layout always streams to the same bytes.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds: {args.out}, {len(masters)} masters, {len(unused)} unused cells removed")


if __name__ == "__main__":
    main()
