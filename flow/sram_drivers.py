"""SRAM pin drivers and read-data registers"""

import os
import re
import sys

import odb

# The wrappers drive these macro pins with a strong buffer each.
DRIVEN_PIN = re.compile(r"(addr|wmask)0\[(\d+)\]$")
DRIVER = "sky130_fd_sc_hd__buf_12"
SUPPLY = {"VPWR": "VPWR", "VPB": "VPWR", "VGND": "VGND", "VNB": "VGND"}

# The wrappers register the read data; each dout pin reaches its register
# through the hold multiplexer and any buffers that repair put in.
READ_PIN = re.compile(r"dout0\[\d+\]$")
REGISTER = re.compile(r"sky130_fd_sc_hd__s?df")
BUFFER = re.compile(r"sky130_fd_sc_hd__(clk)?buf_")
READ_ROWS = 6


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def unique_name(find, name):
    candidate = name
    suffix = 0
    while find(candidate) is not None:
        suffix += 1
        candidate = f"{name}_{suffix}"
    return candidate


def insert_driver(database, block, iterm):
    """Put a strong buffer, named as in the wrapper, between a macro pin and its net."""
    match = DRIVEN_PIN.match(iterm.getMTerm().getName())
    signal, index = match.group(1), match.group(2)
    wrapper = iterm.getInst().getName().rsplit(".", 1)[0]
    # escape the brackets as the synthesized flat names do, or read_spef
    # cannot find the driver's pins in the SPEF that write_spef gives
    name = unique_name(block.findInst, f"{wrapper}.g_{signal}_buf\\[{index}\\].u_buf")
    net_name = unique_name(block.findNet, f"{wrapper}.{signal}_buffered[{index}]")

    driver = odb.dbInst_create(block, database.findMaster(DRIVER), name)
    pin_net = odb.dbNet_create(block, net_name)
    source = iterm.getNet()
    iterm.disconnect()
    iterm.connect(pin_net)
    driver.findITerm("A").connect(source)
    driver.findITerm("X").connect(pin_net)
    for pin, supply in SUPPLY.items():
        driver.findITerm(pin).connect(block.findNet(supply))
    return driver


def read_path(iterm):
    """Buffers, gates and register from a dout pin to the D pin of its read-data register."""
    buffers, gates = [], []
    net = iterm.getNet()
    for _ in range(12):
        loads = [other for other in net.getITerms() if other.isInputSignal()]
        if len(loads) != 1 or net.getBTerms():
            raise SystemExit(f"sram_drivers: {net.getName()} on {iterm.getMTerm().getName()} has {len(loads)} loads, not one register")
        inst = loads[0].getInst()
        master = inst.getMaster().getName()
        if REGISTER.match(master):
            if loads[0].getMTerm().getName() != "D":
                raise SystemExit(f"sram_drivers: {iterm.getMTerm().getName()} reaches {inst.getName()} on {loads[0].getMTerm().getName()}, not D")
            return buffers, gates, inst
        (buffers if BUFFER.match(master) else gates).append(inst)
        net = [other for other in inst.getITerms() if other.isOutputSignal()][0].getNet()
    raise SystemExit(f"sram_drivers: no register within 12 cells of {iterm.getMTerm().getName()}")


def remove_buffer(buffer):
    source = buffer.findITerm("A").getNet()
    sink = buffer.findITerm("X").getNet()
    loads = [other for other in sink.getITerms() if other.getInst() != buffer]
    odb.dbInst_destroy(buffer)
    for load in loads:
        load.disconnect()
        load.connect(source)
    odb.dbNet_destroy(sink)


class Rows:
    """Free space in the rows beside the macros, kept as occupied spans per row."""

    def __init__(self, block):
        self.rows = list(block.getRows())
        self.site = self.rows[0].getSite().getWidth()
        self.height = self.rows[0].getSite().getHeight()
        self.levels = sorted({row.getBBox().yMin() for row in self.rows})
        self.taken = {}

    def outward(self, outline, halo, below):
        if below:
            return [y for y in reversed(self.levels) if y + self.height <= outline.yMin() - halo]
        return [y for y in self.levels if y >= outline.yMax() + halo]

    def occupy(self, x, y, width):
        level = max([level for level in self.levels if level <= y + self.height // 2], default=y)
        self.taken.setdefault(level, []).append((x, x + width))

    def fit(self, centre_x, width, levels):
        """First row in levels with a free span of width centred near centre_x."""
        for y in levels:
            for row in self.rows:
                box = row.getBBox()
                if box.yMin() != y:
                    continue
                origin = box.xMin()
                x = origin + round((centre_x - width / 2 - origin) / self.site) * self.site
                if x < box.xMin() or x + width > box.xMax():
                    continue
                if any(x < end and start < x + width for start, end in self.taken.get(y, [])):
                    continue
                self.taken.setdefault(y, []).append((x, x + width))
                return x, y, row.getOrient()
        return None


def place_read_registers(block, rows, halo):
    """Put the read-data register and its multiplexer in the rows across from each dout pin."""
    units = block.getDbUnitsPerMicron()
    removed = 0
    placed = 0
    distances = []
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for macro in macros:
        outline = macro.getBBox()
        pins = [iterm for iterm in macro.getITerms() if READ_PIN.match(iterm.getMTerm().getName()) and iterm.getNet() is not None]
        for iterm in sorted(pins, key=lambda iterm: iterm.getBBox().xCenter()):
            pin = iterm.getBBox()
            if pin.yMin() <= outline.yMin():
                levels = rows.outward(outline, halo, below=True)
            elif pin.yMax() >= outline.yMax():
                levels = rows.outward(outline, halo, below=False)
            else:
                raise SystemExit(f"sram_drivers: {macro.getName()}/{iterm.getMTerm().getName()} is not on a horizontal edge")
            levels = levels[:READ_ROWS]

            # drop the buffers that repair put on the long dout net
            buffers, gates, register = read_path(iterm)
            for buffer in buffers:
                remove_buffer(buffer)
            removed += len(buffers)

            # gates in the first free row, the register beyond them
            for inst in gates + [register]:
                spot = rows.fit(pin.xCenter(), inst.getMaster().getWidth(), levels)
                if spot is None:
                    raise SystemExit(f"sram_drivers: no room beside {macro.getName()}/{iterm.getMTerm().getName()} for {inst.getName()}")
                x, y, orient = spot
                inst.setOrient(orient)
                inst.setLocation(x, y)
                inst.setPlacementStatus("PLACED")
                levels = levels[levels.index(y) + 1:] if inst is not register else levels
                placed += 1
                centre_x = x + inst.getMaster().getWidth() // 2
                distances.append((abs(centre_x - pin.xCenter()) + abs(y + rows.height // 2 - pin.yCenter())) / units)
    return placed, removed, distances


def main(source, target):
    database, block = load(source)
    units = block.getDbUnitsPerMicron()
    halo = round(float(os.environ["MACRO_HALO_UM"]) * units)
    row_height = block.getRows()[0].getSite().getHeight()
    core = block.getCoreArea()
    moved = 0
    inserted = 0
    distances = []
    rows = Rows(block)

    for macro in block.getInsts():
        if not macro.getMaster().isBlock():
            continue
        outline = macro.getBBox()
        for iterm in macro.getITerms():
            name = iterm.getMTerm().getName()
            net = iterm.getNet()
            if not DRIVEN_PIN.match(name) or net is None:
                continue
            drivers = [other.getInst() for other in net.getITerms() if other.isOutputSignal()]
            if len(drivers) == 1 and drivers[0].getMaster().getName() == DRIVER and len(net.getITerms()) == 2:
                driver = drivers[0]
            else:
                driver = insert_driver(database, block, iterm)
                inserted += 1
            width = driver.getMaster().getWidth()
            pin = iterm.getBBox()
            centre_x = (pin.xMin() + pin.xMax()) // 2

            # place the buffer just outside the halo, across from the pin
            x = centre_x - width // 2
            y = (pin.yMin() + pin.yMax()) // 2 - row_height // 2
            if pin.yMin() <= outline.yMin():
                y = outline.yMin() - halo - row_height
            elif pin.yMax() >= outline.yMax():
                y = outline.yMax() + halo
            elif pin.xMin() <= outline.xMin():
                x = outline.xMin() - halo - width
            elif pin.xMax() >= outline.xMax():
                x = outline.xMax() + halo
            else:
                raise SystemExit(f"sram_drivers: {macro.getName()}/{name} is not on the macro's edge")
            inside = core.xMin() <= x and x + width <= core.xMax() and core.yMin() <= y and y + row_height <= core.yMax()
            if not inside:
                raise SystemExit(f"sram_drivers: no room in the core beside {macro.getName()}/{name}")
            driver.setLocation(x, y)
            driver.setPlacementStatus("PLACED")
            rows.occupy(x, y, width)
            moved += 1
            centre = odb.Point(x + width // 2, y + row_height // 2)
            distances.append(max(abs(centre.x() - pin.xCenter()), abs(centre.y() - pin.yCenter())) / units)

    if moved == 0:
        raise SystemExit("sram_drivers: no SRAM pin driver found")
    print(f"sram_drivers: {inserted} drivers inserted again")
    print(f"sram_drivers: {moved} drivers moved beside their pins, {max(distances):.2f} um at most before legalization")

    placed, removed, distances = place_read_registers(block, rows, halo)
    if placed == 0:
        raise SystemExit("sram_drivers: no read-data register found")
    print(f"sram_drivers: {removed} buffers taken off the dout nets")
    print(f"sram_drivers: {placed} read-data registers and multiplexers moved beside the dout pins, {max(distances):.2f} um at most before legalization")
    odb.write_db(database, target)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
