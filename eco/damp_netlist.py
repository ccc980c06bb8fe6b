"""Damped-feedback netlist change"""

import json
import math
import os
import re

import odb

BUFFER = re.compile(r"sky130_fd_sc_hd__(clk)?(buf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
FLOP = re.compile(r"sky130_fd_sc_hd__s?e?df")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf")
DIODE = re.compile(r"sky130_fd_sc_hd__diode")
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
    """Signal loads of a net; antenna diodes stay where they are and do not count."""
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal() and not DIODE.match(iterm.getInst().getMaster().getName())]


def sinks(net):
    """The loads behind any buffers."""
    found = []
    for iterm in loads(net):
        if is_buffer(iterm.getInst()):
            found.extend(sinks(buffer_output(iterm.getInst()).getNet()))
        else:
            found.append(iterm)
    return found


def buffer_tree(net):
    """A net and every net behind the buffers on it; all carry the same value."""
    nets = [net]
    for iterm in loads(net):
        if is_buffer(iterm.getInst()):
            nets.extend(buffer_tree(buffer_output(iterm.getInst()).getNet()))
    return nets


def nearest_tap(net, point):
    """The net of a signal's buffer tree with a pin nearest a point."""
    best = None
    for candidate in buffer_tree(root(net)):
        for iterm in candidate.getITerms():
            if DIODE.match(iterm.getInst().getMaster().getName()):
                continue
            x, y = centre(iterm.getInst())
            distance = abs(x - point[0]) + abs(y - point[1])
            if best is None or distance < best[0]:
                best = (distance, candidate)
    return best[1]


def span(net):
    """Half the perimeter of a net's pins, diodes left out."""
    points = [centre(iterm.getInst()) for iterm in net.getITerms() if not DIODE.match(iterm.getInst().getMaster().getName())]
    return max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) - min(y for _, y in points)


# a tap net longer than this is not given a new pin (nm)
LONG_TAP = 250000
# registers within this distance of the clip take the damped decision without a buffer (nm)
KEEP_REACH = 150000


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

    def add_buffer(self, group, source, moved, beside, master="sky130_fd_sc_hd__buf_4"):
        """Drive some loads of a net through a new buffer placed beside a given cell."""
        self.count += 1
        inst = odb.dbInst_create(self.block, self.database.findMaster(master), f"{PREFIX}_{group}_{self.count}")
        net = create_net(self.block, f"{PREFIX}_{group}_net_{self.count}")
        self.new_nets.append(net)
        inst.findITerm("A").connect(source)
        inst.findITerm("X").connect(net)
        self.added.append(inst)
        self.beside[inst.getId()] = beside
        for iterm in moved:
            self.move_load(iterm, net)
        return inst

    def copy_cell(self, group, original, point, depth=1):
        """A copy of a cell whose inputs tap, on each input's buffer tree, the net nearest a point.

        Where that net is long and a logic cell drives it, the copy takes a copy
        of that driver instead, so that the long net keeps its pins and its
        route. In run DF13 the copy of operand_lower[5]'s driver took its last
        input from the 400 um net of the a211o_4 before it, whose route the
        router then took 2.3 mm round u_sd (1.64 ns of slew).
        """
        self.count += 1
        inst = odb.dbInst_create(self.block, original.getMaster(), f"{PREFIX}_{group}_{self.count}")
        self.added.append(inst)
        for iterm in original.getITerms():
            if not iterm.isInputSignal() or iterm.getNet() is None:
                continue
            tap = nearest_tap(iterm.getNet(), point)
            source = driver(tap)
            if (depth > 0 and span(tap) > LONG_TAP and source is not None and not is_buffer(source.getInst())
                    and not FLOP.match(source.getInst().getMaster().getName()) and not source.getInst().getMaster().isBlock()):
                tap = self.copy_cell(group, source.getInst(), point, depth - 1)
            inst.findITerm(iterm.getMTerm().getName()).connect(tap)
        outputs = [iterm for iterm in original.getITerms() if iterm.isOutputSignal()]
        if len(outputs) != 1:
            raise EcoError(f"{original.getName()} has {len(outputs)} outputs")
        net = create_net(self.block, f"{PREFIX}_{group}_copy_{inst.getName().rsplit('_', 1)[1]}")
        self.new_nets.append(net)
        inst.findITerm(outputs[0].getMTerm().getName()).connect(net)
        self.say(f"{inst.getName()} copies {original.getName()} ({original.getMaster().getName()})")
        return net

    def repeater(self, group, source, point, master="sky130_fd_sc_hd__buf_12"):
        """A buffer at a given point that takes over every load of a net."""
        self.count += 1
        inst = odb.dbInst_create(self.block, self.database.findMaster(master), f"{PREFIX}_{group}_{self.count}")
        net = create_net(self.block, f"{PREFIX}_{group}_net_{self.count}")
        self.new_nets.append(net)
        for iterm in loads(source):
            iterm.disconnect()
            iterm.connect(net)
        inst.findITerm("A").connect(source)
        inst.findITerm("X").connect(net)
        self.added.append(inst)
        self.at[inst.getId()] = point
        return inst

    def move_load(self, iterm, net):
        old = iterm.getNet()
        iterm.disconnect()
        iterm.connect(net)
        self.rewired.append(iterm.getInst().getName())
        drop_unloaded_buffers(self.block, old, self.removed)

    def new_flop(self, name, master_name, group_pattern, data, output, terminals, reset=None):
        """A scan flop beside the nearest register of its group, on that register's clock leaf and scan chain."""
        master = self.database.findMaster(master_name)
        inst = odb.dbInst_create(self.block, master, escaped(name))
        inst.findITerm("D").connect(data)
        inst.findITerm("Q").connect(output)
        self.added.append(inst)
        self.flops.append((inst, group_pattern))
        self.terminals[inst.getId()] = terminals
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
    change.terminals = {}
    change.anchors = {}
    change.beside = {}
    change.at = {}
    change.group_inputs = {}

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
    # The buffers that repair put between the clip and the registers move to
    # the damped decision. Where one of them also fed copy 4, copy 4 gets a
    # buffer of its own on the clip's output.
    for bit in range(12):
        damped = connections[f"damped_re[{bit}]"] if bit < 6 else connections[f"damped_im[{bit - 6}]"]
        source, flops = next_bits[bit]
        targets = {flop.findITerm("D").getId() for flop in flops[:5]}
        undamped = flops[5].findITerm("D")
        if {iterm.getId() for iterm in sinks(source)} != targets | {undamped.getId()}:
            raise EcoError(f"decision bit {bit} also feeds other logic")
        for iterm in [iterm for iterm in loads(source) if iterm.getId() != undamped.getId()]:
            if not is_buffer(iterm.getInst()):
                change.move_load(iterm, damped)
                continue
            terminals = sinks(buffer_output(iterm.getInst()).getNet())
            if undamped.getId() in {terminal.getId() for terminal in terminals}:
                # Where the buffer drives copy 4 and only registers near the
                # clip besides, it stays on the undamped value for copy 4 and
                # the others take the damped value straight, which saves a
                # buffer against the limit.
                others = [load for load in loads(buffer_output(iterm.getInst()).getNet()) if load.getId() != undamped.getId()]
                origin = centre(driver(source).getInst())
                if others and all(FLOP.match(load.getInst().getMaster().getName())
                                  and math.dist(centre(load.getInst()), origin) <= KEEP_REACH for load in others):
                    for load in others:
                        change.move_load(load, damped)
                    continue
                change.move_load(iterm, damped)
                change.add_buffer("keep", source, [undamped], driver(source).getInst())
                continue
            change.move_load(iterm, damped)
    for part in ("re", "im"):
        part_connections = {"enable": solver_damp}
        for bit in range(6):
            part_connections[f"value[{bit}]"] = connections[f"next_{part}[{bit}]"]
            part_connections[f"damped[{bit}]"] = connections[f"damped_{part}[{bit}]"]
        change.instantiate("eco_damp_loop", f"solver_{part}", part_connections)
        change.group_inputs[f"solver_{part}"] = [connections[f"next_{part}[{bit}]"] for bit in range(6)]
    change.loop_sources = [source for source, _ in next_bits]
    change.say("decision_q and decision_copy_q copies 0 to 3 moved to the damped decision")

    # band update of the last row reads copy 3 in place of copy 4
    moved = 0
    for bit in range(12):
        copy4 = find_inst(block, f"u_solver.decision_copy_q[{48 + bit}]_reg")
        copy3 = find_inst(block, f"u_solver.decision_copy_q[{36 + bit}]_reg")
        target = pin_net(copy3, "Q")
        band_loads = []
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
                band_loads.append(iterm)
        # The last row's loads lie beside copy 4, some 400 um from copy 3,
        # so a buffer beside copy 3 drives the long wire.
        if band_loads:
            change.add_buffer("band", target, band_loads, copy3)
            moved += len(band_loads)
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
    damp_operand = create_net(block, "u_canc.damp_operand")
    change.new_nets.append(damp_operand)
    damped_operand = {}
    for key in operand:
        damped_operand[key] = create_net(block, f"u_canc.damped_{key[0]}[{key[1]}]")
        change.new_nets.append(damped_operand[key])

    # move the operand loads before the new cells join the source nets
    for key, source in operand.items():
        for iterm in loads(source):
            change.move_load(iterm, damped_operand[key])
    change.instantiate("eco_operand_enable", "enable", {
        "damp_pass": solver_damp,
        "mac_tag[0]": pin_net(find_inst(block, "u_canc.mac_tag_q[4]_reg"), "Q"),
        "mac_tag[1]": pin_net(find_inst(block, "u_canc.mac_tag_q[5]_reg"), "Q"),
        "phase[0]": pin_net(find_inst(block, "u_canc.phase_q[0]_reg"), "Q"),
        "phase[1]": pin_net(find_inst(block, "u_canc.phase_q[1]_reg"), "Q"),
        "damp_operand": damp_operand,
    })

    # four damped parts: lower real bits 5:0, lower imaginary bits 15:10, upper real and imaginary
    # The lower operand's sign bits 9:6 and 19:16 follow the damped sign.
    # The drivers of the lower operand's bits 5 and 15 lie north of the
    # junction of the u_sd/u_mf0 and u_mf0/u_gram1 channels, whose gcells the
    # base filled, while their last inputs, bits 4:0 and 14:10 and the damped
    # parts lie south of it. Runs DF8 to DF11 sent each sign south to the part
    # and the damped sign back, and the router took those crossings 2 mm round
    # u_mf0. Here a copy of each sign's driver, on taps of its inputs south of
    # the junction, feeds the part, whose bits 4:0 stay south, and the damped
    # sign is formed beside the sign's own driver from the undamped sign and the
    # part's kill, which crosses the junction alone, through a strong buffer.
    # The kills reach north of the junction from the west through the channel
    # between u_sd and u_gram0, below the junction, as the global route of run
    # DF13 showed: routed in one piece, each went 2.4 mm round u_sd (1.3 ns of
    # slew at its load), and in a trial with a repeater in that channel each
    # part routed straight. So each gets a repeater there, 120 um below the
    # top of u_sd.
    low_macro = find_inst(block, "u_sd.u_macro").getBBox()
    right_macro = find_inst(block, "u_gram0.u_macro").getBBox()
    waypoint = ((low_macro.xMax() + right_macro.xMin()) // 2, low_macro.yMax() - 120000)
    sign = {}
    for name, kind, low in (("lower_re", "lower", 0), ("lower_im", "lower", 10), ("upper_re", "upper", 0), ("upper_im", "upper", 6)):
        part_connections = {"enable": damp_operand}
        if kind == "upper":
            for bit in range(6):
                part_connections[f"value[{bit}]"] = operand[(kind, low + bit)]
                part_connections[f"damped[{bit}]"] = damped_operand[(kind, low + bit)]
            change.instantiate("eco_damp", name, part_connections)
            change.group_inputs[name] = [operand[(kind, low + bit)] for bit in range(6)]
            continue
        sign_source = operand[(kind, low + 5)]
        sign_driver = driver(sign_source).getInst()
        points = [centre(driver(operand[(kind, low + bit)]).getInst()) for bit in range(5)]
        point = (sorted(x for x, _ in points)[2], sorted(y for _, y in points)[2])
        part_connections["value[5]"] = change.copy_cell(name, sign_driver, point)
        for bit in range(5):
            part_connections[f"value[{bit}]"] = operand[(kind, low + bit)]
            part_connections[f"damped[{bit}]"] = damped_operand[(kind, low + bit)]
        kill = create_net(block, f"u_canc.damp_kill_{name}")
        kill_far = create_net(block, f"u_canc.damp_kill_{name}_far")
        change.new_nets += [kill, kill_far]
        part_connections["kill"] = kill
        change.instantiate("eco_damp_low", name, part_connections)
        change.group_inputs[name] = [operand[(kind, low + bit)] for bit in range(5)]
        change.count += 1
        buffer = odb.dbInst_create(block, database.findMaster("sky130_fd_sc_hd__buf_12"), f"{PREFIX}_{name}_{change.count}")
        buffer.findITerm("A").connect(kill)
        buffer.findITerm("X").connect(kill_far)
        change.added.append(buffer)
        keep = change.instantiate("eco_damped_keep", "damped_sign", {
            "sign": sign_source,
            "kill": kill_far,
            "damped_sign": damped_operand[(kind, low + 5)],
        })
        for inst in keep:
            change.beside[inst.getId()] = sign_driver
        change.repeater("kill_repeat", kill_far, waypoint)
        sign[name] = damped_operand[(kind, low + 5)]
    # The sign extension bits' sources lie some 670 um north of the sign
    # drivers, so one buffer each drives the damped signs there. The enable's
    # buffer sits beside the lower operand's parts, south of the junction, so
    # that it drives the long wire north whichever way the router takes it.
    far = {}
    for name, net, master, beside in (
            ("lower_re", sign["lower_re"], "sky130_fd_sc_hd__buf_8", driver(operand[("lower", 5)]).getInst()),
            ("lower_im", sign["lower_im"], "sky130_fd_sc_hd__buf_8", driver(operand[("lower", 15)]).getInst()),
            ("enable", damp_operand, "sky130_fd_sc_hd__buf_12", driver(operand[("lower", 0)]).getInst())):
        far[name] = create_net(block, f"u_canc.{name}_far")
        change.new_nets.append(far[name])
        change.count += 1
        buffer = odb.dbInst_create(block, database.findMaster(master), f"{PREFIX}_far_{change.count}")
        buffer.findITerm("A").connect(net)
        buffer.findITerm("X").connect(far[name])
        change.added.append(buffer)
        change.beside[buffer.getId()] = beside
    sign_connections = {"damp_operand": far["enable"], "lower_re_sign": far["lower_re"], "lower_im_sign": far["lower_im"]}
    for bit in range(4):
        sign_connections[f"operand_re_upper[{bit}]"] = operand[("lower", 6 + bit)]
        sign_connections[f"operand_im_upper[{bit}]"] = operand[("lower", 16 + bit)]
        sign_connections[f"damped_re_upper[{bit}]"] = damped_operand[("lower", 6 + bit)]
        sign_connections[f"damped_im_upper[{bit}]"] = damped_operand[("lower", 16 + bit)]
    change.instantiate("eco_operand_sign", "sign", sign_connections)
    # The enable's repeater sits west of the gap between u_mf0 and u_mf1. In
    # run DF15 its second part, from the repeater below the junction, went
    # 737 um outside its box in the channel between u_mf0 and u_gram1, while
    # in DF13 the whole net had routed round u_mf0's west side and through
    # that gap; so each half of that route gets one half of the wire.
    west = find_inst(block, "u_mf0.u_macro").getBBox()
    upper = find_inst(block, "u_mf1.u_macro").getBBox()
    change.repeater("enable_repeat", far["enable"], (west.xMin() - 25000, (west.yMax() + upper.yMin()) // 2))
    change.say("canceller row operands moved to the damped operands")

    # load enable of the header registers
    # Synthesis can merge a bit's select into gates of its own (N2's
    # hdr_groups[1] takes an o21ai_0 and a nand2 that both read it), so such a
    # bit must read the multiplexers' select within two gates of its D pin.
    selects = {}
    merged = []
    for name in ("u_loader.hdr_groups[0]_reg", "u_loader.hdr_slot_id[0]_reg", "u_loader.hdr_groups[1]_reg"):
        source = driver(root(pin_net(find_inst(block, name), "D")))
        if source is None:
            raise EcoError(f"{name} has no driver at its D pin")
        if source.getInst().getMaster().getName().startswith("sky130_fd_sc_hd__mux2"):
            select = root(pin_net(source.getInst(), "S"))
            selects[select.getId()] = select
        else:
            merged.append((name, source.getInst()))
    if len(selects) != 1:
        raise EcoError(f"the header registers have {len(selects)} load enables through a multiplexer")
    header_accepted = next(iter(selects.values()))
    for name, gate in merged:
        reached = set()
        for iterm in gate.getITerms():
            if not iterm.isInputSignal() or iterm.getNet() is None:
                continue
            net = root(iterm.getNet())
            reached.add(net.getId())
            source = driver(net)
            if source is not None:
                reached.update(root(inner.getNet()).getId() for inner in source.getInst().getITerms()
                               if inner.isInputSignal() and inner.getNet() is not None)
        if header_accepted.getId() not in reached:
            raise EcoError(f"{name} is loaded neither through a multiplexer nor from the header load enable")
        change.say(f"{name} reads the header load enable through {gate.getMaster().getName()} {gate.getName()}")

    # canceller: damp_pass_q
    # second_q lies with the canceller's control, far from the damped parts,
    # so a buffer beside it drives the pass gate
    second = find_inst(block, "u_canc.second_q_reg")
    second_far = create_net(block, "u_canc.second_q_far")
    change.new_nets.append(second_far)
    pass_gate = change.instantiate("eco_pass_damp", "pass", {
        "hdr_damp": hdr_damp,
        "second": second_far,
        "next": pass_next,
    })
    change.count += 1
    second_buffer = odb.dbInst_create(block, database.findMaster("sky130_fd_sc_hd__buf_8"), f"{PREFIX}_second_{change.count}")
    second_buffer.findITerm("A").connect(pin_net(second, "Q"))
    second_buffer.findITerm("X").connect(second_far)
    change.added.append(second_buffer)
    change.beside[second_buffer.getId()] = second
    change.new_flop("u_canc.damp_pass_q_reg", "sky130_fd_sc_hd__sdfrtp_4", r"u_canc\.", pass_next, solver_damp,
                    [("cell", "u_canc.second_q_reg"), ("group", "solver_re"), ("group", "solver_im"), ("group", "lower_re"), ("group", "upper_re"), ("driver", header_accepted)],
                    reset=True)

    # loader: hdr_damp, copied with the header
    change.instantiate("eco_header_damp", "loader", {
        "header_accepted": header_accepted,
        "ctrl_damp": ctrl_damp,
        "hdr_damp": hdr_damp,
        "next": header_next,
    })
    change.new_flop("u_loader.hdr_damp_reg", "sky130_fd_sc_hd__sdfrtp_4", r"u_loader\.", header_next, hdr_damp,
                    [("driver", header_accepted), ("cell", "u_csr.event_ack[0]_reg"), ("cell", "u_canc.damp_pass_q_reg")], reset=True)

    # registers: CTRL.DAMP
    # The test mode and reset inputs are taken from the reset synchronizer's
    # own bypass multiplexer, which lies beside the registers, and not from
    # the ports at the south edge.
    chain = pin_net(find_inst(block, "u_cfg_rst.registered_chain[1]_reg"), "Q")
    bypass = [iterm.getInst() for iterm in sinks(chain) if iterm.getMTerm().getName() == "A0"
              and iterm.getInst().getMaster().getName().startswith("sky130_fd_sc_hd__mux2")]
    if len(bypass) != 1:
        raise EcoError(f"{len(bypass)} bypass multiplexers on the cfg_clk registered reset")
    connections = {
        "write_ready": pin_net(find_inst(block, "u_axil.write_ready_reg"), "Q"),
        "awvalid": port_net(block, "cfg_awvalid"),
        "wvalid": port_net(block, "cfg_wvalid"),
        "write_strobe": port_net(block, "cfg_wstrb[0]"),
        "write_data": port_net(block, "cfg_wdata[0]"),
        "test_mode": pin_net(bypass[0], "S"),
        "reset_n": pin_net(bypass[0], "A1"),
        "registered_chain": chain,
        "damp": ctrl_damp,
        "next": ctrl_next,
    }
    for bit in range(10):
        connections[f"write_address[{bit}]"] = port_net(block, f"cfg_awaddr[{bit + 2}]")
    change.instantiate("eco_ctrl_damp", "ctrl", connections)
    change.new_flop("u_csr.damp_reg", "sky130_fd_sc_hd__sdfxtp_4", r"u_(csr|axil)\.", ctrl_next, ctrl_damp,
                    [("group", "ctrl"), ("group", "read"), ("cell", "u_loader.hdr_damp_reg")])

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


def group_of(inst):
    match = re.match(rf"{PREFIX}_([a-z_]+?)_\d+$", inst.getName())
    return match.group(1) if match else None


def place(change, control=(), flops_placed=False):
    """Put each group of new cells at the median of the old cells that it connects to.

    The control nets (the damp bits) reach far across the die and are left out,
    so that each group stays beside the data that it damps. The detailed
    placer then spreads a group over the free sites around that point.
    """
    added = {inst.getId() for inst in change.added}
    flop_ids = {inst.getId() for inst, _ in change.flops}
    control_ids = {net.getId() for net in control}
    groups = {}
    for inst in change.added:
        if inst.getId() in change.beside:
            inst.setLocation(*change.beside[inst.getId()].getLocation())
            inst.setPlacementStatus("PLACED")
            continue
        if inst.getId() in change.at:
            inst.setLocation(*change.at[inst.getId()])
            inst.setPlacementStatus("PLACED")
            continue
        if inst.getId() in flop_ids:
            continue
        groups.setdefault(group_of(inst), []).append(inst)
    ordered_groups = sorted(groups.items(), key=lambda item: (item[0] not in change.group_inputs, item[0] == "enable", item[0]))
    for group, members in ordered_groups:
        xs = []
        ys = []
        if group in change.group_inputs:
            # a damped part sits beside the drivers of the bits that it takes
            for net in change.group_inputs[group]:
                x, y = centre(driver(net).getInst())
                xs.append(x)
                ys.append(y)
        elif group in ("enable", "sign"):
            # the operand enable sits beside the canceller's tag and phase
            # registers that it decodes, so that only its output crosses the
            # 400 um to the four damped parts, and the sign multiplexers sit
            # beside the sources of the operand bits that they pass, whose
            # buffer trees to the eight rows they now drive
            for inst in members:
                for iterm in inst.getITerms():
                    net = iterm.getNet()
                    if not iterm.isInputSignal() or net is None or net.getId() in control_ids:
                        continue
                    source = driver(net)
                    if source is not None and source.getInst().getId() not in added:
                        x, y = centre(source.getInst())
                        xs.append(x)
                        ys.append(y)
        for inst in members if not xs else []:
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getId() in control_ids:
                    continue
                for other in net.getITerms():
                    other_inst = other.getInst()
                    if other_inst.getId() in added and not (flops_placed and other_inst.getId() in flop_ids):
                        continue
                    x, y = centre(other_inst)
                    xs.append(x)
                    ys.append(y)
        if not xs and group in ("pass", "loader"):
            continue
        if not xs:
            raise EcoError(f"group {group} has no placed neighbour")
        x = sorted(xs)[len(xs) // 2]
        y = sorted(ys)[len(ys) // 2]
        change.anchors[group] = (x, y)
        for inst in members:
            inst.setLocation(int(x), int(y))
            inst.setPlacementStatus("PLACED")
        change.say(f"group {group}: {len(members)} cells around ({x / 1000:.1f}, {y / 1000:.1f}) um")

    # settle each cell at the median of its neighbours
    # Nets of more than eight pins (the damping enables) do not pull, so that
    # each cell stays beside the data bits that it takes.
    where = {}
    for inst in change.added:
        xs = []
        ys = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if inst.getId() in flop_ids or net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getId() in control_ids:
                continue
            for other in net.getITerms():
                if other.getInst().getId() not in added and len(list(net.getITerms())) <= 9:
                    x, y = centre(other.getInst())
                    xs.append(x)
                    ys.append(y)
        where[inst.getId()] = (sorted(xs)[len(xs) // 2], sorted(ys)[len(ys) // 2]) if xs else centre(inst)
    compact = {inst.getId() for inst in change.added if group_of(inst) in change.group_inputs or group_of(inst) == "enable"}
    for _ in range(30):
        for inst in change.added:
            if inst.getId() in flop_ids or inst.getId() in change.beside or inst.getId() in change.at or inst.getId() in compact:
                continue
            xs = []
            ys = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getId() in control_ids:
                    continue
                others = [other.getInst() for other in net.getITerms() if other.getInst().getId() != inst.getId()]
                if len(others) > 8:
                    continue
                net_xs = []
                net_ys = []
                for other in others:
                    if other.getId() in added and not (flops_placed or other.getId() not in flop_ids):
                        continue
                    x, y = where[other.getId()] if other.getId() in added else centre(other)
                    net_xs.append(x)
                    net_ys.append(y)
                if net_xs:
                    xs.append(sorted(net_xs)[len(net_xs) // 2])
                    ys.append(sorted(net_ys)[len(net_ys) // 2])
            if xs:
                where[inst.getId()] = (sorted(xs)[len(xs) // 2], sorted(ys)[len(ys) // 2])
    for inst in change.added:
        if inst.getId() not in flop_ids and inst.getId() not in change.beside and inst.getId() not in change.at and inst.getId() not in compact:
            inst.setLocation(int(where[inst.getId()][0]), int(where[inst.getId()][1]))

    # the pass gate and the header multiplexer sit beside their flops
    if flops_placed:
        for inst in change.added:
            if group_of(inst) not in ("pass", "loader"):
                continue
            for iterm in inst.getITerms():
                if not iterm.isOutputSignal() or iterm.getNet() is None:
                    continue
                flops = [load.getInst() for load in loads(iterm.getNet()) if load.getInst().getId() in flop_ids]
                if flops:
                    inst.setLocation(*flops[0].getLocation())


def hook_flops(change, chain_record):
    """Put each new flop on the clock leaf and scan chain of the nearest register of its group."""
    block = change.block
    records = {entry["chain"]: entry for entry in chain_record}
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    new_ids = {inst.getId() for inst, _ in change.flops}
    for inst, pattern in change.flops:
        group = [flop for flop in flops if flop.getId() not in new_ids and re.match(pattern, flop.getName())
                 and scan_successor(block, flop) is not None]
        if not group:
            raise EcoError(f"no register of {pattern} for {inst.getName()}")
        points = []
        for kind, item in change.terminals[inst.getId()]:
            if kind == "cell":
                points.append(centre(find_inst(block, item)))
            elif kind == "driver":
                points.append(centre(driver(item).getInst()))
            else:
                points.append(change.anchors[item])

        def wire(flop):
            fx, fy = centre(flop)
            return sum(abs(fx - px) + abs(fy - py) for px, py in points)

        reference = min(group, key=wire)
        inst.setLocation(*reference.getLocation())
        inst.setPlacementStatus("PLACED")
        inst.findITerm("CLK").connect(pin_net(reference, "CLK"))
        if inst.findITerm("RESET_B") is not None:
            resets = [flop for flop in group if flop.findITerm("RESET_B") is not None and flop.findITerm("RESET_B").getNet() is not None]
            nearest = min(resets, key=lambda flop: math.dist(centre(flop), centre(reference)))
            inst.findITerm("RESET_B").connect(pin_net(nearest, "RESET_B"))
        inst.findITerm("SCE").connect(pin_net(reference, "SCE"))

        # insert after the reference register
        index = chain_of(block, reference)
        successor = scan_successor(block, reference)
        inst.findITerm("SCD").connect(successor.getNet())
        successor.disconnect()
        successor.connect(pin_net(inst, "Q"))
        records[index]["length"] += 1
        change.say(f"{inst.getName()} on clock net {pin_net(reference, 'CLK').getName()} and chain {index} "
                   f"after {reference.getName()}, {wire(reference) / 1000:.0f} um to its logic")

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
