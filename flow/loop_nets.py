"""Length of the solver loop nets"""

import fnmatch
import os
import re
import sys

import odb

# Registers, latches, clock gates and macros end a combinational search.
SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?e?df|dl|s?dlclkp)")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def combinational(inst):
    master = inst.getMaster()
    return not master.isBlock() and not SEQUENTIAL.match(master.getName())


def loop_nets(block):
    """Nets of the decision registers' fan-out and of every path from them back to them."""
    pattern = os.environ["LOOP_REGISTER_PATTERN"]
    registers = [inst for inst in block.getInsts() if fnmatch.fnmatchcase(inst.getName().replace("\\", ""), pattern)]
    if not registers:
        raise SystemExit(f"loop_nets: no register matches {pattern}")
    outputs = [inst.findITerm("Q").getNet() for inst in registers if inst.findITerm("Q").getNet()]

    # walk forward from the registers' outputs through logic
    forward = {}
    pending = list(outputs)
    while pending:
        net = pending.pop()
        if net.getId() in forward:
            continue
        forward[net.getId()] = net
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and combinational(inst):
                pending.extend(other.getNet() for other in inst.getITerms() if other.isOutputSignal() and other.getNet())

    # walk back from the registers' data inputs through logic
    backward = set()
    pending = [inst.findITerm("D").getNet() for inst in registers if inst.findITerm("D").getNet()]
    while pending:
        net = pending.pop()
        if net.getId() in backward:
            continue
        backward.add(net.getId())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isOutputSignal() and combinational(inst):
                pending.extend(other.getNet() for other in inst.getITerms() if other.isInputSignal() and other.getNet())

    loop = {net.getId(): net for net in outputs}
    loop.update({key: net for key, net in forward.items() if key in backward})
    return registers, list(loop.values())


def length(net):
    """Half perimeter of a net's pins in um."""
    points = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    if len(points) < 2:
        return 0.0
    xs = [(box.xMin() + box.xMax()) / 2 for box in points]
    ys = [(box.yMin() + box.yMax()) / 2 for box in points]
    return (max(xs) - min(xs) + max(ys) - min(ys)) / 1000


def report(source):
    database, block = load(source)
    registers, nets = loop_nets(block)
    lengths = sorted((length(net), net.getName()) for net in nets)
    total = sum(value for value, _ in lengths)
    print(f"loop_nets: {len(nets)} nets, half-perimeter total {total:.0f} um, longest {lengths[-1][0]:.0f} um ({lengths[-1][1]})")


if __name__ == "__main__":
    report(sys.argv[1])
