"""Notch keep-out"""

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import outline  # noqa: E402

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
units = database.getTech().getDbUnitsPerMicron()


def microns(value):
    return round(value * units)


# find the notch from the same settings as the outline
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / 1e6 for inst in block.getInsts() if inst.getMaster().isBlock())
shape = outline.derive(macro_area)
die = block.getDieArea()
if (die.xMax(), die.yMax()) != (microns(shape["die"][2]), microns(shape["die"][3])):
    raise SystemExit("floorplan: the die differs from the outline of the settings")
notch = shape["notch"]
keepout = shape["notch_keepout"]
print(f"floorplan: die {shape['die'][2]:.2f} x {shape['die'][3]:.2f} um, notch {notch[2] - notch[0]:.2f} x {notch[3] - notch[1]:.2f} um")

# cut the rows at the notch
# Rows that reach into the notch keep their sites west of it.
cut = 0
for row in list(block.getRows()):
    box = row.getBBox()
    if box.yMax() <= microns(keepout[1]) or box.xMax() <= microns(keepout[0]):
        continue
    origin_x, origin_y = row.getOrigin()
    spacing = row.getSpacing()
    sites = (microns(keepout[0]) - origin_x) // spacing
    name = row.getName()
    site = row.getSite()
    orient = row.getOrient()
    odb.dbRow.destroy(row)
    odb.dbRow_create(block, name, site, origin_x, origin_y, orient, "HORIZONTAL", sites, spacing)
    cut += 1
print(f"floorplan: {cut} rows cut at the notch")

# block the notch on every layer
# The notch belongs to the neighbour's memories, so no cell, wire or via of
# this block may enter it.
odb.dbBlockage_create(block, microns(keepout[0]), microns(keepout[1]), microns(keepout[2]), microns(keepout[3]))
layers = 0
for layer in block.getTech().getLayers():
    if layer.getType() in ("ROUTING", "CUT"):
        odb.dbObstruction_create(block, layer, microns(notch[0]), microns(notch[1]), microns(notch[2]), microns(notch[3]))
        layers += 1
print(f"floorplan: notch blocked for placement and on {layers} routing and cut layers")

odb.write_db(database, target)
