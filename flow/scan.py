"""Scan flops and chains"""

import json
import os
import re
import sys

import odb

SCAN_TWIN = {
    "sky130_fd_sc_hd__dfxtp": "sky130_fd_sc_hd__sdfxtp",
    "sky130_fd_sc_hd__dfrtp": "sky130_fd_sc_hd__sdfrtp",
    "sky130_fd_sc_hd__dfstp": "sky130_fd_sc_hd__sdfstp",
}
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__sdlclkp_")
SYNCHRONIZER = re.compile(r"sync|u_core_rst\.|u_cfg_rst\.", re.IGNORECASE)

# The last chain shifts the cfg_clk flops; the SDC gives its ports cfg_clk.
CFG_CHAIN = 15


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def scan_flops(block):
    return [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sky130_fd_sc_hd__sdf")]


def replace(source, target):
    """Swap every flop for its scan twin under the same name; SCE on scan_en, SCD on the flop's own Q."""
    database, block = load(source)
    scan_enable = block.findBTerm("scan_en").getNet()
    swapped = {}
    for inst in list(block.getInsts()):
        master_name = inst.getMaster().getName()
        family, _, drive = master_name.rpartition("_")
        if family not in SCAN_TWIN:
            continue
        master = database.findMaster(f"{SCAN_TWIN[family]}_{drive}")
        if master is None:
            raise SystemExit(f"scan: no scan twin for {master_name}")

        # keep the name and the connections
        name = inst.getName()
        nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
        odb.dbInst.destroy(inst)
        twin = odb.dbInst_create(block, master, name)
        for pin, net in nets.items():
            twin.findITerm(pin).connect(net)
        twin.findITerm("SCE").connect(scan_enable)
        twin.findITerm("SCD").connect(nets["Q"])
        swapped[master_name] = swapped.get(master_name, 0) + 1

    for master_name, count in sorted(swapped.items()):
        print(f"scan: {count} {master_name} swapped")
    left = [inst.getName() for inst in block.getInsts() if re.match(r"sky130_fd_sc_hd__(df|edf|dl)", inst.getMaster().getName())]
    if left:
        raise SystemExit(f"scan: {len(left)} flops or latches have no scan twin, first {left[0]}")
    odb.write_db(database, target)


def clock_of(inst):
    """The clock port that reaches a flop, through clock gates and buffers."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        if CLOCK_GATE.match(driver.getMaster().getName()):
            net = driver.findITerm("CLK").getNet()
        else:
            inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal()]
            if len(inputs) != 1:
                return None
            net = inputs[0].getNet()
    return None


def units_of(flops):
    """Flops in shift order; a synchronizer's stages stay together, first stage first."""
    synchronizers = [flop for flop in flops if SYNCHRONIZER.search(flop.getName())]
    by_data = {flop.findITerm("D").getNet().getId(): flop for flop in synchronizers if flop.findITerm("D").getNet()}
    following = {}
    for flop in synchronizers:
        next_stage = by_data.get(flop.findITerm("Q").getNet().getId())
        if next_stage is not None and next_stage is not flop:
            following[flop.getId()] = next_stage
    later = {flop.getId() for flop in following.values()}
    units = []
    for flop in flops:
        if flop.getId() in later:
            continue
        unit = [flop]
        while unit[-1].getId() in following and len(unit) < 8:
            unit.append(following[unit[-1].getId()])
        units.append(unit)
    return units


def hilbert(x, y, order=10):
    """Distance along a Hilbert curve of a point on a 2**order grid."""
    distance = 0
    side = 1 << order
    step = side >> 1
    while step > 0:
        rx = 1 if x & step else 0
        ry = 1 if y & step else 0
        distance += step * step * ((3 * rx) ^ ry)
        if ry == 0:
            if rx == 1:
                x = side - 1 - x
                y = side - 1 - y
            x, y = y, x
        step >>= 1
    return distance


def location(unit):
    points = [flop.getLocation() for flop in unit]
    return sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points)


def ordered(units, die):
    scale = 1023 / max(die.xMax(), die.yMax())
    return sorted(units, key=lambda unit: hilbert(int(location(unit)[0] * scale), int(location(unit)[1] * scale)))


def split(units, count):
    """Cut an ordered list of units into count chains of nearly equal flop counts."""
    total = sum(len(unit) for unit in units)
    chains = [[] for _ in range(count)]
    done = 0
    for unit in units:
        index = min(count - 1, done * count // total)
        chains[index].extend(unit)
        done += len(unit)
    return chains


def pin_location(block, name):
    box = block.findBTerm(name).getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def connect_port(block, port_name, net):
    """Move an output port onto the chain's last net and drop the tie cell that drove it."""
    port = block.findBTerm(port_name)
    old = port.getNet()
    port.disconnect()
    if old is not None and not list(old.getBTerms()):
        loads = [iterm for iterm in old.getITerms() if iterm.isInputSignal()]
        if not loads:
            for iterm in list(old.getITerms()):
                inst = iterm.getInst()
                if inst.getMaster().getName().startswith("sky130_fd_sc_hd__conb"):
                    others = [other for other in inst.getITerms() if other.isOutputSignal() and other.getNet() and other.getNet() != old]
                    if not others:
                        odb.dbInst.destroy(inst)
            odb.dbNet.destroy(old)
    port.connect(net)


def stitch(source, target):
    """Stitch the chains by placement, each on one clock."""
    database, block = load(source)
    chain_count = int(os.environ["SCAN_CHAINS"])
    flops = scan_flops(block)
    domains = {}
    for flop in flops:
        clock = clock_of(flop)
        if clock not in ("core_clk", "cfg_clk"):
            raise SystemExit(f"scan: {flop.getName()} is clocked by {clock}, not by a clock port")
        domains.setdefault(clock, []).append(flop)
    print(f"scan: {len(domains.get('core_clk', []))} core_clk flops, {len(domains.get('cfg_clk', []))} cfg_clk flops")

    # order the flops along the die and cut the chains
    die = block.getDieArea()
    core_chains = split(ordered(units_of(domains["core_clk"]), die), chain_count - 1)
    cfg_chain = [flop for unit in ordered(units_of(domains.get("cfg_clk", [])), die) for flop in unit]

    # give each core_clk chain the nearest free pins, in x order
    pins = sorted(range(chain_count - 1), key=lambda index: pin_location(block, f"scan_in[{index}]")[0])
    by_x = sorted(core_chains, key=lambda chain: sum(flop.getLocation()[0] for flop in chain) / len(chain))
    assignment = {pins[rank]: chain for rank, chain in enumerate(by_x)}
    assignment[CFG_CHAIN] = cfg_chain

    # wire scan_in, the flops and scan_out
    records = []
    for index in sorted(assignment):
        chain = assignment[index]
        if not chain:
            raise SystemExit(f"scan: chain {index} is empty")
        start = pin_location(block, f"scan_in[{index}]")
        if distance(chain[-1].getLocation(), start) < distance(chain[0].getLocation(), start):
            chain.reverse()
        if SYNCHRONIZER.search(chain[-1].getName()) and chain[-1].findITerm("Q").getNet() in [flop.findITerm("D").getNet() for flop in chain]:
            raise SystemExit(f"scan: chain {index} ends on a synchronizer's first stage")
        scan_in = block.findBTerm(f"scan_in[{index}]")
        if scan_in.getNet() is None:
            scan_in.connect(odb.dbNet_create(block, f"scan_in[{index}]"))
        previous = scan_in.getNet()
        for flop in chain:
            data = flop.findITerm("SCD")
            data.disconnect()
            data.connect(previous)
            previous = flop.findITerm("Q").getNet()
        connect_port(block, f"scan_out[{index}]", previous)
        clock = "cfg_clk" if index == CFG_CHAIN else "core_clk"
        records.append({"chain": index, "clock": clock, "length": len(chain), "first": chain[0].getName(), "last": chain[-1].getName()})
        print(f"scan: chain {index:2d} {clock:8s} {len(chain):5d} flops")

    lengths = [record["length"] for record in records if record["clock"] == "core_clk"]
    print(f"scan: core_clk chains {min(lengths)} to {max(lengths)} flops")
    report = os.path.join(os.environ["BUILD_DIR"], "reports", "scan_chains.json")
    with open(report, "w") as handle:
        json.dump(records, handle, indent=1)
    odb.write_db(database, target)


if __name__ == "__main__":
    command, source, target = sys.argv[1:4]
    {"replace": replace, "stitch": stitch}[command](source, target)
