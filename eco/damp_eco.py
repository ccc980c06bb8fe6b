"""Damped-feedback ECO on the base revision's final database"""

import json
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import damp_netlist  # noqa: E402
import damp_stage  # noqa: E402
from damp_netlist import driver  # noqa: E402
from damp_stage import is_fill, is_physical  # noqa: E402

build = os.environ["BUILD_DIR"]
base = os.environ["ECO_BASE_DIR"]
base_database = os.environ.get("ECO_BASE_DB", f"{base}/9_final.odb")
stop_after = os.environ.get("ECO_DAMP_STOP", "")
limit = int(os.environ["ECO_DAMP_LIMIT"])
reports = os.path.join(build, "reports")
os.makedirs(reports, exist_ok=True)
tech = Tech()
design = Design(tech)
stage = damp_stage.Stage(design, "eco_damp")
tcl = stage.tcl
say = stage.say
check_placement = stage.check_placement
placement_failures = stage.placement_failures


# views, the base layout and its parasitics
block = stage.load(base_database,
                   None if os.environ.get("ECO_NO_SPEF", "0") == "1" else lambda corner: f"{base}/9_final_{corner}.spef",
                   ideal_clocks=os.environ.get("ECO_IDEAL_CLOCKS", "0") == "1")
database = block.getDataBase()
# estimate every net from placement in a trial, which reads no SPEF
# Without it the trial's nets have no wire load, and its slack is too
# good by the loop's whole miss.
if os.environ.get("ECO_NO_SPEF", "0") == "1":
    tcl("estimate_parasitics -placement")

# figures before the change
stage.define_corners_text()
tcl("report_corners 9_eco_before")
tcl(f"report_check_types -max_slew -max_capacitance -max_fanout -violators > {reports}/9_eco_before_electrical.txt")
before = tcl("report_corners_text 9_eco_before")


# record cells and connections as the base has them
def cell_state(inst):
    nets = tuple(iterm.getNet().getId() if iterm.getNet() else None for iterm in inst.getITerms())
    return inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(), nets


cells = {inst.getName(): cell_state(inst) for inst in block.getInsts() if not is_physical(inst)}
connections = {net.getName(): sorted(iterm.getId() for iterm in net.getITerms()) for net in block.getNets() if not net.isSpecial()}


def count_changes(when):
    return stage.count_changes(cells, when)


# set up the incremental global route on the routed block
stage.routing_layers()
if stop_after != "legalize":
    tcl("global_route -start_incremental -allow_congestion")
    say("incremental global route started")

# add the damped-feedback logic and its three registers
change = damp_netlist.apply(database, block, os.environ["ECO_LOGIC_DIR"])
control = [block.findNet(name) for name in ("solver_damp", "hdr_damp", "ctrl_damp")]
damp_netlist.place(change, control)
with open(os.path.join(base, "reports", "scan_chains.json")) as handle:
    chains = damp_netlist.hook_flops(change, json.load(handle))
damp_netlist.place(change, control, flops_placed=True)
kinds = damp_netlist.summary(change)
with open(os.path.join(reports, "scan_chains.json"), "w") as handle:
    json.dump(chains, handle, indent=1)
core_lengths = [entry["length"] for entry in chains if entry["clock"] == "core_clk"]
say(f"core_clk chains {min(core_lengths)} to {max(core_lengths)} flops")
if max(core_lengths) > 1.1 * min(core_lengths):
    raise damp_netlist.EcoError("core_clk chains out of the 10% balance")

count_changes("after the netlist change")

# hold everything that the change does not touch
# Repair may then buffer and size only the new and rewired nets and the cells
# on them. Clock nets and their drivers stay held, and registers keep their
# sizes so that no clock pin moves.
changed_nets = set()
for net in block.getNets():
    if net.isSpecial():
        continue
    if net.getName() not in connections or connections[net.getName()] != sorted(iterm.getId() for iterm in net.getITerms()):
        changed_nets.add(net.getId())
# A base driver that repair resizes grows past its neighbours, so
# legalization moves it and the limit counts it twice (N2's base: the input
# buffers of cfg_awaddr[10:8], buf_2 to buf_4, 303 cells against 300). The
# base drivers of changed nets stay held, and their new loads take a buffer.
free_cells = set()
for net in block.getNets():
    if net.getId() in changed_nets and net.getSigType() != "CLOCK":
        free_cells.update(iterm.getInst().getId() for iterm in net.getITerms()
                          if not (iterm.isOutputSignal() and iterm.getInst().getName() in cells))


# estimate every net from placement
# Nets that the netlist change makes or rewires by OpenDB keep no wire, or the
# base's extracted wire for another driver, until repair touches them. Run DF3
# read the loop at +0.385 ns before routing and -0.144 ns once extracted: its
# last new gate drives a base buffer 0.49 ns away through such a net. A net
# estimated alone (est::estimate_parasitic_net) stopped the next repair with
# EST-0104, and reading the base's extraction after the estimate took the
# estimates off the new nets again. Every net is therefore estimated, as in
# the trial. The estimate put that path at -0.366 ns.
def estimate_all(when):
    tcl("estimate_parasitics -placement")
    say(f"every net estimated from placement {when}")


held = []
for net in block.getNets():
    if net.getId() not in changed_nets or net.getSigType() == "CLOCK":
        net.setDoNotTouch(True)
        held.append(net)
for inst in block.getInsts():
    if inst.getId() not in free_cells:
        inst.setDoNotTouch(True)
        held.append(inst)
say(f"{len(changed_nets)} new or rewired nets and {len(free_cells)} cells on them left free for repair")
stage.keep_registers()
tcl("est::set_parasitics_src placement")
estimate_all("after the change")
tcl("report_corners 9_eco_change")
say(f"after the change, before repair: {tcl('report_corners_text 9_eco_change')}")

# repair what the change needs, within the limit
# The setup repair gets a few iterations only, and the count is checked after
# each step.
tcl(f"report_check_types -max_slew -max_capacitance -max_fanout -violators > {reports}/9_eco_change_electrical.txt")
tcl(f"repair_design -max_utilization 100 -max_wire_length {os.environ.get('ECO_MAX_WIRE_UM', '10000')}")
counts, changed = count_changes("after the slew repair")

# size the loop's cells for setup
# Setup repair takes the worst endpoints first, and the base's own failing
# paths, which are held, come before the loop's, so it never reached the
# damped parts in run DF1. Here every cell is held but the new ones, the clip
# outputs that drive the damped parts, and a few base cells on the worst loop
# paths, and the repair only sizes them up. A resized base cell counts
# against the limit, so their number is capped.
tcl("""
proc eco_loop_cells {count} {
    set names {}
    foreach path [find_timing_paths -path_delay max -to [get_pins {u_solver.decision_*_reg/D}] \\
            -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                lappend names [get_full_name [$pin instance]]
            }
        }
    }
    return $names
}
# Set or take out false paths to every other endpoint for setup, so that
# the repair sees the loop's endpoints alone.
proc eco_loop_only {action} {
    set loop [dict create]
    foreach pin [get_pins {u_solver.decision_*_reg/D}] {
        dict set loop [get_full_name $pin] 1
    }
    set others {}
    foreach pin [all_registers -data_pins] {
        if {![dict exists $loop [get_full_name $pin]]} {
            lappend others $pin
        }
    }
    if {$action eq "set"} {
        set_false_path -setup -to $others
        set_false_path -setup -to [all_outputs]
    } else {
        sta::unset_path_exceptions -setup -to $others
        sta::unset_path_exceptions -setup -to [all_outputs]
    }
}
# The first path of find_timing_paths belongs to the first path group, not
# the worst one: runs DF2 and DF3 read +0.385 ns there, before and after
# sizing, against -0.144 ns extracted. The worst slack of the pins is taken.
proc eco_worst_loop {} {
    set worst 1e9
    foreach pin [get_pins {u_solver.decision_*_reg/D}] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return [format %.3f $worst]
}
""")


def size_loop(when):
    budget = int(os.environ["ECO_LOOP_BASE_CELLS"])
    free = {driver(source).getInst().getName() for source in change.loop_sources}
    for name in tcl("eco_loop_cells 20").split():
        name = name.strip("{}")
        inst = block.findInst(name)
        if inst is None or FLOP.match(inst.getMaster().getName()) or name in free or name not in cells:
            continue
        if len(free) < budget:
            free.add(name)
    touched = []
    for inst in block.getInsts():
        new = inst.getName() not in cells and not is_physical(inst)
        if not new and inst.getName() not in free and not inst.isDoNotTouch():
            inst.setDoNotTouch(True)
            touched.append(inst)
    before_slack = tcl("eco_worst_loop")
    tcl("eco_loop_only set")
    tcl("repair_timing -setup -sequence sizeup -setup_margin $::env(ECO_LOOP_MARGIN_NS) -skip_pin_swap -skip_gate_cloning "
        "-skip_buffering -skip_buffer_removal -skip_last_gasp -max_utilization 100")
    tcl("eco_loop_only unset")
    for inst in touched:
        inst.setDoNotTouch(False)
    say(f"loop sizing {when}: worst loop slack {before_slack} to {tcl('eco_worst_loop')} ns, "
        f"{len(free)} base cells free")


FLOP = damp_netlist.FLOP
size_loop("before legalization")
counts, changed = count_changes("after sizing the loop")
# size the new cells and those on changed nets for setup
# Resizing a new cell costs nothing against the limit, and the iterations are
# capped by what is left of it, less 10 cells kept for the hold repair. Pin
# swaps are left out: one stopped on a held net (ODB-0372).
room = limit - changed
if room > 10:
    tcl(f"repair_timing -setup -sequence sizeup -skip_buffer_removal -skip_last_gasp -max_utilization 100 "
        f"-max_iterations {room - 10}")
    counts, changed = count_changes("after sizing for setup")
tcl(f"repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_utilization 100 -max_buffer_percent 0.05")
counts, changed = count_changes("after the hold repair")
tcl("report_corners 9_eco_repair")
if changed > limit:
    tcl(f"write_db {build}/9_eco_over_limit.odb")
    raise damp_netlist.EcoError(f"the change and repair take {changed} cells, more than the limit of {limit}")
for item in held:
    item.setDoNotTouch(False)

# bring new cells that repair put over a macro or the notch into the nearest row
rows = [row.getBBox() for row in block.getRows()]


def snap_new_cells(when):
    snapped = 0
    for inst in block.getInsts():
        if is_physical(inst) or inst.getName() in cells:
            continue
        x, y = inst.getLocation()
        if any(row.xMin() <= x < row.xMax() and row.yMin() <= y < row.yMax() for row in rows):
            continue
        nearest = min(rows, key=lambda row: abs(min(max(x, row.xMin()), row.xMax()) - x) + abs(min(max(y, row.yMin()), row.yMax()) - y))
        width = inst.getMaster().getWidth()
        inst.setLocation(min(max(x, nearest.xMin()), nearest.xMax() - width), nearest.yMin())
        snapped += 1
    say(f"{snapped} new cells moved into the nearest row {when}")


snap_new_cells("after repair")

# take out the fill beside the new and resized cells
# Only the fill within 25 um of such a cell goes, so that the rest of the
# rows keep their fill cells and names.
changed_cells = [inst for inst in block.getInsts()
                 if not is_physical(inst) and not (inst.getName() in cells and cell_state(inst)[0] == cells[inst.getName()][0])]
fill_removed = stage.remove_fill_near(changed_cells)
say(f"{fill_removed} fill cells taken out beside {len(changed_cells)} new and resized cells")

# legalize only new and resized cells
stage.pad_ties()


def legalize(command, movable=None):
    """Run a placer command with every cell locked but the new and resized ones, or those named."""
    stage.legalize(command, lambda inst: not (inst.getName() in cells and cell_state(inst)[:3] == cells[inst.getName()][:3])
                   and (movable is None or movable(inst)))


legalize("detailed_placement")

# compact the solver's damped parts and size the loop again
# The legalizer spreads each damped part round its anchor in no logical
# order, which cost the loop 0.6 ns of wire in a trial on the global route.
# The improvement pass moves the cells of those two parts alone, so that the
# buffers beside the clip outputs stay there. The cells that the sizing
# widens are legalized once more.
try:
    legalize("improve_placement", lambda inst: damp_netlist.group_of(inst) in ("solver_re", "solver_im"))
except damp_netlist.EcoError as error:
    say(f"improve_placement left the solver's damped parts as legalized: {error}")
legalize("detailed_placement")
estimate_all("after legalization")
size_loop("after legalization")


# size the new cells alone for setup
# A new cell counts once against the limit whatever its size, so here every
# cell of the base is held and the new ones are sized up, with a margin, for
# the endpoints that they reach. The earlier sizing is capped by the limit,
# since it may resize cells of the base, and in run DF13 it had no room left:
# the damped parts kept cells of size 1 on their outputs, with up to 1.2 ns of
# slew into the trees' first buffers.
# The endpoints that the new cells reach are traced forward through the logic
# to the registers and macros, and every other endpoint is set false for setup.
new_cells = [inst for inst in block.getInsts() if inst.getName() not in cells and not is_physical(inst)]
reached = stage.define_new_only(new_cells, os.path.join(reports, "9_eco_reached.txt"))
base_held = []
for inst in block.getInsts():
    if (inst.getName() in cells or is_physical(inst)) and not inst.isDoNotTouch():
        inst.setDoNotTouch(True)
        base_held.append(inst)
others = tcl("eco_new_only set")
tcl("repair_timing -setup -sequence sizeup -setup_margin $::env(ECO_NEW_CELL_MARGIN_NS) -skip_pin_swap -skip_gate_cloning "
    "-skip_buffering -skip_buffer_removal -skip_last_gasp -max_utilization 100 -max_iterations 400")
tcl("eco_new_only unset")
for inst in base_held:
    inst.setDoNotTouch(False)
tcl("report_corners 9_eco_new_sizing")
say(f"new cells sized for the {len(reached)} registers and macros that they reach, {others} other endpoints set false: "
    f"{tcl('report_corners_text 9_eco_new_sizing')}")
legalize("detailed_placement")
check_placement("after legalization")
counts, changed = count_changes("after legalization")
if changed > limit:
    raise damp_netlist.EcoError(f"legalization leaves {changed} cells changed, more than the limit of {limit}")
tcl("report_corners 9_eco_legal")
say(f"after legalization: {tcl('report_corners_text 9_eco_legal')}")
if stop_after == "legalize":
    tcl(f"write_db {build}/9_eco_legal.odb")
    sys.exit(0)

# unroute nets whose pins changed or moved
touched = set()
for inst in block.getInsts():
    name = inst.getName()
    if is_physical(inst) or (name in cells and cell_state(inst)[:3] == cells[name][:3]):
        continue
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and not iterm.getNet().isSpecial():
            touched.add(iterm.getNet().getName())
for net in block.getNets():
    if net.isSpecial():
        continue
    name = net.getName()
    if name in connections and connections[name] == sorted(iterm.getId() for iterm in net.getITerms()) and name not in touched:
        continue
    touched.add(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
say(f"{len(touched)} nets to route again")

# route the changed nets
# Run DF4 stopped here with GRT-0232 on the grid that the base left congested,
# so the changed nets get the base stage's rounds against overflow and the
# detailed route settles what is left, as in the base's ECO stage.
tcl(f"global_route -end_incremental -congestion_iterations $::env(ROUTE_CONGESTION_ROUNDS) -allow_congestion "
    f"-congestion_report_file {reports}/9_eco_congestion.rpt")


# list the rerouted nets that the global route took far outside their pins' box
def detours():
    found = []
    for name in touched:
        net = block.findNet(name)
        guides = [guide.getBox() for guide in net.getGuides()] if net is not None else []
        pins = [iterm.getBBox() for iterm in net.getITerms()] if guides else []
        if not pins:
            continue
        out = max(min(pin.xMin() for pin in pins) - min(box.xMin() for box in guides),
                  min(pin.yMin() for pin in pins) - min(box.yMin() for box in guides),
                  max(box.xMax() for box in guides) - max(pin.xMax() for pin in pins),
                  max(box.yMax() for box in guides) - max(pin.yMax() for pin in pins)) / block.getDbUnitsPerMicron()
        if out > 100:
            found.append((out, name))
    found.sort(reverse=True)
    say(f"{len(found)} rerouted nets with guides over 100 um outside their pins' box"
        + (": " + ", ".join(f"{name} {out:.0f} um" for out, name in found[:10]) if found else ""))


detours()


# size up the drivers of new nets over the slew limit on the global route
# The global route takes some changed nets far round the canceller's channels,
# and which ones differs from run to run (DF13: the kills; DF15: a tap of the
# copied driver, a far sign and the enable, with up to 2.1 ns of slew). Here
# the rerouted nets are estimated from their global route, and each new cell
# that drives a pin over the slew or capacitance limit takes the strongest
# cell of its kind, which costs nothing against the limit. The resizer's own
# repair stopped on this route (RSZ-0074, run DF17: it builds a tree from the
# global route for every net, and the base's nets have none here). The moved
# pins are legalized and routed again in a second incremental global route.
tcl("est::set_parasitics_src global_routing")
failed = 0
for name in sorted(touched):
    try:
        tcl("est::estimate_parasitic_net [get_nets {" + name + "}]")
    except damp_netlist.EcoError:
        failed += 1
say(f"{len(touched) - failed} rerouted nets estimated from the global route, {failed} without an estimate")
tcl("set_case_analysis 0 [get_ports scan_en]")
tcl(f"report_check_types -max_slew -max_capacitance -violators > {reports}/9_eco_groute_electrical.txt")
# A new driver is sized up where any of its loads reads over
# ECO_GROUTE_SLEW_NS here. The estimate reads low (run DF16's extracted
# 1.25 ns at place18501/A read under 0.75 ns in DF17), but at 0.5 ns run DF18
# sized 49 drivers, whose larger inputs then slowed the cells before them
# (setup -0.299 ns, 47 slew pins), so the limit itself is taken (DF19:
# -0.056 ns, 4 slew pins).
threshold = float(os.environ["ECO_GROUTE_SLEW_NS"])
over_drivers = {}
unread = []
for inst in block.getInsts():
    if inst.getName() in cells or is_physical(inst) or FLOP.match(inst.getMaster().getName()):
        continue
    worst = 0.0
    for output in inst.getITerms():
        if not output.isOutputSignal() or output.getNet() is None or output.getNet().getSigType() != "SIGNAL":
            continue
        for load in [output] + damp_netlist.loads(output.getNet()):
            try:
                value = tcl("get_property [get_pins {" + load.getInst().getName() + "/" + load.getMTerm().getName() + "}] slew_max")
            except damp_netlist.EcoError:
                unread.append(load.getInst().getName() + "/" + load.getMTerm().getName())
                continue
            if value not in ("", "INF"):
                worst = max(worst, float(value))
    if worst > threshold:
        over_drivers[inst.getName()] = inst
if unread:
    say(f"{len(unread)} pins without a slew on the global route: {', '.join(unread[:5])}")
base_drivers = set()
with open(f"{reports}/9_eco_groute_electrical.txt") as handle:
    for line in handle:
        fields = line.split()
        if len(fields) < 4 or "VIOLATED" not in line or "/" not in fields[0]:
            continue
        inst_name, pin = fields[0].rsplit("/", 1)
        inst = block.findInst(inst_name) or block.findInst(damp_netlist.escaped(inst_name))
        if inst is None or inst.findITerm(pin) is None:
            continue
        iterm = inst.findITerm(pin)
        source = iterm if iterm.isOutputSignal() else (driver(iterm.getNet()) if iterm.getNet() is not None else None)
        if source is not None and source.getInst().getName() in cells:
            base_drivers.add(source.getInst().getName())
tcl("unset_case_analysis [get_ports scan_en]")
strongest = {}
for master in [master for library in database.getLibs() for master in library.getMasters()]:
    match = re.match(r"(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$", master.getName())
    if match and not re.match(r"sky130_fd_sc_hd__(probe|lpflow|clk|dly|fill|decap|tap|diode|conb)", master.getName()):
        if match.group(1) not in strongest or int(match.group(2)) > strongest[match.group(1)][0]:
            strongest[match.group(1)] = (int(match.group(2)), master)
tcl("global_route -start_incremental -allow_congestion")
sized = []
for name, inst in sorted(over_drivers.items()):
    match = re.match(r"(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$", inst.getMaster().getName())
    if not match or match.group(1) not in strongest or strongest[match.group(1)][1].getName() == inst.getMaster().getName():
        continue
    if FLOP.match(inst.getMaster().getName()):
        continue
    old_master = inst.getMaster().getName()
    if inst.swapMaster(strongest[match.group(1)][1]):
        sized.append(f"{name} {old_master.replace('sky130_fd_sc_hd__', '')} to {inst.getMaster().getName().replace('sky130_fd_sc_hd__', '')}")
say(f"{len(sized)} new drivers over the limits on the global route sized up" + (": " + ", ".join(sized) if sized else ""))
# A driver of the base over the limits whose net the change gave new loads
# (run DF17: _132265_ at 0.91 ns, whose upper operand bit feeds four cells of
# a damped part) keeps its old loads, and a buffer amid the new ones drives
# those. Clock nets are left as they are.
split = []
for name in sorted(base_drivers):
    inst = block.findInst(name) or block.findInst(damp_netlist.escaped(name))
    for output in inst.getITerms() if inst is not None else []:
        if not output.isOutputSignal() or output.getNet() is None or output.getNet().getSigType() != "SIGNAL":
            continue
        net = output.getNet()
        new_loads = [load for load in damp_netlist.loads(net) if load.getInst().getName() not in cells]
        if not new_loads:
            continue
        index = len(split) + 1
        while block.findInst(f"eco_damp_split_{index}") is not None:
            index += 1
        buffer = odb.dbInst_create(block, database.findMaster("sky130_fd_sc_hd__buf_4"), f"eco_damp_split_{index}")
        branch = odb.dbNet_create(block, f"eco_damp_split_net_{index}")
        buffer.findITerm("A").connect(net)
        buffer.findITerm("X").connect(branch)
        for load in new_loads:
            load.disconnect()
            load.connect(branch)
        points = sorted(damp_netlist.centre(load.getInst()) for load in new_loads)
        buffer.setLocation(int(sorted(x for x, _ in points)[len(points) // 2]), int(sorted(y for _, y in points)[len(points) // 2]))
        buffer.setPlacementStatus("PLACED")
        split.append(f"{name} ({len(new_loads)} new loads)")
say(f"{len(split)} drivers of the base over the limits on the global route split off their new loads"
    + (": " + ", ".join(split) if split else ""))
others_held = sorted(base_drivers - {entry.split(" ")[0] for entry in split})
if others_held:
    say(f"{len(others_held)} drivers of the base over the limits on the global route left as they are: {', '.join(others_held[:10])}")
counts, changed = count_changes("after the slew repair on the global route")
if changed > limit:
    tcl(f"write_db {build}/9_eco_over_limit.odb")
    raise damp_netlist.EcoError(f"the repair on the global route takes {changed} cells, more than the limit of {limit}")
snap_new_cells("after the repair on the global route")
for inst in list(block.getInsts()):
    if is_fill(inst):
        odb.dbInst_destroy(inst)
legalize("detailed_placement")
check_placement("after the repair on the global route")
counts, changed = count_changes("after the repair on the global route")
if changed > limit:
    raise damp_netlist.EcoError(f"the repair on the global route leaves {changed} cells changed, more than the limit of {limit}")
tcl(f"global_route -end_incremental -congestion_iterations $::env(ROUTE_CONGESTION_ROUNDS) -allow_congestion")
for inst in block.getInsts():
    name = inst.getName()
    if not is_physical(inst) and not (name in cells and cell_state(inst)[:3] == cells[name][:3]):
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and not iterm.getNet().isSpecial():
                touched.add(iterm.getNet().getName())
detours()
tcl("filler_placement $::env(FILL_CELLS)")
tcl("global_connect")
check_placement("after the fill")
if stop_after == "groute":
    tcl(f"write_db {build}/9_eco_groute.odb")
    sys.exit(0)
# route in detail and repair the antennas
antennas, diodes_added, violations = stage.route_and_repair_antennas(reports, "9_eco")

# figures after routing
counts, changed = count_changes("after routing")
say(f"{changed} cells added, resized or moved, limit {limit}")
figures = {"counts": counts, "changed": changed, "limit": limit, "router violations": violations,
           "antenna nets": antennas, "diodes added": diodes_added, "added by kind": kinds, "removed buffers": change.removed,
           "pins moved": len(change.rewired), "before": before, "placement check failures": placement_failures}
with open(os.path.join(reports, "9_eco_figures.json"), "w") as handle:
    json.dump(figures, handle, indent=1)

# give the drivers their names back and write the routed layout
# The sizing round on its own extraction (eco/damp_post.py) takes it from here
# and writes the final database.
stage.write_layout(f"{build}/9_eco_route", netlists=False)
tcl("report_design_area")
if placement_failures:
    raise damp_netlist.EcoError(f"the placement check failed {', '.join(placement_failures)}")
if violations > 0:
    raise damp_netlist.EcoError(f"{violations} router violations left")
if changed > limit:
    raise damp_netlist.EcoError(f"{changed} cells changed, more than the limit of {limit}")
