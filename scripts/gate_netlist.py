"""Gate netlist of a database for simulation"""

import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "")
CELL_MODELS = [os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_fd_sc_hd/verilog", name) for name in ("primitives.v", "sky130_fd_sc_hd.v")]
SRAM_MODELS = os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_sram_macros/verilog")
SRAM_MACROS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")

BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s(df|edf)\w*_\d+$")
PLAIN_FLOP = re.compile(r"sky130_fd_sc_hd__(df|edf)\w*_\d+$|sky130_fd_sc_hd__dl(x|r|clkp)\w*_\d+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")


class CheckError(Exception):
    pass


def plain_name(name):
    return name.replace("\\", "")


def verilog_name(name):
    """An instance or net name as the netlist writes it."""
    name = plain_name(name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


# database side, run inside openroad -python

def ports_of(block):
    widths = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", plain_name(bterm.getName()))
        base, index = (match.group(1), int(match.group(2))) if match else (plain_name(bterm.getName()), None)
        entry = widths.setdefault(base, {"name": base, "direction": bterm.getIoType().lower(), "width": 0, "bus": index is not None})
        entry["width"] = max(entry["width"], 1 if index is None else index + 1)
    return sorted(widths.values(), key=lambda entry: entry["name"])


def output_net(inst):
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    return nets[0] if len(nets) == 1 else None


def scan_successors(net, inverted):
    """Scan data pins and scan outputs that a net reaches through buffers and inverters."""
    found = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and plain_name(bterm.getName()).startswith("scan_out["):
                found.append(("port", plain_name(bterm.getName()), parity))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SCD" and SCAN_FLOP.match(master):
                found.append(("flop", inst, parity))
            elif BUFFER.match(master):
                pending.append((output_net(inst), parity))
            elif INVERTER.match(master):
                pending.append((output_net(inst), not parity))
    return found


def trace_chains(block, clock_of):
    chains = []
    on_chain = set()
    index = 0
    while block.findBTerm(f"scan_in[{index}]") is not None:
        port = block.findBTerm(f"scan_in[{index}]")
        flops = []
        problem = None
        end = None
        net = port.getNet()
        parity = False
        while problem is None and end is None:
            found = scan_successors(net, parity) if net is not None else []
            if len(found) != 1:
                problem = f"after {len(flops)} flops the path reaches {len(found)} scan inputs or outputs"
                break
            kind, item, parity = found[0]
            if kind == "port":
                end = {"port": item, "inverted": parity}
                break
            if item.getId() in on_chain:
                problem = f"{plain_name(item.getName())} is reached twice"
                break
            on_chain.add(item.getId())
            flops.append({"name": plain_name(item.getName()), "inverted": parity, "clock": clock_of(item)})
            net = item.findITerm("Q").getNet()
        chains.append({"chain": index, "flops": flops, "end": end, "problem": problem})
        index += 1
    return chains


def port_drivers(block):
    """The register or cell behind each output port, through buffers."""
    drivers = {}
    for bterm in block.getBTerms():
        if bterm.getIoType() != "OUTPUT" or bterm.getNet() is None:
            continue
        net = bterm.getNet()
        driver = None
        for _ in range(32):
            sources = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(sources) != 1:
                break
            inst = sources[0].getInst()
            master = inst.getMaster().getName()
            if BUFFER.match(master):
                inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
                net = inputs[0].getNet()
                continue
            pins = [iterm.getMTerm().getName() for iterm in inst.getITerms()]
            driver = {"instance": plain_name(inst.getName()), "master": master, "pins": pins}
            break
        drivers[plain_name(bterm.getName())] = driver
    return drivers


def write_database_view(database_path, out):
    """Write the netlist and a JSON view of ports, chains and cells of a database."""
    from openroad import Design, Tech

    sys.path.insert(0, os.path.join(ROOT, "flow"))
    import scan

    tech = Tech()
    design = Design(tech)
    design.readDb(database_path)
    block = design.getBlock()
    print(f"gate_netlist: read {database_path}", flush=True)

    # leave out cells without signal pins
    physical = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if not any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms()):
            physical.add(master.getName())
    netlist = os.path.join(out, "netlist.v")
    design.evalTclString(f"write_verilog -remove_cells {{{' '.join(sorted(physical))}}} {netlist}")
    print(f"gate_netlist: wrote {netlist} without {' '.join(sorted(physical))}", flush=True)

    # cells that the benches need by name
    masters = {}
    for inst in block.getInsts():
        masters.setdefault(inst.getMaster().getName(), []).append(plain_name(inst.getName()))
    view = {
        "database": os.path.abspath(database_path),
        "ports": ports_of(block),
        "srams": sorted(name for master, names in masters.items() if master in SRAM_MACROS for name in names),
        "clock_gates": sorted(
            ({"name": plain_name(inst.getName()), "clock": scan.clock_of(inst)} for inst in block.getInsts() if CLOCK_GATE.match(inst.getMaster().getName())),
            key=lambda gate: gate["name"]),
        "scan_flops": sum(len(names) for master, names in masters.items() if SCAN_FLOP.match(master)),
        "plain_flops": sorted(name for master, names in masters.items() if PLAIN_FLOP.match(master) for name in names),
        "chains": trace_chains(block, scan.clock_of),
        "drivers": port_drivers(block),
    }
    with open(os.path.join(out, "view.json"), "w") as handle:
        json.dump(view, handle, indent=1)
    print(f"gate_netlist: {len(view['chains'])} chains traced, {view['scan_flops']} scan flops", flush=True)


# simulation side, run from python3

def say(tool, message):
    print(f"{tool}: {message}", flush=True)


def run(command, log, timeout, tool, echo=None):
    """Run a command into a log, echo the lines that match, and stop it at the time-out."""
    say(tool, f"running {os.path.basename(command[0])}, log {log}")
    if shutil.which(command[0]) is None:
        raise CheckError(f"no tool {command[0]} on the path")
    started = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace", start_new_session=True)
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        lines = []
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip("\n"))
            if echo is not None and echo.search(line):
                print(line.rstrip("\n"), flush=True)
        process.wait()
        timer.cancel()
    elapsed = time.time() - started
    if elapsed >= timeout:
        raise CheckError(f"{os.path.basename(command[0])} stopped at the time-out of {timeout} s")
    if process.returncode != 0:
        tail = "; ".join(lines[-5:])
        raise CheckError(f"{os.path.basename(command[0])} exited with {process.returncode}: {tail}")
    say(tool, f"{os.path.basename(command[0])} took {elapsed:.0f} s")
    return lines


def database_view(database, out, tool, timeout):
    if not os.path.isfile(database):
        raise CheckError(f"no database {database}")
    os.makedirs(out, exist_ok=True)
    for name in ("netlist.v", "view.json"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    run(["openroad", "-python", "-exit", os.path.abspath(__file__), database, out], os.path.join(out, "database.log"), timeout, tool, re.compile(r"^gate_netlist:"))
    for name in ("netlist.v", "view.json"):
        if not os.path.isfile(os.path.join(out, name)):
            raise CheckError(f"openroad wrote no {name}")
    with open(os.path.join(out, "view.json")) as handle:
        return json.load(handle)


def sram_models(out):
    """Run-time copies of the SRAM models with the memory declared first."""
    # Icarus binds mem in the models' $display calls only after its declaration,
    # which the kit's files place below them.
    copies = []
    for macro in SRAM_MACROS:
        source = os.path.join(SRAM_MODELS, f"{macro}.v")
        if not os.path.isfile(source):
            raise CheckError(f"no SRAM model {source}")
        text = open(source).read()
        declaration = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
        anchor = re.search(r"^\s*parameter T_HOLD.*\n", text, re.M)
        if declaration is None or anchor is None:
            raise CheckError(f"{source} has no memory declaration or T_HOLD parameter where expected")
        text = text.replace(declaration.group(0), "")
        anchor = re.search(r"^\s*parameter T_HOLD.*\n", text, re.M)
        text = text[:anchor.end()] + declaration.group(0) + text[anchor.end():]
        copy = os.path.join(out, f"{macro}.v")
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)
    return copies


def simulate(bench, top, netlist, out, tool, timeout, echo):
    """Compile the bench and netlist with the kit's models in Icarus and run it."""
    for model in CELL_MODELS:
        if not os.path.isfile(model):
            raise CheckError(f"no cell model {model}")
    # Flops and latches switch 1 ns after their clock and gates take no time,
    # so that no register sees its neighbour's new value through a deeper branch
    # of the clock tree.
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", top, "-o", os.path.join(out, f"{top}.vvp"),
               bench, netlist, *CELL_MODELS, *sram_models(out)]
    run(command, os.path.join(out, "compile.log"), timeout, tool)
    return run(["vvp", "-n", os.path.join(out, f"{top}.vvp")], os.path.join(out, "simulation.log"), timeout, tool, echo)


def set_pin(text, instance, pin, net):
    """Reconnect one pin of one instance in a netlist's text."""
    header = re.compile(r"^ (\S+) " + re.escape(verilog_name(instance)) + r" ?\(", re.M)
    matches = list(header.finditer(text))
    if len(matches) != 1:
        raise CheckError(f"instance {instance} found {len(matches)} times in the netlist")
    end = text.index(");", matches[0].end())
    body = text[matches[0].end():end]
    connection = re.compile(r"\." + pin + r"\(([^()]*)\)")
    found = connection.search(body)
    if found is None:
        raise CheckError(f"instance {instance} has no pin {pin}")
    body = body[:found.start()] + f".{pin}({net})" + body[found.end():]
    return text[:matches[0].end()] + body + text[end:]


def pin_net(text, instance, pin):
    header = re.compile(r"^ (\S+) " + re.escape(verilog_name(instance)) + r" ?\(", re.M)
    match = header.search(text)
    if match is None:
        raise CheckError(f"instance {instance} is not in the netlist")
    body = text[match.end():text.index(");", match.end())]
    found = re.search(r"\." + pin + r"\(([^()]*)\)", body)
    if found is None:
        raise CheckError(f"instance {instance} has no pin {pin}")
    return found.group(1)


if __name__ == "__main__":
    write_database_view(sys.argv[1], sys.argv[2])
