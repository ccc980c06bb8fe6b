#!/usr/bin/env python3
"""GDS of the routed block"""

import argparse
import os
import re
import sys

import klayout.db as db


def count_vias(def_file):
    # A via name follows a point of a route, where no keyword stands.
    keywords = {"(", ")", "NEW", ";", "+", "-", "RECT", "MASK", "VIRTUAL"}
    count = 0
    section = None
    for line in open(def_file):
        words = line.split()
        if not words:
            continue
        if words[0] in ("NETS", "SPECIALNETS") and section is None:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            count += sum(1 for before, word in zip(words, words[1:]) if before == ")" and word not in keywords)
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell and macro layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    # read the DEF with the LEFs named here
    # The technology file names its LEFs relative to the DEF's folder, and a
    # DEF read from elsewhere then loses its vias with only a warning.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]

    # leave out the DEF's blockages
    # The technology file maps the blockage of mcon to the drawn mcon layer, so
    # the notch's blockage would become one large contact.
    options.lefdef_config.produce_blockages = False
    options.lefdef_config.produce_placement_blockages = False
    layout = db.Layout()
    print(f"gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # empty the cells that the LEFs made, keeping the vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # merge the cell and macro layouts
    for path in args.gds:
        print(f"gds: merging {path}")
        layout.read(path)

    # copy the block's tree alone
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    # check the result
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty():
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is not placed")
            errors += 1
    top = result.cell(args.top)
    vias = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA_"))
    expected = count_vias(args.def_file)
    print(f"gds: {vias} vias in the layout, {expected} in the DEF")
    if vias < expected:
        print("gds: vias of the DEF are missing from the layout")
        errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors")

    result.write(args.output)
    print(f"gds: wrote {args.output} with {result.cells()} cells")


if __name__ == "__main__":
    main()
