#!/usr/bin/env python3
"""Floorplan and scan check of a placed database"""

import argparse
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import outline  # noqa: E402
import scan  # noqa: E402

# targets of the floorplan
UTILIZATION_PCT = 45.0
UTILIZATION_TOLERANCE_PCT = 3.0
HALO_UM = 10.0
CHANNEL_UM = 60.0
# Decap and fill cells added after placement are not counted as cells.
FILL_MASTER = re.compile(r"sky130_fd_sc_hd__(decap|fill)_")
ORIENTATIONS = {"R0": "SW", "MX": "NW", "MY": "SE", "R180": "NE"}
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
GRID_LAYERS = {"met1": "FOLLOWPIN", "met4": "STRIPE", "met5": "STRIPE"}
CHAINS = 16
BALANCE = 0.10
GRID = 0.005

results = []


def record(passed, item, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)


def name_of(item):
    return item.getName().replace("\\", "")


def check_settings(settings):
    print("check_floorplan: settings", flush=True)
    layers = settings.get("ROUTING_LAYERS", "")
    wanted = f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}"
    record(layers == wanted, "settings:signal_layers", f"ROUTING_LAYERS = {layers or 'missing'}, target {wanted}")
    clock_layers = settings.get("CLOCK_ROUTING_LAYERS", "")
    clock_match = re.fullmatch(r"(met\d)-(met\d)", clock_layers)
    record(bool(clock_match) and clock_match.group(2) in SIGNAL_LAYERS, "settings:clock_layers", f"CLOCK_ROUTING_LAYERS = {clock_layers or 'missing'}")
    record(settings.get("SUPPLY_TOP_LAYER") == "met5", "settings:supply_top", f"SUPPLY_TOP_LAYER = {settings.get('SUPPLY_TOP_LAYER')}")
    record(float(settings.get("UTILIZATION_L_PCT", 0)) == UTILIZATION_PCT, "settings:utilization", f"UTILIZATION_L_PCT = {settings.get('UTILIZATION_L_PCT')}")
    record(float(settings.get("MACRO_HALO_UM", 0)) >= HALO_UM, "settings:halo", f"MACRO_HALO_UM = {settings.get('MACRO_HALO_UM')}")
    record(float(settings.get("MACRO_CHANNEL_UM", 0)) >= CHANNEL_UM, "settings:channel", f"MACRO_CHANNEL_UM = {settings.get('MACRO_CHANNEL_UM')}")
    record(int(settings.get("SCAN_CHAINS", 0)) == CHAINS, "settings:chains", f"SCAN_CHAINS = {settings.get('SCAN_CHAINS')}")


def check_outline(block, settings, units):
    print("check_floorplan: outline and notch", flush=True)
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / units ** 2 for inst in block.getInsts() if inst.getMaster().isBlock())
    shape = outline.derive(macro_area, settings)
    die = block.getDieArea()
    core = block.getCoreArea()
    wanted_die = tuple(round(value * units) for value in shape["die"])
    record((die.xMin(), die.yMin(), die.xMax(), die.yMax()) == wanted_die, "outline:die",
           f"{die.dx() / units:.2f} x {die.dy() / units:.2f} um, settings give {shape['die'][2]:.2f} x {shape['die'][3]:.2f}")
    notch = [round(value * units) for value in shape["notch"]]
    keepout = [round(value * units) for value in shape["notch_keepout"]]

    # obstructions on every routing and cut layer
    covered = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.xMin() <= notch[0] and box.yMin() <= notch[1] and box.xMax() >= notch[2] and box.yMax() >= notch[3]:
            covered.add(box.getTechLayer().getName())
    layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() in ("ROUTING", "CUT")]
    missing = [layer for layer in layers if layer not in covered]
    record(not missing, "notch:obstructions", f"{len(layers) - len(missing)} of {len(layers)} layers blocked" + (f", open on {' '.join(missing)}" if missing else ""))

    # placement blockage, rows, cells, grid and pins
    blocked = any(not blockage.isSoft() and blockage.getBBox().xMin() <= keepout[0] and blockage.getBBox().yMin() <= keepout[1]
                  and blockage.getBBox().xMax() >= keepout[2] and blockage.getBBox().yMax() >= keepout[3] for blockage in block.getBlockages())
    record(blocked, "notch:placement_blockage", "hard blockage over the notch" if blocked else "no hard blockage covers the notch")

    def inside(box):
        return box.xMax() > keepout[0] and box.yMax() > keepout[1]

    rows = [row.getName() for row in block.getRows() if inside(row.getBBox())]
    record(not rows, "notch:rows", f"{len(rows)} rows reach into the notch")
    # Global placement may leave a cell across the keep-out's edge for the
    # legalizer, so a cell counts as inside by its centre.
    def centre_inside(box):
        return (box.xMin() + box.xMax()) / 2 > keepout[0] and (box.yMin() + box.yMax()) / 2 > keepout[1]

    cells = [name_of(inst) for inst in block.getInsts() if inst.isPlaced() and centre_inside(inst.getBBox())]
    record(not cells, "notch:cells", f"{len(cells)} cells in the notch" + (f", first {cells[0]}" if cells else ""))
    shapes = 0
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.xMax() > notch[0] and box.yMax() > notch[1]:
                    shapes += 1
    record(shapes == 0, "notch:grid", f"{shapes} supply shapes in the notch")
    pins = [name_of(bterm) for bterm in block.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()
            if box.xMin() >= notch[0] and box.yMin() >= notch[1]]
    record(not pins, "notch:pins", f"{len(pins)} pins inside the notch")
    return shape


def check_utilization(block, shape, units):
    print("check_floorplan: utilization over the L", flush=True)
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units ** 2
        if master.isBlock():
            macros += area
        elif master.getType() not in ("CORE_SPACER", "CORE_ANTENNACELL") and not master.isFiller() and not FILL_MASTER.match(master.getName()):
            cells += area
    core = block.getCoreArea()
    l_area = core.dx() * core.dy() / units ** 2 - (core.xMax() / units - shape["notch_keepout"][0]) * (core.yMax() / units - shape["notch_keepout"][1])
    figure = 100 * (cells + macros) / l_area
    print(f"check_floorplan: cells and taps {cells:.0f} um2, macros {macros:.0f} um2, L {l_area:.0f} um2", flush=True)
    record(abs(figure - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT, "utilization_l",
           f"{figure:.1f}% over the L, target {UTILIZATION_PCT:.0f} +/- {UTILIZATION_TOLERANCE_PCT:.0f}")
    return figure


def side_of(box, die, notch):
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    if box.xMax() == notch[0] and box.yMin() >= notch[1]:
        return "notch"
    if box.yMax() == notch[1] and box.xMin() >= notch[0]:
        return "notch"
    return "inside"


def check_pins(block, shape, units):
    print("check_floorplan: pin sides", flush=True)
    die = block.getDieArea()
    notch = [round(value * units) for value in shape["notch"]]
    groups = [
        ("antenna", r"ant_", {"west"}, None),
        ("parameters", r"prm_", {"notch"}, None),
        ("symbols", r"sym_", {"south"}, None),
        ("registers", r"cfg_(?!clk|rst_n)", {"east"}, "below"),
        ("register clock and reset", r"cfg_(clk|rst_n)$", {"east"}, "below"),
        ("core clock and reset", r"core_(clk|rst_n)$", {"south"}, "middle"),
        ("test", r"(scan_|test_mode)", {"south"}, None),
    ]
    layer_of = {"west": "met3", "east": "met3", "south": "met2", "north": "met2"}
    seen = set()
    for label, pattern, sides, extra in groups:
        wrong = []
        count = 0
        for bterm in block.getBTerms():
            name = name_of(bterm)
            if not re.match(pattern, name):
                continue
            seen.add(name)
            count += 1
            boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
            if not boxes:
                wrong.append(f"{name} has no pin")
                continue
            for box in boxes:
                side = side_of(box, die, notch)
                layer = box.getTechLayer().getName()
                if side == "notch":
                    wanted_layer = "met3" if box.xMax() == notch[0] else "met2"
                else:
                    wanted_layer = layer_of.get(side)
                if side not in sides or layer != wanted_layer:
                    wrong.append(f"{name} on {side} {layer}")
                elif extra == "below" and box.yMax() > notch[1]:
                    wrong.append(f"{name} above the notch")
                elif extra == "middle" and not (die.dx() / 3 <= (box.xMin() + box.xMax()) / 2 <= 2 * die.dx() / 3):
                    wrong.append(f"{name} away from the middle")
        record(count > 0 and not wrong, f"pins:{label}", f"{count} pins" + (f", {len(wrong)} misplaced, first {wrong[0]}" if wrong else ""))
    others = [name_of(bterm) for bterm in block.getBTerms() if name_of(bterm) not in seen and bterm.getSigType() not in ("POWER", "GROUND")]
    record(not others, "pins:assigned", f"{len(others)} ports in no interface" + (f", first {others[0]}" if others else ""))


def port_sides(inst):
    return ORIENTATIONS.get(inst.getOrient(), "")


def check_macros(block, shape, units):
    print("check_floorplan: macros", flush=True)
    die = block.getDieArea()
    core = block.getCoreArea()
    keepout = [round(value * units) for value in shape["notch_keepout"]]
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    record(len(macros) == 9, "macros:count", f"{len(macros)} SRAMs")
    grid = round(GRID * units)
    for inst in macros:
        name = name_of(inst)
        box = inst.getBBox()
        problems = []
        if inst.getOrient() not in ORIENTATIONS:
            problems.append(f"orientation {inst.getOrient()}")
        if any(value % grid for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())):
            problems.append("off the manufacturing grid")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            problems.append("outside the core")
        if box.xMax() > keepout[0] and box.yMax() > keepout[1]:
            problems.append("in the notch")
        if not inst.isFixed() and inst.getPlacementStatus() != "FIRM":
            problems.append(f"status {inst.getPlacementStatus()}")

        # halo and channels: distance to every other macro, the core edge and the notch on each side
        # A gap under one row to the core edge counts as flush, since no row fits there.
        for side in "NSEW":
            needed = CHANNEL_UM if side in port_sides(inst) else HALO_UM
            gaps = []
            for other in macros:
                if other is inst:
                    continue
                other_box = other.getBBox()
                overlaps_x = other_box.xMin() < box.xMax() and other_box.xMax() > box.xMin()
                overlaps_y = other_box.yMin() < box.yMax() and other_box.yMax() > box.yMin()
                if side == "N" and overlaps_x and other_box.yMin() >= box.yMax():
                    gaps.append(other_box.yMin() - box.yMax())
                if side == "S" and overlaps_x and other_box.yMax() <= box.yMin():
                    gaps.append(box.yMin() - other_box.yMax())
                if side == "E" and overlaps_y and other_box.xMin() >= box.xMax():
                    gaps.append(other_box.xMin() - box.xMax())
                if side == "W" and overlaps_y and other_box.xMax() <= box.xMin():
                    gaps.append(box.xMin() - other_box.xMax())
                if overlaps_x and overlaps_y:
                    problems.append(f"overlaps {name_of(other)}")
            edge = {"N": core.yMax() - box.yMax(), "S": box.yMin() - core.yMin(), "E": core.xMax() - box.xMax(), "W": box.xMin() - core.xMin()}[side]
            if side == "N" and box.xMax() > keepout[0]:
                edge = min(edge, keepout[1] - box.yMax())
            if side == "E" and box.yMax() > keepout[1]:
                edge = min(edge, keepout[0] - box.xMax())
            gaps.append(edge)
            if side in port_sides(inst) and min(gaps) < round(needed * units):
                problems.append(f"port 0 side {side} has {min(gaps) / units:.1f} um")
            elif side not in port_sides(inst) and round(outline.ROW_HEIGHT * units) <= min(gaps) < round(2 * HALO_UM * units):
                problems.append(f"side {side} has {min(gaps) / units:.1f} um, under two halos")
        halo = round(HALO_UM * units)
        fenced = any(not blockage.isSoft() and blockage.getBBox().xMin() <= box.xMin() - halo and blockage.getBBox().yMin() <= box.yMin() - halo
                     and blockage.getBBox().xMax() >= box.xMax() + halo and blockage.getBBox().yMax() >= box.yMax() + halo
                     for blockage in block.getBlockages())
        if not fenced:
            problems.append("no halo blockage")
        record(not problems, f"macros:{name}", f"{inst.getOrient()} at ({box.xMin() / units:.2f}, {box.yMin() / units:.2f})" + (f", {'; '.join(problems)}" if problems else ""))


def check_layers(block):
    print("check_floorplan: layers", flush=True)
    grid = {}
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    continue
                grid.setdefault(box.getTechLayer().getName(), set()).add(box.getWireShapeType())
    for layer, kind in GRID_LAYERS.items():
        record(kind in grid.get(layer, set()), f"grid:{layer}", f"{kind.lower()} shapes {'present' if kind in grid.get(layer, set()) else 'missing'}")
    straps = [layer for layer, kinds in grid.items() if "STRIPE" in kinds and layer not in GRID_LAYERS]
    record(not straps, "grid:layers", "straps on met4 and met5 only" if not straps else f"straps on {' '.join(straps)}")

    # signal wires, where the database is routed
    above = set()
    routed = 0
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        routed += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS + ["li1"]:
                above.add(net.getName())
    if routed:
        record(not above, "signal_layers", f"{len(above)} of {routed} routed nets above met4")
    else:
        print("check_floorplan: no signal wires yet, their layers are held by the settings alone", flush=True)


def trace_next(net, scan_data):
    """Scan inputs and scan outputs that a net reaches through buffers and delay cells."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and name_of(bterm).startswith("scan_out"):
                found.append(("port", name_of(bterm)))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD" and inst.getId() in scan_data:
                found.append(("flop", inst))
            elif re.match(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_", inst.getMaster().getName()):
                output = [other.getNet() for other in inst.getITerms() if other.isOutputSignal() and other.getNet()]
                pending.extend(output)
    return found


def check_chains(block):
    print("check_floorplan: scan chains", flush=True)
    flops = scan.scan_flops(block)
    scan_data = {flop.getId(): flop for flop in flops}
    on_chain = {}
    lengths = {}
    clocks = {}
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            record(False, f"chain:{index}", "scan_in has no net")
            continue
        chain = []
        problems = []
        net = port.getNet()
        end = None
        for _ in range(len(flops) + 1):
            found = trace_next(net, scan_data)
            if len(found) != 1:
                problems.append(f"after {len(chain)} flops the chain reaches {len(found)} scan inputs or outputs")
                break
            kind, item = found[0]
            if kind == "port":
                end = item
                break
            if item.getId() in on_chain:
                problems.append(f"{name_of(item)} is on chain {on_chain[item.getId()]} too")
                break
            on_chain[item.getId()] = index
            chain.append(item)
            net = item.findITerm("Q").getNet()
        if end is not None and end != f"scan_out[{index}]":
            problems.append(f"ends at {end}")
        domains = {scan.clock_of(flop) for flop in chain}
        if len(domains) != 1:
            problems.append(f"clocks {sorted(str(domain) for domain in domains)}")
        if chain:
            last = chain[-1]
            data_nets = {flop.findITerm("D").getNet().getId() for flop in flops if flop.findITerm("D").getNet()}
            if scan.SYNCHRONIZER.search(name_of(last)) and last.findITerm("Q").getNet().getId() in data_nets:
                problems.append(f"ends on the synchronizer stage {name_of(last)}")
        lengths[index] = len(chain)
        clocks[index] = next(iter(domains)) if len(domains) == 1 else None
        record(not problems and bool(chain), f"chain:{index}", f"{len(chain)} flops on {clocks[index]}" + (f", {'; '.join(problems)}" if problems else ""))

    # every scan flop on a chain, core_clk chains balanced
    missed = [name_of(flop) for flop in flops if flop.getId() not in on_chain]
    record(not missed, "chains:coverage", f"{len(on_chain)} of {len(flops)} scan flops on chains" + (f", first missed {missed[0]}" if missed else ""))
    core = [lengths[index] for index in lengths if clocks.get(index) == "core_clk"]
    if core:
        spread = (max(core) - min(core)) / max(core)
        record(spread <= BALANCE, "chains:balance", f"core_clk chains {min(core)} to {max(core)} flops ({100 * spread:.1f}%)")
    else:
        record(False, "chains:balance", "no core_clk chain")
    return lengths, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "config.mk"))
    arguments = parser.parse_args()

    print(f"check_floorplan: {arguments.database} against {arguments.settings}", flush=True)
    settings = outline.read_settings(arguments.settings)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    units = database.getTech().getDbUnitsPerMicron()

    check_settings(settings)
    shape = check_outline(block, settings, units)
    check_utilization(block, shape, units)
    check_pins(block, shape, units)
    check_macros(block, shape, units)
    check_layers(block)
    check_chains(block)

    failed = results.count(False)
    print(f"check_floorplan: {len(results) - failed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL check_floorplan: could not run: {error!r}", flush=True)
        sys.exit(1)
