"""SRAM pin drivers"""

import os
import re
import sys

import odb

# The wrappers drive these macro pins with a strong buffer each.
DRIVEN_PIN = re.compile(r"(addr|wmask)0\[(\d+)\]$")
DRIVER = "sky130_fd_sc_hd__buf_12"
SUPPLY = {"VPWR": "VPWR", "VPB": "VPWR", "VGND": "VGND", "VNB": "VGND"}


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


def main(source, target):
    database, block = load(source)
    units = block.getDbUnitsPerMicron()
    halo = round(float(os.environ["MACRO_HALO_UM"]) * units)
    row_height = block.getRows()[0].getSite().getHeight()
    core = block.getCoreArea()
    moved = 0
    inserted = 0
    distances = []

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
            moved += 1
            centre = odb.Point(x + width // 2, y + row_height // 2)
            distances.append(max(abs(centre.x() - pin.xCenter()), abs(centre.y() - pin.yCenter())) / units)

    if moved == 0:
        raise SystemExit("sram_drivers: no SRAM pin driver found")
    print(f"sram_drivers: {inserted} drivers inserted again")
    print(f"sram_drivers: {moved} drivers moved beside their pins, {max(distances):.2f} um at most before legalization")
    odb.write_db(database, target)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
