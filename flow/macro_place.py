"""SRAM placement by zone"""

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import outline  # noqa: E402

# Port 0 of every SRAM has its pins on the south and west edges in R0, and
# port 1, tied off, on the north and east edges. Each orientation below puts
# port 0 on the two named sides.
ORIENTATION = {"SW": "R0", "NW": "MX", "SE": "MY", "NE": "R180"}

# The top edge of an SRAM that is not flush with the core routes cleanly on
# this kit where it lies 0.8 um above a multiple of 6.9 um.
TOP_EDGE_PITCH = 6.9
TOP_EDGE_OFFSET = 0.8

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
units = database.getTech().getDbUnitsPerMicron()
halo = float(os.environ["MACRO_HALO_UM"])
channel = float(os.environ["MACRO_CHANNEL_UM"])
dfe_channel = float(os.environ["DFE_CHANNEL_UM"])


def microns(value):
    return round(value * units)


# find the macros by their wrapper
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        match = re.match(r"^(u_\w+)\.u_macro$", inst.getName())
        if not match:
            raise SystemExit(f"macro_place: macro {inst.getName()} is outside an SRAM wrapper")
        macros[match.group(1)] = inst
expected = {"u_jch", "u_wef", "u_gram0", "u_gram1", "u_gram2", "u_gram3", "u_mf0", "u_mf1", "u_sd"}
if set(macros) != expected:
    raise SystemExit(f"macro_place: found {sorted(macros)}, expected {sorted(expected)}")


def size(name):
    master = macros[name].getMaster()
    return master.getWidth() / units, master.getHeight() / units


# take the core and the notch from the outline
macro_area = sum(size(name)[0] * size(name)[1] for name in macros)
shape = outline.derive(macro_area)
core_x0, core_y0, core_x1, core_y1 = shape["core"]
corner_x, corner_y = shape["notch_keepout"][:2]
site = outline.SITE_WIDTH
row = outline.ROW_HEIGHT


def on_sites(x):
    return core_x0 + round((x - core_x0) / site) * site


def on_rows(y, below=False):
    steps = (y - core_y0) / row
    return core_y0 + (int(steps + 1e-9) if below else round(steps)) * row


def clean_top(y, height):
    """The lowest row-grid y at or above y whose top edge lies near the clean offset."""
    candidates = [on_rows(y) + step * row for step in range(0, 12)]
    candidates = [value for value in candidates if value >= y - 1e-6]

    def miss(value):
        offset = (value + height - TOP_EDGE_OFFSET) % TOP_EDGE_PITCH
        return min(offset, TOP_EDGE_PITCH - offset)

    best = min(miss(value) for value in candidates)
    return min(value for value in candidates if miss(value) <= best + 0.1)


placements = {}


def place(name, x, y, sides):
    placements[name] = (on_sites(x), y, ORIENTATION[sides])


# DFE channel along the inside corner, south of the notch
dfe_west = corner_x - dfe_channel / 2
dfe_east = corner_x + dfe_channel / 2
gram_width, gram_height = size("u_gram0")

# Gram banks west of the DFE channel: address sides east, each pair facing
# across its own channel, the lower bank flush with the south edge
place("u_gram0", dfe_west - gram_width, core_y0, "NE")
gram_upper = clean_top(core_y0 + gram_height + channel, gram_height)
place("u_gram1", dfe_west - gram_width, gram_upper, "SE")

# Gram banks in the southeast leg: address sides west
place("u_gram2", dfe_east, core_y0, "NW")
place("u_gram3", dfe_east, gram_upper, "SW")

# soft decisions on the south edge west of the Gram banks, port 0 north and east
sd_width, sd_height = size("u_sd")
sd_x = dfe_west - gram_width - channel - sd_width
place("u_sd", sd_x, core_y0, "NE")

# matched-filter pair above it, facing across one channel, address sides west
mf_width, mf_height = size("u_mf0")
mf_lower = clean_top(core_y0 + sd_height + channel, mf_height)
place("u_mf0", sd_x, mf_lower, "NW")
mf_upper = clean_top(mf_lower + mf_height + channel, mf_height)
place("u_mf1", sd_x, mf_upper, "SW")

# MAC memories on the north edge of the west part, port 0 south onto the MAC
# zone, address sides facing across one channel
jch_width, jch_height = size("u_jch")
wef_width, wef_height = size("u_wef")
place("u_jch", core_x0, on_rows(core_y1 - jch_height, below=True), "SE")
place("u_wef", core_x0 + jch_width + channel, on_rows(core_y1 - wef_height, below=True), "SW")

# align the pin edges with the global-routing grid
# The SRAMs block met1 to met4, so a routing cell that the macro covers except
# for a sliver has no capacity, and the pins on that edge overflow. Each edge
# with port-0 pins is moved by a few sites or rows until the macro covers
# about 0.8 um of the cell that holds the pins. A side without pins stays
# flush with the core edge, within one row, or leaves two halos to it, so
# that no short row is left in a sliver beside the macro.
GCELL = 6.9
EDGE_COVER = 0.8
PIN_EDGES = {"R0": ("west", "south"), "MX": ("west", "north"), "MY": ("east", "south"), "R180": ("east", "north")}


def cover_miss(name, x, y, orient):
    width, height = size(name)
    covers = {
        "west": -x % GCELL,
        "east": (x + width) % GCELL,
        "south": -y % GCELL,
        "north": (y + height) % GCELL,
    }
    return sum(abs(covers[edge] - EDGE_COVER) for edge in PIN_EDGES[orient])


def align(name, x, y, orient):
    width, height = size(name)
    best = None
    for dx in range(-15, 16):
        for dy in range(-12, 13):
            new_x = x + dx * site
            new_y = y + dy * row
            gaps = {
                "west": new_x - core_x0,
                "east": core_x1 - new_x - width,
                "south": new_y - core_y0,
                "north": core_y1 - new_y - height,
            }
            if min(gaps.values()) < -1e-6:
                continue
            if any(row - 1e-6 <= gap < 2 * halo for side, gap in gaps.items() if side not in PIN_EDGES[orient]):
                continue
            cost = cover_miss(name, new_x, new_y, orient) + 0.02 * (abs(dx * site) + abs(dy * row))
            if best is None or cost < best[0]:
                best = (cost, new_x, new_y)
    print(f"macro_place: {name:8s} pin edges {cover_miss(name, x, y, orient):.2f} um off, "
          f"{cover_miss(name, best[1], best[2], orient):.2f} um after a move of ({best[1] - x:.2f}, {best[2] - y:.2f})")
    return best[1], best[2]


for name, (x, y, orient) in placements.items():
    placements[name] = (*align(name, x, y, orient), orient)

# place them
for name, (x, y, orient) in placements.items():
    inst = macros[name]
    inst.setOrient(orient)
    inst.setLocation(microns(x), microns(y))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"macro_place: {name:8s} {orient:4s} at ({box.xMin() / units:8.2f}, {box.yMin() / units:8.2f}) to ({box.xMax() / units:8.2f}, {box.yMax() / units:8.2f})")


def soft_blockage(x0, y0, x1, y1):
    blockage = odb.dbBlockage_create(block, microns(x0), microns(y0), microns(x1), microns(y1))
    blockage.setSoft()


# keep global placement out of the channels between facing SRAMs
# Cells that fill these channels crowd their mouths, where global routing overflows.
def channel_between(lower, upper):
    lower_box = macros[lower].getBBox()
    upper_box = macros[upper].getBBox()
    if lower_box.xMax() <= upper_box.xMin():
        soft_blockage(lower_box.xMax() / units, max(lower_box.yMin(), upper_box.yMin()) / units,
                      upper_box.xMin() / units, min(lower_box.yMax(), upper_box.yMax()) / units)
    else:
        soft_blockage(max(lower_box.xMin(), upper_box.xMin()) / units, lower_box.yMax() / units,
                      min(lower_box.xMax(), upper_box.xMax()) / units, upper_box.yMin() / units)


for lower, upper in (("u_gram0", "u_gram1"), ("u_gram2", "u_gram3"), ("u_mf0", "u_mf1"), ("u_jch", "u_wef")):
    channel_between(lower, upper)

# keep it out of the channels round u_sd's port side as well
# In run N1 the canceller filled the channel between u_sd and u_mf0 and the
# one east of them, and the repair rounds' routes stuck at the corner where
# the two meet (598 of 1,069 router violations in 100 um by 100 um at the
# southeast corner of u_mf0).
channel_between("u_sd", "u_mf0")
west_edge = max(macros[name].getBBox().xMax() for name in ("u_sd", "u_mf0"))
east_edge = min(macros[name].getBBox().xMin() for name in ("u_gram0", "u_gram1"))
soft_blockage(west_edge / units, macros["u_sd"].getBBox().yMin() / units, east_edge / units,
              min(macros[name].getBBox().yMax() for name in ("u_mf0", "u_gram1")) / units)

# keep cells out of the halo round each SRAM
for name, inst in macros.items():
    box = inst.getBBox()
    odb.dbBlockage_create(block, box.xMin() - microns(halo), box.yMin() - microns(halo),
                          box.xMax() + microns(halo), box.yMax() + microns(halo))

# check the placement
die = block.getDieArea()
core = block.getCoreArea()
failures = []
grid = microns(0.005)
boxes = {name: inst.getBBox() for name, inst in macros.items()}
for name, box in boxes.items():
    inst = macros[name]
    if inst.getOrient() not in ORIENTATION.values():
        failures.append(f"{name} has orientation {inst.getOrient()}")
    if any(value % grid for value in (box.xMin(), box.yMin())):
        failures.append(f"{name} is off the manufacturing grid")
    if (box.xMin() - core.xMin()) % microns(site) or (box.yMin() - core.yMin()) % microns(row):
        failures.append(f"{name} is off the site grid")
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        failures.append(f"{name} is outside the core")
    if box.xMax() > microns(corner_x) and box.yMax() > microns(corner_y):
        failures.append(f"{name} enters the notch")
names = sorted(boxes)
for index, first in enumerate(names):
    for second in names[index + 1:]:
        a = boxes[first]
        b = boxes[second]
        gap = max(a.xMin() - b.xMax(), b.xMin() - a.xMax(), a.yMin() - b.yMax(), b.yMin() - a.yMax())
        if gap < 2 * microns(halo):
            failures.append(f"{first} and {second} are {gap / units:.2f} um apart")
for failure in failures:
    print(f"macro_place: FAIL {failure}")
if failures:
    raise SystemExit(f"macro_place: {len(failures)} illegal macros")
print(f"macro_place: {len(macros)} macros legal")

odb.write_db(database, target)
