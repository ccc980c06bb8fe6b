"""Sizing round of the damped-feedback ECO on the routed layout's own extraction

The ECO stage (eco/damp_eco.py) sizes its new cells on estimates, from the
placement before routing and from the global route after it, and writes the
routed layout as 9_eco_route.odb. Run DF19 routed clean, but its extraction
read two new drivers over the slew limit (eco_damp_upper_re_169, an xnor2_1,
at 1.30 ns into a clkbuf_16 of the base; eco_damp_upper_im_198 at 0.76 ns)
and one endpoint 56 ps short, on a path through four new cells of size 1.
The global route's estimate never saw the first load.

This stage reads the routed layout with its own extraction at each corner.
Every cell of the base is held and only new cells are resized, which costs
nothing against the limit, since a new cell counts once whatever its size:

1. each new driver with a pin over ECO_POST_SLEW_NS, or over the
   capacitance limit, steps up a size until it is under, or at its family's
   strongest;
2. the new cells are sized up for setup, to a margin of ECO_POST_MARGIN_NS,
   at the registers and macros that they reach, every other endpoint false;
3. the resized cells alone are legalized, with the fill beside them taken
   out, their nets are routed again in an incremental global route and in
   detail, the antennas are repaired, and the final layout is written.

A swapped master keeps its net's extracted parasitics in this session, so
the figures here are read on the routed wires, with the new pins' loads.
make runs ECO_POST_ROUNDS rounds, each on the extraction of the one before.
"""

import json
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import damp_netlist  # noqa: E402
import damp_stage  # noqa: E402
from damp_netlist import FLOP, driver  # noqa: E402
from damp_stage import is_physical  # noqa: E402

build = os.environ["BUILD_DIR"]
base = os.environ["ECO_BASE_DIR"]
limit = int(os.environ["ECO_DAMP_LIMIT"])
slew_target = float(os.environ["ECO_POST_SLEW_NS"])
routed = os.environ.get("ECO_POST_INPUT", f"{build}/9_eco_route")
reports = os.path.join(build, "reports")
os.makedirs(reports, exist_ok=True)
tech = Tech()
design = Design(tech)
stage = damp_stage.Stage(design, "eco_post")
tcl = stage.tcl
say = stage.say

# views, the routed layout and its own extraction
block = stage.load(f"{routed}.odb", lambda corner: f"{routed}_{corner}.spef")
database = block.getDataBase()
stage.keep_registers()
stage.define_corners_text()

# the base's cells, against which the change is counted
cells = damp_stage.base_cells(f"{base}/9_final.odb")
counts, changed = stage.count_changes(cells, "on the routed layout")
if changed > limit:
    raise damp_netlist.EcoError(f"the routed layout has {changed} cells changed, more than the limit of {limit}")
new_cells = [inst for inst in block.getInsts() if not is_physical(inst) and inst.getName() not in cells]
first_master = {inst.getName(): inst.getMaster().getName() for inst in new_cells}
tcl("report_corners 9_post_before")
before = tcl("report_corners_text 9_post_before")
say(f"before the round: {before}")
tcl(f"report_check_types -max_slew -max_capacitance -violators > {reports}/9_post_before_electrical.txt")

# set up the incremental global route on the routed block
stage.routing_layers()
tcl("global_route -start_incremental -allow_congestion")

# the sizes of each family that the flow may use
families = {}
for master in [master for library in database.getLibs() for master in library.getMasters()]:
    match = re.match(r"(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$", master.getName())
    if match and not re.match(r"sky130_fd_sc_hd__(probe|lpflow|clk|dly|fill|decap|tap|diode|conb)", master.getName()):
        families.setdefault(match.group(1), []).append((int(match.group(2)), master))
for sizes in families.values():
    sizes.sort(key=lambda entry: entry[0])


def next_size(inst):
    match = re.match(r"(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$", inst.getMaster().getName())
    if not match or match.group(1) not in families:
        return None
    larger = [master for size, master in families[match.group(1)] if size > int(match.group(2))]
    return larger[0] if larger else None


def pin_name(iterm):
    return iterm.getInst().getName() + "/" + iterm.getMTerm().getName()


unread = set()


def worst_slew(inst):
    """The worst slew at a cell's outputs and their loads, at any corner; pins without one are noted."""
    worst = 0.0
    for output in inst.getITerms():
        if not output.isOutputSignal() or output.getNet() is None or output.getNet().getSigType() != "SIGNAL":
            continue
        for pin in [output] + damp_netlist.loads(output.getNet()):
            value = tcl("get_property [get_pins {" + pin_name(pin) + "}] slew_max")
            if value in ("", "INF"):
                unread.add(pin_name(pin))
                continue
            worst = max(worst, float(value))
    return worst


def capacitance_drivers():
    """New drivers of nets that the checks put over the capacitance limit."""
    path = f"{reports}/9_post_capacitance.txt"
    tcl(f"report_check_types -max_capacitance -violators > {path}")
    names = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 4 or "VIOLATED" not in line or "/" not in fields[0]:
                continue
            inst_name, pin = fields[0].rsplit("/", 1)
            inst = block.findInst(inst_name) or block.findInst(damp_netlist.escaped(inst_name))
            iterm = inst.findITerm(pin) if inst is not None else None
            if iterm is None:
                raise damp_netlist.EcoError(f"unknown pin {fields[0]} in {path}")
            source = iterm if iterm.isOutputSignal() else (driver(iterm.getNet()) if iterm.getNet() is not None else None)
            if source is not None:
                names.add(source.getInst().getName())
    return names


# 1. new drivers over the slew or capacitance limit step up
logic = [inst for inst in new_cells if not FLOP.match(inst.getMaster().getName())]
stepped = {}
capped = set()
base_over = set()


def step_slew(when):
    """Step up, a size a round, each new driver with a pin over the slew target or the capacitance limit."""
    global base_over
    names = set()
    for round_index in range(1, 6):
        over_cap = capacitance_drivers()
        base_over = {name for name in over_cap if name in cells}
        stepped_now = 0
        for inst in logic:
            if inst.getName() in capped or (inst.getName() not in over_cap and worst_slew(inst) <= slew_target):
                continue
            larger = next_size(inst)
            if larger is None:
                continue
            inst.swapMaster(larger)
            stepped[inst.getName()] = larger.getName()
            names.add(inst.getName())
            stepped_now += 1
        say(f"slew round {round_index} {when}: {stepped_now} new drivers stepped up a size")
        if stepped_now == 0:
            break
    return names


step_slew("on the extraction")
say(f"{len(stepped)} new drivers sized for slew and capacitance: "
    + ", ".join(f"{name} {first_master[name].replace('sky130_fd_sc_hd__', '')} to {master.replace('sky130_fd_sc_hd__', '')}"
                for name, master in sorted(stepped.items())))

# 2. the new cells sized up for setup at the endpoints that they reach
# The base's cells and every register are held, so that no clock pin and no
# cell of the base changes.
reached = stage.define_new_only(new_cells, os.path.join(reports, "9_post_reached.txt"))
held = []
for inst in block.getInsts():
    if (inst.getName() in cells or is_physical(inst) or FLOP.match(inst.getMaster().getName())) and not inst.isDoNotTouch():
        inst.setDoNotTouch(True)
        held.append(inst)
others = tcl("eco_new_only set")
# Keep each cell in its own family, whose sizes the placement below steps
# down through where a size finds no room. A trial second round on N8E's
# layout stopped there on a buffer that the sizing had made a clkbuf.
tcl("set_dont_use [get_lib_cells {sky130_fd_sc_hd__clk* sky130_fd_sc_hd__dly* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*}]")
tcl("repair_timing -setup -sequence sizeup -setup_margin $::env(ECO_POST_MARGIN_NS) -skip_pin_swap -skip_gate_cloning "
    "-skip_buffering -skip_buffer_removal -skip_last_gasp -max_utilization 100 -max_iterations 400")
tcl("eco_new_only unset")
for inst in held:
    inst.setDoNotTouch(False)
tcl("report_corners 9_post_sizing")
sized = tcl("report_corners_text 9_post_sizing")
say(f"new cells sized for the {len(reached)} registers and macros that they reach, {others} other endpoints set false: {sized}")
tcl(f"report_check_types -max_slew -max_capacitance -violators > {reports}/9_post_sizing_electrical.txt")

# 3. place the resized cells near where they were, at the largest size that fits
# Legalization alone moved run P19's xnor2_4 55 um east and 38 um north,
# since no row round it had 22 free sites, and the longer input nets then
# put its drivers over the slew limit. Here each resized cell takes the
# largest of its sizes, from the one asked for down to its first, that has
# free sites within ECO_POST_REACH_UM of its place, fill counted as free and
# every other cell, the taps and the placement blockages as taken, and of
# those sites the ones with the least wire length of the cell's nets. Each
# cell of the base stays where it is.
reach = int(float(os.environ["ECO_POST_REACH_UM"]) * block.getDbUnitsPerMicron())
rows_at = {}
for row in block.getRows():
    rows_at.setdefault(row.getOrigin()[1], []).append(row)
row_height = block.getRows()[0].getSite().getHeight()
taken = {}
home = {inst.getName(): tuple(inst.getLocation()) for inst in new_cells}
for inst in block.getInsts():
    if damp_stage.is_fill(inst) or inst.getPlacementStatus() == "NONE":
        continue
    box = inst.getBBox()
    for row_y in rows_at:
        if box.yMin() < row_y + row_height and box.yMax() > row_y:
            taken.setdefault(row_y, []).append((box.xMin(), box.xMax(), inst.getId()))
for blockage in block.getBlockages():
    box = blockage.getBBox()
    for row_y in rows_at:
        if box.yMin() < row_y + row_height and box.yMax() > row_y:
            taken.setdefault(row_y, []).append((box.xMin(), box.xMax(), -1))


def net_points(inst):
    """For each signal net of inst, the centres of its other pins."""
    points = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial():
            continue
        others = [other.getBBox() for other in net.getITerms() if other.getInst().getId() != inst.getId()]
        others += [box for bterm in net.getBTerms() for box in [bterm.getBBox()]]
        if others:
            points.append([((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2) for box in others])
    return points


def wire_cost(points, x, y):
    """Half-perimeter wire length of the nets with the cell's pins at (x, y)."""
    total = 0
    for net in points:
        xs = [point[0] for point in net] + [x]
        ys = [point[1] for point in net] + [y]
        total += max(xs) - min(xs) + max(ys) - min(ys)
    return total


def spot(inst, master):
    """Free sites for master within reach of inst's place, or None.

    Of the free places, the one with the least half-perimeter wire length of
    the cell's nets is taken, the nearer of two equal ones."""
    x0, y0 = home[inst.getName()]
    width = master.getWidth()
    points = net_points(inst)
    best = None
    for row_y, rows in rows_at.items():
        if abs(row_y - y0) > reach:
            continue
        busy = sorted((low, high) for low, high, owner in taken.get(row_y, []) if owner != inst.getId())
        for row in rows:
            site = row.getSite().getWidth()
            origin = row.getOrigin()[0]
            low_x, high_x = origin, origin + row.getSiteCount() * site
            # free gaps of the row
            gaps = []
            cursor = low_x
            for low, high in busy:
                if high <= cursor or low >= high_x:
                    continue
                if low > cursor:
                    gaps.append((cursor, min(low, high_x)))
                cursor = max(cursor, high)
            if cursor < high_x:
                gaps.append((cursor, high_x))
            for gap_low, gap_high in gaps:
                first = origin + -(-(gap_low - origin) // site) * site
                last = origin + ((gap_high - width - origin) // site) * site
                if last < first:
                    continue
                wanted = [x0] + [point[0] - width // 2 for net in points for point in net]
                for want in wanted:
                    x = min(max(want - (want - origin) % site, first), last)
                    if abs(x - x0) > reach:
                        continue
                    moved = abs(x - x0) + abs(row_y - y0)
                    cost = (wire_cost(points, x + width // 2, row_y + row_height // 2), moved)
                    if best is None or cost < best[0]:
                        best = (cost, x, row_y, row.getOrient())
    return None if best is None else (best[0][1], *best[1:])


placed = []


def place_resized(insts):
    """Place each resized cell at the largest size that fits within reach; return the cells placed or resized."""
    changed_cells = []
    for inst in insts:
        match = re.match(r"(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$", inst.getMaster().getName())
        wanted = int(match.group(2))
        first = int(re.match(r".*_(\d+)$", first_master[inst.getName()]).group(1))
        for size, master in reversed(families[match.group(1)]):
            if size > wanted or size < first:
                continue
            found = spot(inst, master) if size > first else (0, *home[inst.getName()], inst.getOrient())
            if found is None:
                continue
            cost, x, y, orient = found
            if size < wanted:
                capped.add(inst.getName())
            if master.getName() != inst.getMaster().getName():
                inst.swapMaster(master)
            if (x, y) != tuple(inst.getLocation()):
                inst.setOrient(orient)
                inst.setLocation(x, y)
            for row_y in taken:
                taken[row_y] = [entry for entry in taken[row_y] if entry[2] != inst.getId()]
            box = inst.getBBox()
            taken.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst.getId()))
            placed.append(f"{inst.getName()} {master.getName().replace('sky130_fd_sc_hd__', '')} "
                          f"{cost / block.getDbUnitsPerMicron():.1f} um away")
            changed_cells.append(inst)
            break
    return changed_cells


def estimate_nets(insts):
    """Estimate the nets of moved cells from their placement, in place of their old extraction.

    A cell that ends in its own place, resized or not, keeps its nets'
    extraction. In run N8E the placement's estimate of such nets put a
    canceller path 0.16 ns earlier than the routed layout's extraction did,
    and the round ended 0.107 ns short where it had read +0.060 ns."""
    names = {iterm.getNet().getName() for inst in insts if tuple(inst.getLocation()) != home[inst.getName()]
             for iterm in inst.getITerms() if iterm.getNet() is not None and not iterm.getNet().isSpecial()}
    for name in sorted(names):
        tcl("est::estimate_parasitic_net [get_nets {" + name + "}]")
    return len(names)


resized = [inst for inst in new_cells if inst.getMaster().getName() != first_master[inst.getName()]]
tcl("est::set_parasitics_src placement")
moved_cells = place_resized(sorted(resized, key=lambda inst: (inst.getName() not in stepped, inst.getName())))
say(f"{estimate_nets(moved_cells)} nets of the placed cells estimated from placement")
# The moved cells' nets change length, so the new drivers are stepped again
# on the estimate, and placed, up to three times.
for placement_round in range(1, 4):
    names = step_slew(f"after placement {placement_round}")
    if not names:
        break
    moved_cells = place_resized([inst for inst in new_cells if inst.getName() in names])
    say(f"{estimate_nets(moved_cells)} nets of the placed cells estimated from placement")
say(f"resized cells placed within {reach / block.getDbUnitsPerMicron():.0f} um: " + ", ".join(placed))
left = [inst.getName() for inst in logic if worst_slew(inst) > slew_target]
if unread:
    say(f"{len(unread)} pins of new nets without a slew: {', '.join(sorted(unread)[:10])}")
if left:
    say(f"{len(left)} new drivers still over {slew_target} ns, at their strongest or the largest size with room: {', '.join(left)}")
if base_over:
    say(f"{len(base_over)} drivers of the base over the capacitance limit, held: {', '.join(sorted(base_over))}")
tcl("report_corners 9_post_placed")
say(f"after placing the resized cells, their nets estimated: {tcl('report_corners_text 9_post_placed')}")

# 3a. base drivers that the new loads take over the slew target
# Every base cell is held here, but the new cells that the round sizes up
# load base drivers too. On N8E's layout after two such rounds, _086038_
# (o22ai_4, its family's largest) read 0.752 ns into five new cells. The new
# loads of such a driver step down a size, the one with the most setup slack
# at its output first, where it keeps ECO_POST_MARGIN_NS of slack and its own
# pins stay under the target, until the driver is under the target.
post_margin = float(os.environ["ECO_POST_MARGIN_NS"])
new_names = {inst.getName() for inst in new_cells}


def pin_slew(iterm):
    value = tcl("get_property [get_pins {" + pin_name(iterm) + "}] slew_max")
    if value in ("", "INF"):
        unread.add(pin_name(iterm))
        return 0.0
    return float(value)


def output_slack(inst):
    values = [tcl("get_property [get_pins {" + pin_name(iterm) + "}] slack_max")
              for iterm in inst.getITerms() if iterm.isOutputSignal()]
    values = [float(value) for value in values if value not in ("", "INF")]
    return min(values) if values else float("inf")


def previous_size(inst):
    match = re.match(r"(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$", inst.getMaster().getName())
    if not match or match.group(1) not in families:
        return None
    smaller = [master for size, master in families[match.group(1)] if size < int(match.group(2))]
    return smaller[-1] if smaller else None


base_driven = {}
for inst in logic:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isInputSignal() or net is None or net.getSigType() != "SIGNAL":
            continue
        source = driver(net)
        if source is not None and source.getInst().getName() in cells:
            base_driven[net.getName()] = (source, net)
stepped_down = {}
drivers_over = []
for name in sorted(base_driven):
    source, net = base_driven[name]
    while max(pin_slew(pin) for pin in [source] + damp_netlist.loads(net)) > slew_target:
        candidates = sorted(((output_slack(iterm.getInst()), iterm.getInst()) for iterm in damp_netlist.loads(net)
                             if iterm.getInst().getName() in new_names and previous_size(iterm.getInst()) is not None),
                            key=lambda entry: -entry[0])
        chosen = None
        for value, inst in candidates:
            if value < post_margin:
                break
            old = inst.getMaster()
            inst.swapMaster(previous_size(inst))
            if output_slack(inst) >= post_margin and worst_slew(inst) <= slew_target:
                chosen = inst
                break
            inst.swapMaster(old)
        if chosen is None:
            drivers_over.append(source.getInst().getName())
            break
        stepped_down[chosen.getName()] = chosen.getMaster().getName()
say(f"{len(stepped_down)} new loads of base drivers over {slew_target} ns stepped down: "
    + ", ".join(f"{name} to {master.replace('sky130_fd_sc_hd__', '')}" for name, master in sorted(stepped_down.items())))
if drivers_over:
    say(f"{len(drivers_over)} base drivers still over {slew_target} ns: {', '.join(drivers_over)}")


# 3b. base paths that the change leaves short, sized within the limit
# On the base that a clean checkout rebuilds (run R1, setup +0.005 ns), the
# change took a canceller path that no new cell reaches to -0.009 ns (R1E):
# its launch clock came 8 ps later and its wires some 6 ps slower. The cells
# that the limit leaves go to base cells of the worst setup path, each taking
# its next size in place, where fill or free sites beside it give the room,
# so that it counts once, as resized. Registers, clock cells and cells on
# clock nets stay as they are, and a size that takes hold at any corner below
# ECO_POST_BASE_HOLD_NS, or below its value before, is put back.
base_margin = float(os.environ["ECO_POST_BASE_MARGIN_NS"])
base_hold = float(os.environ["ECO_POST_BASE_HOLD_NS"])
base_tries = int(os.environ["ECO_POST_BASE_TRIES"])
corner_names = os.environ["CORNERS"].split()
setup_corner = corner_names[0]
base_sized = {}


def room_at(inst, master, x0):
    """True where master fits with its origin at x0 in the cell's row, over fill and free sites alone."""
    width = master.getWidth()
    box = inst.getBBox()
    rows = [row for row in rows_at.get(box.yMin(), [])
            if row.getBBox().xMin() <= x0 and x0 + width <= row.getBBox().xMax()]
    if not rows or box.yMax() - box.yMin() != row_height:
        return False
    return all(owner == inst.getId() or high <= x0 or low >= x0 + width for low, high, owner in taken.get(box.yMin(), []))


def places(inst, master):
    """Where the larger master may go: in place (counted once), or else shifted
    west by its growth so that its east edge stays (counted twice, resized and moved)."""
    x0 = inst.getLocation()[0]
    growth = master.getWidth() - inst.getMaster().getWidth()
    return [(x, cost) for x, cost in ((x0, 1), (x0 - growth, 2)) if room_at(inst, master, x)][:1]


def slack(corner, side):
    """Worst slack of a corner; scan shift is held off for the whole step."""
    return float(tcl(f"sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene {corner}] {side}]"))


def worst_path_cells(path):
    """Cells on the worst setup path at the slow corner, from a written report, slowest stage first.

    The report holds the worst path of each path group; the one with the
    least slack is read."""
    tcl(f"report_checks -path_delay max -group_path_count 1 -scenes {setup_corner} -format full -digits 3 > {path}")
    paths = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                paths.append({"stages": {}, "slack": None})
            match = re.search(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+)*?([-\d.]+)\s+[-\d.]+\s+[v^]\s+(\S+)/(\w+) \((sky130_fd_sc_hd__\w+)\)\s*$", line)
            if match and paths:
                stages = paths[-1]["stages"]
                stages[match.group(2)] = max(stages.get(match.group(2), 0.0), float(match.group(1)))
            match = re.search(r"^\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match and paths:
                paths[-1]["slack"] = float(match.group(1))
    paths = [entry for entry in paths if entry["stages"] and entry["slack"] is not None]
    if not paths:
        raise damp_netlist.EcoError(f"no path with cells and a slack read in {path}")
    stages = min(paths, key=lambda entry: entry["slack"])["stages"]
    return sorted(stages, key=lambda name: -stages[name])


# Each trial size is timed with scan shift held off throughout, since setting
# and taking off the case analysis times the whole block again.
tcl("set_case_analysis 0 [get_ports scan_en]")
spare = limit - stage.count_changes(cells, "before sizing base cells")[1]
floors = {corner: min(base_hold, slack(corner, "min")) for corner in corner_names}
worst = slack(setup_corner, "max")
say(f"base sizing: worst setup {worst:.3f} ns at {setup_corner}, margin {base_margin} ns, {spare} cells left under the limit")
attempt = 0
while worst < base_margin and spare > 0:
    attempt += 1
    candidates = []
    for name in worst_path_cells(os.path.join(reports, f"9_post_base_path_{attempt}.txt")):
        inst = damp_netlist.find_inst(block, name)
        if inst.getName() not in cells or inst.getName() in base_sized or FLOP.match(inst.getMaster().getName()) \
                or is_physical(inst) or inst.getMaster().getName() != cells[inst.getName()][0] \
                or any(iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK" for iterm in inst.getITerms()):
            continue
        larger = next_size(inst)
        if larger is not None:
            candidates += [(inst, larger, x, cost) for x, cost in places(inst, larger) if cost <= spare]
    # the slowest stages first, at most ECO_POST_BASE_TRIES of them
    candidates = candidates[:base_tries]
    trials = []
    for inst, larger, x, cost in candidates:
        old, location = inst.getMaster(), inst.getLocation()
        inst.swapMaster(larger)
        inst.setLocation(x, location[1])
        trials.append((slack(setup_corner, "max"), inst, larger, x, cost))
        inst.swapMaster(old)
        inst.setLocation(*location)
    say(f"base sizing {attempt}: " + ", ".join(
        f"{inst.getName()} {larger.getName().replace('sky130_fd_sc_hd__', '')} {trial:+.3f}" + (" shifted" if cost > 1 else "")
        for trial, inst, larger, x, cost in trials))
    chosen = None
    for trial, inst, larger, x, cost in sorted(trials, key=lambda entry: (-entry[0], entry[4])):
        if trial <= worst + 0.0005:
            break
        old, location = inst.getMaster(), inst.getLocation()
        inst.swapMaster(larger)
        inst.setLocation(x, location[1])
        if all(slack(corner, "min") >= floors[corner] for corner in corner_names):
            chosen = (inst, larger, trial, cost)
            break
        inst.swapMaster(old)
        inst.setLocation(*location)
    if chosen is None:
        say(f"base sizing: no base cell of the worst path gains ({len(candidates)} tried)")
        break
    inst, larger, worst, cost = chosen
    spare -= cost
    base_sized[inst.getName()] = (cells[inst.getName()][0], larger.getName())
    for row_y in taken:
        taken[row_y] = [entry for entry in taken[row_y] if entry[2] != inst.getId()]
    box = inst.getBBox()
    taken.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst.getId()))
    say(f"base sizing {attempt}: {inst.getName()} {cells[inst.getName()][0].replace('sky130_fd_sc_hd__', '')} to "
        f"{larger.getName().replace('sky130_fd_sc_hd__', '')}" + (" shifted west" if cost > 1 else " in place")
        + f", worst setup {worst:.3f} ns, {spare} cells left under the limit")
tcl("unset_case_analysis [get_ports scan_en]")
tcl("report_corners 9_post_base")
say(f"after sizing {len(base_sized)} base cells: {tcl('report_corners_text 9_post_base')}")

# 4. legalize the resized cells alone and route their nets again
resized = [inst for inst in new_cells if inst.getMaster().getName() != first_master[inst.getName()]]
say(f"{len(resized)} new cells resized in this round: "
    + ", ".join(f"{inst.getName()} {first_master[inst.getName()].replace('sky130_fd_sc_hd__', '')} to "
                f"{inst.getMaster().getName().replace('sky130_fd_sc_hd__', '')}" for inst in resized))
resized += [block.findInst(name) for name in sorted(base_sized)]
resized_names = {inst.getName() for inst in resized}
antennas = diodes_added = violations = 0
if resized:
    fill_removed = stage.remove_fill_near(resized, reach + 10000)
    say(f"{fill_removed} fill cells taken out beside {len(resized)} resized cells")
    stage.pad_ties()
    locations = {inst.getName(): tuple(inst.getLocation()) for inst in resized}
    stage.legalize("detailed_placement", lambda inst: inst.getName() in resized_names)
    stage.check_placement("after legalizing the resized cells")
    moved = [name for name, location in locations.items() if tuple(block.findInst(name).getLocation()) != location]
    say(f"{len(moved)} resized cells moved by legalization after their placement here")
    counts, changed = stage.count_changes(cells, "after the round's legalization")
    if changed > limit:
        raise damp_netlist.EcoError(f"the round leaves {changed} cells changed, more than the limit of {limit}")
    touched = set()
    for inst in resized:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and not net.isSpecial():
                touched.add(net.getName())
                if net.getWire() is not None:
                    odb.dbWire_destroy(net.getWire())
    say(f"{len(touched)} nets to route again")
    tcl(f"global_route -end_incremental -congestion_iterations $::env(ROUTE_CONGESTION_ROUNDS) -allow_congestion "
        f"-congestion_report_file {reports}/9_post_congestion.rpt")
    tcl("filler_placement $::env(FILL_CELLS)")
    tcl("global_connect")
    stage.check_placement("after the fill")
    antennas, diodes_added, violations = stage.route_and_repair_antennas(reports, "9_post")
else:
    say("no cell resized: the routed layout is written unchanged")

# figures and the final layout
counts, changed = stage.count_changes(cells, "after the round")
say(f"{changed} cells added, resized or moved, limit {limit}")
figures = {"counts": counts, "changed": changed, "limit": limit, "router violations": violations,
           "antenna nets": antennas, "diodes added": diodes_added, "before": before, "after sizing": sized,
           "sized for slew": stepped, "resized": {inst.getName(): inst.getMaster().getName() for inst in resized},
           "base cells sized": base_sized,
           "placement check failures": stage.placement_failures}
with open(os.path.join(reports, "9_post_figures.json"), "w") as handle:
    json.dump(figures, handle, indent=1)
stage.write_layout(f"{build}/9_final", netlists=True)
tcl("report_design_area")
if stage.placement_failures:
    raise damp_netlist.EcoError(f"the placement check failed {', '.join(stage.placement_failures)}")
if violations > 0:
    raise damp_netlist.EcoError(f"{violations} router violations left")
if changed > limit:
    raise damp_netlist.EcoError(f"{changed} cells changed, more than the limit of {limit}")
