#!/usr/bin/env python3
"""Placement picture: registers coloured by unit, other cells grey, SRAMs and blockages"""

import json
import re
import sys

# colour of each unit's registers, by instance name prefix; synthesis names
# other cells without their unit
UNITS = {
    "u_solver": 0xe02020,
    "u_canc": 0xff8c00,
    "u_mac": 0x2060e0,
    "u_desp": 0x20a0e0,
    "u_loader": 0x20a040,
    "u_seq": 0x9040c0,
    "u_csr": 0xc040a0,
    "u_axil": 0xc040a0,
    "u_pack": 0x806020,
    "u_core_rst": 0x000000,
    "u_cfg_rst": 0x000000,
    "other": 0x909090,
    # cells that a revision adds to its base, where the base database is given
    "added": 0x00b000,
}


def dump(database_path, json_path, base_path=None):
    """Write the boxes of a placed database, in um, for the drawing step.

    With a base database, the logic cells whose names the base does not have
    are drawn as added cells."""
    import odb

    base_names = None
    if base_path is not None:
        base_database = odb.dbDatabase.create()
        odb.read_db(base_database, base_path)
        base_names = {inst.getName() for inst in base_database.getChip().getBlock().getInsts()}
        odb.dbDatabase.destroy(base_database)
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    units = database.getTech().getDbUnitsPerMicron()

    def box_of(box):
        return [box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units]

    shapes = {"die": box_of(block.getDieArea()), "macros": [], "cells": {}, "blockages": [], "pins": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            shapes["macros"].append(box_of(inst.getBBox()))
        elif master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or "decap" in master.getName():
            continue
        elif master.getType() != "CORE_WELLTAP" and inst.isPlaced():
            match = re.match(r"^(u_[a-z_]+?)(?:\d*)\.", inst.getName())
            unit = match.group(1) if match and match.group(1) in UNITS else "other"
            if base_names is not None and inst.getName() not in base_names:
                unit = "added"
            shapes["cells"].setdefault(unit, []).append(box_of(inst.getBBox()))
    for blockage in block.getBlockages():
        shapes["blockages"].append(box_of(blockage.getBBox()) + [blockage.isSoft()])
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            shapes["pins"].append(box_of(bpin.getBBox()))
    with open(json_path, "w") as handle:
        json.dump(shapes, handle)
    print(f"picture: {sum(len(cells) for cells in shapes['cells'].values())} cells written to {json_path}")


def draw(json_path, picture_path):
    """Draw the boxes with KLayout and save the picture."""
    import klayout.db as db
    import klayout.lay as lay

    shapes = json.load(open(json_path))
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("placement")
    styles = []

    def layer(name, colour, stipple):
        index = layout.layer(db.LayerInfo(len(styles) + 1, 0, name))
        styles.append((name, colour, stipple))
        return index

    def add(index, box, grow=0.0):
        top.shapes(index).insert(db.DBox(box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow))

    # outline, blockages, SRAMs, cells and pins
    add(layer("die", 0xffffff, 1), shapes["die"])
    hard = layer("blockage", 0xff8080, 9)
    soft = layer("soft blockage", 0xa0c0ff, 11)
    for box in shapes["blockages"]:
        add(soft if box[4] else hard, box)
    sram = layer("sram", 0xd0d0d0, 0)
    for box in shapes["macros"]:
        add(sram, box)
    for unit, colour in UNITS.items():
        if unit in shapes["cells"]:
            index = layer(unit, colour, 0)
            # added cells are few and small, so they are drawn larger
            for box in shapes["cells"][unit]:
                add(index, box, grow=6.0 if unit == "added" else 1.0)
    pins = layer("pins", 0x000000, 0)
    for box in shapes["pins"]:
        add(pins, box, grow=3.0)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (name, colour, stipple) in enumerate(styles):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index + 1}/0"
        properties.fill_color = colour
        properties.frame_color = 0x000000 if name in ("die", "sram") else colour
        properties.dither_pattern = stipple
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture_path, 1600, 1200)
    print(f"picture: {picture_path}")


if __name__ == "__main__":
    if sys.argv[1] == "dump":
        dump(sys.argv[2], sys.argv[3], sys.argv[4] if len(sys.argv) > 4 else None)
    else:
        draw(sys.argv[2], sys.argv[3])
