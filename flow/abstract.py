"""L-shaped obstructions in the block's abstract"""

import re
import sys

import odb

# The abstract obstructs the whole bounding box on every used layer, which
# would take the notch from the neighbour's memories. Each layer's box is
# replaced by the two boxes of the L, the notch taken from the layout.
database_path, raw_path, out_path = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.xMax() / unit
height = die.yMax() / unit

notches = {(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in (o.getBBox() for o in block.getObstructions())}
if len(notches) != 1:
    sys.exit(f"abstract: expected one notch box on every layer, found {len(notches)} boxes")
left, bottom, right, top = (value / unit for value in notches.pop())
if right < width or top < height:
    sys.exit("abstract: the notch box does not reach the die's northeast corner")
print(f"abstract: notch from ({left:.2f}, {bottom:.2f}) to the corner of a {width:.2f} x {height:.2f} um die")

full = re.compile(r"^(\s*)RECT\s+0\s+0\s+" + re.escape(f"{width:g}") + r"\s+" + re.escape(f"{height:g}") + r"\s*;\s*$")
lines = []
replaced = 0
in_obstruction = False
for line in open(raw_path):
    if line.strip() == "OBS":
        in_obstruction = True
    elif line.strip() == "END":
        in_obstruction = False
    match = full.match(line) if in_obstruction else None
    if match:
        indent = match.group(1)
        lines.append(f"{indent}RECT 0 0 {width:g} {bottom:g} ;\n")
        lines.append(f"{indent}RECT 0 {bottom:g} {left:g} {height:g} ;\n")
        replaced += 1
    else:
        lines.append(line)
if replaced == 0:
    sys.exit(f"abstract: no whole-die obstruction found in {raw_path}")
open(out_path, "w").writelines(lines)
print(f"abstract: {replaced} layers obstructed over the L in {out_path}")
