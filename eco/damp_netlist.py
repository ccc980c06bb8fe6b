"""Damped-feedback netlist change"""

import json
import math
import os
import re

import odb

BUFFER = re.compile(r"sky130_fd_sc_hd__(clk)?(buf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
FLOP = re.compile(r"sky130_fd_sc_hd__s?e?df")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf")
PREFIX = "eco_damp"


class EcoError(Exception):
    pass


def escaped(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def find_inst(block, name):
    inst = block.findInst(escaped(name))
    if inst is None:
        inst = block.findInst(name)
    if inst is None:
        raise EcoError(f"no instance {name}")
    return inst


def pin_net(inst, pin):
    net = inst.findITerm(pin).getNet()
    if net is None:
        raise EcoError(f"{inst.getName()}/{pin} is not connected")
    return net


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(inst):
    return BUFFER.match(inst.getMaster().getName()) is not None


def buffer_input(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()][0]


def buffer_output(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0]


def root(net):
    """The net behind any buffers that repair put on it."""
    for _ in range(32):
        source = driver(net)
        if source is None or not is_buffer(source.getInst()):
            return net
        net = buffer_input(source.getInst()).getNet()
    raise EcoError(f"buffer chain too long at {net.getName()}")


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def sinks(net):
    """The loads behind any buffers."""
    found = []
    for iterm in loads(net):
        if is_buffer(iterm.getInst()):
            found.extend(sinks(buffer_output(iterm.getInst()).getNet()))
        else:
            found.append(iterm)
    return found


def port_net(block, name):
    """A port's net behind its input buffer."""
    net = block.findBTerm(name).getNet()
    users = loads(net)
    if len(users) == 1 and is_buffer(users[0].getInst()):
        return buffer_output(users[0].getInst()).getNet()
    return net


def reached_flops(iterm, limit=40):
    """Flops that a load reaches forward through logic."""
    flops = set()
    seen = set()
    frontier = [iterm.getInst()]
    for _ in range(limit):
        following = []
        for inst in frontier:
            if inst.getId() in seen:
                continue
            seen.add(inst.getId())
            if FLOP.match(inst.getMaster().getName()) or inst.getMaster().isBlock():
                flops.add(inst.getName())
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    following.extend(load.getInst() for load in loads(output.getNet()))
        frontier = following
        if not frontier:
            break
    return flops


def create_net(block, name):
    net = block.findNet(escaped(name))
    if net is not None:
        raise EcoError(f"net {name} exists already")
    return odb.dbNet_create(block, escaped(name))


def drop_unloaded_buffers(block, net, removed):
    """Remove buffers left without loads once their loads have moved."""
    source = driver(net)
    if source is None or loads(net) or list(net.getBTerms()):
        return
    inst = source.getInst()
    if not is_buffer(inst):
        return
    upstream = buffer_input(inst).getNet()
    removed.append(inst.getName())
    odb.dbInst_destroy(inst)
    odb.dbNet_destroy(net)
    drop_unloaded_buffers(block, upstream, removed)


class Change:
    def __init__(self, database, block, logic_dir):
        self.database = database
        self.block = block
        self.logic_dir = logic_dir
        self.added = []
        self.new_nets = []
        self.removed = []
        self.rewired = []
        self.count = 0

    def say(self, text):
        print(f"eco_damp: {text}", flush=True)

    def instantiate(self, top, group, connections):
        """Instantiate a mapped module; connections give a net for each port bit."""
        with open(os.path.join(self.logic_dir, f"{top}.json")) as handle:
            module = json.load(handle)["modules"][top]
        nets = {}
        for port, data in module["ports"].items():
            for index, bit in enumerate(data["bits"]):
                key = f"{port}[{index}]" if len(data["bits"]) > 1 else port
                if key not in connections:
                    raise EcoError(f"{top}: no net for port {key}")
                nets[bit] = connections[key]
        names = {}
        for name, data in module["netnames"].items():
            for index, bit in enumerate(data["bits"]):
                names.setdefault(bit, f"{name}[{index}]" if len(data["bits"]) > 1 else name)
        created = []
        for cell_name, cell in sorted(module["cells"].items()):
            master = self.database.findMaster(cell["type"])
            if master is None:
                raise EcoError(f"{top}: no master {cell['type']}")
            self.count += 1
            inst = odb.dbInst_create(self.block, master, f"{PREFIX}_{group}_{self.count}")
            for pin, bits in cell["connections"].items():
                bit = bits[0]
                if isinstance(bit, str):
                    raise EcoError(f"{top}: constant on {cell_name}/{pin}")
                if bit not in nets:
                    nets[bit] = create_net(self.block, f"{PREFIX}_{group}_{re.sub(r'[^A-Za-z0-9_]', '_', names.get(bit, str(bit)))}_{self.count}")
                    self.new_nets.append(nets[bit])
                inst.findITerm(pin).connect(nets[bit])
            created.append(inst)
        self.added.extend(created)
        self.say(f"{top}: {len(created)} cells")
        return created

    def move_load(self, iterm, net):
        old = iterm.getNet()
        iterm.disconnect()
        iterm.connect(net)
        self.rewired.append(iterm.getInst().getName())
        drop_unloaded_buffers(self.block, old, self.removed)

    def new_flop(self, name, master_name, group_pattern, data, output, reset=None):
        """A scan flop beside the nearest register of its group, on that register's clock leaf and scan chain."""
        master = self.database.findMaster(master_name)
        inst = odb.dbInst_create(self.block, master, escaped(name))
        inst.findITerm("D").connect(data)
        inst.findITerm("Q").connect(output)
        if reset is not None:
            inst.findITerm("RESET_B").connect(reset)
        self.added.append(inst)
        self.flops.append((inst, group_pattern))
        return inst


def scan_predecessor(block, flop):
    """The flop or port that feeds a flop's scan data, through buffers."""
    net = root(pin_net(flop, "SCD"))
    source = driver(net)
    if source is not None:
        return source.getInst()
    ports = list(net.getBTerms())
    if not ports:
        raise EcoError(f"scan data of {flop.getName()} has no driver")
    return ports[0].getName()


def chain_of(block, flop):
    """The scan chain index of a flop, traced back to its scan_in port."""
    current = flop
    for _ in range(5000):
        previous = scan_predecessor(block, current)
        if isinstance(previous, str):
            match = re.match(r"scan_in\[(\d+)\]", previous)
            if not match:
                raise EcoError(f"chain of {flop.getName()} starts at {previous}")
            return int(match.group(1))
        current = previous
    raise EcoError(f"chain of {flop.getName()} does not end")


def scan_successor(block, flop):
    """The flop whose scan data follows this flop's output."""
    for iterm in sinks(pin_net(flop, "Q")):
        if iterm.getMTerm().getName() == "SCD":
            return iterm
    return None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def apply(database, block, logic_dir):
    """Add the damped-feedback logic; return the change record."""
    change = Change(database, block, logic_dir)
    change.flops = []

    # new register outputs
    solver_damp = create_net(block, "solver_damp")
    hdr_damp = create_net(block, "hdr_damp")
    ctrl_damp = create_net(block, "ctrl_damp")
    pass_next = create_net(block, "u_canc.damp_pass_next")
    header_next = create_net(block, "u_loader.hdr_damp_next")
    ctrl_next = create_net(block, "u_csr.damp_next")
    change.new_nets += [solver_damp, hdr_damp, ctrl_damp, pass_next, header_next, ctrl_next]

    # solver: roots of the next decision
    next_bits = []
    for bit in range(12):
        flops = [find_inst(block, f"u_solver.decision_q[{bit}]_reg")]
        flops += [find_inst(block, f"u_solver.decision_copy_q[{12 * copy + bit}]_reg") for copy in range(5)]
        roots = {root(pin_net(flop, "D")).getId(): root(pin_net(flop, "D")) for flop in flops}
        if len(roots) != 1:
            raise EcoError(f"decision bit {bit} has {len(roots)} sources")
        next_bits.append((list(roots.values())[0], flops))
    connections = {"damp": solver_damp}
    for bit in range(6):
        connections[f"next_re[{bit}]"] = next_bits[bit][0]
        connections[f"next_im[{bit}]"] = next_bits[6 + bit][0]
        connections[f"damped_re[{bit}]"] = create_net(block, f"u_solver.damped_re[{bit}]")
        connections[f"damped_im[{bit}]"] = create_net(block, f"u_solver.damped_im[{bit}]")
        change.new_nets += [connections[f"damped_re[{bit}]"], connections[f"damped_im[{bit}]"]]

    # decision_q and copies 0 to 3 take the damped decision, copy 4 keeps the undamped one
    # The buffers that repair put between the clip and the registers stay. A
    # buffer that also feeds copy 4 moves with the others, and copy 4 then
    # takes the clip's output directly.
    for bit in range(12):
        damped = connections[f"damped_re[{bit}]"] if bit < 6 else connections[f"damped_im[{bit - 6}]"]
        source, flops = next_bits[bit]
        targets = {flop.findITerm("D").getId() for flop in flops[:5]}
        undamped = flops[5].findITerm("D")
        if {iterm.getId() for iterm in sinks(source)} != targets | {undamped.getId()}:
            raise EcoError(f"decision bit {bit} also feeds other logic")
        split = False
        for iterm in [iterm for iterm in loads(source) if iterm.getId() != undamped.getId()]:
            terminals = {terminal.getId() for terminal in (sinks(buffer_output(iterm.getInst()).getNet()) if is_buffer(iterm.getInst()) else [iterm])}
            if terminals & targets:
                change.move_load(iterm, damped)
                split = split or undamped.getId() in terminals
        if split:
            change.move_load(undamped, source)
    change.instantiate("eco_solver_damp", "solver", connections)
    change.say("decision_q and decision_copy_q copies 0 to 3 moved to the damped decision")

    # band update of the last row reads copy 3 in place of copy 4
    moved = 0
    for bit in range(12):
        copy4 = find_inst(block, f"u_solver.decision_copy_q[{48 + bit}]_reg")
        copy3 = find_inst(block, f"u_solver.decision_copy_q[{36 + bit}]_reg")
        target = pin_net(copy3, "Q")
        for iterm in loads(pin_net(copy4, "Q")):
            if iterm.getMTerm().getName() == "SCD":
                continue
            terminals = sinks(buffer_output(iterm.getInst()).getNet()) if is_buffer(iterm.getInst()) else [iterm]
            kinds = set()
            for terminal in terminals:
                flops = reached_flops(terminal)
                band = any(name.startswith("u_solver.row_") for name in flops)
                other = any(not name.startswith("u_solver.row_") for name in flops)
                if band and other:
                    raise EcoError(f"{terminal.getInst().getName()} feeds the band update and other registers")
                kinds.add("band" if band else "other")
            if len(kinds) != 1:
                raise EcoError(f"load {iterm.getInst().getName()} of copy 4 bit {bit} is shared")
            if kinds == {"band"}:
                change.move_load(iterm, target)
                moved += 1
    if moved == 0:
        raise EcoError("no band-update load found on decision_copy_q copy 4")
    change.say(f"{moved} band-update loads moved from decision copy 4 to copy 3")

    # canceller: roots of the row operands
    operand = {}
    for kind, width in (("lower", 20), ("upper", 12)):
        for bit in range(width):
            flops = [find_inst(block, f"u_canc.g_row[{row}].operand_{kind}_q[{bit}]_reg") for row in range(8)]
            roots = {root(pin_net(flop, "D")).getId(): root(pin_net(flop, "D")) for flop in flops}
            if len(roots) != 1:
                raise EcoError(f"operand_{kind} bit {bit} has {len(roots)} sources")
            source = list(roots.values())[0]
            expected = {flop.findITerm("D").getId() for flop in flops}
            found = {iterm.getId() for iterm in sinks(source)}
            if found != expected:
                raise EcoError(f"operand_{kind} bit {bit} also feeds other logic")
            operand[(kind, bit)] = source
    connections = {
        "damp_pass": solver_damp,
        "mac_tag[0]": pin_net(find_inst(block, "u_canc.mac_tag_q[4]_reg"), "Q"),
        "mac_tag[1]": pin_net(find_inst(block, "u_canc.mac_tag_q[5]_reg"), "Q"),
        "phase[0]": pin_net(find_inst(block, "u_canc.phase_q[0]_reg"), "Q"),
        "phase[1]": pin_net(find_inst(block, "u_canc.phase_q[1]_reg"), "Q"),
    }
    damped_operand = {}
    for (kind, bit), source in operand.items():
        connections[f"operand_{kind}[{bit}]"] = source
        damped_operand[(kind, bit)] = create_net(block, f"u_canc.damped_{kind}[{bit}]")
        connections[f"damped_{kind}[{bit}]"] = damped_operand[(kind, bit)]
        change.new_nets.append(damped_operand[(kind, bit)])

    # move the operand loads before the new cells join the source nets
    for key, source in operand.items():
        for iterm in loads(source):
            change.move_load(iterm, damped_operand[key])
    change.instantiate("eco_operand_damp", "canceller", connections)
    change.say("canceller row operands moved to the damped operands")

    # canceller: damp_pass_q
    change.instantiate("eco_pass_damp", "pass", {
        "hdr_damp": hdr_damp,
        "second": pin_net(find_inst(block, "u_canc.second_q_reg"), "Q"),
        "next": pass_next,
    })
    change.new_flop("u_canc.damp_pass_q_reg", "sky130_fd_sc_hd__sdfrtp_1", r"u_canc\.", pass_next, solver_damp,
                    reset=pin_net(find_inst(block, "u_canc.second_q_reg"), "RESET_B"))

    # loader: hdr_damp, copied with the header
    selects = set()
    for name in ("u_loader.hdr_groups[0]_reg", "u_loader.hdr_slot_id[0]_reg", "u_loader.hdr_groups[1]_reg"):
        source = driver(root(pin_net(find_inst(block, name), "D")))
        if source is None or not source.getInst().getMaster().getName().startswith("sky130_fd_sc_hd__mux2"):
            raise EcoError(f"{name} is not loaded through a multiplexer")
        selects.add(root(pin_net(source.getInst(), "S")).getId())
        header_accepted = root(pin_net(source.getInst(), "S"))
    if len(selects) != 1:
        raise EcoError(f"the header registers have {len(selects)} load enables")
    change.instantiate("eco_header_damp", "loader", {
        "header_accepted": header_accepted,
        "ctrl_damp": ctrl_damp,
        "hdr_damp": hdr_damp,
        "next": header_next,
    })
    loader_reset = pin_net(find_inst(block, "u_loader.hdr_groups[0]_reg"), "RESET_B")
    change.new_flop("u_loader.hdr_damp_reg", "sky130_fd_sc_hd__sdfrtp_1", r"u_loader\.", header_next, hdr_damp, reset=loader_reset)

    # registers: CTRL.DAMP
    connections = {
        "write_ready": pin_net(find_inst(block, "u_axil.write_ready_reg"), "Q"),
        "awvalid": port_net(block, "cfg_awvalid"),
        "wvalid": port_net(block, "cfg_wvalid"),
        "write_strobe": port_net(block, "cfg_wstrb[0]"),
        "write_data": port_net(block, "cfg_wdata[0]"),
        "test_mode": port_net(block, "test_mode"),
        "reset_n": port_net(block, "cfg_rst_n"),
        "registered_chain": pin_net(find_inst(block, "u_cfg_rst.registered_chain[1]_reg"), "Q"),
        "damp": ctrl_damp,
        "next": ctrl_next,
    }
    for bit in range(10):
        connections[f"write_address[{bit}]"] = port_net(block, f"cfg_awaddr[{bit + 2}]")
    change.instantiate("eco_ctrl_damp", "ctrl", connections)
    change.new_flop("u_csr.damp_reg", "sky130_fd_sc_hd__sdfxtp_1", r"u_(csr|axil)\.", ctrl_next, ctrl_damp)

    # registers: read data of CTRL and CONFIG
    rvalid = find_inst(block, "u_axil.rvalid_reg")
    read_bits = {}
    for bit in (0, 8):
        flop = find_inst(block, f"u_axil.rdata[{bit}]_reg")
        read_bits[bit] = (flop, pin_net(flop, "D"))
    connections = {
        "rvalid": pin_net(rvalid, "Q"),
        "arvalid": port_net(block, "cfg_arvalid"),
        "local_reset_n": pin_net(rvalid, "RESET_B"),
        "damp": ctrl_damp,
        "data0": read_bits[0][1],
        "data8": read_bits[8][1],
    }
    for bit in range(10):
        connections[f"read_address[{bit}]"] = port_net(block, f"cfg_araddr[{bit + 2}]")
    for bit in (0, 8):
        connections[f"next{bit}"] = create_net(block, f"u_axil.read_next[{bit}]")
        change.new_nets.append(connections[f"next{bit}"])
        change.move_load(read_bits[bit][0].findITerm("D"), connections[f"next{bit}"])
    change.instantiate("eco_read_damp", "read", connections)
    return change


def place(change, fixed=(), iterations=20):
    """Put each new cell at the mean of the pins it connects to, new cells settling over a few rounds."""
    added = {inst.getId() for inst in change.added if inst.getId() not in fixed}
    where = {}
    for _ in range(iterations):
        for inst in change.added:
            if inst.getId() in fixed:
                continue
            points = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                    continue
                for other in net.getITerms():
                    other_inst = other.getInst()
                    if other_inst.getId() == inst.getId():
                        continue
                    if other_inst.getId() in added:
                        if other_inst.getId() in where:
                            points.append(where[other_inst.getId()])
                    else:
                        points.append(centre(other_inst))
            if points:
                where[inst.getId()] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for inst in change.added:
        if inst.getId() in fixed:
            continue
        if inst.getId() not in where:
            raise EcoError(f"{inst.getName()} has no placed neighbour")
        x, y = where[inst.getId()]
        inst.setLocation(int(x), int(y))
        inst.setPlacementStatus("PLACED")


def hook_flops(change, chain_record):
    """Put each new flop on the clock leaf and scan chain of the nearest register of its group."""
    block = change.block
    records = {entry["chain"]: entry for entry in chain_record}
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    new_ids = {inst.getId() for inst, _ in change.flops}
    for inst, pattern in change.flops:
        x, y = centre(inst)
        group = [flop for flop in flops if flop.getId() not in new_ids and re.match(pattern, flop.getName())
                 and scan_successor(block, flop) is not None]
        if not group:
            raise EcoError(f"no register of {pattern} for {inst.getName()}")
        reference = min(group, key=lambda flop: math.dist(centre(flop), (x, y)))
        inst.setLocation(*reference.getLocation())
        inst.findITerm("CLK").connect(pin_net(reference, "CLK"))
        inst.findITerm("SCE").connect(pin_net(reference, "SCE"))

        # insert after the reference register
        index = chain_of(block, reference)
        successor = scan_successor(block, reference)
        inst.findITerm("SCD").connect(successor.getNet())
        successor.disconnect()
        successor.connect(pin_net(inst, "Q"))
        records[index]["length"] += 1
        change.say(f"{inst.getName()} on clock net {pin_net(reference, 'CLK').getName()} and chain {index} "
                   f"after {reference.getName()}, {math.dist(centre(reference), (x, y)) / 1000:.1f} um from its pins' mean")

    # settle the logic around the flops
    place(change, fixed={inst.getId() for inst, _ in change.flops})
    return [records[index] for index in sorted(records)]


def summary(change):
    kinds = {}
    for inst in change.added:
        master = inst.getMaster().getName()
        kinds[master] = kinds.get(master, 0) + 1
    change.say(f"{len(change.added)} cells added, {len(change.removed)} buffers removed, "
               f"{len(change.rewired)} pins moved to other nets")
    for master, count in sorted(kinds.items()):
        change.say(f"  {count:4d} {master}")
    return kinds
