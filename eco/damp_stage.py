"""Steps that the damped-feedback ECO's layout stages share: the Tcl bridge,
the cell count against the base, legalization of the changed cells, the
antenna rounds and the written layout"""

import os
import re

import odb

import damp_netlist

# Antenna diodes, fill and taps are left out of the count, as sign-off's frozen
# check leaves them out.
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(diode|fill|decap|tapvpwrvgnd)_\d+$")


def is_fill(inst):
    return inst.getName().startswith("FILLER_")


def is_physical(inst):
    return is_fill(inst) or PHYSICAL.match(inst.getMaster().getName()) is not None


def escape_name(name):
    """The name that the SPEF reader matches: brackets escaped once."""
    return re.sub(r"\\?([][])", r"\\\1", name)


def base_cells(path):
    """Master, location and orientation of each logic cell of a database, by escaped name."""
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    cells = {escape_name(inst.getName()): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
             for inst in block.getInsts() if not is_physical(inst)}
    odb.dbDatabase.destroy(database)
    return cells


class Stage:
    """One OpenROAD session of an ECO layout stage."""

    def __init__(self, design, name):
        self.design = design
        self.name = name
        self.block = None
        self.placement_failures = []
        self.bare = {}
        self.padded = []

    def tcl(self, command):
        """Run a Tcl command and stop on its error, which evalTclString only prints."""
        status = self.design.evalTclString(f"catch {{{command}}} ::eco_result")
        result = self.design.evalTclString("set ::eco_result")
        if status != "0":
            raise damp_netlist.EcoError(f"{command.strip().splitlines()[0]}: {result}")
        return result

    def say(self, text):
        print(f"{self.name}: {text}", flush=True)

    def escape_names(self):
        """Escape brackets in flat instance names for the SPEF reader.

        The SRAM pin drivers carry bare brackets. They are renamed for this
        session and get their names back before the database is written."""
        for inst in self.block.getInsts():
            name = inst.getName()
            if re.search(r"(^|[^\\])[][]", name):
                new_name = escape_name(name)
                inst.rename(new_name)
                self.bare[new_name] = name
        self.say(f"{len(self.bare)} instance names escaped for this session")

    def load(self, layout, spef=None, ideal_clocks=False):
        """Read the views, a layout, its extraction at each corner (spef gives
        a corner's file, or is None for no extraction) and the functional SDC,
        with the tree taken as built unless ideal_clocks. Returns the block."""
        self.tcl(f"set stage_input {layout}")
        self.tcl("source flow/load_corners.tcl")
        self.tcl("source flow/reports.tcl")
        self.block = self.design.getBlock()
        self.escape_names()
        for corner in os.environ["CORNERS"].split() if spef is not None else []:
            self.tcl(f"read_spef -corner {corner} {spef(corner)}")
        self.tcl("report_parasitic_annotation")
        if not ideal_clocks:
            self.tcl("set ::clock_tree_built 1")
        self.tcl("read_sdc $::env(FUNC_SDC)")
        return self.block

    def keep_registers(self):
        """Bar every register, latch and clock gate from repair's choice of cells."""
        self.tcl("set_dont_use [get_lib_cells {sky130_fd_sc_hd__df* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__edf* "
                 "sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dl[rx]* sky130_fd_sc_hd__*dlclkp*}]")

    def routing_layers(self):
        """The flow's routing layers and global-route adjustments, for an incremental route."""
        self.tcl("set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)")
        adjustments = os.environ["ROUTE_ADJUSTMENTS"].split()
        for layer, adjustment in zip(adjustments[0::2], adjustments[1::2]):
            self.tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")

    def check_placement(self, when):
        """Run the placement check, and note a failure for the end of the stage."""
        try:
            self.tcl("check_placement -verbose")
            self.say(f"placement check passed {when}")
        except damp_netlist.EcoError as error:
            self.say(f"placement check failed {when}: {error}")
            self.placement_failures.append(when)

    def diode_count(self):
        return sum(1 for inst in self.block.getInsts() if inst.getMaster().getName() == os.environ["DIODE_CELL"])

    def count_changes(self, cells, when):
        """Count added, resized and moved cells against the base's cells (master, location, orientation)."""
        counts = {"added": 0, "resized": 0, "moved": 0, "rewired": 0, "removed": 0}
        base_changes = []
        present = 0
        for inst in self.block.getInsts():
            if is_physical(inst):
                continue
            name = inst.getName()
            if name not in cells:
                counts["added"] += 1
                continue
            present += 1
            master, location, orient = cells[name][:3]
            # A resized cell that legalization moves counts twice, as sign-off's
            # frozen check counts it (run DF11: 296 here, 300 there).
            if inst.getMaster().getName() != master:
                counts["resized"] += 1
                base_changes.append(f"{name} {master.split('__')[-1]} to {inst.getMaster().getName().split('__')[-1]}")
            if tuple(inst.getLocation()) != location or inst.getOrient() != orient:
                counts["moved"] += 1
                base_changes.append(f"{name} moved")
            # a cell kept in place whose pins are on other nets, where the
            # base's nets are known (net ids of the same database)
            if len(cells[name]) > 3 and inst.getMaster().getName() == master and \
                    (tuple(inst.getLocation()), inst.getOrient()) == (location, orient) and \
                    tuple(iterm.getNet().getId() if iterm.getNet() else None for iterm in inst.getITerms()) != cells[name][3]:
                counts["rewired"] += 1
        counts["removed"] = len(cells) - present
        if not any(len(state) > 3 for state in cells.values()):
            del counts["rewired"]
        self.say(f"{when}, " + ", ".join(f"{value} {key}" for key, value in counts.items()) + " cells")
        if base_changes:
            self.say(f"{when}, base cells: " + ", ".join(base_changes))
        return counts, counts["added"] + counts["resized"] + counts["moved"]

    def pad_ties(self):
        """Note the tie cells that nothing abuts yet, to be padded while legalizing.

        The route stage's antenna diodes abut some tie cells without padding,
        and the placer's own check would fail on such a locked pair (DPL-0033)."""
        site = self.block.getRows()[0].getSite().getWidth()
        row_cells = {}
        for inst in self.block.getInsts():
            box = inst.getBBox()
            row_cells.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst.getId()))
        self.padded = []
        for inst in self.block.getInsts():
            if inst.getMaster().getName() != "sky130_fd_sc_hd__conb_1":
                continue
            box = inst.getBBox()
            if not any(other != inst.getId() and high > box.xMin() - site and low < box.xMax() + site
                       for low, high, other in row_cells[box.yMin()]):
                self.padded.append(inst.getName())
        self.say(f"{len(self.padded)} tie cells padded")

    def legalize(self, command, movable):
        """Run a placer command with every placed cell locked but those that movable names."""
        locked = []
        for inst in self.block.getInsts():
            if inst.getPlacementStatus() != "PLACED":
                continue
            if is_physical(inst) or not movable(inst):
                inst.setPlacementStatus("LOCKED")
                locked.append(inst)
        padded = " ".join("{" + name + "}" for name in self.padded)
        if padded:
            self.tcl("set_placement_padding -instances [get_cells {" + padded + "}] -left 1 -right 1")
        try:
            self.tcl(command)
        finally:
            for inst in locked:
                inst.setPlacementStatus("PLACED")
            if padded:
                self.tcl("set_placement_padding -instances [get_cells {" + padded + "}] -left 0 -right 0")

    def remove_fill_near(self, insts, margin=25000):
        """Take out the fill within margin of the given cells, so that the rest keeps its fill and names."""
        boxes = []
        for inst in insts:
            x, y = inst.getLocation()
            boxes.append((x - margin, y - margin, x + margin, y + margin))
        tile = 2 * margin
        tiles = {}
        for box in boxes:
            for tile_x in range(box[0] // tile, box[2] // tile + 1):
                for tile_y in range(box[1] // tile, box[3] // tile + 1):
                    tiles.setdefault((tile_x, tile_y), []).append(box)
        removed = 0
        for inst in list(self.block.getInsts()):
            if not is_fill(inst):
                continue
            box = inst.getBBox()
            near = tiles.get((box.xMin() // tile, box.yMin() // tile), [])
            if any(box.xMax() > x0 and box.xMin() < x1 and box.yMax() > y0 and box.yMin() < y1 for x0, y0, x1, y1 in near):
                odb.dbInst_destroy(inst)
                removed += 1
        return removed

    def route_options(self, reports, prefix):
        return (f"-output_drc {reports}/{prefix}_drc.rpt -drc_report_iter_step 10 "
                "-droute_end_iter $::env(DETAIL_ROUTE_PASSES) -verbose 1")

    def antenna_nets(self, path):
        count = int(self.tcl(f"check_antennas -report_file {path}"))
        names = set()
        with open(path) as handle:
            for line in handle:
                for token in re.findall(r"Net:?\s+(\S+)", line):
                    if self.block.findNet(token) is not None:
                        names.add(token)
        if len(names) != count:
            self.say(f"check_antennas counts {count} nets, {len(names)} named in {path}")
        return count, names

    def route_and_repair_antennas(self, reports, prefix):
        """Route in detail, then repair the antennas that routing left.

        Diodes do not count against the cell limit. A round that adds no
        diode, or leaves no fewer nets over the ratio, ends the repair. Run DF3
        left one net after two rounds (22, 5 and 1 nets), so up to four rounds
        run. With the fill taken out only within 25 um of the nets' pins, the
        second round found no site for three diodes (DPL-0036, run DF10), so
        every fill cell goes, as in the base's antenna rounds."""
        options = self.route_options(reports, prefix)
        self.tcl(f"detailed_route {options}")
        antennas, violating = self.antenna_nets(f"{reports}/{prefix}_antennas_0.txt")
        diodes_added = 0
        for round_index in range(1, 5):
            if not violating:
                break
            for inst in list(self.block.getInsts()):
                if is_fill(inst):
                    odb.dbInst_destroy(inst)
            diodes_before = self.diode_count()
            self.tcl("repair_antennas $::env(DIODE_CELL) -iterations 1 -ratio_margin 10 -allow_congestion")
            added = self.diode_count() - diodes_before
            diodes_added += added
            self.say(f"antenna round {round_index}: {added} diodes added for {len(violating)} nets")
            self.tcl("filler_placement $::env(FILL_CELLS)")
            self.tcl("global_connect")
            if added == 0:
                break
            self.check_placement(f"after antenna round {round_index}")
            self.tcl(f"detailed_route {options}")
            previous = antennas
            antennas, violating = self.antenna_nets(f"{reports}/{prefix}_antennas_{round_index}.txt")
            if antennas >= previous:
                break
        violations = int(self.tcl("drt::detailed_route_num_drvs"))
        self.say(f"{antennas} antenna nets after routing, {diodes_added} diodes added")
        self.say(f"{violations} router violations after routing")
        return antennas, diodes_added, violations

    def write_layout(self, path_stem, netlists):
        """Give the drivers their names back and write the database, and the DEF and netlists if asked."""
        for inst in self.block.getInsts():
            if inst.getName() in self.bare:
                inst.rename(self.bare[inst.getName()])
        self.tcl(f"write_db {path_stem}.odb")
        if netlists:
            self.tcl(f"write_def {path_stem}.def")
            self.tcl(f"write_verilog {path_stem}.v")
            self.tcl(f"write_verilog -include_pwr_gnd {path_stem}_power.v")

    def define_corners_text(self):
        """Define report_corners_text, the worst and total slack of each corner on one line."""
        self.tcl("""
proc report_corners_text {stage} {
    set_case_analysis 0 [get_ports scan_en]
    set lines {}
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        foreach side {max min} check {setup hold} {
            lappend lines [format "%s %s WNS %.3f ns, TNS %.3f ns" $corner $check \\
                [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
    unset_case_analysis [get_ports scan_en]
    return [join $lines "; "]
}
""")

    def worst_slack(self, corner, side):
        """Worst slack of a corner in ns, max side for setup and min side for hold, scan shift off."""
        self.tcl("set_case_analysis 0 [get_ports scan_en]")
        try:
            return float(self.tcl(f"sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene {corner}] {side}]"))
        finally:
            self.tcl("unset_case_analysis [get_ports scan_en]")

    def define_new_only(self, new_cells, path):
        """Trace the registers and macros that the new cells reach, and define eco_new_only.

        The endpoints are traced forward through the logic from the new cells
        and written to path. eco_new_only set makes every other endpoint, and
        the outputs, false for setup, so that a setup repair sees the new
        cells' endpoints alone; eco_new_only unset takes the exceptions out."""
        reached = set()
        frontier = list(new_cells)
        seen = set()
        while frontier:
            inst = frontier.pop()
            if inst.getId() in seen:
                continue
            seen.add(inst.getId())
            for output in inst.getITerms():
                if not output.isOutputSignal() or output.getNet() is None or output.getNet().getSigType() == "CLOCK":
                    continue
                for load in output.getNet().getITerms():
                    if not load.isInputSignal():
                        continue
                    if damp_netlist.FLOP.match(load.getInst().getMaster().getName()) or load.getInst().getMaster().isBlock():
                        reached.add(load.getInst().getName().replace("\\", ""))
                    else:
                        frontier.append(load.getInst())
        with open(path, "w") as handle:
            handle.write("\n".join(sorted(reached)) + "\n")
        self.tcl(f"""
proc eco_new_only {{action}} {{
    set reached [dict create]
    set handle [open {path}]
    foreach name [split [read $handle] "\\n"] {{
        if {{$name ne ""}} {{
            dict set reached $name 1
        }}
    }}
    close $handle
    set others {{}}
    foreach pin [all_registers -data_pins] {{
        if {{![dict exists $reached [string map [list "\\\\" ""] [get_full_name [$pin instance]]]]}} {{
            lappend others $pin
        }}
    }}
    if {{$action eq "set"}} {{
        set_false_path -setup -to $others
        set_false_path -setup -to [all_outputs]
    }} else {{
        sta::unset_path_exceptions -setup -to $others
        sta::unset_path_exceptions -setup -to [all_outputs]
    }}
    return [llength $others]
}}
""")
        return reached
