"""Pin placement by interface"""

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import outline  # noqa: E402

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
tech = database.getTech()
units = tech.getDbUnitsPerMicron()
depth = float(os.environ["PIN_DEPTH_UM"])


def microns(value):
    return round(value * units)


def bits(name, width):
    return [f"{name}[{index}]" for index in range(width)]


# tracks of the pin layers
# Pins on east and west edges lie on met3, pins on north and south edges on met2.
vertical = tech.findLayer("met2")
horizontal = tech.findLayer("met3")
tracks = {}
for layer in (vertical, horizontal):
    grid = block.findTrackGrid(layer)
    if layer is vertical:
        tracks[layer.getName()] = sorted(grid.getGridX())
    else:
        tracks[layer.getName()] = sorted(grid.getGridY())

# outline, notch and macros
die = block.getDieArea()
width = die.xMax() / units
height = die.yMax() / units
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / 1e6 for inst in block.getInsts() if inst.getMaster().isBlock())
notch_x, notch_y = outline.derive(macro_area)["notch"][:2]
macros = {re.sub(r"\.u_macro$", "", inst.getName()): inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()}


def edge_of(name, side):
    box = macros[name]
    return {"west": box.xMin(), "east": box.xMax(), "south": box.yMin(), "north": box.yMax()}[side] / units


used = set()


def pin(name, side, position):
    """Put one pin on a track nearest the position along the given side."""
    layer = horizontal if side in ("west", "east", "notch_west") else vertical
    candidates = tracks[layer.getName()]
    wanted = microns(position)
    track = min((value for value in candidates if (layer.getName(), value) not in used), key=lambda value: abs(value - wanted))
    used.add((layer.getName(), track))
    half = layer.getWidth() // 2
    reach = microns(depth)
    if side == "west":
        box = (0, track - half, reach, track + half)
    elif side == "east":
        box = (die.xMax() - reach, track - half, die.xMax(), track + half)
    elif side == "south":
        box = (track - half, 0, track + half, reach)
    elif side == "notch_west":
        box = (microns(notch_x) - reach, track - half, microns(notch_x), track + half)
    elif side == "notch_south":
        box = (track - half, microns(notch_y) - reach, track + half, microns(notch_y))
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"pin_place: no port {name}")
    for old in list(bterm.getBPins()):
        odb.dbBPin.destroy(old)
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, layer, *box)
    bpin.setPlacementStatus("FIRM")


def spread(names, side, start, end):
    step = (end - start) / max(len(names), 1)
    for index, name in enumerate(names):
        pin(name, side, start + (index + 0.5) * step)
    print(f"pin_place: {len(names):3d} pins on the {side} side from {start:7.1f} to {end:7.1f} um")


# antenna samples on the west edge, behind the MAC zone
antenna = bits("ant_tdata", 128) + bits("ant_tuser", 5) + ["ant_tvalid", "ant_tlast", "ant_tready"]
spread(antenna, "west", edge_of("u_mf0", "south"), edge_of("u_jch", "south") - 40)

# soft symbols on the south edge, west of u_sd
symbols = bits("sym_tdata", 64) + ["sym_tvalid", "sym_tlast", "sym_tready"]
symbols_end = edge_of("u_sd", "west") - 20
spread(symbols, "south", symbols_end - 3.0 * len(symbols), symbols_end)

# test ports on the south edge, west of the symbols
test = ["scan_en", "test_mode"] + [name for index in range(16) for name in (f"scan_in[{index}]", f"scan_out[{index}]")]
spread(test, "south", 20, symbols_end - 3.0 * len(symbols) - 20)

# core clock and reset on the south edge, in the channel between u_sd and the Gram banks
middle = (edge_of("u_sd", "east") + edge_of("u_gram0", "west")) / 2
spread(["core_rst_n", "core_clk"], "south", middle - 10, middle + 10)

# parameters on the notch's two inner edges, half on each, close to the inside corner
parameters = bits("prm_tdata", 32) + ["prm_tvalid", "prm_tlast", "prm_tready"]
half = len(parameters) // 2
spread(parameters[:half], "notch_west", notch_y + 20, notch_y + 20 + 4.0 * half)
spread(parameters[half:], "notch_south", notch_x + 20, notch_x + 20 + 4.0 * (len(parameters) - half))

# AXI4-Lite, its clock and its reset on the east edge below the notch
write = bits("cfg_awaddr", 12) + ["cfg_awvalid", "cfg_awready"] + bits("cfg_wdata", 32) + bits("cfg_wstrb", 4)
write += ["cfg_wvalid", "cfg_wready"] + bits("cfg_bresp", 2) + ["cfg_bvalid", "cfg_bready"]
read = bits("cfg_araddr", 12) + ["cfg_arvalid", "cfg_arready"] + bits("cfg_rdata", 32) + bits("cfg_rresp", 2)
read += ["cfg_rvalid", "cfg_rready", "cfg_irq"]
registers = write + ["cfg_clk", "cfg_rst_n"] + read
spread(registers, "east", 40, notch_y - 40)

# every port must have its pin
missing = [bterm.getName() for bterm in block.getBTerms() if not list(bterm.getBPins())]
if missing:
    raise SystemExit(f"pin_place: {len(missing)} ports have no pin, first {missing[0]}")
print(f"pin_place: {len(list(block.getBTerms()))} pins placed")

odb.write_db(database, target)
